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
which releases 1.3.2 to 1.3.4 keep with the same sign-off figures, drawn by `make engine-routed-picture` with each cell coloured by its unit and
the clock tree in black. The red and cyan bands beside the centre line are the
west and east copies of the group bus.

## Release 1.3.4

Release 1.3.4 changes the bench and the documents only. The RTL, constraints
and flow are release 1.3.3's, so both layouts and every figure that the
sign-off record keeps are unchanged. The host may send the rows of a window in
any order, and the engine's rate depends on that order. The throughput runs
send every row length in row order, reverse order, a parity order, random
orders and the slowest orders that a search found, and hold every stream to
the listed figures before the requirement's check. In row order a job switch
costs 14 to 17 cycles and rows of 16 nonzeros run at 30.7 nonzeros a cycle. In
the slowest orders found, rows of 16 nonzeros run at 14.9 nonzeros a cycle and
a job switch costs up to 131 cycles. Both misses are in `signoff/pending` with
these figures, and no bound is known that holds for every order
(`runs/throughput-02`). The specification's Job switch and Throughput sections
give the figures by order and a sixth host condition, rows of equal count in
ascending row order, under which the row-order figures hold.

Release 1.3.4 is commit `71ea514`. It was not rebuilt from a clean clone,
because its layouts are those that release 1.3.3's sources make. On the clean
build of release 1.3.3 (the `make signoff SIGNOFF_FLAGS=--record` build of
`14f5886`), `signoff run --release` from a clone of `71ea514` gave `SIGNOFF
PASS sae_tile: 28 passed` and `SIGNOFF PASS sae_engine: 30 passed`, with every
figure equal to release 1.3.3's (`runs/reports/sae_*_release_1.3.4.txt`), and
`make checks` passed on that build beside them, the throughput runs ending on
their listed misses (`runs/reports/checks_1.3.4.txt`). The design is signed
off at both levels by that commit, with the two throughput misses listed. The
figures below come from that build unless a row names another run, and later
commits change only documents and report excerpts.

## Release 1.3.3

Release 1.3.3 changes no function and no layout: the RTL, constraints and
flow that make both levels' layouts are release 1.3.2's, and every figure that
the sign-off record keeps is the same. The engine's
abstract now leaves the reserved M7 tracks free. It was written with one
obstruction box on each layer, and on M7 that box covered the whole engine, so
a chip router reading the delivered LEF could route no global bus over it. Its
M7 obstructions are now the engine's own M7 shapes, and the floorplan check
holds the delivered abstract to the reservation (`runs/abstract-01`). Two bench
runs measured the requirements' throughput figure in row order and missed it
(`runs/throughput-01`). The specification's Job switch and Throughput sections
and the interface page's reset, register and error rules were corrected.

Release 1.3.3 is commit `14f5886`. `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of it, with `build/` linked to an empty folder, passed every step
in 195 minutes 14 seconds, beside CI and other runs: `SIGNOFF PASS sae_tile:
27 passed`, `SIGNOFF PASS sae_engine: 29 passed`, the hand-off folder (18
views), the model constraints check (68 of 68) with its refusal tests, every
project check, `make model-report` and `make model-test`
(`runs/reports/checks_1.3.3.txt`). Every figure that the record keeps equals
release 1.3.2's, so `runs/signoff.csv` did not change. Releases 1.0 to 1.3.3
are described, with the commits that rebuild them, in the release notes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (requirements, Function) | 32 nonzeros (128 MACs) a cycle, less eight cycles for each block load | **missed**: with the rows of each window in row order a job switch costs 14 cycles at 16 nonzeros a row and 17 at 24 to 64, and one job of 16-nonzero rows runs at 30.7 nonzeros a cycle (512 beats in 533 cycles), rows of 24 to 64 at 32; in the slowest orders found a switch costs up to 131 cycles (16), 33 (24) and 18 to 24 (32 to 64), and rows of 16, 24 and 32 run at 14.9, 22.2 and 29.7; rows of 40 to 64 ran at 32 in every order run; no bound is known for every order | bench `test=switch`, `test=rate` (`make check-throughput`), throughput-01, throughput-02 |
| Sustained workload | at least 28 nonzeros per cycle | 29.41 (29.42 to 29.46 with its equal-count rows in nine other orders) | bench `test=workload`, throughput-02 |
| Workload cycles, job-switch gap, window release margin, every run's end cycle | as release 1.1 | 3,552, 7, 15, every end cycle as release 1.1's engine (`test=jobs` 23,375 on both) | bench |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Behaviour at the ports with `ERR_MASK` at 0 | as release 1.1 | no difference at any port in any cycle of the 12 runs of release 1.2.1's bench | `make checks` (lockstep with release 1.1's RTL) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (28 in the release run) | tile-06, rebuilt unchanged |
| Tile die area | at most 3,770 um2 | 3,739.5 um2 (49.464 x 75.60 um) | tile-06 |
| Tile utilization at placement | 57.5% to 58.5% | 57.9% (63.1% routed) | tile-06, `make checks` |
| Tile setup at SS, hold at FF | 0 ps | +65.1 ps, +7.7 ps | tile-06 |
| Tile static IR drop | 1.5% | 0.38% | tile-06 |
| Engine sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 checks (30 in the release run); met in both modes at SS, TT and FF | engine-10, rebuilt unchanged |
| Engine die area | at most 126,600 um2 | 126,509 um2 (435.456 x 290.520 um) | engine-10 |
| Engine setup at SS, hold at FF (sign-off) | 0 ps | +34.7 ps, +9.9 ps | engine-10 |
| Engine static IR drop | 1.5% | 1.02% (estimate, placeholder SRAMs) | engine-10 |
| Engine clock slew at TT, port skew at SS | 60 ps, 50 ps | 28.8 ps, 17.9 ps | engine-10 |
| Workload power at SS, sign-off's `power_mw` | at most 116 mW | 109.6 mW | engine-10 |
| Engine DRC | no judged marker | none | engine-10 |
| Engine outline, pins, pin-order page | as release 1.1 | unchanged (`make pin-order` leaves the page as it is) | engine-10 |
| Flat setup and hold across both levels, on sign-off's timer and extraction | 0 ps | setup +34.7, +138.6 and +191.9 ps and hold +23.4, +12.8 and +7.7 ps at SS, TT and FF in func; shift alike or larger | `make checks`, timers-01 |
| Flat clock insertion and skew at SS, on sign-off's timer | 595 ps, 100 ps | 451.8 ps, 47.7 ps | `make checks`, timers-01 |
| Tile models against flat extracted timing, on sign-off's timer | 5 ps or 3% | setup and hold within 0.01 ps, clock to output within 0.48 ps, clock latency within 0.03 ps, at every corner (the stock models: 7.1 ps setup and 12.5 ps hold at SS) | `make checks` |
| Engine models against flat extracted timing of both levels, on sign-off's timer (both modes) | 5 ps or 3% | setup within 0.14 ps, hold within 0.09 ps, clock to output within 1.59 ps, clock latency within 0.59 ps, at every corner (the stock models: 14.8 ps setup and 26.0 ps hold at SS) | `make checks`, `make model-report` |
| Two engines abutted, timed from the models on sign-off's timer | 0 ps | setup +219.6 ps at SS, hold +225.0 ps at FF; worst slacks within 0.8 ps of flat timing on sign-off's timer, per-bit setup 0.7 to 4.8 ps below flat at SS | `make checks`, timers-01 |
| One engine from its models and model constraints, against sign-off's timing | 5 ps or 3% a port group | 68 of 68 checks within, sign-off's port lines reproduced within 0.001 ps; largest difference 3.5 ps (outputs, models pessimistic); input setup at SS in func within 2.6 ps | `make handoff-model-check` |
| SLVT share | at most 28% | 2.5% of all cells (engine level 1.1%, tile 3.0%) | `make checks` |
| Scan chains | at most 2,000 flops | 56 chains of 1,132 to 1,179 flops, shifted end to end | `make checks` |
| Channels, M7 reservation, east and west pin match | 12 um, one M7 track in three free, equal pins | 4.1 um, no shape on a reserved track in the layout or in the delivered abstract (no obstruction or pin within 0.032 um of one), 259 pairs | `make checks`, abstract-01 |
| Mutants caught, all and control | 85% and 70% | default draw 100% and 100% at both levels (CI of `ebbfd76`); seeds 1 to 6 left 2 survivors of 600 on release 1.3.3's bench as on release 1.3.1's, neither of which changes an output (`runs/mutants-02`); the design's bench runs that the mutants use are unchanged since | engine-10, tile-06, CI |

## Open items

- The throughput misses the requirements' figure at job switches and within a
  job, both listed in `signoff/pending` and held by `make check-throughput` to
  the listed figures (`runs/throughput-01`, `runs/throughput-02`). A job switch
  costs 14 to 17 cycles in row order, where the requirements allow the eight
  of the block load, because the load waits for the last lane's last read
  through two busy registers and a registered grant, and each register file
  holds one block, so lanes that end a job early wait. Within a job the
  tracker holds two windows and reads each in row order, one pair a cycle, and
  each parity's SRAM pair takes one row a cycle, so rows of 16 nonzeros, which
  arrive as fast as the tracker releases them, run at 30.7 nonzeros a cycle in
  row order and as low as 14.9 in other orders. Mending these needs a second
  block in each register file or a load per tile, and a deeper buffer or more
  write ports in the tracker, which the requirements fix at two windows.
- The listed figures for other orders are the slowest that a short local
  search found. No bound is known that holds for every order, so slower orders
  may exist, and the one-beat-a-cycle figure for rows of 40 to 64 nonzeros
  rests on the orders run.
- The specification's host conditions 1 to 6 do not ensure the workload bar
  where the rows of one count fall mostly on one parity: rows of 16 nonzeros
  on even rows and 24 on odd rows, each count in ascending row order, run at
  26.4 nonzeros a cycle at the weight port (`runs/throughput-03`, from a
  scratch copy of the bench; the stream is not a bench case). No condition
  that ensures the bar is known.
- Two survivors of the mutants check's seeds 1 to 6 keep no test, because
  neither changes an output: tile seed 1 #108 and engine seed 5 #11
  (`runs/mutants-01`). Seeds 1 to 6 of both levels were run
  again on release 1.3.2's bench and left the same two.
- The errors run's reference end cycle is this engine's own (7,523), because
  release 1.1 has no `ERR_MASK` and ends that run 118 cycles later. Every
  other run's reference is release 1.1's.
- The lockstep check in `make checks` runs release 1.2.1's bench, so the 128
  lane-tag cases were compared with release 1.1's RTL port by port only once,
  outside `make checks` (no difference in 23,376 cycles). The check's release 1.1 modules
  keep the prefix `r10_`.
- The models stay a few picoseconds pessimistic on long input nets, because
  your port driver sees such a net as one capacitance on the models (about
  4 ps on the slowest weight input of release 1.3). The pins lie at the tile
  rows, where no buffer can stand, so the port nets stay long.
- The models' input checks and the flat arcs that the Liberty checks hold
  them to now come from the same timer on the same extraction. For the tile
  that check therefore tests the tables' interpolation and the stock writer's
  clock-to-output and latency arcs more than the checks' values; the engine's
  flat arcs read the tiles' netlists where its models were timed with the
  tile's models.
- The flat checks judge worst slack, clock arrival, insertion and skew only.
  Slew and capacitance limits are sign-off's, per level.
- The ECO stage picks the registers for a later clock against the mean late
  arrival of the port registers (414.6 ps at SS), while sign-off's window
  is around the mean of all registers, midway between early and late (389.2
  ps). The measurement after the stage decides, but a register picked against
  the wrong mean costs a further round of the stage.
- sta's segmentation fault on `find_timing_paths` in the flat design, which
  release 1.3.1 met, was not recorded with its message and did not recur, so
  its cause is unknown.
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
  since sign-off's bench takes no bind. The gating checks run on RTL.
- The design holds no spare cells, so a logic fix after tape-out needs new
  base layers.

## Using the project

`make signoff` builds release 1.3.4 from the sources: the tile from RTL to GDS
and its views on sign-off's extraction, the engine the same way around it, the
sign-off command on each level, the hand-off folder, the models' constraints
checked against the engine's sign-off run, and the project's checks. It runs
outside CI and took 195 minutes on a clean clone, beside CI and other runs
(133 minutes for release 1.3.2). Give it
`SIGNOFF_FLAGS=--record` to record the figures in `runs/signoff.csv`, and run
`signoff run ... --release` on its build afterwards, since a release run may
not record. To rebuild an earlier release, check out its commit from the
release notes and run `make signoff` there.

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels and the bench's
throughput runs, which must keep to the listed figures and end on their listed
misses, takes the tile through placement with an equivalence proof, runs the
early checks of both levels, and places the engine and holds it to the
floorplan targets. On a clean clone of commit `ebbfd76`, the last that changes
more than documents, with an empty `HOME`, it passed in 14 minutes 27 seconds
on 15 cores, alone. Most of that time is the function checks.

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
| `make check-throughput` | the bench's throughput runs, each held to the listed figures and ending on its listed miss |
| `python3 scripts/order_search.py ...` | a search for slow row orders within a window, which wrote `tests/cases/order_*.hex` (outside CI) |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/pin_order.rst`: every engine pin by edge, generated from the layout
- `doc/design_review.rst`: the review table, with the narrower floorplan's review
- `doc/release_notes.rst`: releases 1.0 to 1.3.4 with their commits and figures
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the sign-off reports
- `tools/README.rst`: the tools, their versions and which one runs each step
- `signoff/pending`: every known miss, the project's own checks' included, under keys without a colon (the two throughput misses in release 1.3.4)
