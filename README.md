# Olathe-SAE

Olathe-SAE is a sparse INT8 weight-accumulation engine, hardened in ASAP7 as an
arrayable macro at 1.0 GHz. It multiplies a row-compressed sparse weight matrix,
streamed at 512 bits a cycle, by four dense INT8 activation vectors and returns
the exact INT32 sum of every row in original row order. One engine
(`sae_engine`) holds sixteen copies of the hardened tile `sae_tile`, each with
two MAC lanes and a 64-entry activation register file, a central spine with the
dispatcher, the collection chains and the in-order tracker, and four two-port
64x64 SRAMs. The chip abuts 64 engines east to west on a 256-bit activation
chain.

![Routed engine](doc/images/sae_engine_routed.png)

The picture shows the routed engine of release 1.2 (eco-01, 435.5 x 290.5 um),
drawn by `make eco-picture` with each cell coloured by its unit and the clock
tree in black. The red and cyan bands beside the centre line are the west and
east copies of the group bus.

## Release 1.2

Release 1.2 is commit `5803a51`, the record of the clean rebuild of commit
`b396fb7`. It adds the error-mask register `ERR_MASK` (address 0x02, see the
interface page) as a functional ECO on release 1.1's routed engine. A masked
event takes its action but does not raise `err`, so that firmware can keep one
event class off the shared error line of 64 engines while it looks for
another. The tile does not change, and the engine keeps release 1.1's ports,
pins, pin order, outline, placement of every standing cell and clock tree. The
specification's Error mask ECO section holds the plan, and `runs/eco-01` the
run. On the clean rebuild, `signoff run --release` from commit `5803a51` gave
`SIGNOFF PASS sae_tile: 28 passed` and `SIGNOFF PASS sae_engine_eco: 31 passed`,
with nothing open, and `signoff/pending` is empty. Earlier releases are
described in the release notes.

## Targets and results

Figures come from the clean rebuild of commit `b396fb7`, recorded as commit
`5803a51` (`runs/eco-01`). The tile is release 1.1's, so its own figures are
those of `runs/tile-05`. Every release 1.1 target holds, none relaxed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 | bench `test=workload` |
| Workload cycles, job-switch gap, window release margin | as release 1.1 | 3,552, 7, 15, as in release 1.1 | bench, `make eco-locked-bench` |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Behaviour at the ports with `ERR_MASK` at 0 | as release 1.1 | no difference in any cycle of the 12 runs of release 1.1's bench | `make eco-checks` (lockstep with release 1.1's RTL) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (unchanged tile) | `runs/tile-05`, eco-01 |
| Tile setup at SS, hold at FF | 0 ps | +57.1 ps, +6.1 ps | `runs/tile-05` |
| Tile static IR drop | 1.5% | 0.43% | `runs/tile-05` |
| Tile utilization at placement | 58% within 3 points | 55.2% (60.1% routed) | `runs/tile-05`, `make checks` |
| Engine sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 30 checks; met in both modes at SS, TT and FF | eco-01 |
| Engine setup at SS, hold at FF (sign-off) | 0 ps | +27.6 ps, +9.3 ps | eco-01 |
| Engine static IR drop | 1.5% | 1.02% (estimate, placeholder SRAMs) | eco-01 |
| Engine clock slew at TT | 60 ps | 28.2 ps | eco-01 |
| Workload power at SS, sign-off's `power_mw` | at most 116 mW | 109.9 mW | eco-01 |
| Engine DRC | no judged marker | none | eco-01 |
| Engine outline, pins, pin-order page | as release 1.1 | unchanged (frozen check, `make eco-handoff`) | eco-01 |
| Flat setup and hold across both levels | 0 ps | SS +16.7 ps setup (`engine_id[1]` to the err register, release 1.1: +21.3), +24.2 ps hold; FF +7.0 ps hold; both modes | `make eco-checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 438.6 ps, 44.3 ps | `make eco-checks` |
| Liberty against extracted timing, tile and engine (flat, both modes) | 5 ps or 3% | tile within 0.3 ps; engine worst 4.0 ps at SS, TT and FF (weight-stream setup at 40 ps slew) | `make eco-checks` |
| Two engines abutted, timed from the models | 0 ps | setup +255.9 ps at SS, hold +194.4 ps at FF; within 5.8 ps of flat timing | `make eco-checks` |
| SLVT share | at most 28% | 2.3% of all cells (engine level 3.4%) | `make eco-checks` |
| Scan chains | at most 2,000 flops | 56 chains of 1,132 to 1,185 flops, shifted end to end | `make eco-checks` |
| Channels, M7 reservation, east and west pin match | 12 um, one M7 track in three free, equal pins | 4.1 um, no shape on a reserved track, 259 pairs | `make eco-checks` |
| Mutants caught, all and control | 85% and 70% | 100% and 100% (ECO engine, patched bench) | eco-01, CI |
| ECO cells added, removed, moved, resized (frozen check) | at most 76 added, 0 moved | 70, 6, 0, 0 (plan 70) | eco-01 |
| ECO nets rerouted | at most 1,000 | 732 | eco-01 |

## Open items

- Flat setup across both levels fell from +21.3 to +16.7 ps at SS, on a new
  worst path from `engine_id` through the mask bypass to the err register.
- Most of the 732 rerouted nets are neighbours that the router ripped up. The
  frozen check does not compare wires. Sign-off and the flat checks time the
  result.
- The mutants check draws few mutants in the new logic (one in the default
  draw, one in the seed-3 probe, both caught). The seed-2 and seed-3 probes
  left survivors in release 1.1's logic, which have no better test yet.
- The mask cases run inside the bench's `test=errors` run, because sign-off
  takes at most twelve runs and release 1.1's bench has twelve.
- The tile's utilization at placement, 55.2%, is 0.2 points inside the
  target's tolerance, with the outline frozen at release 1.0's.
- The block stage stays on the free clock. Gating it with a compact placement
  of the FIFO would save about 1.7 mW and was not tried.
- The group bus payload loads in every cycle in which its slot waits, so its
  gates pass in 47% of workload cycles.
- The engine's models read the weight stream's setup 4.0 ps optimistic at a
  40 ps input slew, inside the 5 ps bar but close to it.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor and the gating checks run only in `make checks` and
  `make eco-checks`, since sign-off's bench takes no bind.
- The gating checks run on RTL, and no gate-level simulation of the workload
  checks the gated banks' contents.

## Using the project

Release 1.1's sources are locked, and the ECO's patches, scripts and make rules
stand in `eco/`. `make signoff` builds release 1.2 from the sources: the tile
and release 1.1's engine from RTL to GDS, the ECO on that engine, the sign-off
command on the tile and on the ECO engine, the hand-off folder, the project's
checks and release 1.1's bench on the ECO engine. It runs outside CI and took
59 minutes on a clean clone. Give it `SIGNOFF_FLAGS=--record` to record the
figures in `runs/signoff.csv`, and run `signoff run ... --release` on its build
afterwards, since a release run may not record. To rebuild an earlier release,
check out its commit from the release notes and run `make signoff` there.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels and on the ECO engine's
patched RTL and bench, takes the tile through placement with an equivalence
proof, and places the engine and holds it to the floorplan targets. On a clean
clone of commit `1c5f5b4`, with an empty `HOME`, it took 12 minutes 16 seconds
on 15 cores.

You need the installed `signoff` command, which is the project's sign-off
tool, the synthesis, layout, simulation and equivalence tools, OpenROAD,
KLayout with its Python module, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `tools/README.rst` names the tools
with their versions and says which one runs each step. Make `build/` a link to
a folder outside the checkout if you want results to survive a fresh clone.

| Command | What it does |
|---|---|
| `make BLOCK=sae_tile gds views VIEW_STAGE=eco` | the tile from RTL to its GDS and its views |
| `make eco-engine` | release 1.2's ECO on release 1.1's final engine, with the ECO engine's GDS and views in `build/sae_engine_eco` |
| `make eco-checks eco-handoff` | the project's checks and the hand-off folder on the ECO engine |
| `make eco-locked-bench` | release 1.1's own bench on the ECO engine's RTL and netlists |
| `make checks` | the project's checks on release 1.1's engine |
| `make eco-picture` | the routed ECO engine by unit, and a close-up of the ECO's cells |
| `make checks-test handoff-test power-test eco-locked-bench-test eco-patch-test` | each check on an input that it must refuse |
| `make power` | the power breakdown of the finished layouts on the workload |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/pin_order.rst`: every engine pin by edge, generated from the layout
- `doc/design_review.rst`: the review table, with release 1.2's ECO review
- `doc/release_notes.rst`: releases 1.0 to 1.2 with their commits and figures
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the sign-off reports
- `tools/README.rst`: the tools, their versions and which one runs each step
- `signoff/pending`: every known miss of the sign-off command and the checks
