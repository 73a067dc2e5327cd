engine-01: the engine placed over the tile's routed views
=========================================================

The engine was synthesized with the tile as a black box timed by its routed SS
view, placed on the comb floorplan and stitched into eight spine chains of 1,115
to 1,118 flops. The die is 435.456 x 290.520 um. The spine is 121 um tall,
because the pin-bound tile row is shorter than the 3:2 outline allows, and its
rows are 8% used.

Setup at SS with ideal clocks is -31.3 ps, TNS -57.0 ps, on five endpoints:

.. code-block:: text

   -31.31  scan_en -> u_tile_8/scan_en           (input 400 ps, tile setup 155 ps)
   -10.23  wgt_data[506] -> u_dispatch.err_dup_row
    -6.60  u_dispatch.head_tag[3] -> u_dispatch.queued[2][3]

The worst path exists only in the flow. The flow leaves ``scan_en`` free so that
shift paths get hold repair, and so times it at the functional period, while
sign-off holds it by case analysis in the functional mode and gives it 4 ns in
shift. The fix is a multicycle of ten periods from ``scan_en`` in the flow's
own constraints. The second path compares the slots of an arriving beat straight
from the input pins, behind the weight stream's 550 ps budget, and should move
behind the skid buffer's register.

Repair took the engine level from 44,270 synthesized cells to 70,116, mostly
buffers on ``scan_en`` and on the high-fanout queued-count registers. A one-off
global route of an earlier placement on the same floorplan had no overflow
(M6 14.7%, M7 18.7%), which supports the M6 bus split of the design review.
Clock tree, routing and the power grid's IR drop were not run.

The picture in the README comes from this run. The dispatcher, candidate unit
and tracker cluster west and south of the SRAMs. The collection stages spread
under their tile columns only loosely, since no region holds them there.
