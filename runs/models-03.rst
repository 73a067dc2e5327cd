models-03: the model constraints check traced to the timer that built the models
==================================================================================

Release 1.3 left three comparisons of the model constraints check outside
their bar, all input setup at SS in the func mode: weight inputs 7.0 ps,
result inputs 8.1 ps and other inputs 5.6 ps below sign-off's timing (models
pessimistic). The trace below reads release 1.3's build (the clean rebuild of
``0d01612``): its final DEFs, sign-off's parasitics and run folders, and the
hand-off models. No layout changed for it.

Trace of the worst paths
------------------------

For each group the worst path was reported in sign-off's timing (the model
check's reference session, which reproduces every port line of sign-off's
facts within 0.001 ps) and in one engine timed from its models with the model
constraints. The models' worst weight input is ``wgt_data[348]``; sign-off's
is ``wgt_data[246]`` (+12.3 ps), where ``wgt_data[348]`` reads +14.0 ps. All
times in ps, SS, func, rising clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - ``wgt_data[348]`` fall
     - ``res_ready`` rise
     - ``engine_id[0]`` rise
   * - Input delay, sign-off (reference register) and models
     - 971.01, 971.16
     - 871.01, 871.16
     - 821.01, 821.16
   * - Port driver, sign-off on the routed net (delay, slew at the first load)
     - 34.22, 73.6
     - 22.66, 47.5
     - 23.19, 53.4
   * - Port driver, models on the lumped pin (pin capacitance, delay, slew)
     - 17.70 fF, 23.66, 46.2
     - 11.06 fF, 17.80, 40.1
     - 10.14 fF, 16.42, 37.5
   * - Capture clock, sign-off (clk port driver, register arrival)
     - 23.75, 374.30
     - 23.75, 376.61
     - 23.75, 357.57
   * - Capture clock, models (clk port driver on 12.92 fF, slew at the pin)
     - 18.48, 45.3
     - 18.48, 45.3
     - 18.48, 45.3
   * - Setup arc of the model at those slews
     - -11.62
     - -38.58
     - -95.70
   * - Slack, sign-off and models
     - 14.05, 5.28
     - 69.08, 60.94
     - 60.83, 55.20

The report lines of ``wgt_data[348]`` (cap fF, slew, delay, time in ps),
sign-off's timing first and then the models'::

      13.453   50.729   27.326   27.326 ^ clk (in)
                         550.000  971.011 v input external delay
      17.701   54.480   34.216 1005.227 v wgt_data[348] (in)
       2.748   20.789   42.488 1047.715 v rebuffer45843/Y (BUFx2_ASAP7_75t_L)
                                 1314.533   data arrival time
      12.921   48.900   23.753 1023.753 ^ clk (in)
                 25.279    0.447 1374.298 ^ u_dispatch.head_data[348]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -30.000 1344.298   clock uncertainty
                         -15.719 1328.579   library setup time
                                   14.046   slack (MET)

                         971.160  971.160 v input external delay
      17.701   46.200   23.660  994.820 v wgt_data[348] (in)
      12.921   45.331   18.480 1018.480 ^ clk (in)
                         -30.000  988.480   clock uncertainty
                          11.619 1000.099   library setup time
                                    5.279   slack (MET)

The models' arcs were then set beside the flat engine level (the tile's
models inside) timed with the models' pin slews as ideal ramps at the ports,
which is how the arcs are built. For ``wgt_data[348]`` falling at a clock slew
of 45.33 ps and a data slew of 46.2 ps, the setup check is -11.62 ps in the
model, -11.56 ps in the layout tool's timer and -16.28 ps in OpenROAD, which
is sign-off's timer (``tools/logs/timers.txt``). The model matches the timer
that built it, and that timer is 4.7 ps pessimistic against sign-off's on
this arc. The clock-slew rows of the tables are right: from 0 to 40 ps of
clock slew the flat setup slack grows by 7.17 ps and the model's by 7.13 ps.

So the stage that carries most of each gap is the setup arc, which the
models took from the layout tool's timer. With OpenROAD's arcs (below) the
three paths read 9.82, 69.54 and 58.71 ps: the arc carried 4.5, 8.6 and 3.5
ps of the 8.8, 8.1 and 5.6 ps. What remains on ``wgt_data[348]`` (-4.2 ps) is
the port driver. On the models it sees the whole port net as one capacitance
(17.70 fF), which puts the output of the first cell 5.9 ps later than the
same driver on the routed net does in sign-off, while the clk driver on the models
leaves the capture 2.2 ps later than sign-off's. The port nets are long (85
to 90 um from the south and north edge pins over the tile rows to the spine's
first cells), and no cell can stand at those pins because the tiles fill the
edge, so a buffer at each input pin was not tried.

The same timer difference reaches the tile: on release 1.3's tile netlist and
parasitics the two timers give arcs up to 12.5 ps apart (hold of
``grp_nz[316]``), and release 1.3's tile models, which passed the project's
check against the layout tool's flat timing, miss OpenROAD's flat timing on
235 of 8,604 arcs. On the engine the old models' hold of ``wgt_data[288]``
reads 20.3 ps below sign-off's.

Fix
---

One attempt, in the way the models are built, with every piece the trace
justified:

- Every input check of the tile's and the engine's models is timed by
  OpenROAD (``scripts/model_timing.tcl``) on the final DEF and sign-off's
  extraction, at each clock slew and each data slew of its table, with plain
  input delays of zero and no uncertainty, and written as the capture edge
  less the setup slack, or the hold slack negated less the edge
  (``scripts/model_slew.py apply``). The layout tool still writes the stock
  model, the abstract and the slew axes, because OpenROAD's
  ``write_timing_model`` writes scalar checks only.
- The table is the data sweep at the first clock slew plus the clock sweep at
  the first data slew, less their common point: 15 timing passes a corner in
  place of 64. On release 1.3's engine the sum matched the full 64-point grid
  within 0.001 ps at SS and FF.
- The project's checks of the models against flat timing moved to sign-off's
  timer too: the tile's arcs to OpenROAD, and the engine's two levels flat to
  sta, which keeps the tiles' hierarchy for their parasitics
  (``scripts/tile_arcs.tcl``, ``scripts/engine_arcs.tcl``).

Result on release 1.3's build (models rebuilt, check run against release
1.3's sign-off folder, ``build/trace``):

.. list-table:: Model constraints check, func SS, models less sign-off (ps)
   :header-rows: 1

   * - Group
     - Release 1.3 models
     - OpenROAD's checks
   * - weight inputs setup
     - -7.04 (FAIL)
     - -2.5
   * - result inputs setup
     - -8.14 (FAIL)
     - +0.5
   * - other inputs setup
     - -5.63 (FAIL)
     - -2.1
   * - all 68 comparisons
     - 65 within the bar
     - 68 within the bar

Per port over all 836 data inputs at SS, models less sign-off went from
-13.6 to +1.9 ps (setup) and -21.0 to +5.4 ps (hold) to -6.8 to +1.8 ps and
-2.4 to +5.4 ps. Every arc of the tile's new models lies within the bar of
OpenROAD's flat arcs at SS, and the two-engine check passes on the new engine models (setup
+232.9 ps at SS, flat within 5 ps of the models).
