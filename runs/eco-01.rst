eco-01: the error-mask ECO of release 1.2
=========================================

A clean clone of commit ``b396fb7``, with ``build/`` linked to an empty folder,
was built by ``make signoff SIGNOFF_FLAGS=--record``: the tile and release
1.1's engine from the locked sources, the ECO on that engine, a whole sign-off
run of the tile and of the ECO engine, the hand-off folder from the ECO
engine, the project's checks on it and release 1.1's bench on it. The rebuilt
engine's final DEF is identical byte for byte to that of release 1.1's clean
rebuild (engine-08), and the ECO's outputs are identical to those of a build
in the working tree, so the stage repeats exactly. The tile's run ended
``SIGNOFF PASS sae_tile: 27 passed`` and the ECO engine's
``SIGNOFF PASS sae_engine_eco: 30 passed`` (``reports/sae_engine_eco_signoff_1.2.txt``).

The stage reads release 1.1's final database and never writes it. It
synthesizes the patched RTL (23 s), copies the input cones of the err register
and of the six new mask flops into the database, removes the six gates of the
err register's old cone that nothing else reads, places the new cells with
every standing cell locked, joins the flops to the nearest leaves of the free
register tree and to a spine chain, sizes the new logic with every standing
cell and net held, puts back the fill that no new cell covers, and routes the
changed nets. The stage takes about three minutes, and the GDS and views
another two.

The first trials showed three faults, each fixed in this run:

- New loads on the first stage of the reset tree, a net of one load that
  drives a chain of repeaters, slowed the reset to two tiles by 80 ps
  (-79.8 ps). A standing net now qualifies for reuse only if it drives at most
  eight loads through its buffers.
- New loads hung straight on the ``engine_id`` port nets, ahead of their port
  buffers, and repair added a buffer there (the err register at -44.0 ps). A
  port now joins the cone behind its own buffer, and the pin capacitances of
  the views are unchanged.
- Sign-off's equivalence check failed five mask flops: a net of the new cone
  ("reset released and no mask write") had matched a reset net on every one of
  2,048 random patterns, since none made the write decode true. Random
  patterns now only propose candidates. A standing net is taken only where a
  standing gate of the same function reads the same nets, or where both nets
  depend on the same registers and ports, at most 18, and agree on every
  pattern of those. The count of copied gates rose from 50 to 63.

A fourth problem lay in the names: the database holds bus registers with
escaped brackets, and the new flops, created without them, were read as bus
bits by sign-off's parasitics and equivalence checks.

Plan against the ECO
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (goal)
     - eco-01
   * - Cells added
     - 70 (at most 76)
     - 70
   * - Cells removed
     - 6
     - 6
   * - Cells moved, resized
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - about 900 (at most 1,000)
     - 732
   * - Fill removed, fill added (not counted by the frozen check)
     - 104, 153
     - 104, 153

The frozen check (start: release 1.1's final DEF) passed 7 of 7 items:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 6 changes

Its figures: cells_added 70, cells_removed 6, cells_resized 0, cells_moved 0,
nets_rerouted 732. The goals pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-08 (release 1.1)
     - eco-01 (release 1.2)
   * - Workload power at SS (mW)
     - 109.8
     - 109.9
   * - Setup at SS, func and shift (ps)
     - +28.9, +5,484
     - +27.6, +5,428
   * - Hold at FF, both modes (ps)
     - +9.3
     - +9.3
   * - Setup at TT, FF (ps)
     - +131.3, +188.6
     - +131.1, +188.9
   * - Clock latency at SS, skew (ps)
     - 386.6, 40.1
     - 387.6, 40.2
   * - Clock slew at TT (ps)
     - 28.2
     - 28.2
   * - Static drop, VDD
     - 1.02% (6.5 mV)
     - 1.02% (6.5 mV)
   * - Placed cells, registers, cell area (um2)
     - 80,213, 9,426, 10,154
     - 80,277, 9,432, 10,161
   * - Wire length (um), vias
     - 1,980,796, 1,459,667
     - 1,982,891, 1,462,421
   * - Timed endpoints
     - 64,858
     - 64,882
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%

The project's checks on the ECO engine pass (``reports/checks_eco-01.txt``):
flat setup +16.7 ps at SS, whose worst path is now the new one from
``engine_id[1]`` to the err register (release 1.1: +21.3 ps), and hold
+24.2 ps at SS and +7.0 ps at FF, in both modes; flat insertion 438.6 ps and
skew 44.3 ps at SS (437.8 and 44.2); the engine's models within 4.0 ps of flat
extracted timing at SS, TT and FF; two abutted engines with +255.9 ps of setup
at SS and +194.4 ps of hold at FF; 56 chains of 1,132 to 1,185 flops shifted
end to end; 2.3% SLVT cells; no shape on a reserved M7 track; the lane-choice
monitor and the gate activity check on the patched bench; and release 1.1's
own bench, run in lockstep with release 1.1's RTL (commit ``1869ae0``), with
no difference at any port in any cycle of its 12 runs (591 to 6,325 cycles).
Release 1.1's bench also passes on the ECO engine's RTL, synthesized and final
netlists with the end cycle and figures of all 108 runs equal to release
1.1's (``make eco-locked-bench``).

The new logic's worst path runs from ``engine_id[1]`` through the
configuration decode and the mask to the err register, with +14.6 ps of setup
in the flow's own extraction (release 1.1's worst path, +21.3 ps, is
unchanged). The six flops stand at x = 159 to 174 um, y = 137 to 145 um, on
``clknet_leaf_113_clk_spine_head`` (23 to 28 sinks) and
``clknet_leaf_141_clk_spine_head`` (21 to 22), and join spine chain 51
(1,179 to 1,185 flops) after ``u_block_stage.rf_wr_data[53]``.

.. image:: ../doc/images/sae_engine_eco_closeup.png

The close-up (``make eco-picture``) shows the ECO's cells in magenta with
their wires by layer, over the spine's units. The new gates gather where the
chain's centre stage, the block stage and the err register meet, and a few sit
by the event nets that they read in the dispatcher and the tracker.

Views that changed
------------------

``make eco-handoff`` built all 16 views from the ECO engine. The abstract
(``sae_engine.lef``) is identical to release 1.1's, and so are the
constraints, the pin-order page and the tile's views. The GDS, the engine's
netlist and parasitics, and the three Liberty models changed. The models' pin
capacitances are unchanged.

Not done
--------

The mutants check draws 30 and 20 mutants over the whole RTL, and only one of
the default draw falls in the new logic (``err_mask_reg[3]`` stuck at 0,
caught). Draws with seeds 2 and 3 were run as a probe. Seed 3 drew one mutant
of the new logic (bit 2 of the inverted mask stuck at 0) and caught it, seed 2
drew none there. Both met the bars and left survivors in release 1.1's logic (seed 2: a lane-take bit of the dispatcher's second count; seed 3:
the dispatcher's job-offset compare in ``gate_open`` and a lane's stall in its
L2 value), which have no better test yet.

Release
-------

On the same build, ``signoff run signoff/sae_tile.toml -D build=build -j 8
--release`` and then ``signoff run signoff/sae_engine_eco.toml -D build=build
-j 8 --release``, both from commit ``5803a51`` (the checkout of ``b396fb7``
with the record above), ended ``SIGNOFF PASS sae_tile: 28 passed`` in 7
minutes and ``SIGNOFF PASS sae_engine_eco: 31 passed`` in 34 minutes
(``reports/sae_*_release_1.2.txt``). It is release 1.2.
