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

The picture shows the routed engine of release 1.3 (engine-09, 435.5 x 290.5 um),
drawn by `make engine-routed-picture` with each cell coloured by its unit and
the clock tree in black. The red and cyan bands beside the centre line are the
west and east copies of the group bus.

## Release 1.3

Release 1.3 builds both levels again from RTL. `ERR_MASK`, which release 1.2
added as an ECO, is now part of the RTL, and the ECO's stage, configurations
and patches have left the project. The tile's core is derived from its placed
cell area at 58% (276 rows in place of release 1.0's 290), so the tile is
3,739.5 um2 in place of 3,926.5 um2 and places at 57.9%. A narrower engine
(820-site tiles in a 393.984 x 262.44 um outline) was worked out, reviewed and
tried, and failed global routing with 14% of the die over capacity
(`runs/floorplan-01`), so the engine keeps its 435.456 x 290.520 um outline.
Both levels' Liberty models are written on sign-off's extraction, every
model input pin is checked against its port net, and the flat two-engine
check now annotates the clock port's wires.

Release 1.3 is commit `ca148f2`, the record of `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit `0d01612` with `build/`
linked to an empty folder. That run gave `SIGNOFF PASS sae_tile: 27 passed`
and `SIGNOFF PASS sae_engine: 29 passed`, built the hand-off folder (18
views) and passed every project check. It ended `failed: model-constraints`
(three of 68 comparisons, see Open items) after 108 minutes, beside other
runs. On that build, `signoff run --release` from commit `ca148f2` gave `SIGNOFF PASS sae_tile: 28 passed` and `SIGNOFF PASS sae_engine: 30 passed` (`runs/reports/sae_*_release_1.3.txt`). Commits after `ca148f2` change only
documents, run records, report excerpts and `signoff/pending`. The figures
below come from that build unless a row names another run. Releases
1.0 to 1.2.1 are described, with the commits that rebuild them, in the release
notes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 | bench `test=workload` |
| Workload cycles, job-switch gap, window release margin, every run's end cycle | as release 1.1 | 3,552, 7, 15, every end cycle as release 1.1's engine | bench |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Behaviour at the ports with `ERR_MASK` at 0 | as release 1.1 | no difference at any port in any cycle of the 12 runs of release 1.2.1's bench | `make checks` (lockstep with release 1.1's RTL) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-06 |
| Tile die area | at most 3,770 um2 | 3,739.5 um2 (49.464 x 75.60 um) | tile-06 |
| Tile utilization at placement | 57.5% to 58.5% | 57.9% (63.1% routed) | tile-06, `make checks` |
| Tile setup at SS, hold at FF | 0 ps | +65.1 ps, +7.7 ps | tile-06 |
| Tile static IR drop | 1.5% | 0.38% | tile-06 |
| Engine sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 checks; met in both modes at SS, TT and FF | engine-09 |
| Engine die area | at most 126,600 um2 | 126,509 um2 (435.456 x 290.520 um) | engine-09, floorplan-01 |
| Engine setup at SS, hold at FF (sign-off) | 0 ps | +12.3 ps, +10.2 ps | engine-09 |
| Engine static IR drop | 1.5% | 1.02% (estimate, placeholder SRAMs) | engine-09 |
| Engine clock slew at TT, port skew at SS | 60 ps, 50 ps | 28.2 ps, 26.2 ps | engine-09 |
| Workload power at SS, sign-off's `power_mw` | at most 116 mW | 110.4 mW | engine-09 |
| Engine DRC | no judged marker | none | engine-09 |
| Engine outline, pins, pin-order page | as release 1.1 | unchanged (`make pin-order` leaves the page as it is) | engine-09 |
| Flat setup and hold across both levels, on sign-off's extraction | 0 ps | SS +22.5 ps setup, +23.4 ps hold; FF +7.7 ps hold; both modes | `make checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 468.7 ps, 67.2 ps | `make checks` |
| Tile models against flat extracted timing | 5 ps or 3% | within 0.67 ps at SS, 0.45 ps at TT and 0.34 ps at FF, on sign-off's extraction (release 1.2.1: 7.2 ps at SS) | `make checks`, models-02 |
| Engine models against flat extracted timing (both modes) | 5 ps or 3% | setup and hold within 0.11 ps, clock to output within 1.35 ps, clock latency within 0.01 ps, at every corner | `make checks`, `make model-report` |
| Two engines abutted, timed from the models | 0 ps | setup +232.9 ps at SS, hold +218.5 ps at FF; worst slacks within 1.3 ps of flat timing, per-bit setup 0.7 to 7.0 ps below flat at SS | `make checks` |
| One engine from its models and model constraints, against sign-off's timing | 5 ps or 3% a port group | 65 of 68 checks within, sign-off's port lines reproduced within 0.001 ps; input setup at SS in func 5.6 to 8.1 ps low (pessimistic) | `make handoff-model-check` |
| SLVT share | at most 28% | 2.8% of all cells (engine level 2.5%, tile 3.0%) | `make checks` |
| Scan chains | at most 2,000 flops | 56 chains of 1,132 to 1,179 flops, shifted end to end | `make checks` |
| Channels, M7 reservation, east and west pin match | 12 um, one M7 track in three free, equal pins | 4.1 um, no shape on a reserved track, 259 pairs | `make checks` |
| Mutants caught, all and control | 85% and 70% | default draw 100% and 100% at both levels; seeds 1 to 6 on release 1.2.1's bench left 6 survivors of 600 (`runs/mutants-01`) | engine-09, tile-06, CI |

## Open items

- The models' constraints check passes 65 of its 68 checks against
  sign-off's timing. The setup of the three input groups at SS in the
  functional mode reads 5.6 to 8.1 ps low on the models, against a bar of
  5 ps. The models' arcs match flat timing within 0.1 ps and every input pin
  holds its port net's capacitance. Sign-off's port driver sees the routed
  net and a model pin only its lumped capacitance, which a Liberty pin cannot
  correct. `make signoff` therefore ends with `failed: model-constraints`, and
  `signoff/pending` lists the miss.
- Four survivors of the mutants check's seeds 1 to 6 have no test, because the
  bench is locked for this release: engine seed 1 #14 and seed 5 #101 need the
  illegal rule-1 stream in the mask's runs, and seeds 3 and 5 #105 need an odd
  job-end group on lane 31 in slot 2 as the lane pops. Two more (tile seed 1
  #108, engine seed 5 #11) change no output (`runs/mutants-01`).
- The narrower engine failed global routing (`runs/floorplan-01`). A taller
  spine needs wider tiles in a 3:2 outline, or the group bus placed
  differently, and neither was tried.
- The flow's ECO stage judges the port window on its own extraction, which
  put the register that failed the first clean rebuild 23.6 ps after the mean
  before its extra buffer, where sign-off read 54.4 ps with it, so its 10 ps
  margin is thin (`runs/engine-09`).
- Engine setup margin at SS is +12.3 ps, down from +27.6 ps in release 1.2.1,
  on the weight stream's input into the dispatcher's duplicate check.
- The block stage stays on the free clock. Gating it with a compact placement
  of the FIFO would save about 1.7 mW and was not tried.
- The group bus payload loads in every cycle in which its slot waits, so its
  gates pass in 47% of workload cycles.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor and the gating checks run only in `make checks`,
  since sign-off's bench takes no bind. The gating checks run on RTL.

## Using the project

`make signoff` builds release 1.3 from the sources: the tile from RTL to GDS
and its views on sign-off's extraction, the engine the same way around it, the
sign-off command on each level, the hand-off folder, the models' constraints
checked against the engine's sign-off run, and the project's checks. It runs
outside CI and took 108 minutes on a clean clone, beside other runs. Give it
`SIGNOFF_FLAGS=--record` to record the figures in `runs/signoff.csv`, and run
`signoff run ... --release` on its build afterwards, since a release run may
not record. To rebuild an earlier release, check out its commit from the
release notes and run `make signoff` there.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels, takes the tile through
placement with an equivalence proof, runs the early checks of both levels,
and places the engine and holds it to the floorplan targets. On a clean clone
of commit `b03271f`, with an empty `HOME`, it took 11 minutes 55 seconds on
15 cores (12 minutes 52 seconds on `0860fe0`, beside the clean rebuild).

You need the installed `signoff` command, which is the project's sign-off
tool, the synthesis, layout, simulation and equivalence tools, OpenROAD,
KLayout with its Python module, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `tools/README.rst` names the tools
with their versions and says which one runs each step. Make `build/` a link to
a folder outside the checkout if you want results to survive a fresh clone.

| Command | What it does |
|---|---|
| `make BLOCK=sae_tile gds views VIEW_STAGE=final` | the tile from RTL to its GDS and its views on sign-off's extraction |
| `make BLOCK=sae_engine gds engine-views` | the engine from RTL to its GDS and its views, around the tile's views |
| `make handoff` | the hand-off folder from the final layouts |
| `make handoff-model-check` | one engine from its hand-off models and model constraints, against the engine's sign-off run |
| `make checks` | the project's checks on the final layouts |
| `make model-report` | each arc class's worst error of the stock and the retimed engine models, after `make checks` |
| `make engine-routed-picture` | the routed engine by unit |
| `make checks-test handoff-test handoff-model-check-test power-test model-test views-port-caps-test` | each check on an input that it must refuse |
| `make power` | the power breakdown of the finished layouts on the workload |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/pin_order.rst`: every engine pin by edge, generated from the layout
- `doc/design_review.rst`: the review table, with the narrower floorplan's review
- `doc/release_notes.rst`: releases 1.0 to 1.3 with their commits and figures
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the sign-off reports
- `tools/README.rst`: the tools, their versions and which one runs each step
- `signoff/pending`: every known miss, the project's own checks' included, under keys without a colon
