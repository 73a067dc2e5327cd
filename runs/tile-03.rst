tile-03: tap columns 8 um apart
===============================

The engine's whole sign-off on engine-03 read 14 ACTIVE.LUP.1 markers (the
30 um latch-up reach from a device to a substrate tap) in seven of its 264 DRC
windows. All seven were tall windows at a tile row's spine edge, 12 to 17 um
wide, and none held a tap column of the tile, whose columns stood 24.9 um apart
(taps every 49.9 um in a row, the next row offset by half). The nearest taps
were 3 to 13 um outside the window. The deck runs on each window alone, so a
window with no tap reads every device in it as unprotected. The tile's tap
distance went from 25 to 8 um, which puts a column in every window of 10 um
or more: 876 taps and 580 end caps, against 146 and 580.

The tile was rebuilt from commit ``7a26033`` (synthesis taken over from the
previous build under the same input key) and given two whole sign-off runs.
The first (tile-full-3) passed every check but ``record``, since setup had moved
from the recorded 0.1376 ns to 0.0601 ns. The second (tile-full-4, with
``--record``) ended ``SIGNOFF PASS sae_tile``, 26 checks passed
(``reports/sae_tile_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-02
     - tile-03
   * - Setup slack at SS (ps)
     - +137.6
     - +60.1
   * - Hold slack at FF (ps)
     - +6.1
     - +6.7
   * - Clock latency, skew at SS (ps)
     - 170, 8
     - 181, 7
   * - Static drop (%)
     - 0.48
     - 0.49
   * - Power (mW)
     - 4.26
     - 4.20
   * - Placed cells, utilization
     - 13,449, 60.7%
     - 13,645, 61.3%

The taps cost setup slack from placement on (the flow's placement WNS fell
from +146.5 to +51.8 ps), since the multiplier clusters now meet a tap every
16 um of a row. The routed utilization of 61.3% lies 0.3 points above the
58% target's 3-point tolerance that the project's check holds it to; the
flow's placement report gives 2,256 um2 of cells, 58% of the core.
