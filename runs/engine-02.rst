engine-02: the engine's first whole sign-off
=============================================

The engine was rebuilt in a clean build folder over the signed-off tile,
through its clock trunk, routing and ECO to GDS (WNS +40.0 ps at SS after the
ECO), and given a whole sign-off run (engine-full-1). It passed 24 checks,
setup and hold among them in both modes at every corner, and failed three:

.. code-block:: text

   FAIL  lvs     gds/wires: 2080 wires, vias or pins of the database are missing
                 from the GDS: on M4 at 232.984 143.490 um ...
   FAIL  ir      drop/VDD: 5.2551 % (at most 1.5), 33.1 mV at
                 u_tracker.g_sram[0].u_sram_low.u_macro (258.628, 143.52)
   FAIL  clocks  slew/func/TT: 81.479 ps (at most 60),
                 g_column[3].u_collect.slot_data[203]$_DFFE_PP_/CLK; 178 of 8902 pins over

LVS. The missing metal sat on the M4 rails of the SRAMs, under the vias that
join them to their M5 straps. The GDS merge read the tile's GDS over the
engine's cells, and the tile has a via of the same name (``VIA45_1_2_58_58``)
with a smaller M4 enclosure, which replaced the engine's. The merge now renames
every cell below a hardened block with the block's name as a prefix, and the
engine's via keeps its 0.120 x 0.096 um enclosure.

IR drop. The tiles' supply pins read 25 mV of drop (4%) and the SRAMs 33 mV,
against the engine's share of 9.45 mV (1.5%). The current reaches the tiles'
M5 straps only through four M6 stubs a tile and single-track M7 straps every
5.184 um. A grid with M7 straps every 1.728 um as well stalled detailed routing
at 750 violations, because the straps' stacked vias down to M2 block the spine's
lower layers. The next run keeps the M7 pitch and raises the density of the M8
and M9 mesh (twice), the tile stubs (four times) and the SRAM straps (twice).

Clock slew. The spine's register tree used leaves of up to 64 registers aimed
at 60 ps from placement estimates, and read up to 81.5 ps at TT once routed.
Its leaves are now at most 24 registers and aimed at 45 ps.

The project's own checks on this layout all passed (``reports/checks_rel.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup and hold, SS
     - +18.9 ps, +21.7 ps
   * - Flat hold, FF
     - +7.7 ps
   * - Flat clock insertion and skew, SS
     - 429.9 ps, 41.0 ps (TT 322.7 and 35.8, FF 263.1 and 34.4)
   * - Liberty against extracted timing
     - within 2 ps at SS, TT and FF
   * - Scan shift
     - 56 chains of at most 1,132 flops, 63,238 flops in all
   * - Four-state reset
     - no control output unknown after 8 cycles, RTL and netlists
