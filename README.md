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
drawn by `make eco-picture` from the final DEF with each cell coloured by its
unit: the sixteen tiles, the four SRAMs, and in the spine the dispatcher,
tracker, collection stages, block stage and activation chain, with the clock
tree in black. The group bus's west and east copies show as a red and a cyan
band beside the centre line, with their M6 wires over the tile rows in pale
red and pale cyan. No other metal is drawn. The picture of release 1.0's placed
engine is `doc/images/sae_engine_placed.png`.

## Status

Release 1.2 adds the error-mask register `ERR_MASK` (address 0x02, see the
interface page) as a functional ECO on release 1.1's routed engine. A masked
event takes its action but does not raise `err`, so that firmware can keep one
event class off the shared error line of 64 engines while it looks for
another. The tile does not change, and the engine keeps release 1.1's ports,
pins, pin order, outline, placement of every standing cell and clock tree.
The specification's Error mask ECO section holds the plan, and `runs/eco-01`
the run.

Release 1.1's RTL, models, constraints, design files and flow scripts are
locked, and `make` still builds release 1.1's tile and engine from them. The
ECO's patches, scripts and make rules stand in `eco/`: `make eco-engine`
applies the RTL and bench patches to copies in `build/eco`, synthesizes the
patched RTL, copies the changed registers' input cones into release 1.1's
final database, and writes the ECO engine to `build/sae_engine_eco`. Its
sign-off configuration, `signoff/sae_engine_eco.toml`, includes the locked
limits, uses the patched bench and netlist, and holds a frozen table against
release 1.1's final layout.

`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `b396fb7`,
with `build/` linked to an empty folder, built the tile and release 1.1's
engine from the locked sources, ran the ECO, and gave `SIGNOFF PASS sae_tile:
27 passed` and `SIGNOFF PASS sae_engine_eco: 30 passed`, built the hand-off
folder from the ECO engine and passed every project check on it, in 59
minutes. The rebuilt release 1.1 engine's final DEF is identical byte for byte
to release 1.1's clean rebuild. Its record is commit `5803a51`, which is
release 1.2. On that build, `signoff run --release` from commit `5803a51` gave
`SIGNOFF PASS sae_tile: 28 passed` (7 minutes) and `SIGNOFF PASS sae_engine_eco:
31 passed` (34 minutes), with nothing open
(`runs/reports/sae_*_release_1.2.txt`). Later commits change only documents,
report excerpts, and the ECO's make include (its title comment, and
`make eco-patch-test`, which shows the cone copy stopping on a netlist that
lost a register).
`signoff/pending` is empty. Figures below come from that clean rebuild
(`runs/eco-01`).

| Figure | Release 1.1 (engine-08) | Release 1.2 (eco-01) |
|---|---|---|
| Cells added, removed, moved, resized (frozen check) | not an ECO | 70, 6, 0, 0 (plan 70, goal at most 76 added, 0 moved) |
| Nets rerouted | not an ECO | 732 (goal at most 1,000) |
| Placed cells at the engine level, registers | 80,213, 9,426 | 80,277, 9,432 |
| Setup at SS, hold at FF (sign-off) | +28.9 ps, +9.3 ps | +27.6 ps, +9.3 ps |
| Workload power at SS, sign-off's `power_mw` (at most 116 mW) | 109.8 mW | 109.9 mW |
| Clock latency at SS, skew, slew at TT (sign-off) | 387 ps, 40.1 ps, 28.2 ps | 388 ps, 40.2 ps, 28.2 ps |
| Static IR drop, VDD | 1.02% | 1.02% |
| Release 1.1's bench on the ECO engine | the reference | passes on RTL, synthesized and final netlists; end cycle and figures of all 108 runs equal to release 1.1's |

Every release 1.1 target holds on the ECO engine, none relaxed:

| Target | Limit | Measured on eco-01 | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 | bench `test=workload` |
| Workload cycles, job-switch gap, window release margin | as release 1.1 | 3,552, 7, 15, as in release 1.1 | bench, `make eco-locked-bench` |
| Behaviour at the ports with `ERR_MASK` at 0 | as release 1.1 | no difference in any cycle of the 12 runs of release 1.1's bench | `make eco-checks` (lockstep with release 1.1's RTL) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (unchanged tile) | `runs/tile-05`, eco-01 |
| Engine sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 30 checks; met in both modes at SS, TT and FF | eco-01 |
| Engine static IR drop | 1.5% | 1.02% (estimate, placeholder SRAMs) | eco-01 |
| Engine clock slew at TT | 60 ps | 28.2 ps | eco-01 |
| Engine DRC | no judged marker | none | eco-01 |
| Flat setup and hold across both levels | 0 ps | SS +16.7 ps setup (`engine_id[1]` to the err register, release 1.1: +21.3), +24.2 ps hold; FF +7.0 ps hold; both modes | `make eco-checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 438.6 ps, 44.3 ps | `make eco-checks` |
| Liberty against extracted timing, tile and engine (flat, both modes) | 5 ps or 3% | tile within 0.3 ps; engine worst 4.0 ps at SS, TT and FF (weight-stream setup at 40 ps slew) | `make eco-checks` |
| Two engines abutted, timed from the models | 0 ps | setup +255.9 ps at SS, hold +194.4 ps at FF; within 5.8 ps of flat timing | `make eco-checks` |
| SLVT share | at most 28% | 2.3% of all cells (engine level 3.4%) | `make eco-checks` |
| Scan chains | at most 2,000 flops | 56 chains of 1,132 to 1,185 flops, shifted end to end | `make eco-checks` |
| Channels, M7 reservation, east and west pin match | 12 um, one M7 track in three free, equal pins | 4.1 um, no shape on a reserved track, 259 pairs | `make eco-checks` |
| Engine outline, pins, pin-order page | as release 1.1 | unchanged (frozen check, `make eco-handoff`) | eco-01 |
| Mutants caught, all and control | 85% and 70% | 100% and 100% (ECO engine, patched bench) | eco-01, CI |

Open items and known weaknesses:

- The mutants check draws few mutants in the new logic (one in the default
  draw, one in the seed-3 probe, both caught). The seed-2 and seed-3 probes
  left survivors in release 1.1's logic (the dispatcher's second count and its
  job-offset compare, a lane's stall in its L2 value), which have no better
  test yet.
- The ECO's gates spread over x = 85 to 248 um of the spine, next to the event
  nets that they read, and 732 nets were rerouted, most of them neighbours that
  the router ripped up. The frozen check does not compare wires; sign-off and
  the flat checks time the result.
- The mask cases run inside the bench's `test=errors` run, because sign-off
  takes at most twelve runs and release 1.1's bench has twelve.
- Flat setup across both levels fell from +21.3 to +16.7 ps at SS. The new
  worst path runs from `engine_id` through the configuration decode and the
  mask bypass to the err register.
- The release 1.1 items below still stand.

Release 1.1's own status follows, as it was; its figures come from engine-08
and power-02.

### Release 1.1

Release 1.1 recovers power and keeps every target of release 1.0. It gates the
tile's FIFO entries and result registers and the engine's collection slots and
skid tails, and splits the group bus into a west and an east copy, each loaded
only for the slots of its half (the specification's Clock gating section, and
`runs/power-01` for the reason). Behaviour at the ports is unchanged: every
bench run drives release 1.0's RTL beside the new engine and compares every
port in every cycle.

`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit `620af99`,
with `build/` linked to an empty folder, built both levels from RTL in 50
minutes, gave `SIGNOFF PASS sae_tile: 27 passed` (tile-05) and
`SIGNOFF PASS sae_engine: 29 passed` (engine-08), built the hand-off folder
and passed every project check. Its record is commit `1869ae0`, and the
release runs on that build passed (below the table).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Workload power at SS, sign-off's `power_mw` (goal at most 116 mW) | 136.7 mW | 109.8 mW (-19.7%) |
| Workload power at SS, the project's breakdown (no SRAM adder) | 130.6 mW | 103.0 mW (-21.2%) |
| Tile power on the tile's own workload | 4.17 mW | 3.07 mW |

Release 1.0 stays buildable: check out commit `649b2da` (its documents end at
`23bc7f2`) and run `make signoff` there.

Figures come from the clean rebuild of commit `620af99`, its sign-off runs and
the project's checks on it (`runs/engine-08`, `runs/tile-05`, `runs/power-02`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 (release 1.0: 29.41) | bench `test=workload` |
| Job-switch gap, window release margin, workload cycles | as release 1.0 | 7, 15 and 3,552 cycles, as in release 1.0 | bench, `runs/power-02` |
| Behaviour at the ports against release 1.0 | no difference | none in any cycle of the 12 bench runs | `make checks` (gating) |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `runs/tile-05` |
| Tile setup at SS, hold at FF | 0 ps | +57.1 ps, +6.1 ps | `runs/tile-05` |
| Tile static IR drop | 1.5% | 0.43% | `runs/tile-05` |
| Tile utilization at placement | 58% within 3 points | 55.2% (60.1% routed) | `runs/tile-05`, `make checks` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/engine-08` |
| Engine setup at SS, hold at FF (sign-off) | 0 ps | +28.9 ps, +9.3 ps; met in both modes at SS, TT and FF | `runs/engine-08` |
| Engine static IR drop | 1.5% | 1.02% (VDD), an estimate: the SRAMs are the kit's placeholder register files, whose power is their Liberty's plus the 2 mW that the limits add | `runs/engine-08` |
| Engine clock (sign-off) | 60 ps slew at TT | 28.2 ps; latency 387 ps at SS, skew 40.1 ps | `runs/engine-08` |
| Engine DRC | no judged marker | none in the 264 windows drawn | `runs/engine-08` |
| Flat setup and hold across both levels | 0 ps | SS +21.3 ps setup, +24.2 ps hold; FF +7.0 ps hold | `make checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 437.8 ps, 44.2 ps | `make checks` |
| Liberty against extracted timing, tile | 5 ps or 3% | within 0.3 ps at SS, TT and FF | `make checks` |
| Liberty against extracted timing, engine (flat, both modes) | 5 ps or 3% | worst 4.0 ps at SS, TT and FF (weight-stream setup at 40 ps slew) | `make checks` |
| Two engines abutted, timed from the models | 0 ps | setup +256.5 ps at SS, hold +194.2 ps at FF; within 5.8 ps of flat timing | `make checks` |
| SLVT share | at most 28% | 2.3% of all cells | `make checks` |
| Scan chains | at most 2,000 flops | 56 chains, longest 1,179, shifted end to end through the gated banks | `make checks` |
| Engine outline and pins | as release 1.0 | 435.456 x 290.520 um, pin-order page unchanged | `runs/engine-08`, `make checks` |
| Channels between tiles | at most 12 um | 4.1 um | `make checks` |
| M7 reservation, east and west pin match | one M7 track in three free, equal pins | no shape on a reserved track, 259 pairs match | `make checks` |
| Mutants caught, all and control | 85% and 70% | engine 100% and 100%, tile 100% and 100% | record runs of engine-08 and tile-05, CI |

Release 1.1 is commit `1869ae0`. On the clean rebuild's build, `signoff run
--release` from that commit gave `SIGNOFF PASS sae_tile: 28 passed` (8
minutes) and `SIGNOFF PASS sae_engine: 30 passed` (33 minutes), with nothing
open; later commits change only documents, report excerpts, the power
scripts and the CI floorplan check, which now holds the placed tile within 3
points of 58% as the specification and `make checks` do, where it held 2
(`runs/reports/sae_*_release_1.1.txt`). `signoff/pending` is empty.

Open items and known weaknesses:

- The tile's utilization at placement is 55.2%, 0.2 points inside the target's
  tolerance. The outline is frozen at release 1.0's, and the gated tile's cells
  take 5% less area.
- The block stage stays on the free clock. Gated, its write bus reached the far
  tiles 51 ps late and its FIFO words were clocked 100 ps after the other spine
  registers. Gating it with a compact placement of the FIFO would save about
  1.7 mW and was not tried.
- The group bus payload loads in every cycle in which its slot waits, so its
  gates pass in 47% of workload cycles. Each half's copy still reaches all
  eight of its tiles; copies for each tile column would not fit over the tiles.
- The engine's models read the weight stream's setup 4.0 ps optimistic at a
  40 ps input slew, inside the 5 ps bar but close to it.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor and the gating checks run only in `make checks`,
  since sign-off's bench takes no bind. Sign-off's mutant check catches
  lane-choice mutants through timing alone, and a mutant that keeps a gate
  always open changes no port, so the bench cannot see it; the gating
  activity check fails such a gate on the workload.
- The gating checks run on RTL. Gate enables are timed by sign-off and the
  flat check, and chains through gated banks are shifted on the netlists, but
  no gate-level simulation of the workload checks the gated banks' contents.
## Using the project

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels and on the ECO engine's
patched RTL and bench, takes the tile through placement with its own checks
and an equivalence proof, runs the early constraint checks of both levels, and
places the engine and holds it to the floorplan targets. On a clean clone of
commit `1c5f5b4`, with an empty `HOME`, it took 12 minutes 16 seconds on 15
cores.

`make signoff` builds release 1.2 from the sources: the tile and release 1.1's
engine from RTL to GDS, the ECO on that engine (`make eco-engine`), the
sign-off command on the tile and on the ECO engine, the hand-off folder from
the ECO engine, the project's checks on it (`make eco-checks`) and release
1.1's bench on it (`make eco-locked-bench`). It runs outside CI and took
59 minutes on a clean clone, most of it in the ECO engine's sign-off run.
Give it `SIGNOFF_FLAGS=--record` to record the figures in `runs/signoff.csv`;
run `signoff run ... --release` on its build afterwards, since a release run
may not record. Release 1.1 stays buildable: check out commit `1869ae0` and run
`make signoff` there.

You need the installed `signoff` command, which is the project's sign-off, the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions, OpenROAD, KLayout with its Python module, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Make
`build/` a link to a folder outside the checkout if you want results to survive
a fresh clone.

| Command | What it does |
|---|---|
| `make BLOCK=sae_tile gds views VIEW_STAGE=eco` | the tile from RTL to its GDS and its views |
| `make BLOCK=sae_engine gds views VIEW_STAGE=eco` | the engine from RTL to GDS and its views, over the tile's views |
| `make eco-engine` | release 1.2's ECO: the patched RTL and bench in `build/eco`, its synthesis, the ECO stage on release 1.1's final engine, then the ECO engine's final database, GDS and views in `build/sae_engine_eco` |
| `make eco-checks eco-handoff` | the project's checks and the hand-off folder on the ECO engine |
| `make eco-locked-bench` | release 1.1's own bench on the ECO engine's RTL and netlists, every run's end cycle against release 1.1's |
| `make eco-picture` | the routed ECO engine by unit, and a close-up of the ECO's cells |
| `make eco-locked-bench-test eco-patch-test` | the cycle comparison and the cone copy on inputs that they must refuse |
| `make handoff` | the hand-off folder, `build/handoff`, from the routed layouts |
| `make pin-order` | `doc/pin_order.rst` from the engine's final layout |
| `make checks` | scan shift, reset, lane choice, gating (lockstep with release 1.0, gate activity), flat timing, clock, Liberty, two-engine and layout checks, on release 1.1's engine |
| `make power` | the power breakdown of the finished layouts on the workload, in `build/power` |
| `make checks-test handoff-test power-test` | each project check on an input that it must refuse |
| `make BLOCK=sae_engine engine-picture engine-routed-picture` | the pictures of the placed and the routed engine |
| `make model` | the Murphi model runs (outside CI) |
| `make ci` | the CI steps |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/pin_order.rst`: every engine pin by edge, generated from the layout
- `doc/design_review.rst`: the review table, with release 1.2's ECO review (E1 to E20)
- `eco/`: release 1.2's RTL and bench patches, the cone copy and the ECO stage
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the sign-off reports
- `tools/README.rst`: which tool runs each step
- `signoff/pending`: every known miss of the sign-off command and the checks
