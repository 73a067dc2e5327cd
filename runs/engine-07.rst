engine-07: the clean rebuild
============================

A clean clone of commit ``b21a09f``, with ``build/`` linked to an empty folder,
was built by ``make signoff SIGNOFF_FLAGS=--record``: the tile (tile-04), then
the engine from RTL to GDS and its views, a whole sign-off run of each level,
the hand-off folder and the project's checks. Nothing was read from an earlier
build or sign-off run. The engine's sign-off ended ``SIGNOFF PASS sae_engine: 28 passed``
(``reports/sae_engine_signoff.txt``), and both levels' figures were recorded in
``signoff.csv``. The whole target took 1 hour 54 minutes (6,820 s), with the four DRC runs below beside it for most of that time.

The sign-off runs that ``make signoff`` started inherited ``SCAN_EN_FREE=1``
from make's environment, which the flow's stages use, so they timed ``scan_en``
free with its multicycle paths where sign-off's modes hold it by case analysis.
They passed, but their exception and endpoint counts (2 exceptions, 80,550
timed endpoints) differed from a run started outside make (1 and 62,714), and
the first release run failed ``record`` on them. The Makefile now starts
sign-off without that variable (commit ``d03ebb6``). A whole run on the same
build, started outside make with ``--record`` (``signoff run
signoff/sae_engine.toml -D build=build -j 8 --record``, 69 minutes), ended
``SIGNOFF PASS sae_engine: 29 passed`` (``reports/sae_engine_record.txt``) with
the same slack, drop, clock and power figures, and mutants at 100% of all and
100% of control, since the bench's new run ``test=hold`` catches mutant 106.
Its record is the one committed.

Three flow changes came before this run, each from a report.

The constraints' port budgets count from the register nearest the mean clock
arrival, which the constraints pick as they are read. The flow read them
before any wires, so on the engine-06 layout its own session read the worst
input path at -5.0 ps, where sign-off read +6.0 ps. With the constraints read
after extraction the same session read +8.8 ps, and its endpoint slacks lay
within 4.1 ps of sign-off's at SS and 1.4 ps at FF. Every timed stage now reads
its constraints after the wires. The remaining gap is the extractor's: the
layout tool's own extraction reads less wire capacitance on some nets than
sign-off's (11.2 against 12.8 fF on the clock input net). The ECO repairs setup
to 15 ps, over three times that gap, and reads no sign-off run's parasitics.

The placement repair had buffered some weight-stream nets for loads that its
own logic rebuild removed, leaving repeater chains that ran away from their
last load and back. The chain of ``wgt_data[511]`` ran 110 um east of its pin
before turning west to the dispatcher, and set the worst path. The placement
stage now takes out every input-port chain with more than 20 um of detour, but
for the port buffer, and repairs those nets again (48 chains, 95 buffers here).
Judged on the engine-06 floorplan and tile views, at global route:

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing, SS)
     - without the rebuffering
     - with it
   * - Placement WNS (ps)
     - +1.0
     - +25.5
   * - Clock tree WNS (ps)
     - -17.5
     - +11.4
   * - Global route WNS, TNS (ps)
     - -9.0, -28.9
     - +18.1, 0
   * - Routed WNS (ps)
     - +14.6
     - +34.0
   * - ECO WNS (ps)
     - +13.7
     - +36.2

The ECO then gave no register a later clock. In the clean rebuild, over the new
tile's views, the worst path moved to ``wgt_valid``, whose enable fans out to
the 512 capture registers of the dispatcher's tail word, and the ECO gave three
of those registers one buffer of later clock (global route -0.4 ps, routed
+17.3 ps, ECO +15.2 ps in the flow's own timing).

The engine's timing views are written without port drivers, as the tile's are.
The model writer was found to ignore the drivers, so the views did not change.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-06
     - engine-07
   * - Setup at SS, hold at FF (ps)
     - +6.0, +8.3
     - +18.5, +7.5
   * - Static drop, VDD and VSS (%)
     - 1.02, 0.99
     - 1.15, 1.00
   * - Clock latency at SS, skew, slew at TT (ps)
     - 410, 40, 26.1
     - 407, 44, 32.1
   * - DRC windows judged, markers judged
     - 264, 0
     - 264, 0 (five draws of 264: 0)
   * - Placed cells, power (mW)
     - 79,306, 136.3
     - 77,195, 136.7

Power and drop are estimates, since the SRAMs are the kit's placeholder
register files, drawn as black boxes.

The DRC deck runs on 264 of the die's 1,320 windows, drawn by a seed. Four more
draws (``--only drc --seed 2`` to ``5``, each with its own ``--out``) ran on the
final layout, each on 264 windows, and none judged a marker
(``reports/drc_seeds_engine-07.txt``). Each run also listed 201,404 to 209,790
markers in the 12 to 14 rules that stock blocks break too, which the command does
not judge. How far the five draws overlap was not measured.

The project's checks (``make checks`` from commit ``37f0a45`` on this build,
``reports/checks_engine-07.txt``) pass: flat setup +2.1 ps and hold +22.3 ps at
SS, hold +7.0 ps at FF, in both modes; flat insertion 471.4 ps and skew 64.3 ps
at SS; the tile's views within 0.3 ps and the engine's within 4.0 ps of flat
extracted timing at SS, TT and FF; two abutted engines timed from the models
with +235.4 ps of setup at SS and +192.6 ps of hold at FF, within 6.4 ps of flat
timing; 56 chains of at most 1,132 flops shifted end to end; 4.3% SLVT cells;
the tile at 58.2% at placement; no shape on a reserved M7 track. The flat setup
slack is the thinnest figure. It is set by the chain outputs, whose budget the
flat check counts from the mean arrival over every flop, tiles included.

``make handoff`` built 16 views from this build (``handoff: PASS 16 views``).

Release
-------

On the same build, ``signoff run signoff/sae_engine.toml -D build=build -j 8
--release`` from commit ``649b2da`` (the checkout of ``d03ebb6`` with the record
above) ended ``SIGNOFF PASS sae_engine: 30 passed`` in 73 minutes
(``reports/sae_engine_release.txt``). It is release 1.0. The first release
attempt, before the record was renewed, failed ``record`` only, as described
above.
