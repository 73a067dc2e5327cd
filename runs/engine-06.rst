engine-06: the engine signed off
================================

Built from commit ``8e38cb9`` over the tile of tile-03 (the build folder of
engine-05, with the ECO stage and those after it run again under make's input
keys), and given a whole sign-off run (engine-full-5, ``signoff run
signoff/sae_engine.toml -D build=build/rel8 --record``, 42 minutes). It ended
``SIGNOFF PASS sae_engine: 29 passed`` (``reports/sae_engine_signoff.txt``), and
its figures are the engine's rows of ``signoff.csv``.

The ECO gave four dispatcher registers that capture weight-stream inputs their
clock through one more buffer. Its worst setup in its own view rose from +3.8
to +8.8 ps, and sign-off reads +6.0 ps at SS where engine-05 read -3.5 ps.

The project's checks (``make checks``, ``reports/checks_engine-06.txt``) pass
but for the tile's routed utilization (61.3% against 58% within 3 points):
flat setup +8.8 ps and hold +22.6 ps at SS, hold +7.4 ps at FF in both modes,
flat insertion 464.3 ps and skew 56.2 ps at SS, the tile's views within 3 ps
of its extracted netlist at SS, TT and FF, 56 chains of at most 1,132 flops
shifted end to end, 6.2% SLVT cells, no shape on a reserved M7 track.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-05
     - engine-06
   * - Setup at SS, hold at FF (sign-off, ps)
     - -3.5, +8.3
     - +6.0, +8.3
   * - Static drop, VDD and VSS (%)
     - 1.02
     - 1.02, 0.99
   * - Clock latency, skew, slew at TT (ps)
     - 410, 32, 28.7
     - 410, 40, 26.1
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - Placed cells, power (mW)
     - 79,290, 136.2
     - 79,306, 136.3

Power and drop are estimates, since the SRAMs are the kit's placeholder
register files, drawn as black boxes.
