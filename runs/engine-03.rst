engine-03: the engine with a denser mesh and a finer spine clock tree
======================================================================

This run carries the fixes of engine-02: the GDS merge that keeps the tile's
cells apart, spine clock leaves of at most 24 registers aimed at 45 ps, and a
denser power grid. It was built from commit ``aced92e`` in a clean build folder
and given a whole sign-off run (engine-full-2, with ``--record``).

Two grids were tried. Denser M7 straps (every 1.728 um) stalled detailed
routing at 750 violations, because their stacked vias to M2 block the spine's
lower layers. With the M7 straps as before, four times the tile stubs and twice
the SRAM straps and the M8 and M9 mesh (engine rel3), the router left 34
violations after the ECO. A sign-off IR check on that layout read 1.65% on VDD
and 1.53% on VSS, nearly at the 1.5% bar. With only the M8 and M9 mesh doubled
(this run), routing ends clean and setup is +36.9 ps at SS after the ECO, but
the drop is 3.70% on VDD at the tiles and 2.44% on VSS at the SRAMs:

.. code-block:: text

   FAIL  ir           drop/VDD: 3.6965 % (at most 1.5), 23.3 mV at u_tile_4
                      drop/VSS: 2.4419 % (at most 1.5), 15.4 mV at u_tracker.g_sram[0].u_sram_low.u_macro
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: wgt_valid
   PASS  lvs          7 of 7 items passed
   FAIL  drc          rule/ACTIVE.LUP.1: 14 ... at (282.04, 43.47) in sae_engine ...
                      rule/V7.M7.EN.1: 2 ... at (305.87, 285.11) in sae_engine ...

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-02
     - engine-03
     - rel3 grid
   * - Router violations after the ECO
     - 0
     - 0
     - 34
   * - Setup at SS after the ECO (ps)
     - +40.0
     - +36.9
     - +18.1
   * - Static drop, VDD and VSS (%)
     - 5.26, 5.53
     - 3.70, 2.44
     - 1.65, 1.53
   * - LVS
     - failed (merge)
     - passed
     - not run

The next step is the rel3 grid with its 34 violations cleared, which needs the
router's access to the tile pins beside the denser stubs examined, and a buffer
kept on ``wgt_valid``.

The project's checks all pass on this layout (``reports/checks_engine-03.txt``):
flat setup +36.9 ps and hold +16.4 ps at SS, hold +7.7 ps at FF, flat clock
insertion 447.9 ps and skew 50.7 ps at SS, the Liberty views within 2 ps of the
extracted netlist at SS, TT and FF, 56 scan chains of at most 1,132 flops, and
3.6% SLVT cells.

The run also found 14 latch-up markers (ACTIVE.LUP.1), some inside the tile rows,
and 2 markers of V7 enclosure by M7 at pins on the north edge, on the 264 of
1,320 windows that the deck sampled. Neither has been traced. The clocks check
had not ended when this record was written.
