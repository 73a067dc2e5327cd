engine-08: the gated engine of release 1.1
==========================================

A clean clone of commit ``620af99``, with ``build/`` linked to an empty folder,
was built by ``make signoff SIGNOFF_FLAGS=--record``: the tile (tile-05), the
engine from RTL to GDS and its views, a whole sign-off run of each level, the
hand-off folder and the project's checks. Nothing was read from an earlier
build. The engine's run ended ``SIGNOFF PASS sae_engine: 29 passed``
(``reports/sae_engine_signoff_1.1.txt``), ``make handoff`` built its 16 views,
and every project check passed (``reports/checks_engine-08.txt``). The whole
target took 50 minutes (3,020 s).

The engine gates its collection slots, its input skid tail and its tracker
skid tail (26 gates), and carries the group bus in a west and an east copy,
each slot loaded only into the copy of its lane's half (commits ``82c1b00`` and
``bf44825``, from power-01). Four layout problems showed on the way, each in the
flow's own reports of a trial build, and each has a fix in this run.

Hung on the spine's register tree, the gated banks came about 80 ps after the
free registers (a collection slot at 436 ps against 352 ps at its gate), which
also moved the port budgets' reference register. The gates now hang on a head
buffer of their own with its own delay line to the tiles' mean flop arrival.
Even so the tail banks of 267 and 528 flops lay 50 to 70 ps deeper below their
gates than the banks of 125 and 135, and the flat skew read 105.5 ps. Each
shallower gate now takes delay buffers ahead of its clock pin up to the
deepest bank (28 buffers), and the flat skew fell to 44.2 ps.

The block stage was gated at first too. Its write bus, which fans out to every
tile, reached the far tiles 51 ps late at global route behind its gate, and its
FIFO words, spread over 280 um of the spine with the write bus's bits, were
clocked 100 ps after the other spine registers. The block stage went back to
the free clock, which gives up about 1.7 mW of clock pin power.

Both group bus copies, placed freely, spread over the spine's centre line, and
global routing overflowed over the south tile row at the centre (145% near
x = 222 um). Each copy's cells now sit in a band 3 um wide, 1 um from the
centre line on its own side. Bands 5 um wide crowded the dispatcher beside
them, and the router left 57 violations there after three calls. Moving the
cells to their own side without a band left the overflow (156%).

The tile's outline, derived from the gated tile's smaller area, shrank and
moved the engine's die and SRAMs (tile-05). The tile keeps release 1.0's core,
so the engine's outline, pins and pin-order page are those of release 1.0.
``make pin-order`` on this build leaves ``doc/pin_order.rst`` unchanged.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, SS)
     - engine-07
     - engine-08
   * - Placement WNS (ps)
     - +25.5
     - +67.2
   * - Clock tree WNS (ps)
     - +11.4
     - +3.6
   * - Global route WNS (ps)
     - -0.4
     - +8.8
   * - Routed WNS (ps)
     - +17.3
     - +21.2
   * - ECO WNS (ps), registers given a later clock
     - +15.2, 3
     - +21.3, 0

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-07 (release 1.0)
     - engine-08 (release 1.1)
   * - Workload power at SS (mW)
     - 136.7
     - 109.8
   * - Setup at SS, hold at FF (ps)
     - +18.5, +7.5
     - +28.9, +9.3
   * - Static drop, VDD (%)
     - 1.15
     - 1.02
   * - Clock latency at SS, skew, slew at TT (ps)
     - 407, 44, 32.1
     - 387, 40, 28.2
   * - DRC windows judged, markers judged
     - 264, 0
     - 264, 0
   * - Placed cells, cell area (um2), registers
     - 77,195, 9,878, 8,902
     - 80,213, 10,154, 9,426
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%

The power is sign-off's: the engine level's cells with its SRAMs' placeholder
Liberty (52.7 mW), sixteen tiles at 3.071 mW each from the tile's own run, and
the 2 mW that the limits add to each SRAM. Power and drop stay estimates for
that reason. The engine's configuration holds the power to 116 mW, 15% below
release 1.0, as a goal, and the goal passes.

The project's checks on this build pass: flat setup +21.3 ps and hold
+24.2 ps at SS, hold +7.0 ps at FF, in both modes (release 1.0: +2.1, +22.3,
+7.0); flat insertion 437.8 ps and skew 44.2 ps at SS (471.4 and 64.3); the
tile's views within 0.3 ps and the engine's within 4.0 ps of flat extracted
timing at SS, TT and FF; two abutted engines timed from the models with
+256.5 ps of setup at SS and +194.2 ps of hold at FF, within 5.8 ps of flat
timing; 56 chains of at most 1,179 flops shifted end to end; 2.3% SLVT cells;
the tile at 55.2% at placement; no shape on a reserved M7 track; every bench
run in lockstep with release 1.0 at every port; 250 gates, none passing every
cycle of the workload.

Hand-off views
--------------

``make handoff`` built all 16 views again. The outline, the LEF's pins and the
pin-order page are unchanged. The netlists, the parasitics, the three Liberty
models and the two constraint files changed with the layout, and the GDS with
it. The Liberty models' arcs moved by a few picoseconds (the weight stream's
setup at 40 ps slew reads -114.6 ps at SS in the model against -110.7 ps
flat, off by the same 4.0 ps as in release 1.0).

Release
-------

On the same build, ``signoff run signoff/sae_engine.toml -D build=build -j 8
--release`` from commit ``1869ae0`` (the checkout of ``620af99`` with the record
above) ended ``SIGNOFF PASS sae_engine: 30 passed`` in 33 minutes
(``reports/sae_engine_release_1.1.txt``). It is release 1.1.
