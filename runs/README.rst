Runs
====

Each row is a run of the flow that decided something. Setup slack is at SS with
5% derates and 30 ps of uncertainty, hold at FF. Placement figures use ideal
clocks. Area is the standard-cell area of the level, macros excluded. tile-02,
tile-04, engine-07, tile-05, engine-08, eco-01, tile-06, engine-09 and engine-10 were made in clean build folders; the runs between them
took over the stages whose input keys had not changed from the build before
them, as each record says. Setup and hold of the routed runs are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 10 8 26

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area and cells
   * - tile-01
     - placement
     - +51.0
     - 0
     - not timed
     - not routed
     - not routed
     - 57.7% of the core, 12,440 cells
   * - tile-01
     - routing and ECO
     - +55.0
     - 0
     - +3.8
     - 0
     - 0
     - 61.1% of the core, 13,934 cells
   * - engine-01
     - placement
     - -31.3
     - -57.0
     - not timed
     - not routed
     - not routed
     - 9,793 um2, 70,116 cells
   * - tile-02
     - routing and ECO
     - +137.6
     - 0
     - +6.1
     - 0
     - 0
     - 2,331 um2, 13,449 cells
   * - engine-02
     - routing and ECO
     - +40.0
     - 0
     - +7.7 (flat)
     - 0
     - 0
     - 9,045 um2, 66,772 cells
   * - engine-03
     - routing and ECO
     - +36.9
     - 0
     - see record
     - 0
     - 0
     - 9,049 um2, 66,029 cells
   * - tile-03
     - routing and ECO
     - +60.1
     - 0
     - +6.7
     - 0
     - 0
     - 2,330 um2, 13,645 cells
   * - engine-04
     - routing and ECO
     - +46.6
     - 0
     - +2.7
     - 0
     - 0
     - 9,891 um2, 77,685 cells
   * - engine-05
     - routing and ECO
     - -3.5
     - -3.5
     - +8.3
     - 0
     - 0
     - 9,861 um2, 79,290 cells
   * - engine-06
     - routing and ECO
     - +6.0
     - 0
     - +8.3
     - 0
     - 0
     - 9,862 um2, 79,306 cells
   * - engine-07 trial, no rebuffering
     - global route
     - -9.0
     - -28.9
     - not timed
     - 0
     - not routed
     - engine-06 floorplan and tile views
   * - engine-07 trial, rebuffering
     - global route
     - +18.1
     - 0
     - not timed
     - 0
     - not routed
     - engine-06 floorplan and tile views
   * - tile-04
     - routing and ECO
     - +49.6
     - 0
     - +5.7
     - 0
     - 0
     - 2,326 um2, 13,563 cells
   * - engine-07
     - routing and ECO
     - +18.5
     - 0
     - +7.5
     - 0
     - 0
     - 9,878 um2, 77,195 cells
   * - engine-08 trial, one spine tree
     - clock tree
     - -34.5
     - -204.0
     - not timed
     - not routed
     - not routed
     - gated banks 80 ps behind the free registers
   * - engine-08 trial, block stage gated
     - global route
     - -51.2
     - -157.4
     - not timed
     - 0
     - not routed
     - write bus to the far tiles from a gated bank
   * - engine-08 trial, bands 5 um
     - routing
     - +6.8 (global route)
     - 0
     - not timed
     - 0
     - 57 after three calls
     - dispatcher crowded beside the bands
   * - engine-08 trial, bands 3 um
     - routing and ECO
     - +13.8 (flow)
     - 0
     - not timed
     - 0
     - 0
     - flat skew 105.5 ps at SS
   * - tile-05
     - routing and ECO
     - +57.1
     - 0
     - +6.1
     - 0
     - 0
     - 2,285 um2, 13,258 cells
   * - engine-08
     - routing and ECO
     - +28.9
     - 0
     - +9.3
     - 0
     - 0
     - 10,154 um2, 80,213 cells
   * - eco-01 trials
     - functional ECO on engine-08
     - -183.3 to +14.6 (flow)
     - down to -604.9
     - not timed
     - 0
     - 0
     - random-pattern reuse failed sign-off's equivalence on five flops
   * - eco-01
     - functional ECO on engine-08
     - +27.6
     - 0
     - +9.3
     - 0
     - 0
     - 10,161 um2, 80,277 cells (70 added, 6 removed)
   * - models-01
     - engine views
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout change; models on sign-off's extraction, input checks retimed
   * - mutants-01
     - bench, mutants check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout; 18 of 24 survivors caught by new bench phases and the end-cycle check
   * - models-02
     - tile views, two-engine check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout change; tile models on sign-off's extraction, clock port annotated in the flat two-engine check
   * - floorplan-01, tile at 820 sites
     - routing and ECO
     - +52.2 (placement), +36.8 (flow)
     - 0
     - not timed
     - 1 edge, 1 track
     - 0
     - 58.1% at placement, 44.28 x 84.24 um
   * - floorplan-01, engine at 393.984 x 262.44 um
     - global route
     - +59.6 (placement), +1.0 (clock tree)
     - 0
     - not timed
     - 14% of the die
     - not routed
     - GRT-0116, congestion at the west group-bus band and the south pin edge
   * - floorplan-01, engine at 435.456 x 290.52 um
     - global route
     - +63.9 (placement), -2.6 (global route)
     - -2.6
     - not timed
     - 0
     - not routed
     - tile at 916 sites by 276 rows, 57.9% at placement
   * - tile-06
     - routing and ECO
     - +65.1
     - 0
     - +7.7
     - 1 edge, 1 track
     - 0
     - 2,286 um2, 13,328 cells, 57.9% at placement
   * - engine-09, clean rebuild of 0860fe0
     - sign-off
     - +11.3
     - 0
     - +8.9
     - 0
     - 0
     - clocks check failed: a skewed port register 54.4 ps from the mean
   * - engine-09
     - routing and ECO
     - +12.3
     - 0
     - +10.2
     - 0
     - 0
     - 10,513 um2, 84,727 cells
   * - models-03
     - views and their checks on release 1.3's build
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout change; input checks timed on sign-off's timer, model constraints check 68 of 68
   * - mutants-02
     - bench, mutants check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout; the four untested survivors caught, 2 of 600 left without an output change
   * - engine-10
     - routing and ECO
     - +34.7
     - 0
     - +9.9
     - 0
     - 0
     - 10,332 um2, 83,285 cells
   * - timers-01
     - flat, clock and two-engine checks on release 1.3.1's build
     - +34.7 (flat)
     - 0
     - +7.7 (flat)
     - not routed
     - not routed
     - no layout change; the checks on sign-off's timer beside the layout tool's, every figure positive
   * - abstract-01
     - hand-off abstract of a development build of release 1.3.2's layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout change; M7 obstruction from the layout's own shapes, 0 of 2,268 reserved tracks blocked (was all)
   * - throughput-01
     - bench on release 1.3.2's RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout change; a job switch costs 14 to 17 cycles against 8, rows of 16 nonzeros run at 30.7 nonzeros a cycle against 32 (listed misses)
   * - throughput-02
     - bench on release 1.3.3's RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout change; in the slowest row orders found within a window, rows of 16, 24 and 32 nonzeros run at 14.9, 22.2 and 29.7 nonzeros a cycle and a job switch costs up to 131 cycles (listed misses)
   * - throughput-03
     - scratch copy of the bench on release 1.3.3's RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout change; rows of 16 nonzeros on even rows and 24 on odd rows, each count in ascending row order, run at 26.4 nonzeros a cycle at the weight port (640 beats in 776 cycles) under host conditions 1 to 6

power-01 and power-02 are the power breakdowns of release 1.0 and release 1.1
on the workload (``make power``), each on the layouts of its clean rebuild.
