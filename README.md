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

The picture shows the routed engine of release 1.3.1 (engine-10, 435.5 x 290.5 um),
drawn by `make engine-routed-picture` with each cell coloured by its unit and
the clock tree in black. The red and cyan bands beside the centre line are the
west and east copies of the group bus.

## Release 1.3.1

Release 1.3.1 changes no function. The engine's and the tile's Liberty models
now take every input check from sign-off's timer (OpenROAD), at each clock
and data slew of its table, because the layout tool's timer, which had
timed them, read the blocks' port paths up to 22 ps off sign-off's on the same
netlist and parasitics (`runs/models-03`, `tools/README.rst`). The project's
checks of the models against flat timing run on sign-off's timer too. The
model constraints check, which release 1.3 failed on three of its 68
comparisons, passes all of them. Two bench tests catch the four mutant
survivors that release 1.3 left without a test (`runs/mutants-02`), and the
engine's ECO stage judges sign-off's port window on sign-off's extraction.
Both levels were built again from RTL, and the engine came out with more
setup margin and fewer hold buffers, because the tile's new models no longer
overstate hold at the tile pins by up to 13 ps.

Release 1.3.1 is commit `a54e2c5`, the record of `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit `badfcb7` with `build/`
linked to an empty folder. That run gave `SIGNOFF PASS sae_tile: 27 passed`
and `SIGNOFF PASS sae_engine: 29 passed`, built the hand-off folder (18
views), passed the model constraints check (68 of 68) with its refusal tests,
and passed every project check but the engine Liberty check's three shift
sessions. Those stopped because the standalone timer passes no clock through a
clock gate whose test enable shift holds at 1 with the kit's libraries, so the
run ended `failed: checks models` after 132 minutes. The shift sessions now
read sign-off's copies of the sequential libraries (commits `518d625` and
`e553943`, which change no other check's behaviour), and on the same build
they, `make model-report` and `make model-test` passed from commit `e553943`
(each of 11,380 arcs within the bar, `runs/reports/checks_1.3.1.txt`). On
that build, `signoff run --release` gave `SIGNOFF PASS sae_tile: 28 passed`
from commit `badfcb7` and `SIGNOFF PASS sae_engine: 30 passed` from commit
`a54e2c5`, which adds only the record
(`runs/reports/sae_*_release_1.3.1.txt`). The design is signed off at both
levels by those release runs. `make checks` then passed in full on the same
build from commit `e553943` (27.7 minutes). `make signoff` has not yet run end
to end on one commit, since its record run failed on the check that was fixed
after it.
Commits after `e553943` change only documents, run records and report
excerpts. The figures below come from that build unless a row names another
run. Releases 1.0 to 1.3 are described, with the commits that rebuild them, in
the release notes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 | bench `test=workload` |
| Workload cycles, job-switch gap, window release margin, every run's end cycle | as release 1.1 | 3,552, 7, 15, every end cycle as release 1.1's engine | bench |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Behaviour at the ports with `ERR_MASK` at 0 | as release 1.1 | no difference at any port in any cycle of the 12 runs of release 1.2.1's bench | `make checks` (lockstep with release 1.1's RTL) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (28 in the release run) | tile-06, rebuilt unchanged |
| Tile die area | at most 3,770 um2 | 3,739.5 um2 (49.464 x 75.60 um) | tile-06 |
| Tile utilization at placement | 57.5% to 58.5% | 57.9% (63.1% routed) | tile-06, `make checks` |
| Tile setup at SS, hold at FF | 0 ps | +65.1 ps, +7.7 ps | tile-06 |
| Tile static IR drop | 1.5% | 0.38% | tile-06 |
| Engine sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 checks (30 in the release run); met in both modes at SS, TT and FF | engine-10 |
| Engine die area | at most 126,600 um2 | 126,509 um2 (435.456 x 290.520 um) | engine-10 |
| Engine setup at SS, hold at FF (sign-off) | 0 ps | +34.7 ps, +9.9 ps | engine-10 |
| Engine static IR drop | 1.5% | 1.02% (estimate, placeholder SRAMs) | engine-10 |
| Engine clock slew at TT, port skew at SS | 60 ps, 50 ps | 28.8 ps, 17.9 ps | engine-10 |
| Workload power at SS, sign-off's `power_mw` | at most 116 mW | 109.6 mW | engine-10 |
| Engine DRC | no judged marker | none | engine-10 |
| Engine outline, pins, pin-order page | as release 1.1 | unchanged (`make pin-order` leaves the page as it is) | engine-10 |
| Flat setup and hold across both levels, on sign-off's extraction | 0 ps | SS +33.7 ps setup, +23.4 ps hold; FF +7.7 ps hold; both modes | `make checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 451.9 ps, 47.9 ps | `make checks` |
| Tile models against flat extracted timing, on sign-off's timer | 5 ps or 3% | setup and hold within 0.01 ps, clock to output within 0.48 ps, clock latency within 0.03 ps, at every corner (the stock models: 7.1 ps setup and 12.5 ps hold at SS) | `make checks` |
| Engine models against flat extracted timing of both levels, on sign-off's timer (both modes) | 5 ps or 3% | setup within 0.14 ps, hold within 0.09 ps, clock to output within 1.59 ps, clock latency within 0.59 ps, at every corner (the stock models: 14.8 ps setup and 26.0 ps hold at SS) | `make checks`, `make model-report` |
| Two engines abutted, timed from the models | 0 ps | setup +219.6 ps at SS, hold +225.0 ps at FF; worst slacks within 0.9 ps of flat timing, per-bit setup 0.7 to 4.1 ps below flat at SS | `make checks` |
| One engine from its models and model constraints, against sign-off's timing | 5 ps or 3% a port group | 68 of 68 checks within, sign-off's port lines reproduced within 0.001 ps; largest difference 3.5 ps (outputs, models pessimistic); input setup at SS in func within 2.6 ps | `make handoff-model-check` |
| SLVT share | at most 28% | 2.5% of all cells (engine level 1.1%, tile 3.0%) | `make checks` |
| Scan chains | at most 2,000 flops | 56 chains of 1,132 to 1,179 flops, shifted end to end | `make checks` |
| Channels, M7 reservation, east and west pin match | 12 um, one M7 track in three free, equal pins | 4.1 um, no shape on a reserved track, 259 pairs | `make checks` |
| Mutants caught, all and control | 85% and 70% | default draw 100% and 100% at both levels; seeds 1 to 6 leave 2 survivors of 600, neither of which changes an output (`runs/mutants-02`) | engine-10, tile-06, CI |

## Open items

- `make signoff` ended `failed: checks models` on its record run, on the engine
  Liberty check's shift sessions that were fixed after it (see above). Those
  sessions and then all of `make checks` passed on the same build, and no full
  run of `make signoff` has been made since (it takes over two hours).
- Two survivors of the mutants check's seeds 1 to 6 keep no test, because
  neither changes an output: tile seed 1 #108 and engine seed 5 #11
  (`runs/mutants-01`). The lane-tag case of `test=jobs` covers lanes 12 and
  31, the two lanes that the drawn mutants touch, and not the other 30.
- The errors run's reference end cycle is this engine's own (7,523), because
  release 1.1 has no `ERR_MASK` and ends that run 118 cycles later. Every
  other run's reference is release 1.1's.
- The models stay a few picoseconds pessimistic on long input nets, because
  your port driver sees such a net as one capacitance on the models (about
  4 ps on the slowest weight input of release 1.3). The pins lie at the tile
  rows, where no buffer can stand, so the port nets stay long.
- The flat timing, clock insertion and two-engine checks still run on the
  layout tool's timer, which read the blocks' port arcs up to 22 ps off
  sign-off's. Their figures were not read again on sign-off's timer.
- The models' input checks and the flat arcs that the Liberty checks hold
  them to now come from the same timer on the same extraction. For the tile
  that check therefore tests the tables' interpolation and the stock writer's
  clock-to-output and latency arcs more than the checks' values; the engine's
  flat arcs read the tiles' netlists where its models were timed with the
  tile's models.
- The ECO stage takes the extra clock buffer that it gives a port register as
  20 ps without measuring it. In this release it gave none.
- The narrower engine failed global routing (`runs/floorplan-01`). A taller
  spine needs wider tiles in a 3:2 outline, or the group bus placed
  differently, and neither was tried.
- The block stage stays on the free clock. Gating it with a compact placement
  of the FIFO would save about 1.7 mW and was not tried.
- The group bus payload loads in every cycle in which its slot waits, so its
  gates pass in 47% of workload cycles.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor and the gating checks run only in `make checks`,
  since sign-off's bench takes no bind. The gating checks run on RTL, and the
  lockstep check's failure message still names release 1.0.

## Using the project

`make signoff` builds release 1.3.1 from the sources: the tile from RTL to GDS
and its views on sign-off's extraction, the engine the same way around it, the
sign-off command on each level, the hand-off folder, the models' constraints
checked against the engine's sign-off run, and the project's checks. It runs
outside CI and took 132 minutes on a clean clone, beside other runs. Give it
`SIGNOFF_FLAGS=--record` to record the figures in `runs/signoff.csv`, and run
`signoff run ... --release` on its build afterwards, since a release run may
not record. To rebuild an earlier release, check out its commit from the
release notes and run `make signoff` there.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels, takes the tile through
placement with an equivalence proof, runs the early checks of both levels,
and places the engine and holds it to the floorplan targets. On a clean clone
of commit `78db105`, with an empty `HOME`, it passed in 12 minutes 8 seconds
on 15 cores, beside a run of `make checks` (`badfcb7`: 15 minutes 47 seconds,
beside the engine's record sign-off run). Later commits change only
documents.

You need the installed `signoff` command, which is the project's sign-off
tool, the synthesis, layout, simulation and equivalence tools, OpenROAD and its standalone timer sta,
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
| `make model-report` | each arc class's worst error of the stock engine models and those timed on sign-off's timer, after `make checks` |
| `make engine-routed-picture` | the routed engine by unit |
| `make checks-test handoff-test handoff-model-check-test power-test model-test views-port-caps-test` | each check on an input that it must refuse |
| `make power` | the power breakdown of the finished layouts on the workload |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/pin_order.rst`: every engine pin by edge, generated from the layout
- `doc/design_review.rst`: the review table, with the narrower floorplan's review
- `doc/release_notes.rst`: releases 1.0 to 1.3.1 with their commits and figures
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the sign-off reports
- `tools/README.rst`: the tools, their versions and which one runs each step
- `signoff/pending`: every known miss, the project's own checks' included, under keys without a colon (none in release 1.3.1)
