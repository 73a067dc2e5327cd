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

![Placed engine](doc/images/sae_engine_placed.png)

The picture shows the placed engine of engine-06 (435.5 x 290.5 um), drawn by
`make BLOCK=sae_engine engine-picture`: the south tile row in its native
orientation, the mirrored north row, and the spine with the four SRAMs at its
centre. The thin vertical lines in the spine are its tap columns.

## Status

Both levels are signed off: the whole sign-off run of each gives SIGNOFF PASS
(the tile in tile-03, the engine in engine-06), and `signoff/pending` is empty.
One project check misses: the tile's routed utilization is 61.3%, 0.3 points
over the 58% target's 3-point tolerance that `make checks` holds it to, since
the tile's tap columns now stand 8 um apart for the sign-off deck's windows
(58% at placement). Every other project check passes on the final layout.

The RTL is frozen at commit `14149ba`. A later RTL change needs a reason from
a report, a review or a failing test. CI holds both levels to 90% of lines and
branches, and both are at 100%.

Figures come from the whole sign-off runs and the project's checks named in the
table: the tile's from commit `7a26033`, the engine's from commit `8e38cb9`
over that tile. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 | bench `test=workload` |
| Job-switch gap at the result port | stated in the specification | 7 cycles | bench `test=timing` |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `runs/tile-03` |
| Tile setup at SS, hold at FF | 0 ps | +60.1 ps, +6.7 ps | `runs/tile-03` |
| Tile static IR drop | 1.5% | 0.49% | `runs/tile-03` |
| Tile utilization | 58% | 58% placed, 61.3% routed (misses the check's 3 points) | `runs/tile-03`, `make checks` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/engine-06` |
| Engine setup at SS, hold at FF (sign-off) | 0 ps | +6.0 ps, +8.3 ps; met in both modes at SS, TT and FF | `runs/engine-06` |
| Engine static IR drop | 1.5% | 1.02% (VDD), 0.99% (VSS), an estimate: the SRAMs are the kit's placeholder register files, drawn as black boxes, whose power is their Liberty's plus the 2 mW that the limits add | `runs/engine-06` |
| Engine clock slew at TT (sign-off) | 60 ps | 26.1 ps; latency 410 ps, skew 39.5 ps | `runs/engine-06` |
| Engine power on the workload at SS | not bounded | 136.3 mW, an estimate for the same reason | `runs/engine-06` |
| Flat setup and hold across both levels | 0 ps | SS +8.8 ps setup, +22.6 ps hold; FF +7.4 ps hold | `runs/engine-06`, `make checks` |
| Flat clock insertion and skew at SS | 595 ps, 100 ps | 464.3 ps, 56.2 ps | `runs/engine-06`, `make checks` |
| Liberty against extracted timing (tile) | 5 ps or 3% | within 3 ps at SS, TT and FF | `runs/engine-06`, `make checks` |
| SLVT share | at most 28% | 6.2% of all cells | `make checks` |
| Scan chains | at most 2,000 flops | 56 chains, longest 1,132, shifted end to end | `make checks` |
| Engine outline | 3:2, width a multiple of 1.728 um | 435.456 x 290.520 um (1.499), core 47,673 um2 | `runs/engine-01`, `make checks` |
| Channels between tiles | at most 12 um | 4.1 um | `make checks` |
| M7 reservation, east and west pin match | one M7 track in three free, equal pins | no shape on a reserved track, 259 pairs match | `make checks` |
| Mutants caught, all and control | 85% and 70% | engine 100% and 95%, tile 100% and 100% | CI |

Open items and known weaknesses:

- The tile's routed utilization (61.3%) fails the project's check, as above.
- The engine's Liberty models have no comparison with its extracted timing yet;
  the project's Liberty check covers the tile's models.
- The engine's setup margin in sign-off is thin (+6.0 ps at SS), and the flow's
  own extraction read one input path 7.3 ps more optimistic than sign-off's
  (engine-05).
- Some weight bits' repeater chains detour east before turning west to the
  dispatcher; the ECO's later clock on four registers covers the worst.
- `make signoff` was not run from an empty build folder for these figures; the
  runs took over unchanged stages by their input keys (see `runs/`).
- The tracker's job-end hold (mutant 106) cannot be seen at the ports on a legal
  stream, and lane-choice mutants are caught only by timing margins.

## Using the project

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks with mutants at both levels, takes the tile through
placement with its own checks and an equivalence proof, runs the early
constraint checks of both levels, and places the engine and holds it to the
floorplan targets. On a clean clone of commit `ce3c8dd` it took 11 minutes on
15 cores.

`make signoff` rebuilds every level from RTL to GDS, runs the sign-off command
on each and then `make checks`, the project's own checks of what the command does
not measure. It runs outside CI and takes about two hours.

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
| `make checks` | scan shift, reset, flat timing, clock, Liberty and layout checks |
| `make BLOCK=sae_engine engine-picture` | the layout picture of the placed engine |
| `make model` | the Murphi model runs (outside CI) |
| `make ci` | the CI steps |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review table
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the sign-off reports
- `tools/README.rst`: which tool runs each step
- `signoff/pending`: every known miss of the sign-off command and the checks
