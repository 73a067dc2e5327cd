timers-01: flat, clock and two-engine checks on sign-off's timer
================================================================

Release 1.3.1 found the layout tool's timer reading the blocks' port arcs up
to 22 ps away from OpenROAD's on the same netlist and parasitics
(``runs/models-03``). The project's flat timing across both levels, its clock
insertion and skew check and the flat side of the two-engine check still ran
on that timer, and the flat hold margin at FF (+7.7 ps) lay well inside that
disagreement. These checks now run in sta, the standalone build of sign-off's
timer, which keeps the tiles' hierarchy so that each of the 16 tiles is
annotated from the tile's own extraction. The models' side of the two-engine
check runs there too, because OpenROAD links no netlist without a technology
LEF. This record compares both timers on release 1.3.1's build (the clean
rebuild of ``badfcb7``), with the netlists and sign-off's extraction exported
again from its final DEFs. No layout changed. The clean rebuild of release
1.3.2 (``make signoff`` on commit ``40ee4a1``), whose final DEFs are the same
byte for byte, gave the same figures in sta (``runs/reports/checks_1.3.2.txt``).

Changes to the checks
---------------------

- ``check-flat`` runs the six flat sessions (func and shift at SS, TT and FF;
  TT is new) and the three clock sessions five side by side on one export.
- Shift sessions read sign-off's copies of the sequential libraries. With the
  kit's libraries, sta passes no clock edge through a clock gate whose test
  enable is held at 1, and 49,043 register clock pins went without a clock in
  shift at SS. The flat session now stops on any register clock pin that has
  no clock arrival, and ``checks-test-flat`` shows that on the kit's libraries.
- sta gives no required time of a pin, so the two-engine scripts take it from
  the arrival and the slack. The models' figures came out within 0.01 ps of
  the layout tool's on every one of the 1,036 chain rows at SS.

Flat timing of both levels
--------------------------

Worst slack in ps, with 5% derates and the sign-off uncertainties. Both timers
find the same worst paths.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - Setup, layout tool
     - Setup, sta
     - Hold, layout tool
     - Hold, sta
   * - func SS
     - +33.7
     - +34.7
     - +23.4
     - +23.4
   * - func TT
     - +135.7
     - +138.6
     - +12.8
     - +12.8
   * - func FF
     - +189.4
     - +191.9
     - +7.7
     - +7.7
   * - shift SS
     - +5,435.2
     - +5,487.9
     - +23.4
     - +23.4
   * - shift TT
     - +5,583.5
     - +5,621.2
     - +12.8
     - +12.8
   * - shift FF
     - +5,662.7
     - +5,692.3
     - +7.7
     - +7.7

The worst setup path at SS runs from ``u_dispatch.head_data[249]`` to
``u_dispatch.first_count[29][0]`` in both, 33.74 ps on the layout tool's timer
and 34.67 ps in sta. Sign-off's own setup figure of the engine (func, SS) is
34.673 ps at the same endpoint, although sign-off times the tiles from their
models and the flat check from the tile netlist, since the path lies in the
spine. The worst hold path at every corner is inside a tile, from
``g_lane[0].u_lane.g_entry[0].entry_nz[23]`` to the scan input of
``g_entry[1].entry_nz[23]`` in ``u_tile_4``, at +7.68 ps at FF in both timers.
It is the path that sets the tile's own sign-off hold (+7.7 ps at FF), and
the tile's clock gates give it 27.2 ps of reconvergence pessimism removal::

   -27.22  253.89   clock reconvergence pessimism
     5.17  259.06   library hold time
           259.06   data required time
          -266.75   data arrival time
             7.68   slack (MET)

Setup in sta is 1.0 to 2.9 ps better in func and 30 to 53 ps better in shift,
where the worst paths end at the chain outputs (``act_out_data[90]`` at SS).
The output budget there counts from the clock arrival of a reference register
(``u_tile_0/g_lane[0].u_lane.res_data[113]``). sta takes that register's late
arrival, as sign-off does, and the layout tool took its early arrival with
the reconvergence credit (10,416.0 against 10,355.9 ps at SS, then 0.0 against
7.3 ps of credit). The launch side agreed within 0.2 ps. Hold agreed within
0.05 ps at every corner.

Clock insertion and skew
------------------------

Latest rising clock arrival over the 63,768 flops of both levels, with OCV,
and the spread of the arrivals. The limits (595 ps and 100 ps) are judged at
SS.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Insertion, layout tool
     - Insertion, sta
     - Skew, layout tool
     - Skew, sta
   * - SS
     - 451.9
     - 451.8
     - 47.9
     - 47.7
   * - TT
     - 342.4
     - 342.3
     - 46.9
     - 46.9
   * - FF
     - 281.6
     - 281.6
     - 47.4
     - 47.4

Two engines abutted
-------------------

Worst slack of the 259 chain bits into the east engine, from the models and
flat (both engines and their 32 tiles, each from its own extraction), in ps.
The shift mode gives the same hold and the setup 9,000 ps larger.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Check (func)
     - Models
     - Flat, layout tool
     - Flat, sta
     - Models less flat per bit, sta
   * - SS setup
     - +219.6
     - +220.5
     - +220.4
     - -4.8 to -0.7
   * - SS hold
     - +418.6
     - +418.9
     - +418.9
     - -0.6 to +4.0
   * - FF setup
     - +546.2
     - +546.9
     - +547.0
     - -4.1 to -0.4
   * - FF hold
     - +225.0
     - +224.8
     - +224.6
     - -0.2 to +3.2

The models' worst slacks lie within 0.8 ps of flat timing in sta, and no bit's
model slack exceeds its flat slack by more than 4.0 ps (hold at SS). The check
holds the worst slacks to 5 ps and reports the bits.

Run time
--------

One flat session in sta takes about four minutes and 5.5 GB, against about
ten seconds in the layout tool. The nine flat and clock sessions took 8
minutes side by side, after 3 minutes of export. The two-engine flat sessions
(about 9 GB each) took 12 minutes for both corners side by side, the shift
mode taking longer than the functional one.

The standalone timer's fault
----------------------------

Release 1.3.1's engine arc check was written to read slacks and arrivals
after sta stopped with a segmentation fault on ``find_timing_paths`` in the
flat design. The fault was not recorded with its message and did not recur
here: ``report_checks`` over the design and from a port, ``find_timing_paths``
over the design, and ``find_timing_paths`` from 40 inputs and to 40 outputs on
both edges at both path delays with the arc check's zero input delays all
ended normally (``tools/logs/timers.txt``). The flat check reports its worst
paths with ``report_checks``.

Refusal tests
-------------

``make checks-test-flat checks-test-two-engines checks-test-two-engines-flat
checks-test-two-engines-clock checks-test-skew`` passed on the same build in
40 minutes. Each check failed on its bad input with the expected line:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Failure
   * - Flat timing with 2 ns of setup uncertainty
     - ``flat: negative slack in func at SS``
   * - Flat timing of shift on the kit's libraries
     - ``flat: no clock at 49043 register clock pins in shift at SS``
   * - Clock check with 700 ps of source latency
     - ``clock: SS over the limits of 595 ps insertion and 100 ps skew``
   * - Abstract with ``act_out_data[7]`` moved 64 nm
     - ``abut: FAIL act_out_data[7] M6 y 129.984-130.016 does not meet
       act_in_data[7]``
   * - Two engines with 600 ps of hold uncertainty
     - ``negative slack at zero skew at FF: hold in func (-367.0 ps,
       act_in_data[1])``
   * - Flat two engines at SS against the fast models
     - ``at SS the models are optimistic beyond 5 ps: setup in func by
       325.7 ps``
   * - Flat two engines without the clk net's parasitics
     - ``the clock reaches engine_west/clkbuf_root/A 0.00 ps after the port``
   * - Port window of 5 ps on the ECO stage's worst port register
     - ``skew: SS u_dispatch.tail_data[424]$_DFF_P_ arrives at 407.1 ps,
       +17.9 ps from the mean, outside``

Not checked
-----------

- The flat check judges the worst slack and the clock pins' arrivals, and
  reads no slew or capacitance limits, which sign-off checks at each level.
- sta reports 179 drivers without parasitics in each flat session, all of
  them unused outputs (178 carry outputs of adder cells and one ``SN``
  output), which load nothing.
