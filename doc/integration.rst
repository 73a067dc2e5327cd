Integration notes
=================

``sae_engine`` is a hard macro of 435.456 x 290.520 um that you place in a row of
64 abutted engines, east to west, on one activation chain. This page gives what
you need to place, connect and time it. The ports and their behaviour are in the
interface page, and the figures here come from the runs named in the README.

Abutment
--------

Every ``act_out_*`` pin on the east edge sits at the same y offset, on the same
layer and with the same width as its ``act_in_*`` partner on the west edge, so
that two engines placed side by side connect with no routing. The die width is
252 times 1.728 um, which is a whole number of placement sites (0.054 um) and of
groups of three M7 tracks (0.192 um), so the pattern of tracks and sites
continues unbroken across the row.

The engine leaves one M7 track in three free of any shape for your global buses.
The M7 tracks lie at x = 0.016 + 0.064 k um from the engine's west edge, and the
free ones are those with k = 3j + 2 (x = 0.144 + 0.192 j um). You can route
north-south over the whole engine on them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Edge
     - Layer and placement
   * - ``act_in_*``
     - west
     - M6, at the spine's height, mirrored on the east edge.
   * - ``act_out_*``
     - east
     - Same offsets, layer and width as ``act_in_*``.
   * - ``wgt_*``, ``clk``, ``rst_n``, ``engine_id``, ``scan_en``, ``scan_in``
     - south
     - M7, on tracks that are not reserved. ``clk`` is at the centre of the edge.
   * - ``res_*``, ``err``, ``scan_out``
     - north
     - M7, on tracks that are not reserved.
   * - ``VDD``, ``VSS``
     - top
     - M9 straps over the whole engine.

The weight and result ports expect their far ends across the chip, with a
``BUFx4_ASAP7_75t_L`` driver and 10 fF of load. The chain and ``err`` expect 4 fF.

Timing
------

Time the engine from its Liberty models alone, at SS, TT and FF. The port budgets
that the engine meets are the specification's: 400 ps on the chain in and out,
550 ps on the weight stream (``wgt_ready`` included, since it travels the same
wire back), 450 ps on the result port, and 400 ps on ``engine_id`` and ``err``,
each counted from the mean clock arrival at the port registers. In scan shift
(100 MHz) every port has 4 ns.

Two engines that abut pass a chain word from one's east register to the next
one's west register, so this path is the only timing arc between engines. The
engine's chain output and input budgets add up to 800 ps, which leaves 200 ps of
the 1.0 ns period for clock skew between neighbours and for the pin-to-pin wire,
which is zero length at abutment.

Reset and power-up
------------------

Hold every engine's ``rst_n`` low for at least 200 cycles at power-up with
``act_in_valid`` low at the west end of the row, so that unknown chain contents
leave the east end before any engine captures a block. Later, you can reset one
engine alone for at least 8 cycles. The chain keeps forwarding while an engine is
in reset, so the engines east of it see every word.

After reset, send a configuration word that sets ``CTRL`` bit 0 before the first
block and the first weight beat. Address it to the engine's ID or broadcast it.

Scan
----

The engine has 56 scan chains of at most 2,000 flops: chains 3t to 3t+2 run
through tile t, and chains 48 to 55 through the spine. ``scan_en`` high selects
shift and lets every clock gate pass the clock. Shift at 100 MHz. The scan flop of
the kit has only an inverted output, so each chain inverts the data once per
flop.

Hand-off views
--------------

The hand-off holds the GDS, the LEF abstract, Liberty models at SS, TT and FF,
the scan-inserted netlist, the SPEF and the SDC of both modes. The Makefile
builds the GDS and the netlist of both levels, the abstract and the models of
both levels (``make BLOCK=sae_engine views VIEW_STAGE=eco`` for the engine, each
corner in a session of its own from an SDC without ``set_driving_cell``), and
the SPEF through ``make checks``. The project's Liberty check compares the
tile's models with its extracted timing; the engine's models have no such
comparison yet.
