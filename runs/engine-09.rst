engine-09: the engine of release 1.3
====================================

Release 1.3 builds the engine from RTL with ``ERR_MASK`` in it, around the
tile of tile-06, in release 1.2.1's outline (floorplan-01 tried and dropped a
narrower one). Two clean clones were built by ``make signoff
SIGNOFF_FLAGS=--record``, each with ``build/`` linked to an empty folder.

The first, of commit ``0860fe0``, failed sign-off's clocks check on one
register::

    FAIL  clocks       9 of 10 items passed, 3415 s
            fail port_skew/func/SS/clk: 0.054433 ns (at most 0.05), u_dispatch.tail_same_window[3]$_DFF_P_/CLK at 0.451, mean 0.3966; 1 of 2044 port registers over

Sign-off holds every register on a port path within 50 ps (5% of the period)
of their mean clock arrival. The flow's ECO stage gives a register that
captures an input port within 15 ps of setup slack, and whose own paths keep
100 ps, its clock one buffer later, and it had done so for this register and
for ``u_dispatch.err_dup_row``, without regard to that window. The stage now
finds the registers on port paths (2,032 in the flow against sign-off's 2,044)
and their mean clock arrival, and skews a register only if the buffer (taken
as 20 ps) leaves it 10 ps inside the window. The flow reads the register
23.6 ps after the mean before the buffer, so it keeps its clock, and
``err_dup_row``, 8.0 ps before the mean, still takes one::

    eco: 2032 registers on port paths, mean clock arrival 422.7 ps
    eco: clock of u_dispatch.tail_same_window[3]$_DFF_P_ stays, it arrives 23.6 ps after the port mean
    eco: clock of u_dispatch.err_dup_row$_SDFF_PP0_ one buffer later, from -8.0 ps after the port mean
    eco: WNS 9.0 ps, TNS 0.0 ps

Note that the flow's arrivals run ahead of sign-off's by a few picoseconds
relative to the mean (sign-off put the skewed register 54.4 ps after it), so
the 10 ps margin is thin. The second clone, of commit ``0d01612`` with this
fix, ended ``SIGNOFF PASS sae_engine: 29 passed`` with the port skew at
26.2 ps. Its record is commit ``ca148f2``, which is release 1.3.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, SS)
     - engine-08 (release 1.1)
     - engine-09 (release 1.3)
   * - Placement WNS (ps)
     - +67.2
     - +64.7
   * - Clock tree WNS (ps)
     - +3.6
     - +8.8
   * - Global route WNS (ps)
     - +8.8
     - -38.0
   * - Routed WNS (ps)
     - +21.2
     - -3.0
   * - ECO WNS (ps), registers given a later clock
     - +21.3, 0
     - +9.0, 1

Global routing read 38 ps short at SS, where the working build's trial with
the layout tool's own tile models read 2.6 ps short (floorplan-01). Repair
after routing and the ECO stage mended it. Detailed routing ended with no
violations.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-01 (releases 1.2 and 1.2.1)
     - engine-09 (release 1.3)
   * - Workload power at SS (mW)
     - 109.9
     - 110.4
   * - Setup at SS, hold at FF (ps)
     - +27.6, +9.3
     - +12.3, +10.2
   * - Static drop, VDD (%)
     - 1.02
     - 1.02
   * - Clock latency at SS, skew, port skew (ps), slew at TT (ps)
     - 388, 40.2, not listed, 28.2
     - 394.8, 61.5, 26.2, 28.2
   * - Core (spine rows) area, cell area (um2)
     - 47,673, 10,161
     - 50,882, 10,513
   * - Placed cells, registers, synthesized cells
     - 80,277, 9,432, 42,148
     - 84,727, 9,432, 42,158
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%

The spine is 119.9 um tall in place of 112.3 um, because the tiles are
shorter, so its rows hold the same logic at 20.7% in place of 21.3%. The worst
setup path at SS now runs from the weight stream's input port
(``wgt_data[246]``) to the dispatcher's duplicate check
(``u_dispatch.tail_dup[2]``), at +12.3 ps against +27.6 ps in eco-01. The
flow repairs setup to 15 ps at its own extraction, and this run's ECO stage
ended at +9.0 ps.

Release
-------

On the build of the second clean rebuild, ``signoff run --release`` from
commit ``ca148f2`` gave ``SIGNOFF PASS sae_tile: 28 passed`` and
``SIGNOFF PASS sae_engine: 30 passed`` (``reports/sae_*_release_1.3.txt``).
The project's checks on that build passed (``reports/checks_1.3.txt``), and
the model constraints check passed 65 of its 68 checks, missing the three
input groups' setup at SS by 5.6 to 8.1 ps.
