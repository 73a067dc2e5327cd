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

The picture shows the placed engine (435.5 x 290.5 um): the south tile row in
its native orientation, the mirrored north row, and the spine with the four
SRAMs at its centre.

## Status

The design is not signed off. The trial netlist is complete: the specification,
the reference and protocol models, the RTL at full size, the testbench, the
constraints of both levels and modes, and both levels placed on the designed
floorplan at the real clock. The tile is also routed. The engine's clock tree,
routing, GDS and the whole sign-off runs are open, and so are the project's own
scan, flat-timing and model-correlation checks. `signoff/pending` lists every
known miss. The RTL is not frozen.

Figures below come from commit `1d4a83c` of the flow inputs, with the runs
named in the table. Every figure at placement uses ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 28 nonzeros per cycle | 29.41 | bench `test=workload` |
| Job-switch gap at the result port | stated in the specification | 7 cycles | bench `test=timing` |
| Chain pass-through latency | 3 cycles | 3, checked on every word | every bench run |
| Tile setup at SS, placed | WNS no worse than -50 ps | +51.0 ps | `runs/tile-01` |
| Tile setup at SS, routed and extracted | 0 ps | +55.0 ps | `runs/tile-01` |
| Tile hold at FF, routed (sign-off timing) | 0 ps | +3.8 ps | `runs/tile-01` |
| Tile utilization | 58% | 57.7% placed | `runs/tile-01` |
| Engine setup at SS over the tile's views, placed | WNS no worse than -50 ps | -31.3 ps | `runs/engine-01` |
| Engine outline | 3:2, width a multiple of 1.728 um | 435.456 x 290.520 um (1.499) | `runs/engine-01` |
| Channels between tiles | at most 12 um | 4.1 um | `runs/engine-01` |
| Tile clock insertion, its own pin to its flops | 200 ps budget | 150 to 164 ps | `runs/tile-01` |
| Flat clock insertion and skew | 595 ps, 100 ps | not measured yet | open |
| SLVT share | at most 28% | tile 1.5%, engine level 4.3% | `runs/tile-01`, `runs/engine-01` |
| Scan chains | at most 2,000 flops | tile 3 x 1,133, spine 8 x 1,115 to 1,118 | `runs/tile-01`, `runs/engine-01` |
| Static IR drop per rail | 1.5% a level | not measured yet | open |
| Liberty against extracted timing | 5 ps or 3% | not measured yet | open |
| Engine-level size (sign-off's bar) | 48,000 synthesized cells | 44,270 | `runs/engine-01` |

## Using the project

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks at both levels, takes the tile through placement with
its own checks and an equivalence proof, runs the early constraint checks of
both levels, and places the engine and holds it to the floorplan targets.

You need the installed `signoff` command, which is the project's sign-off, the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions, OpenROAD, KLayout with its Python module, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Make
`build/` a link to a folder outside the checkout if you want results to
survive a fresh clone.

| Command | What it does |
|---|---|
| `make BLOCK=sae_tile eco views VIEW_STAGE=eco` | the tile from RTL to its routed database and its views |
| `make BLOCK=sae_engine place` | the engine from RTL to placement, over the tile's views |
| `make BLOCK=sae_engine engine-picture` | the layout picture of the placed engine |
| `make model` | the Murphi model runs (outside CI) |
| `make ci` | the CI steps |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, registers, reset and errors
- `doc/integration.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: which tool runs each step
