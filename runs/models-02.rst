models-02: tile models on sign-off's extraction, port nets and two engines
==========================================================================

The inputs are the routed build of release 1.2.1, copied into a working build:
the tile's final DEF, the ECO engine's final DEF, views and parasitics, and
sign-off's run folders. No layout changed. The tile's flat arcs come from
``make check-liberty``, the two-engine figures from ``make
check-two-engines-flat``, both on sign-off's extraction of those DEFs.

Tile models
-----------

The locked flow wrote the tile's models from the layout tool's own
extraction, which gives about 8% more capacitance than sign-off's, and they
read up to 7.2 ps pessimistic at SS against flat timing. ``make
BLOCK=sae_tile views VIEW_STAGE=final`` now writes them as the ECO engine's
are written: the final DEF is extracted as sign-off extracts it, each corner
is written in a session of its own, the stock model stays in ``views/stock``,
and every input check's data-slew columns are retimed
(``scripts/block_views.tcl``, ``scripts/model_slew.py``). The stage took 26
seconds. The abstract holds the same pins and obstructions as release 1.2.1's,
shape for shape, in another order. The retiming moves no check table by more
than 0.5 ps, because the tile's input wires are short.

Worst error by arc class, model less flat timing over 8,604 arcs at 0 and 40
ps of input slew (bar 5 ps or 3%):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc class
     - Release 1.2.1
     - Stock writer, sign-off's extraction
     - Retimed
   * - SS
     - setup
     - +7.23 ps (``res_ready[1]`` fall, 40 ps)
     - +0.46 ps
     - +0.46 ps (``grp_lane[6]`` fall)
   * - SS
     - hold
     - -3.56 ps (``grp_valid[2]`` rise)
     - +0.02 ps
     - +0.01 ps
   * - SS
     - clock to output, late and early
     - +5.64 ps, +5.60 ps (``pop[0]``)
     - +0.41 ps, -0.29 ps
     - +0.41 ps, -0.29 ps
   * - SS
     - clock latency, late and early
     - +0.49 ps, -0.08 ps
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
   * - TT
     - setup
     - +5.29 ps (``res_ready[1]`` rise)
     - +0.35 ps
     - +0.35 ps
   * - TT
     - hold
     - -2.83 ps
     - +0.02 ps
     - -0.01 ps
   * - TT
     - clock to output, late and early
     - +3.45 ps, +3.43 ps
     - +0.25 ps, -0.21 ps
     - +0.25 ps, -0.21 ps
   * - TT
     - clock latency, late and early
     - -0.38 ps, +0.37 ps
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
   * - FF
     - setup
     - +3.99 ps (``res_ready[1]`` rise)
     - -0.28 ps
     - +0.26 ps
   * - FF
     - hold
     - -2.40 ps
     - +0.01 ps
     - -0.01 ps
   * - FF
     - clock to output, late and early
     - +2.11 ps, -2.01 ps
     - +0.21 ps, -0.15 ps
     - +0.21 ps, -0.15 ps
   * - FF
     - clock latency, late and early
     - -0.61 ps, +0.07 ps
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps

``make check-liberty`` reads, at SS::

    liberty: 8604 arcs compared, closest to the bound: slew 40 setup rf_wr_tag rise, view -17.0 ps, netlist -17.3 ps, off by +0.3 of 5.0 ps
    liberty: PASS

Port nets
---------

The model constraints check reads the hold of ``res_ready`` 7.3 ps (SS) and
9.0 ps (FF) low on the models. Every input pin of both levels' models was
compared with its port net in the extraction that the models were written on,
which is sign-off's (``scripts/port_caps.py``). Each pin's capacitance is the
net's total wire capacitance plus the input pins on it, on all 838 engine
inputs and 797 tile inputs, at every corner, within 0.0001 fF. The models
therefore leave out no wire, and no capacitance was added.

.. list-table::
   :header-rows: 1

   * - Port (SS)
     - Model pin
     - Wire in sign-off's extraction
     - First cell
   * - ``clk``
     - 16.473 fF
     - 14.215 fF
     - 2.258 fF (``BUFx12f_ASAP7_75t_L``)
   * - ``res_ready``
     - 12.991 fF
     - 12.458 fF
     - 0.533 fF (``BUFx2_ASAP7_75t_SL``)

The difference lies in the wire's resistance. With the same total capacitance,
the timer gives sign-off's ``BUFx4_ASAP7_75t_L`` more delay on the routed net
than on the model's lumped pin, and no wire delay after it:

.. list-table::
   :header-rows: 1

   * - Port (SS)
     - Sign-off: driver, slew at port, slew at first cell
     - Models: driver, slew at pin
   * - ``clk`` (late)
     - 33.14 ps, 61.5 ps, 72.3 ps
     - 25.33 ps, 55.4 ps
   * - ``res_ready`` (early)
     - 24.04 ps, 49.3 ps, 56.7 ps
     - 18.41 ps, 45.2 ps

The models' arcs start at the pin and hold the port wire's own delay (10.6 ps
from a step at ``clk`` to the root buffer at SS), as flat timing with an
ideal edge at the pin does, and they match that timing. Behind a driver, that
wire counts once in the driver's load and again inside the arcs: at SS,
``act_out_data[71]`` leaves at 874.26 ps on the models and at 869.14 ps in
sign-off's timing, both behind the driver on ``clk``. A Liberty pin has no resistance, and
a pin capacitance cut to match one driver would fit the models to that
driver, so the models are left as they are. The views stage now stops if an
input pin's capacitance differs from its net and loads by more than 0.01 fF.
``make BLOCK=sae_tile views-port-caps-test`` shows it failing on a model with
``res_ready[1]`` 0.1 fF short::

    ports: FAIL res_ready[1] rise: model 0.622 fF, net 0.114 fF and pins 0.608 fF

Two engines
-----------

Per bit, two abutted engines timed from the models read setup 3.5 to 9.5 ps
below flat timing at SS, with the west engine's data 15.0 to 20.7 ps later and
the east engine's required times 6.8 to 16.9 ps later in the models. The
models were not the cause. The flat session leaves the top-level ``clk`` port,
which drives both engines, without parasitics: both engines' port wires
(28.4 fF) hang on the ideal port as bare capacitance, so each root buffer saw
a step with no wire delay. Its report read::

    2   32.94    0.00    0.00    0.00 ^ clk (in)
                 0.00    0.00    0.00 ^ engine_west/clkbuf_root/A (BUFx12f_ASAP7_75t_L)

The session now joins the port to both engines' ``clk`` pins in the
abutment's parasitics, as it joins the chain nets. The root buffer then sees
the wire (10.62 ps at SS, 11.03 ps at FF, slew 32 ps), and the launch flop
of ``act_out_data[71]`` is clocked 19.6 ps later. The session also stops if
the clock reaches a root buffer less than 0.5 ps after the port, which
``checks-test-two-engines-clock`` shows on engine parasitics without the
``clk`` net.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst slack, models
     - Flat before
     - Flat after
     - Per bit, models less flat, before
     - Per bit, models less flat, after
   * - SS setup
     - +263.3 ps
     - +267.0 ps
     - +264.4 ps
     - -9.5 to -3.5 ps
     - -6.9 to -0.9 ps
   * - SS hold
     - +341.5 ps
     - +344.0 ps
     - +341.4 ps
     - -3.1 to 0.0 ps
     - -0.5 to +2.7 ps
   * - FF setup
     - +575.4 ps
     - +578.1 ps
     - +576.0 ps
     - not read
     - -5.2 to -0.5 ps
   * - FF hold
     - +189.6 ps
     - +191.7 ps
     - +189.6 ps
     - not read
     - -0.3 to +2.2 ps

What is left grows with the length of the east engine's input wire
(correlation -0.86 at SS over 259 bits): the west engine's model drives that
wire as a lumped capacitance, so its output is late, as a real driver on the
routed wire is not. At SS, bits with under 2 fF of wire read 0.9 to 1.2 ps low,
and bits with over 6 fF 2.2 to 6.9 ps low (``act_in_data[12]``, 7.8 fF:
arrival 6.7 ps late at the west pin). The same lumping makes hold per bit up
to 2.7 ps optimistic, while the worst hold slacks of models and flat timing
lie within 0.1 ps.

Engine models on the new tile models
------------------------------------

The engine's models time the tiles through the tile's models, as sign-off
does. ``make BLOCK=sae_engine eco-views`` wrote them again in the working
build on the new tile models (2 minutes 18 seconds, every input pin within
0.0001 fF of its net). Against release 1.2.1's flat engine arcs, over both
modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc class
     - Release 1.2.1
     - On the new tile models
   * - SS
     - setup
     - +2.72 ps (``scan_en`` rise)
     - +0.31 ps (``scan_in[2]`` fall)
   * - SS
     - hold
     - -1.56 ps (``scan_in[2]`` rise)
     - -0.14 ps
   * - SS
     - clock to output, late and early
     - +2.56 ps (``scan_out[0]`` rise), +1.22 ps
     - +1.16 ps (``scan_out[0]`` rise), -1.10 ps
   * - TT
     - setup
     - +1.76 ps
     - +0.30 ps
   * - TT
     - hold
     - -0.74 ps
     - -0.14 ps
   * - TT
     - clock to output, late and early
     - -1.12 ps, -1.69 ps
     - +0.86 ps, -0.55 ps
   * - FF
     - setup
     - -1.25 ps
     - +0.30 ps
   * - FF
     - hold
     - +0.86 ps
     - -0.14 ps
   * - FF
     - clock to output, late and early
     - -1.82 ps, -2.23 ps (``scan_out[31]`` fall)
     - +0.68 ps, -0.44 ps

The scan ports, which limited release 1.2.1's models at 2.7 ps, now lie
within 0.3 ps on their checks and 1.2 ps on their clock-to-output arcs. With these models, ``make
handoff-model-check`` against release 1.2.1's sign-off run moves only the
scan groups, by up to 1.5 ps (``err`` and ``scan_out`` setup at FF, -2.86 to
-4.34 ps), because sign-off still timed the tiles with their earlier models.
The same five comparisons fail. Release 1.2.1's own models, checked in the
working build, give release 1.2.1's verdicts on every line.

Not done
--------

- No sign-off run used the new tile models, and release 1.2.1's hand-off
  keeps its engine models. ``make signoff`` now writes the tile's views with
  ``VIEW_STAGE=final``, which changes the tile's Liberty files and with them
  the stage keys of release 1.1's engine and of the ECO, so its next run
  rebuilds both engines on the new models.
- The full ``make checks-test`` was not run. Of the new tests,
  ``views-port-caps-test`` ran on the tile and
  ``checks-test-two-engines-clock`` on the ECO engine.
