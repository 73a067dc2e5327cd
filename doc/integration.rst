Integration notes
=================

``sae_engine`` is a hard macro of 435.456 x 290.520 um that you place in a row of
64 abutted engines, east to west, on one activation chain. This page gives what
you need to place, connect, time and test it from the hand-off views. The ports
and their behaviour are in the interface page, every pin's place is in the pin
order page, and the figures here come from the runs that the README names.

Hand-off views
--------------

``make handoff`` collects the views of one build into ``build/handoff``. Each
view comes from the routed layouts of that build, and the target fails if one is
missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``sae_engine.gds``
     - The engine's layout with the sixteen tiles merged in. The SRAMs are the
       kit's placeholder register files and stay empty cells.
   * - ``sae_engine.lef``
     - The abstract: pins, the M9 supply straps as pins, and obstructions.
       On M7 the obstructions are the engine's own shapes (supply straps,
       wires and via landings), so every reserved track stays free. On every
       other layer that the engine uses, one box covers the layer's shapes.
   * - ``sae_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at each corner, written one corner a session on the same
       extraction as the parasitics, with every input check timed by
       sign-off's timer at each clock slew and data slew of its table.
   * - ``sae_engine.v``, ``sae_tile.v``
     - The scan-inserted netlists of the engine and the tile, without fillers,
       decaps and taps.
   * - ``sae_engine_ss.spef`` (and TT, FF), ``sae_tile_ss.spef`` (and TT, FF)
     - Parasitics of each level, extracted as sign-off extracts them. The kit
       has one set of extraction rules, so the three corners hold the same
       extraction.
   * - ``sae_engine_func.sdc``, ``sae_engine_shift.sdc``
     - The engine's constraints in each mode, as sign-off applies them, with
       ``scan_en`` held by case analysis, for the netlist.
   * - ``sae_engine_model_func.sdc``, ``sae_engine_model_shift.sdc``
     - The same budgets against the ``clk`` pin, for the Liberty models alone
       (see Timing from the models).
   * - ``pin_order.rst``
     - The pin order page, written from the final layout after its pins were
       checked against the abstract.

Release 1.3.1 keeps the outline, abstract pins and pin order page of releases
1.0 to 1.3, so an engine of release 1.3.1 drops into the same array. The tile
is release 1.3's, and the engine's spine logic was placed and routed anew
against the tile's new models. Every timing model is new: its input checks are
timed by sign-off's timer. The engine burns 109.6 mW on the sustained workload
at SS by sign-off's estimate, so a row of 64 engines draws about 7.0 W.

The netlist's SDC files name the engine's own register that serves as the
reference of its port budgets, so you can use them only with the engine's
netlist. Time the Liberty models with the model SDC files.

Abutment
--------

Every ``act_out_*`` pin on the east edge sits at the same y offset, on the same
layer (M6) and with the same width as its ``act_in_*`` partner on the west edge,
so that two engines placed side by side connect with no routing. The die width is
252 times 1.728 um, which is a whole number of placement sites (0.054 um) and of
groups of three M7 tracks (0.192 um), so the pattern of tracks and sites
continues unbroken across the row. Place every engine in the same orientation
(R0), with no gap.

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
     - 41 M9 straps each, 1.6 um wide, over the whole engine.

Every pin is 0.032 um wide and 0.384 um deep. The weight and result ports expect
their far ends across the chip, with a ``BUFx4_ASAP7_75t_L`` driver and 10 fF of
load. The chain and ``err`` expect 4 fF. Feed the M9 straps from your bumps or
your own grid above them. The static drop that sign-off reads with the straps
fed at their ends is given in the README.

Timing from the models
----------------------

Time the engine from its Liberty models alone, at SS, TT and FF, with the same
clock uncertainty (30 ps setup, 8 ps hold) and OCV derates (5% early and late)
as sign-off. The models' setup and hold arcs already hold the derates, and their
clock-to-output arcs do not, so apply the derates to the launching arcs and not
again to the checks. The models include the engine's clock insertion, so time
them with a propagated clock.

The port budgets that the engine meets are the specification's: 400 ps on the
chain in and out, 550 ps on the weight stream (``wgt_ready`` included, since it
travels the same wire back), 450 ps on the result port, and 400 ps on
``engine_id`` and ``err``, each counted from the mean clock arrival at the
engine's registers. In scan shift (100 MHz) every port has 4 ns.

The hand-off folder holds these budgets for the models in
``sae_engine_model_func.sdc`` and ``sae_engine_model_shift.sdc``. Set the Tcl
variable ``sae_engine_corner`` to ``SS``, ``TT`` or ``FF``, then read the model
of that corner and the file of the mode, and time with a propagated clock. The
file stops with an error if the variable is unset or names another corner. It
holds the clock, the uncertainty, the derates, the case analysis of
``scan_en``, the drivers and loads given under Pins, and every port budget.

The register that the budgets count from, the one nearest the mean clock
arrival, is inside the engine, so the files add its arrival at the corner to
each budget. Setup budgets take its late arrival and hold budgets its early
one, both with the derates, at inputs and outputs alike. This is how sign-off
times the netlist, and it removes no clock reconvergence pessimism between
that register and the others. The arrivals are read from the routed engine
with its hand-off parasitics, a session per corner. On the release 1.3.1 build
they are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Late arrival (setup)
     - Early arrival (hold)
   * - SS
     - 415.47 ps
     - 362.89 ps
   * - TT
     - 307.01 ps
     - 269.18 ps
   * - FF
     - 245.36 ps
     - 215.78 ps

``make handoff-model-check`` times one engine from the hand-off models with
these files, in both modes at SS and FF, and compares the worst setup and hold
slack of each port group with sign-off's timing of the extracted netlist
(``HANDOFF_SIGNOFF``, by default the engine's run of ``make signoff``).
Sign-off's facts list only the worst path of each endpoint, so the check
times the routed engine again, a session per mode and corner, with sign-off's
own parasitics, libraries and constraints, and takes each port's worst slack
from that session. The session must first reproduce every line of sign-off's
facts that starts or ends at a port within 0.5 ps, and a group fails outside
5 ps or 3% of that timing. ``make handoff-model-check-test`` shows the check
failing on a ``wgt_ready`` budget moved by 20 ps and on a copy of sign-off's
facts with one port line moved by 20 ps.

Against the sign-off run of the release 1.3.1 build, the sessions reproduce all
3,838 port lines at SS and 4,051 at FF of the functional mode within
0.001 ps, and 4,080 and 4,051 lines of scan shift the same way. The
functional mode reads (models / sign-off, ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Port group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Chain inputs
     - 282.4 / 280.3
     - 72.6 / 74.4
     - 422.4 / 422.5
     - 33.9 / 35.8
   * - Chain outputs
     - 83.9 / 87.4
     - 318.3 / 316.3
     - 285.6 / 288.5
     - 172.7 / 171.2
   * - Weight inputs
     - 34.6 / 35.9
     - 63.1 / 60.9
     - 194.0 / 195.7
     - 32.8 / 32.0
   * - ``wgt_ready``
     - 154.6 / 157.5
     - 209.1 / 207.2
     - 281.2 / 283.5
     - 112.1 / 110.4
   * - ``res_ready``
     - 61.9 / 61.9
     - 89.1 / 89.8
     - 248.7 / 249.0
     - 41.7 / 41.5
   * - Result outputs
     - 192.3 / 195.5
     - 141.7 / 139.9
     - 346.4 / 348.8
     - 75.9 / 74.1
   * - ``rst_n``, ``engine_id``, ``scan_en``, ``scan_in``
     - 92.3 / 95.0
     - 66.6 / 64.9
     - 307.0 / 308.4
     - 34.9 / 33.5
   * - ``err``, ``scan_out``
     - 93.5 / 97.0
     - 148.8 / 147.2
     - 289.8 / 292.4
     - 79.5 / 77.7

All 68 checks pass, the largest difference being 3.5 ps (outputs read a few
picoseconds pessimistic on the models). Every input check of the models is
timed by sign-off's timer on the final layout, at each clock slew and data
slew of its table, and every input pin holds its port net's whole
capacitance. The small pessimism that remains on long input nets comes from
your port driver, which sees that net as one capacitance on the models and as
a resistive net in sign-off (about 4 ps on the slowest weight input of
release 1.3). A Liberty pin has no resistance, so the models leave it on the
safe side.

Two engines that abut pass a chain word from one's east register to the next
one's west register, so this path is the only timing arc between engines.
``make checks`` places two engines from the abstract, checks that all 259 chain
pins meet across the shared edge, and times the chain from the models with both
``clk`` pins on one chip clock. With the release 1.3.1 models it reads:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup slack (func)
     - Hold slack (both modes)
     - East clock may be earlier by
     - East clock may be later by
   * - SS
     - +219.6 ps
     - +418.6 ps
     - 219.6 ps
     - 418.6 ps
   * - TT
     - +431.5 ps
     - +297.3 ps
     - 431.5 ps
     - 297.3 ps
   * - FF
     - +546.2 ps
     - +225.0 ps
     - 546.2 ps
     - 225.0 ps

In shift, setup has 9 ns more. Over all corners, a neighbour's clock may arrive
up to 219.6 ps earlier (setup at SS) or 225.0 ps later (hold at FF) than its
west neighbour's. Keep the skew of your clock distribution between neighbours
well inside that window.

The same two-engine path, timed flat from both engines' extracted netlists with
all 32 tiles annotated and the clock port's wires joined to both engines,
gives worst slacks within 0.8 ps of the models' at SS and FF on sign-off's
timer. Per bit, the models' setup slack lies 0.7 to 4.8 ps below flat timing
at SS, and their hold slack up to 4.0 ps above it. The longer the east
engine's input wire, the larger the difference, because the west engine's
model drives that wire as a lumped capacitance. The project's Liberty check holds every boundary arc of both levels' models to
flat timing on sign-off's timer within 5 ps or 3%. The engine's models lie
within 0.14 ps on every setup and hold check, within 1.59 ps on every
clock-to-output arc and within 0.59 ps on the clock latency, and the tile's
within 0.48 ps.

Clock, reset and power-up
-------------------------

The clock enters at ``clk`` on the centre of the south edge and reaches the
engine's registers about 288 ps later at TT (389 ps at SS). The models hold that insertion
and take the slew at ``clk`` as an input of their tables, so your timer adds only
your own tree up to the pin.

Hold every engine's ``rst_n`` low for at least 200 cycles at power-up with
``act_in_valid`` low at the west end of the row, so that unknown chain contents
leave the east end before any engine captures a block. Later, you can reset one
engine alone for at least 8 cycles. The chain keeps forwarding while an engine is
in reset, so the engines east of it see every word.

After reset, send a configuration word that sets ``CTRL`` bit 0 before the first
block and the first weight beat. Address it to the engine's ID or broadcast it.
The Reset section of the interface page counts from the edge that samples the
rise of ``rst_n``, and the synchronizer can take a rise one edge late, so leave
one cycle more when you time the first configuration word from the pin. Counted
from the first rising edge of ``clk`` after ``rst_n`` rises, the word must be at
the engine's centre stage no earlier than the clock period that begins at the
fourth rising edge after that edge. It then enters at ``act_in`` no earlier than
the period that begins at the second.

Scan
----

The engine has 56 scan chains of at most 1,179 flops: chains 3t to 3t+2 run
through tile t, and chains 48 to 55 through the spine. ``scan_en`` high selects
shift and lets every clock gate pass the clock, so the chains run through the
gated banks as through any other. Shift at 100 MHz. The scan flop of
the kit has only an inverted output, so each chain inverts the data once per
flop. ``make checks`` shifts a pattern through every chain of the final netlist.

The error mask
--------------

The write-only register ``ERR_MASK`` at address 0x02 (see the interface page)
keeps each event class of the Errors table off ``err`` by one bit, so that
firmware can silence a known class on the shared error line while it looks
for another. A masked event still takes its action. With ``ERR_MASK`` at 0,
its value after reset, the engine behaves as release 1.1 did: release 1.2.1's
bench, which never writes the mask, runs in lockstep with release 1.1's RTL
with no difference at any port in any cycle of its twelve runs.

Keep a copy of each engine's mask in firmware, since the register cannot be
read back. Write it again after any reset of an engine, because reset clears
it and an engine in reset ignores configuration words. A broadcast write
reaches engine k three cycles after engine k-1, so the last of 64 engines
takes it 191 cycles after the first. Masking bit 3 or 4 hides a stopped weight
stream, which then shows only as ``wgt_ready`` held low. Reset the engine
after a scan test before it runs functionally, since the mask holds shifted
data.

The typical-only SRAM model
---------------------------

The four SRAMs are the kit's placeholder register files, with a Liberty model at
the typical corner only and no layout. Sign-off and the project's checks time
them at every corner from that model with 10% derates in place of 5%, and read
their power from it. The timing of the paths into and out of the SRAMs, the
power and the static drop are therefore estimates, and the GDS holds an empty
cell for each SRAM. A real memory must replace them, with its own views at SS
and FF, before the engine's figures hold.
