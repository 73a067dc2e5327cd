tile-06: the tile at 58%
========================

Release 1.3 derives the tile's core from its placed cell area. The netlist is
release 1.1's (9,538 cells, 2,043.6 um2 with scan flops and port buffers).
Grown by the 4.6% that placement added in tile-05 and set to 58%, that asks
for 3,686 um2, which at the kept width of 916 sites is 276 rows (the even
count nearest the area). The die is 49.464 x 75.60 um, 3,739.5 um2 against
the limit of 3,770 um2, where tile-05 kept release 1.0's 290 rows
(3,926.5 um2) and placed at 55.2%. The pins are tile-05's, slot for slot, on
the north edge.

The run is the tile of the clean rebuild of release 1.3 (``make signoff
SIGNOFF_FLAGS=--record``), with the same floorplan, placement and route as
the working build in which floorplan-01 placed it. Its views come from the
final DEF on sign-off's extraction (models-02). The sign-off run ended
``SIGNOFF PASS sae_tile: 27 passed``.

::

    floorplan: core 49.464 x 74.520 um, 276 rows of 916 sites, 3686.1 um2, 1078 pin slots for 1075 pins, 58.0% expected
    cells: 11033 logic cells, 2135.2 um2 with taps, utilization 57.9%, SLVT 1.5%
    eco: WNS 55.7 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-05 (releases 1.1 to 1.2.1)
     - tile-06 (release 1.3)
   * - Die (um), area (um2)
     - 49.464 x 79.38, 3,926.5
     - 49.464 x 75.60, 3,739.5
   * - Utilization at placement, routed
     - 55.2%, 60.1%
     - 57.9%, 63.1%
   * - Setup slack at SS, hold slack at FF (ps, sign-off)
     - +57.1, +6.1
     - +65.1, +7.7
   * - Clock latency, skew at SS (ps, sign-off)
     - 170, 14
     - 172.7, 9.7
   * - Static drop (%)
     - 0.43
     - 0.38
   * - Power on the tile's workload (mW)
     - 3.07
     - 3.07
   * - Placed cells
     - 13,258
     - 13,328

The shorter core raised the routed utilization by 3 points and changed
nothing else that sign-off measures beyond a few picoseconds.
