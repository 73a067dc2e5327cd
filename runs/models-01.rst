models-01: engine models retimed on the data-slew axis
======================================================

The engine's Liberty models read the setup of the weight stream 4.0 ps
optimistic at a 40 ps input slew, at every corner, against flat timing of the
extracted netlists. The layout is release 1.2's (eco-01): its final DEF in this
build is identical byte for byte to that of the release 1.2 rebuild, so the
flat arcs and the stock models are those of the release.

Cause
-----

Timed alone, ``wgt_data[257]`` reaches its first cell, a ``BUFx2`` repair
buffer, over a 17.3 fF wire. With 0 ps at the pin, the wire takes 16.1 ps and
the buffer sees 48.5 ps of slew. With 40 ps at the pin the timer gives the
wire 20.0 ps (a ramp through an RC line takes longer to its midpoint than a
step) and the buffer 88.5 ps, so the path grows by 12.3 ps, of which the wire
takes 4.0 ps. The model writer's setup tables grow by 8.3 ps from column 0 to
column 40: they follow the buffer and the cells after it, but hold the wire at
its zero-slew delay. Its hold tables follow the timer exactly. Setting an input
transition before writing the model changes nothing, since the writer
characterizes the slew axis itself. The same gap shows on every setup arc of
the weight stream at 40 ps (2.3 to 4.0 ps, over 2.5 ps on 940 of 1,024), of
the scan inputs (2.2 to 4.0 ps) and of ``engine_id``, ``rst_n``, ``scan_en``
and ``wgt_valid`` (2.7 to 3.9 ps).

Fix
---

The ECO engine's views stage (``make eco-views``) still writes the stock
models, then keeps them in ``views/stock`` and retimes every input check on
``clk``. A timer session per corner opens the same routed database on the same
extraction and constraints, sets each input's slew to each point of its own
axis in turn, and reads the input's worst setup and hold slack for each edge
(``scripts/model_sweep.tcl``). Each check table then keeps the writer's column
at 0 ps, which carries the clock-slew rows, and takes every other column from
the timer's change in slack (``scripts/model_slew.py``). The flat check plays
no part in it. A sweep session takes about 8 seconds a corner.

``make eco-model-test`` shows the retiming stopping on slacks that lack one
input at one slew.

Worst error by arc class
------------------------

Model less flat timing, over both modes, 11,380 arcs a mode at 0 and 40 ps of
input slew (``make eco-model-report``, from the arcs of ``make eco-checks``).
The bar is 5 ps or 3%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc class
     - Stock model
     - Retimed model
   * - SS
     - setup
     - -3.97 ps (``wgt_data[283]`` fall, 40 ps)
     - +0.17 ps (``scan_in[2]`` fall, 0 ps)
   * - SS
     - hold
     - -0.12 ps
     - -0.12 ps
   * - SS
     - clock to output, late and early
     - +1.15 ps, -1.18 ps
     - +1.15 ps, -1.18 ps
   * - SS
     - clock latency, late and early
     - 0.00 ps, +0.01 ps
     - 0.00 ps, +0.01 ps
   * - TT
     - setup
     - -3.97 ps (``wgt_data[257]`` fall, 40 ps)
     - +0.16 ps (``scan_in[2]`` fall, 0 ps)
   * - TT
     - hold
     - -0.13 ps
     - -0.13 ps
   * - TT
     - clock to output, late and early
     - +0.73 ps, -0.80 ps
     - +0.73 ps, -0.80 ps
   * - TT
     - clock latency, late and early
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
   * - FF
     - setup
     - -3.97 ps (``wgt_data[257]`` fall, 40 ps)
     - +0.15 ps (``scan_in[2]`` fall, 0 ps)
   * - FF
     - hold
     - -0.13 ps
     - -0.13 ps
   * - FF
     - clock to output, late and early
     - +0.54 ps, -0.58 ps
     - +0.54 ps, -0.58 ps
   * - FF
     - clock latency, late and early
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps

The clock-to-output arcs now limit the models, at 1.2 ps at SS. They are
written for loads of 0.47, 5.76, 46.08 and 92.16 fF and compared at the 4 fF
and 10 fF that the constraints put on the outputs. The largest setup residue,
0.2 ps on ``scan_in[2]``, ends in tile 0, which the engine-level session times
from the tile's own models (within 0.3 ps of its netlist) and flat timing from
the tile's netlist.

Two engines
-----------

``make eco-checks`` timed two abutted engines from the retimed models and flat
from both extracted netlists:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Models (stock)
     - Models (retimed)
     - Flat
   * - SS
     - setup, func
     - +255.9 ps
     - +255.9 ps
     - +259.1 ps
   * - SS
     - hold
     - +351.1 ps
     - +351.1 ps
     - +353.2 ps
   * - FF
     - setup, func
     - +569.3 ps
     - +569.2 ps
     - +571.5 ps
   * - FF
     - hold
     - +194.4 ps
     - +194.4 ps
     - +196.2 ps

The worst slacks barely move, since the chain inputs carried at most 2.6 ps of
the slew error. Per bit, the setup slack of the models now lies 3.0 to 8.5 ps
below flat at SS (stock: 2.9 to 5.8 ps) and 2.2 to 7.1 ps below at FF (stock:
2.1 to 4.9 ps). The retimed checks moved each bit's required time 0 to 2.8 ps
earlier (0.3 ps on average), and the arrivals did not change. In the abutment
the west engine's data arrive 8.6 to 15.8 ps later in the models than flat, and
the east engine's required times lie 2.3 to 12.5 ps later, so the stock checks'
optimism used to cancel part of the launch side's pessimism. Why the
clock-to-output side reads that much later in the abutment, where the load is
the neighbour's 1.2 fF pin, than in the Liberty check at 4 fF was not
examined. The models stay pessimistic per bit, so the skew window that
``make eco-checks`` reports is safe.

Not done
--------

The release 1.1 engine's own views (``make views`` on ``build/sae_engine``)
come from the locked flow and stay the stock models. Only the ECO engine's
views, which the hand-off takes, are retimed.
