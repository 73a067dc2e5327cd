tile-05: the gated tile of release 1.1
======================================

The tile of release 1.1 gates its four FIFO entries and two result registers
with ``sae_clock_gate``, beside the register file's eight word gates of release
1.0 (14 gates in all). A clean clone of commit ``620af99``, with ``build/``
linked to an empty folder, was built by ``make signoff SIGNOFF_FLAGS=--record``,
which took the tile from RTL to GDS and its views and then gave it a whole
sign-off run. It ended ``SIGNOFF PASS sae_tile: 27 passed``
(``reports/sae_tile_signoff_1.1.txt``).

Synthesis gave 9,538 cells, 5% less area than release 1.0's 10,717, because
the FIFO entries and result registers no longer need load-enable muxes.
Derived from that area, the outline would have shrunk to 49.572 x 73.980 um,
which moved the engine's die and its SRAMs. The tile now keeps release 1.0's
core of 916 sites by 290 rows (49.464 x 78.300 um), and the floorplan stage
fails if the cells or the pins ever outgrow it. At placement the frozen core
holds the cells at 55.2%, within the 58% target's 3 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-04 (release 1.0)
     - tile-05 (release 1.1)
   * - Setup slack at SS (ps)
     - +49.6
     - +57.1
   * - Hold slack at FF (ps)
     - +5.7
     - +6.1
   * - Clock latency, skew at SS (ps)
     - 182, 8
     - 170, 14
   * - Static drop (%)
     - 0.50
     - 0.43
   * - Power on the tile's workload (mW)
     - 4.17
     - 3.07
   * - Cell area (um2), placed cells
     - 2,326, 13,563
     - 2,285, 13,258
   * - Utilization at placement, routed
     - 58.2%, 61.2%
     - 55.2%, 60.1%

The tree builder balanced the six new gated branches against the free ones:
the flow's clock stage read the 3,396 register clock pins within 15.1 ps of
each other at SS. The clock gate's enable path is the tile's new near-critical
input path, because the gate's clock pin lies about 100 ps ahead of the
flops that it drives; the tile's view reads the group bus's valid bits with a
setup of 272 ps at the smallest slew, against 241 ps in release 1.0.

The release run on the same build (``signoff run signoff/sae_tile.toml -D
build=build -j 8 --release``, from commit ``1869ae0``) ended ``SIGNOFF PASS
sae_tile: 28 passed`` in 8 minutes (``reports/sae_tile_release_1.1.txt``).
