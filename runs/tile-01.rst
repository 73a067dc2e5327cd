tile-01: the tile from RTL to routing
=====================================

The tile went from RTL to a routed database with a timing ECO, at the
outline that its pins set. Sign-off's own timing (``--only slack,clocks,
electrical`` on the routed DEF, both modes, three corners) passed: setup +62 ps
at SS, hold +3.8 ps at FF, clock latency 150 ps, skew 10 ps, port skew 5 ps,
clock slew 29 ps.

Synthesis cannot map to scan flops, so the floorplan stage swaps every flop for
its scan twin. The first swap reconnected only signal pins and left 2,923
registers without a clock. The CI check for unconstrained endpoints caught it,
and the swap now reconnects every pin but the supplies.

With the core equal to the die, the top rail's vias were dropped. Two rows of
margin above and below the core fixed it, and the power-grid stage now fails on
any cut in the grid.

The first sign-off timing run failed hold at FF by 3.2 ps on 8 endpoints and
found 538 ports without a buffer. The clock, route and ECO stages now repair at
SS and FF together, and a buffer is placed on every port after stitching.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS at SS
   * - Synthesis
     - 10,856
     - (1,831 um2)
     - tool estimate, met
   * - Placement
     - 12,440
     - 57.7%
     - +51.0 ps
   * - Clock tree
     - 13,820
     - 60.9%
     - +41.0 ps
   * - Routing and ECO
     - 13,934
     - 61.1%
     - +55.0 ps

The tile's pins moved from its south to its north edge after this run, so that
the engine's north row is the mirrored one. The floorplan is otherwise the same.
IR drop, power, DRC, LVS, antennas and the GDS were not run.
