engine-10: the engine of release 1.3.1
======================================

Release 1.3.1 builds both levels from RTL in release 1.3's outline, with the
models' input checks timed on sign-off's timer (models-03) and the engine's
ECO stage timed on sign-off's extraction. The RTL and the layout scripts of
the tile are release 1.3's, and the tile's layout came out as release 1.3's
(tile-06): its final DEF is byte-identical to that of release 1.3's clean rebuild, and
sign-off's figures are the same. The engine is placed and
routed against the tile's new models, whose hold checks at the tile pins lie
up to 13 ps below the old ones, so the engine changed.

The run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``badfcb7`` with ``build/`` linked to an empty folder.

ECO stage and the port window
-----------------------------

The stage now reads OpenROAD's extraction of the routed DEF, the one that
sign-off and the views use, before it judges the port window. On release
1.3's routed engine (the clean rebuild of ``0d01612``) the window's figures
for the register that failed release 1.3's first rebuild read, on the two
extractions::

    own extraction:      eco: 2032 registers on port paths, mean clock arrival 422.7 ps
                         u_dispatch.tail_same_window[3] arrives 23.6 ps after the port mean
                         u_dispatch.err_dup_row arrives -8.0 ps after the port mean
    sign-off's:          eco: 2032 registers on port paths, mean clock arrival 425.0 ps
                         u_dispatch.tail_same_window[3] arrives 24.1 ps after the port mean
                         u_dispatch.err_dup_row arrives -8.6 ps after the port mean

The two extractions agree within 0.6 ps on both registers, relative to the
mean, and sign-off's own port skew on that layout was 26.2 ps. The 54.4 ps that
sign-off read in release 1.3's first rebuild therefore came with the extra
buffer that the stage had given the register there, which the stage takes as
20 ps without measuring it. In this run no register met the stage's
conditions for a later clock::

    eco_before: WNS 33.9 ps, TNS 0.0 ps
    eco: 2032 registers on port paths, mean clock arrival 414.6 ps
    eco: 0 registers at input ports with a later clock

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, SS)
     - engine-09 (release 1.3)
     - engine-10 (release 1.3.1)
   * - Placement WNS (ps), cells
     - +64.7, 71,633
     - +61.4, 71,454
   * - Clock tree WNS (ps)
     - +8.8
     - +5.1
   * - Global route WNS (ps)
     - -38.0
     - +13.4
   * - Routed WNS (ps), cells
     - -3.0, 82,882
     - +24.1, 80,809
   * - ECO WNS (ps), cells, registers given a later clock
     - +9.0, 84,405, 1
     - +23.9, 82,963, 0
   * - SLVT share of the engine level after the ECO
     - 2.5%
     - 1.1%
   * - Detailed route violations
     - 0
     - 0

Sign-off
--------

``SIGNOFF PASS sae_engine: 29 passed`` in the record run, and ``SIGNOFF PASS
sae_engine: 30 passed`` in the release run on the same build
(``runs/reports/sae_engine_record_1.3.1.txt``,
``runs/reports/sae_engine_release_1.3.1.txt``)::

    setup_slack_ns=0.034673 hold_slack_ns=0.009851 power_mw=109.61
    clock_latency_ns=0.3892 clock_skew_ns=0.0353 port_skew_ns=0.0179 clock_slew_ps=28.791

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - engine-09 (release 1.3)
     - engine-10 (release 1.3.1)
   * - Setup at SS, hold at FF (ps)
     - +12.3, +10.2
     - +34.7, +9.9
   * - Cell area (um2), placed cells
     - 10,513, 84,727
     - 10,332, 83,285
   * - Workload power at SS (mW), static drop (%)
     - 110.4, 1.02
     - 109.6, 1.02
   * - Clock latency at SS, skew, port skew (ps)
     - 394.8, 61.5, 26.2
     - 389.2, 35.3, 17.9

The worst setup path is now inside the dispatcher
(``u_dispatch.head_data[249]`` to ``u_dispatch.first_count[29][0]``, +34.7
ps), and the weight stream's input into the duplicate check follows at +35.9
ps (``wgt_data[255]`` to ``u_dispatch.tail_dup[4]``, +12.3 ps in release 1.3).
The flow placed fewer cells (82,963 after the ECO, against 84,405), which
fits the tile's new models asking for less hold at the tile pins, where the
old ones asked up to 13 ps too much. That reading comes from the cell counts
and slacks; the two layouts' paths were not compared one by one.

What was not run: ``make signoff`` did not finish clean (its engine Liberty
check's shift sessions stopped, see the README), and those sessions and the
model report were run again on this build from commit ``e553943``.
