engine-05: the grid and the clock mended, one input path short
===============================================================

Three builds followed engine-04, each from the commit that carried its fix:

- rel6 (``18da181``): the SRAMs' M7 straps on the
  free tracks (a macro grid counts its offsets from the macro's edge), and input
  hold repaired against budgets 15 ps tighter. The project's checks then passed
  all but the tile's routed utilization: M7 reservation clean, flat setup
  +51.0 ps and hold +21.3 ps at SS, hold +7.4 ps at FF, flat insertion 460.6 ps
  and skew 54.7 ps at SS, the tile's views within the Liberty bound.
- rel7 (``92994bf``): M8 straps 1.44 um wide from 1.85 um, and the SRAMs' grids
  without a halo, so that no M8 strap crosses an M7 end. The grid then held
  only whole M7-M8 vias, and the static analysis of the grid alone read 1.02%.
- rel8 (``4d8a348``): a BUFx8 of its own for each SRAM clock pin. The flow's
  ECO ended at +3.8 ps of setup at SS.

rel8 was given a whole sign-off run (engine-full-4, 33 minutes):

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.003493 ns (at least 0), wgt_data[511] to
                      u_dispatch.head_same_window[5]$_DFFE_PP_/D; 1 of 30772 endpoints miss
   PASS  ir           (1.02%)
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL sae_engine (not signed off): 28 passed; failed: slack

Every other check passed: clock slew at TT fell from 91.4 to 28.7 ps, and the
deck found no judged marker. The one miss is an input path. Its capture
register's clock arrives 58 ps before the register that the port budgets count
from, and its repeaters detour 90 um east of the port before they turn west to
the dispatcher. The flow's ECO read it at +3.8 ps. A setup margin of 15 ps in
the ECO changed nothing, nor did allowing buffer removal with the ports' buffers
kept and a higher price on period, since the ECO holds the standing cells in
place. The fix (``8e38cb9``) gives a register that captures an input port
within the margin, and whose own paths keep 100 ps, its clock through one BUFx4.
Four dispatcher registers took it, and the ECO's worst setup rose to +8.8 ps,
now on an internal path.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-04
     - engine-05
   * - Setup, hold (sign-off, ps)
     - +46.6, +2.7
     - -3.5, +8.3
   * - Static drop (%)
     - 1.00
     - 1.02
   * - Clock latency, skew, slew at TT (ps)
     - 404, 54, 91.4
     - 410, 32, 28.7
   * - DRC markers judged
     - 22
     - 0
   * - Placed cells, power
     - 77,685, 135.4 mW
     - 79,290, 136.2 mW
