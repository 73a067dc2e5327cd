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

The picture shows the routed engine of engine-07 (435.5 x 290.5 um), drawn by
`make BLOCK=sae_engine engine-routed-picture` with metals M4 (orange), M5
(green), M6 (magenta) and M7 (blue): the sixteen tiles as outlines with the M6
buses that enter them, the weight stream and result port crossing the tile rows
on M7 to the dispatcher at the centre of the spine, and the four SRAMs. The
picture of the placed engine is `doc/images/sae_engine_placed.png`.

## Status

Release 1.0 is commit `649b2da`, and both levels are signed off from one
clean rebuild. `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
`b21a09f`, with `build/` linked to an empty folder, built both levels from RTL,
gave SIGNOFF PASS for the tile (tile-04) and the engine (engine-07), built the
hand-off folder and passed every project check. Its sign-off runs inherited the
flow's free `scan_en` from make, so on that build the figures were recorded
again by whole runs started outside make (commit `d03ebb6`, which fixes the
Makefile), and `signoff run --release` then passed at both levels
(`SIGNOFF PASS sae_tile: 28 passed`, `SIGNOFF PASS sae_engine: 30 passed`; later commits change only documents and report excerpts). `signoff/pending` is empty, and `make checks` from commit
`37f0a45`, which adds the two-engine and lane-choice checks and changes no flow
file, passes on that build.

The RTL is frozen at commit `14149ba`. A later RTL change needs a reason from
a report, a review or a failing test. CI holds both levels to 90% of lines and
branches, and both are at 100%.

Figures come from the clean rebuild (build of commit `b21a09f`), its sign-off
runs and the project's checks on it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 | bench `test=workload` |
| Job-switch gap at the result port | stated in the specification | 7 cycles | bench `test=timing` |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks in `make signoff`, 27 in the record run, 28 in the release run | `runs/tile-04` |
| Tile setup at SS, hold at FF | 0 ps | +49.6 ps, +5.7 ps | `runs/tile-04` |
| Tile static IR drop | 1.5% | 0.50% | `runs/tile-04` |
| Tile utilization at placement | 58% within 3 points | 58.2% (61.2% routed) | `runs/tile-04`, `make checks` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks in `make signoff`, 29 in the record run, 30 in the release run | `runs/engine-07` |
| Engine setup at SS, hold at FF (sign-off) | 0 ps | +18.5 ps, +7.5 ps; met in both modes at SS, TT and FF | `runs/engine-07` |
| Engine static IR drop | 1.5% | 1.15% (VDD), 1.00% (VSS), an estimate: the SRAMs are the kit's placeholder register files, drawn as black boxes, whose power is their Liberty's plus the 2 mW that the limits add | `runs/engine-07` |
| Engine clock slew at TT (sign-off) | 60 ps | 32.1 ps; latency 407 ps at SS (303 ps at TT), skew 44.1 ps at SS | `runs/engine-07` |
| Engine power on the workload at SS | not bounded | 136.7 mW, an estimate for the same reason | `runs/engine-07` |
| Engine DRC coverage | no judged marker | no judged marker in five draws of 264 of the 1,320 windows (the whole run's and seeds 2 to 5) | `runs/engine-07` |
| Flat setup and hold across both levels | 0 ps | SS +2.1 ps setup, +22.3 ps hold; FF +7.0 ps hold | `make checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 471.4 ps, 64.3 ps | `make checks` |
| Liberty against extracted timing, tile | 5 ps or 3% | within 0.3 ps at SS, TT and FF | `make checks` |
| Liberty against extracted timing, engine (flat, both modes) | 5 ps or 3% | worst 4.0 ps at SS, TT and FF (weight-stream setup at 40 ps slew) | `make checks` |
| Two engines abutted, timed from the models | 0 ps | setup +235.4 ps at SS, hold +192.6 ps at FF; within 6.4 ps of flat timing | `make checks` |
| SLVT share | at most 28% | 4.3% of all cells | `make checks` |
| Scan chains | at most 2,000 flops | 56 chains, longest 1,132, shifted end to end | `make checks` |
| Engine outline | 3:2, width a multiple of 1.728 um, at most 126,600 um2 | 435.456 x 290.520 um (1.499), 126,509 um2 | `runs/engine-07`, `make checks` |
| Channels between tiles | at most 12 um | 4.1 um | `make checks` |
| M7 reservation, east and west pin match | one M7 track in three free, equal pins | no shape on a reserved track, 259 pairs match | `make checks` |
| Mutants caught, all and control | 85% and 70% | engine 100% and 100%, tile 100% and 100% | record runs of engine-07 and tile-04, CI |

Open items and known weaknesses:

- The flat setup slack across both levels is thin (+2.1 ps at SS, on the
  chain outputs). The flat check counts the port budgets from the mean
  arrival over every flop, the tiles' included, which lies earlier than the
  engine-level mean that sign-off uses.
- The engine's models read the weight stream's setup 4.0 ps optimistic at a
  40 ps input slew, inside the 5 ps bar but close to it.
- The flow's own extraction reads less wire capacitance than sign-off's on
  some nets (up to 4.1 ps of setup on the near-critical input paths). The ECO
  repairs setup to 15 ps to cover it.
- The `wgt_valid` enable reaches the 512 capture registers of the dispatcher's
  tail word through hold buffers, and the ECO gives three of them one buffer of
  later clock.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor runs only in `make checks`, since sign-off's bench
  takes no bind. Sign-off's mutant check still catches lane-choice mutants
  through timing alone.

## Using the project

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels, takes the tile through
placement with its own checks and an equivalence proof, runs the early
constraint checks of both levels, and places the engine and holds it to the
floorplan targets. On a clean clone of commit `599a440`, with an empty
`HOME`, it took 8 minutes 24 seconds on 15 cores, beside a sign-off run.

`make signoff` rebuilds every level from RTL to GDS, runs the sign-off command
on each, builds the hand-off folder and then runs `make checks`, the project's
own checks of what the command does not measure. It runs outside CI and took
1 hour 54 minutes on a clean clone, most of it in the engine's sign-off run. Give it
`SIGNOFF_FLAGS=--record` to record the figures in `runs/signoff.csv`; run
`signoff run ... --release` on its build afterwards, since a release run may
not record.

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
| `make handoff` | the hand-off folder, `build/handoff`, from the routed layouts |
| `make pin-order` | `doc/pin_order.rst` from the engine's final layout |
| `make checks` | scan shift, reset, lane choice, flat timing, clock, Liberty, two-engine and layout checks |
| `make checks-test handoff-test` | each project check on an input that it must refuse |
| `make BLOCK=sae_engine engine-picture engine-routed-picture` | the pictures of the placed and the routed engine |
| `make model` | the Murphi model runs (outside CI) |
| `make ci` | the CI steps |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/pin_order.rst`: every engine pin by edge, generated from the layout
- `doc/design_review.rst`: the review table
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the sign-off reports
- `tools/README.rst`: which tool runs each step
- `signoff/pending`: every known miss of the sign-off command and the checks
