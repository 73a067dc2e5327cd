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

## Release 1.2.1

Release 1.2.1 changes no layout. It adds bench tests for the survivors of
sign-off's mutants check over seeds 1 to 6, of which 18 of 24 are now caught
(`runs/mutants-01`), writes the engine's Liberty
models on sign-off's extraction with every input check timed at each point of
its slew axis (`runs/models-01`), and adds constraints files with which you
can time one engine from its models alone. The project's flat checks and the
hand-off parasitics now use sign-off's extraction too. The layout, the tile and
the engine's RTL are release 1.2's, so its ECO, plan and runs (`runs/eco-01`)
stand. Earlier releases are described in the release notes.

Release 1.2.1 is commit `ae6a7eb`. `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of commit `6d2b47c` gave `SIGNOFF PASS sae_tile: 27 passed` and
`SIGNOFF PASS sae_engine_eco: 30 passed`, with the same recorded figures as
release 1.2, passed every project check and release 1.1's bench, and ended
`failed: model-constraints` (see Open items). The commits up to `ae6a7eb`
change only the bench, the ECO's bench patch and release 1.1's end-cycle
reference. On that build, `signoff run --release` from commit `ae6a7eb` gave
`SIGNOFF PASS sae_tile: 28 passed` and `SIGNOFF PASS sae_engine_eco: 31 passed`, with nothing open
(`runs/reports/sae_*_release_1.2.1.txt`), and `signoff/pending` is empty.

## Targets and results

Figures come from the clean rebuild of commit `6d2b47c` (`runs/models-01`,
`runs/mutants-01`), whose layout, sign-off figures and recorded figures equal
release 1.2's (`runs/eco-01`). The tile is release 1.1's, so its own figures
are those of `runs/tile-05`. Every release 1.1 target holds, none relaxed.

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
| Flat setup and hold across both levels, on sign-off's extraction | 0 ps | SS +24.5 ps setup, +24.2 ps hold; FF +6.1 ps hold; both modes | `make eco-checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 444.5 ps, 45.1 ps | `make eco-checks` |
| Engine models against flat extracted timing (both modes) | 5 ps or 3% | functional ports within 0.2 ps on setup and hold and 1.1 ps on clock to output; scan ports within 2.7 ps (release 1.2: 4.0 ps, weight-stream setup at 40 ps slew) | `make eco-checks`, `runs/models-01` |
| Tile models against flat extracted timing | 5 ps or 3% | within 7.2 ps at SS (`res_ready[1]` setup, inside 3%), 0.3 ps on the layout tool's own extraction | `make eco-checks` |
| Two engines abutted, timed from the models | 0 ps | setup +263.3 ps at SS, hold +189.6 ps at FF; worst slacks within 3.7 ps of flat timing | `make eco-checks` |
| One engine from its models and model constraints, against sign-off's timing | 5 ps or 3% a port group | 59 of 64 group slacks within; `res_ready` hold 7.3 ps (SS) and 9.0 ps (FF) low, chain outputs setup at SS 5.04 ps low | `make handoff-model-check` |
| SLVT share | at most 28% | 2.3% of all cells (engine level 3.4%) | `make eco-checks` |
| Scan chains | at most 2,000 flops | 56 chains of 1,132 to 1,185 flops, shifted end to end | `make eco-checks` |
| Channels, M7 reservation, east and west pin match | 12 um, one M7 track in three free, equal pins | 4.1 um, no shape on a reserved track, 259 pairs | `make eco-checks` |
| Mutants caught, all and control | 85% and 70% | default draw 100% and 100% (tile and ECO engine); seeds 1 to 6 at least 96.7% and 90%, 6 survivors of 600 mutants, 24 before the new tests | release runs, CI, `runs/mutants-01` |
| ECO cells added, removed, moved, resized (frozen check) | at most 76 added, 0 moved | 70, 6, 0, 0 (plan 70) | eco-01 |
| ECO nets rerouted | at most 1,000 | 732 | eco-01 |

## Open items

- The models' constraints check passes 59 of its 64 port-group comparisons
  against sign-off's timing. The hold of `res_ready` reads 7.3 ps (SS) and
  9.0 ps (FF) low on the models, and the setup of the chain outputs at SS
  5.04 ps low, against a bar of 5 ps. Sign-off's drivers on `clk` and
  `res_ready` drive the routed port nets, which a Liberty pin shows as a
  capacitance alone (the integration notes give the paths). `make signoff`
  therefore ends with `failed: model-constraints`.
- Six of the 24 survivors of seeds 1 to 6 still pass the bench. Two change
  no transfer (one only under a reset of three cycles or more), and four need
  cases that were not written, two of them on the illegal stream of the
  mask's runs (`runs/mutants-01`).
- The tile's models come from the locked flow on the layout tool's own
  extractor, which gives about 8% more capacitance than sign-off's. Against
  flat timing on sign-off's extraction they read up to 7.2 ps pessimistic at
  SS, inside the 3% bar, and the engine's scan arcs inherit up to 2.7 ps.
- Per bit, two abutted engines timed from the models read setup 3.5 to 9.5 ps
  below flat timing at SS. The launch side reads 15 to 21 ps late in the
  models, which was not examined.
- Most of the 732 rerouted nets of the ECO are neighbours that the router
  ripped up. The frozen check does not compare wires. Sign-off and the flat
  checks time the result.
- The mask cases run inside the bench's `test=errors` run, because sign-off
  takes at most twelve runs and release 1.1's bench has twelve.
- The tile's utilization at placement, 55.2%, is 0.2 points inside the
  target's tolerance, with the outline frozen at release 1.0's.
- The block stage stays on the free clock. Gating it with a compact placement
  of the FIFO would save about 1.7 mW and was not tried.
- The group bus payload loads in every cycle in which its slot waits, so its
  gates pass in 47% of workload cycles.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor and the gating checks run only in `make checks` and
  `make eco-checks`, since sign-off's bench takes no bind. The gating checks
  run on RTL, and the gated banks' contents are checked at gate level only
  through the bench's results (`make eco-locked-bench`).

## Using the project

Release 1.1's sources are locked, and the ECO's patches, scripts and make rules
stand in `eco/`. `make signoff` builds release 1.2.1 from the sources: the tile
and release 1.1's engine from RTL to GDS, the ECO on that engine with the
engine's models, the sign-off command on the tile and on the ECO engine, the
hand-off folder and its model constraints checked against that sign-off run,
the project's checks and release 1.1's bench on the ECO engine. It runs
outside CI and took 86 minutes on a clean clone, beside other runs. Give it
`SIGNOFF_FLAGS=--record` to record the figures in `runs/signoff.csv`, and run
`signoff run ... --release` on its build afterwards, since a release run may
not record. To rebuild an earlier release, check out its commit from the
release notes and run `make signoff` there.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels and on the ECO engine's
patched RTL and bench, takes the tile through placement with an equivalence
proof, and places the engine and holds it to the floorplan targets. On a clean
clone of commit `ae6a7eb`, with an empty `HOME`, it took 19 minutes 20 seconds
on 15 cores beside the release runs (12 minutes 16 seconds alone at release
1.2).

You need the installed `signoff` command, which is the project's sign-off
tool, the synthesis, layout, simulation and equivalence tools, OpenROAD,
KLayout with its Python module, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `tools/README.rst` names the tools
with their versions and says which one runs each step. Make `build/` a link to
a folder outside the checkout if you want results to survive a fresh clone.

| Command | What it does |
|---|---|
| `make BLOCK=sae_tile gds views VIEW_STAGE=eco` | the tile from RTL to its GDS and its views |
| `make eco-engine` | release 1.2's ECO on release 1.1's final engine, with the ECO engine's GDS, abstract and retimed models in `build/sae_engine_eco` |
| `make eco-checks eco-handoff` | the project's checks and the hand-off folder on the ECO engine |
| `make handoff-model-check` | one engine from its hand-off models and model constraints, against the ECO engine's sign-off run |
| `make eco-model-report` | each arc class's worst error of the stock and the retimed models, after `make eco-checks` |
| `make eco-locked-bench` | release 1.1's own bench on the ECO engine's RTL and netlists |
| `make checks` | the project's checks on release 1.1's engine |
| `make eco-picture` | the routed ECO engine by unit, and a close-up of the ECO's cells |
| `make checks-test handoff-test handoff-model-check-test power-test eco-locked-bench-test eco-patch-test eco-model-test` | each check on an input that it must refuse |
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
- `signoff/pending`: every known miss of the sign-off command (empty); misses of the project's own checks are under Open items
