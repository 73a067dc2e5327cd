models-01: engine models retimed on the data-slew axis
======================================================

The engine's Liberty models read the setup of the weight stream 4.0 ps
optimistic at a 40 ps input slew, at every corner, against flat timing of the
extracted netlists. The layout is release 1.2's (eco-01): its final DEF in the
working build is identical byte for byte to that of the release 1.2 rebuild.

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

Two changes, both in the ECO engine's views stage (``make eco-views``):

- The models are written on sign-off's extraction. The layout tool's own
  extractor gives the engine's nets about 8% more capacitance than the
  extractor that sign-off runs (median ratio 0.92 over all 85,961 nets), which
  put some port paths up to 26 ps away from sign-off's at SS. OpenROAD, run on
  the final DEF with the kit's rules, the cut resistances and process corner 0
  (``scripts/export_layout.tcl``), gives the same capacitance as sign-off's
  own parasitics file on every net. The project's flat checks and the hand-off
  parasitics now use that extraction too.
- The stock model is kept in ``views/stock``, and every input check on
  ``clk`` is retimed. In the same session, on the same extraction and
  constraints, each input's slew is set to each point of its own axis in turn,
  and the input's worst setup and hold slack for each edge is read
  (``scripts/engine_views.tcl``). Each check table then keeps the writer's
  column at 0 ps, which carries the clock-slew rows, and takes every other
  column from the timer's change in slack (``scripts/model_slew.py``). The
  flat check plays no part in it.

The views stage takes under two minutes, one of them in the extraction.
``make eco-model-test`` shows the retiming stopping on slacks that lack one
input at one slew.

Worst error by arc class
------------------------

Model less flat timing, over both modes, 11,380 arcs a mode at 0 and 40 ps of
input slew. The bar is 5 ps or 3%. Release 1.2's models are compared with flat
timing on the layout tool's extraction (its clean rebuild's ``make
eco-checks``), the others with flat timing on sign-off's extraction
(``make eco-model-report`` after ``make eco-checks``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Arc class
     - Release 1.2
     - Stock writer, sign-off's extraction
     - Retimed (release 1.2.1)
     - Retimed, without the scan ports
   * - SS
     - setup
     - -3.97 ps (``wgt_data[283]`` fall, 40 ps)
     - -4.03 ps (``scan_in[12]`` fall, 40 ps)
     - +2.72 ps (``scan_en`` rise)
     - +0.15 ps
   * - SS
     - hold
     - -0.12 ps
     - -1.57 ps
     - -1.56 ps (``scan_in[2]`` rise)
     - +0.01 ps
   * - SS
     - clock to output, late and early
     - +1.15 ps, -1.18 ps
     - +2.56 ps, +1.22 ps
     - +2.56 ps (``scan_out[0]`` rise), +1.22 ps
     - +1.04 ps, -1.10 ps
   * - SS
     - clock latency, late and early
     - 0.00 ps, +0.01 ps
     - 0.00 ps, -0.04 ps
     - 0.00 ps, -0.04 ps
     - 0.00 ps, -0.04 ps
   * - TT
     - setup
     - -3.97 ps (``wgt_data[257]`` fall, 40 ps)
     - -4.55 ps (``scan_in[14]`` fall, 40 ps)
     - +1.76 ps (``scan_en`` rise)
     - +0.11 ps
   * - TT
     - hold
     - -0.13 ps
     - -0.74 ps
     - -0.74 ps
     - +0.01 ps
   * - TT
     - clock to output, late and early
     - +0.73 ps, -0.80 ps
     - -1.12 ps, -1.69 ps
     - -1.12 ps, -1.69 ps
     - +0.76 ps, -0.55 ps
   * - TT
     - clock latency, late and early
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
   * - FF
     - setup
     - -3.97 ps (``wgt_data[257]`` fall, 40 ps)
     - -5.10 ps (``scan_in[14]`` fall, 40 ps), over the bar
     - -1.25 ps (``scan_in[17]`` fall)
     - +0.09 ps
   * - FF
     - hold
     - -0.13 ps
     - +0.86 ps
     - +0.86 ps
     - +0.01 ps
   * - FF
     - clock to output, late and early
     - +0.54 ps, -0.58 ps
     - -1.82 ps, -2.23 ps
     - -1.82 ps, -2.23 ps (``scan_out[31]`` fall)
     - +0.60 ps, -0.44 ps
   * - FF
     - clock latency, late and early
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps
     - 0.00 ps, 0.00 ps

On the functional ports the retimed models lie within 0.2 ps on every check
and within 1.1 ps on every clock-to-output arc. The scan ports now limit the
models, at 2.7 ps at SS (``scan_en``, ``scan_in`` and ``scan_out``). Their
paths begin or end on flops inside the tiles, which the engine-level session
times from the tile's own models, as sign-off does, while flat timing reads
the tile's netlist. The tile's models are written by the locked flow on the
layout tool's extraction, and on sign-off's extraction the tile's Liberty
check now reads up to 7.2 ps at SS (``res_ready[1]`` setup, within its 3%
bar; 0.3 ps on the layout tool's extraction). That gap reaches the engine's
scan arcs. The clock-to-output arcs of the functional ports are written for
loads of 0.47, 5.76, 46.08 and 92.16 fF and compared at the 4 fF and 10 fF
that the constraints put on the outputs.

Two engines
-----------

``make eco-checks`` times two abutted engines from the models and flat from
both extracted netlists. Release 1.2's figures use its models and the layout
tool's extraction, release 1.2.1's the retimed models and sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Release 1.2, models and flat
     - Release 1.2.1, models and flat
   * - SS
     - setup, func
     - +255.9 ps, +259.1 ps
     - +263.3 ps, +267.0 ps
   * - SS
     - hold
     - +351.1 ps, +353.2 ps
     - +341.5 ps, +344.0 ps
   * - FF
     - setup, func
     - +569.3 ps, +571.5 ps
     - +575.4 ps, +578.1 ps
   * - FF
     - hold
     - +194.4 ps, +196.2 ps
     - +189.6 ps, +191.7 ps

The worst slacks of the models stay 2.1 to 3.7 ps below flat timing. Per bit,
the setup slack of the models lies 3.5 to 9.5 ps below flat at SS (release
1.2: 2.9 to 5.8 ps) and 2.6 to 7.3 ps below at FF (2.1 to 4.9 ps). In the
abutment the west engine's data arrive 15.0 to 20.7 ps later in the models
than flat at SS, and the east engine's required times lie 6.8 to 16.9 ps
later. On release 1.2's models, the retiming alone moved each bit's required
time 0 to 2.8 ps earlier, so the stock checks' optimism used to cancel part
of the launch side's pessimism. Why the clock-to-output side reads that much
later in the abutment, where the load is the neighbour's 1.2 fF pin, than in
the Liberty check at 4 fF was not examined. The models stay pessimistic per
bit, so the skew window that ``make eco-checks`` reports is safe.

Other checks on sign-off's extraction
-------------------------------------

The flat checks of both levels moved with the extraction (``make eco-checks``
in the working build):

.. list-table::
   :header-rows: 1

   * - Check
     - Layout tool's extraction (release 1.2)
     - Sign-off's extraction
   * - Flat setup at SS, hold at SS and FF
     - +16.7 ps, +24.2 ps, +7.0 ps
     - +24.5 ps, +24.2 ps, +6.1 ps
   * - Flat clock insertion and skew at SS
     - 438.6 ps, 44.3 ps
     - 444.5 ps, 45.1 ps
   * - Tile's Liberty against its netlist, worst arc
     - within 0.3 ps
     - 7.2 ps at SS, 5.3 ps at TT, 4.0 ps at FF (setup of ``res_ready[1]``,
       the models pessimistic), inside the 3% bar

Not done
--------

The tile's models, which sign-off also uses for the engine, come from the
locked flow on the layout tool's extraction and were not rewritten. The
release 1.1 engine's own views (``make views`` on ``build/sae_engine``) come
from the locked flow too and stay the stock models. Only the ECO engine's
views, which the hand-off takes, are written on sign-off's extraction and
retimed.
