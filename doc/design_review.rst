Design review
=============

The plan of Olathe-SAE was reviewed against its requirements before design work
began, by working concrete cases through it. Each row below is a fault that a case
showed, the fix that the specification now carries, and the test or run that
covers it. The case numbers R1 to R9 come from the first review, S1 to S3 from a
second review of the plan, D1 onward from the design work itself, G1 onward
from a review of the clock-gating and bus-steering plan of release 1.1, E1
onward from a review of release 1.2's error-mask ECO plan, and N1 onward from
a review of release 1.3's narrower engine floorplan, each made from the
specification and the plan alone. Rows E7 and E19 name make targets of the
ECO stage, which rebuild from release 1.2's commits.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every lane holds an open row. One beat ends row A in slot 0 and opens row B
       in slot 1. Issued whole, the beat waits for a lane that only A's end can
       free, so the engine deadlocks on a legal stream. A beat that ends window w
       and opens window w+2 deadlocks the same way.
     - high
     - Slots issue in order up to the first that must wait, and the skid buffer
       keeps a mask of the slots already issued. The open-row rule is counted slot
       by slot.
     - Murphi model (whole-beat variant deadlocks); bench run ``test=open32``.
   * - R2
     - A beat holds job 4's last group and job 5's first rows. Job 5 is computed
       against block 4, and a job-5 row with the index of an open job-4 row is
       taken as a hit.
     - high
     - Every group carries a block tag. The row lookup compares tag and index, and
       L1 holds while the tag differs from the register file's.
     - Bench run ``test=jobs`` (boundary in every slot, equal indices across it).
   * - R3
     - Blocks 0 and 1 are sent back to back after reset. Block 1 finds a one-block
       stage still full and is dropped, and every later job uses the wrong block.
     - high
     - An eight-word FIFO that takes a word whenever one leaves. The load starts in
       the cycle the block is staged if the grant is up. Job j's end beat waits
       for the start of block j+1's load when that block is staged.
     - Bench run ``test=blocks`` (back to back, late block with the next directly
       behind, a real overrun).
   * - R4
     - Candidate lists chosen from stale state and masked for two cycles leave an
       empty list on every second beat of a run of new rows (26.3 nonzeros per
       cycle at 32-nonzero rows).
     - high
     - Each list is chosen from the lanes that are not on the list in use, with no
       further mask.
     - Bench runs ``test=workload`` and ``test=newrows`` (eight beats of four new
       rows, one beat a cycle).
   * - R5
     - Draining every lane before a load costs 13 to 21 cycles a job, which holds a
       one-window job at 40 nonzeros to 27.5 nonzeros per cycle.
     - medium
     - The next job's groups flow into the FIFOs during the switch. The load
       starts once every lane has made its last read of the old block.
     - Bench run ``test=newrows`` measures the switch gap at the result port.
   * - R6
     - A new row waits for the lane whose row just ended to pop its last group, so
       a legal stream can hold the engine to 24 nonzeros per cycle.
     - medium
     - The specification states the host ordering under which the throughput
       holds. The workload keeps it, and the engine stays correct without it.
     - Bench runs ``test=workload`` and ``test=spacing``.
   * - R7
     - Both collection chains deliver an even row in one cycle, and the tracker
       writes one. The other is lost.
     - medium
     - Both chains are valid/ready pipelines, arbitrated round robin for each
       parity at the tracker, and the losing chain waits.
     - Bench run ``test=spacing`` (equal rows finishing together in both halves).
   * - R8
     - In a 40 um spine the long east-west buses take 94% of the M4 and M6 tracks,
       and the SRAMs block M1 to M4 at the centre.
     - high
     - The broadcast buses run on M6 over the tile rows near the spine. The spine
       keeps the collection chains and its own logic.
     - Engine global and detailed route with no overflow and no violations
       (runs engine-02 to engine-06). The congestion map is not in the record.
   * - R9
     - The engine-level units need about 25,000 cells, not the 16,000 that the
       plan carried.
     - low
     - The unit table is corrected at the first synthesis, and the spine is sized
       from the real figure.
     - First synthesis cell count per unit, in the specification and the run record.
   * - S1
     - Jobs 0, 1 and 2 have one row each and block 1 is late. Job 0 ends, so both
       windows are free. Job 2 (tag 0) reaches a lane whose register file still
       holds block 0 (tag 0), matches, and returns wrong sums without ``err``.
     - high
     - The job gate. A group of job j issues only after block j-1 is loaded in
       every tile, so only two consecutive jobs meet a tag comparison.
     - Murphi model (variant without the gate shows the fault); bench run
       ``test=jobs`` (one-row jobs with a late block).
   * - S2
     - Engine 5 is reset in mid-traffic. If its chain registers are reset, every
       engine east of it loses block words and its later jobs use the wrong
       blocks.
     - high
     - The chain registers hold no reset and forward every word during reset.
       Only capture and configuration are suppressed. The array's power-up reset
       is 200 cycles, long enough to flush the chain through 64 engines.
     - Bench run ``test=reset`` (chain latency checked through a reset).
   * - S3
     - Windows sorted by ascending count release window w only about 22 cycles after
       window w+2 wants to open, which holds the workload near 25 nonzeros per cycle.
     - medium
     - The throughput conditions require descending counts within each window, and
       the workload is ordered so.
     - Bench run ``test=workload``.
   * - D1
     - Block j+1 fills the FIFO in cycle t and block j+2 follows back to back. A
       load that starts a cycle or two after the FIFO is full drops j+2's first
       word.
     - high
     - The grant is registered ahead of time, and the load starts in the cycle in
       which the FIFO becomes full, so the arriving word is taken as the first
       leaves.
     - Bench run ``test=blocks``.
   * - D2
     - The tracker must know which window is a job's last before that window's rows
       are all present, or the job-end flag can be lost.
     - medium
     - The dispatcher sends the job's row count when the job-end group issues,
       which is before every row of the job has finished.
     - Bench runs ``test=jobs`` and ``test=workload`` (job end on every job's last
       beat).
   * - D3
     - Jobs 0, 1 and 2 have one row each and the result port is held. Job 2's row
       has the tag and window index of job 0's window, which is still in flight,
       so it joins that window and the count of windows in flight goes wrong.
     - high
     - A new row matches only a window that is in flight and not yet closed.
     - Murphi model (variant ``window_match_any_job`` shows the fault).
   * - D4
     - Job end is carried by an empty slot that arrives long after the job's last
       row. The tracker releases the job's last pair without the job-end flag,
       because it does not yet know the row count.
     - medium
     - Job end must be carried by a row-end group, which is a stream rule.
     - Murphi model (variant ``job_end_on_empty`` shows the fault).
   * - D5
     - A nonzero enters L1 after a bubble and is already counted as popped, but a
       ``rd_busy`` that lags L1 by a cycle does not flag it yet. A stall then keeps
       its read pending while the next load overwrites the register file.
     - high
     - ``rd_busy`` is registered from L1's next content, and also flags a nonzero
       that waits for the block being loaded.
     - Tile unit runs with a loader that acts at once (4 of 12 failed before the
       fix); bench runs ``test=jobs`` and ``test=workload``.
   * - D6
     - With L0 to L2 stalled while L1 waits for its block, job j's last nonzero
       waits in L2 for block j+1, and a host that sends block j+1 only after job
       j's results deadlocks.
     - high
     - L2 takes a bubble while L1 holds.
     - Tile unit runs; bench run ``test=blocks`` (late block).
   * - D7
     - Sign-off simulates a level's neighbours as RTL from random start states. An
       invariant assertion in the RTL fires at the first edges, before the reset
       has reached its module, and fails every gate-level run of the tile.
     - medium
     - The RTL holds no state assertions. The testbench checks the same
       behaviour at the ports in every cycle.
     - Tile sign-off run tile-full-2 (``gatesim`` passes from three random starts
       and from all ones).
   * - D8
     - Static drop at the engine level is drawn through each macro's abstract
       pins, fed at their middles and ends, and a single M7 track reads
       12.5 ohm/um. The tiles read 3.7% and the SRAMs 2.4% against 1.5%.
     - high
     - Tile stub pairs on the tile's centre line and outer edge every 2.16 um,
       and M7 straps of the SRAMs' own every 1.152 um.
     - Engine sign-off runs engine-04 and engine-06 (``ir`` passes, 1.02%).
   * - D9
     - The sign-off deck checks windows of about 10 um, and a window without a
       tap column reads its devices as unprotected from latch-up.
     - medium
     - Tap columns 8 um apart in both levels.
     - Engine sign-off runs engine-04 to engine-06 (no ACTIVE.LUP.1 marker); the
       tile's routed utilization rises to 61.3%, which the project's check fails.
   * - D10
     - An SRAM's two clock pins (25 fF each) on a register leaf break the
       60 ps clock slew limit.
     - medium
     - A buffer of its own for each SRAM clock pin.
     - Engine sign-off runs engine-05 and engine-06 (``clocks`` passes, 26.1 ps).
   * - D11
     - The port budgets count from the register nearest the mean clock
       arrival, which the constraints pick as they are read. The flow read
       them before any wires, so its reference lay off the mean once routed.
       On the engine-06 layout the flow's session read the worst input path at
       -5.0 ps, sign-off at +6.0 ps, and the same session with the constraints
       read after extraction at +8.8 ps.
     - high
     - Every timed stage reads its constraints after the wires are estimated
       or extracted. The flow's extraction then lies within 4.1 ps of sign-off's
       at SS and 1.4 ps at FF on the near-critical endpoints, and the ECO repairs
       setup to 15 ps. The ECO reads no sign-off run's parasitics.
     - Correlation sessions on the engine-06 layout; clean rebuild engine-07
       (ECO +15.2 ps in the flow, +18.5 ps in sign-off).
   * - D12
     - The placement repair buffered some weight-stream nets for loads that its
       logic rebuild then removed. The repeater chain of ``wgt_data[511]`` ran
       110 um east of its pin and back, and set the engine's worst setup path.
     - medium
     - After the repair, chains behind input ports with over 20 um of detour
       are taken out, but for the port buffer, and repaired again.
     - Trial layouts on the engine-06 floorplan (global-route WNS -9.0 to
       +18.1 ps, ECO +13.7 to +36.2 ps, no later clock needed); clean rebuild
       engine-07 (sign-off setup +6.0 to +18.5 ps).
   * - G1
     - The group bus's valid bits sit in the gated bank. Slot 0 issues to
       lane 3 (west), and in the next cycle slot 0 of the next beat goes to
       lane 9 (east). The west gate stays closed, its valid bit stays high,
       and tile 1 writes the same group a second time.
     - high
     - The valid bits of both copies are registered on the free clock, with
       reset, from the issue itself. The payload's enable covers every cycle
       in which the slot waits with its beat, so the issue cycle too.
     - Bench on the gated RTL; lockstep check of every bench run against
       release 1.0 (no difference at any port in any cycle).
   * - G2
     - The tile's FIFO gate enables start at the group bus's valid bits and
       lane IDs. A lane ID launched from a gated spine bank comes one gate and
       a subtree late, and the gate's clock in the tile comes early, which
       takes up to about 120 ps of the far tiles' 350 ps input budget.
     - high
     - The lane IDs stay on the free clock, in one copy for both halves, so
       every tile gate enable starts at free spine registers.
     - Tile and engine sign-off setup at SS, and the flat timing check across
       both levels.
   * - G3
     - The input skid buffer's head beat moves in most cycles and launches the
       issue logic. Behind a gate it would launch late into the engine's
       deepest path and save little.
     - high
     - The head beat stays on the free clock. Only the tail beat is gated.
     - Gate activity check (tail passes 3.6% of workload cycles); engine
       sign-off setup.
   * - G4
     - An enable that falls just after its gate's clock rises clips the gated
       clock, and a bank loads in part. Enables from ports (``wgt_valid``,
       ``res_ready``) and short local paths are most at risk at the fast
       corner.
     - medium
     - Hold at every gate enable is repaired and checked at the fast corner
       like any other hold path.
     - Flow hold repair at FF; sign-off hold at FF in both modes.
   * - G5
     - A shift path from a free flop into a gated bank sees the gated bank's
       later clock, a hold risk that functional timing never checks.
     - medium
     - The gated banks of the spine get a head buffer and a delay line of
       their own, to the same mean arrival as the free registers. Shift paths
       are timed and repaired with ``scan_en`` free in the flow and in shift
       mode at sign-off.
     - Shift simulation through every chain on the netlists; sign-off hold in
       shift mode.
   * - G6
     - The activation chain has no reset and forwards words in reset, so an
       enable fed from it could load a bank in reset, and a tail enable taken
       from ``wgt_valid`` alone would overwrite a waiting beat.
     - medium
     - The block FIFO takes a word only out of reset and with ``CTRL``
       enabled, and the tail enable is ``wgt_valid`` taken by the registered
       ``wgt_ready``. The specification names every enable's source.
     - Four-state reset check; lockstep check of the reset run (6,325 cycles).
   * - G7
     - The old and new RTL are not equal register for register, so
       equivalence alone cannot show that the ports behave as before.
     - medium
     - Equivalence proves each gated netlist equal to the new RTL, and a
       lockstep simulation compares the new RTL with release 1.0 at every port
       in every cycle of every bench run.
     - Sign-off equivalence; lockstep check.
   * - G8
     - Gated banks hung on the spine's register tree came about 80 ps behind
       the free spine registers (the first engine trial of release 1.1: a
       collection slot at 436 ps against 352 ps at its gate), and the port
       budgets' reference register moved with them.
     - medium
     - A separate head and delay line for the gates, aimed at the tiles' mean
       flop arrival like the spine registers' own, and delay buffers at the
       gates of the shallower banks up to the deepest. The block stage, whose
       gated words spread over 280 um and still came 100 ps late, stays on
       the free clock.
     - Engine clock stage and the project's flat clock check on engine-08
       (44.2 ps of skew at SS across both levels, 105.5 ps before the gates
       were levelled).
   * - G9
     - The plan did not say which flops of each bank stay outside the gate.
       An issued-slot mask inside the head bank could not update on a partial
       issue.
     - low
     - The specification's table lists the flops that stay on the free clock
       for every gated bank.
     - Gate activity check (gate count by kind against the table).
   * - G10
     - The west and east split relies on the tile numbering, which the plan
       did not state.
     - low
     - The specification states the tiles of each column and half.
     - Lockstep check (a copy that steers by lane bit 2 fails at cycle 57).
   * - D13
     - Derived from the gated netlist, 5% smaller, the tile's outline shrank
       to 49.572 x 73.980 um. The engine's die and SRAMs moved with it, and
       routing left violations at the SRAM edges.
     - high
     - The tile keeps release 1.0's core of 916 sites by 290 rows. The
       outline derivation still runs and must fit the frozen core.
     - Tile placement at 55.2% (58% target, 3 points); pin-order page and
       engine outline unchanged.
   * - D14
     - Both group bus copies, placed freely, spread over the centre line, so
       each half's bus crossed the other half's tiles. Global routing
       overflowed over the south tile row at the centre (145%).
     - medium
     - Each copy's cells are placed in a band 3 um wide, 1 um from the
       centre line on its own side. Bands 5 um wide crowded the dispatcher
       beside them, and the router left 57 violations there after three
       calls. Moving the cells to their own side without a band did not
       clear the overflow (156%).
     - Engine global route without overflow; routed without violations.
   * - E1
     - A mask write and an event reach the error register in one cycle. Chain
       events cannot meet a write, and for events 3 to 5 the meeting cycle lies
       inside the engine.
     - low
     - The interface page gives the cycle in which each event reaches the
       error register, counted from the ports, and that a chain word is at the
       centre stage two cycles after it enters.
     - Bench ``test=errors``: the block-word and beat sweeps switch exactly
       once, at offsets 1 and 1.
   * - E2
     - The mask in force is the written value while the write is at the centre
       stage, which puts the target compare and the decode in series with the
       err register's input. No slack was given.
     - medium
     - Kept, since a write must act where ``ERR_CLEAR`` acts. The path is timed
       with the other input paths under the ``engine_id`` budget and is the
       new logic's worst path: +14.6 ps in the flow's extraction and +16.7 ps
       in flat timing at SS, where it is the engine's worst path (sign-off's
       worst setup stays +27.6 ps, on release 1.1's paths).
     - Sign-off timing of the ECO engine at SS, TT and FF; flat timing.
   * - E3
     - Events 3 and 4 stop the stream. Reported as a level, a cleared mask bit
       would raise ``err``; reported once, a masked event hides a stopped
       stream.
     - medium
     - The interface page states that every event is reported once and that
       masking bits 3 or 4 hides a stopped stream, whose only sign is
       ``wgt_ready`` held low.
     - Bench ``test=errors``: stopped stream with bit 3 or 4 masked, cleared
       and unmasked, ``err`` and ``wgt_ready`` low for 200 cycles.
   * - E4
     - ``ERR_CLEAR`` and a masked event in one cycle could be read to keep
       ``err`` high.
     - low
     - The interface page states that the clear wins, and gives the error
       register's equation.
     - Bench ``test=errors``: clear swept against a masked and an unmasked
       event.
   * - E5
     - In an array, resetting one engine clears its mask, and a broadcast mask
       that passes an engine in reset is lost.
     - low
     - The interface page asks firmware to write ``ERR_MASK`` again after any
       reset of an engine. The mask flops reset from the spine's reset stage
       with the err register.
     - Bench ``test=errors``: reset in traffic with the mask at 3f, for each
       event.
   * - E6
     - A broadcast mask reaches engine k 3k cycles after engine 0, and weight
       events further east are not masked meanwhile.
     - low
     - The interface page gives the latency along the array and the order of
       mask and ``ERR_CLEAR`` writes.
     - Specification only. The bench has one engine.
   * - E7
     - Six new sinks on a leaf slow its 19 standing sinks, whose paths are
       held, so their hold could fail with no repair.
     - medium
     - The flops join the nearest leaves (five on one, one on another), and
       hold at every sink is timed by sign-off at FF.
     - Sign-off hold at FF (+9.3 ps, as in release 1.1); flat skew 44.3 ps
       at SS.
   * - E8
     - The scan path into the new flops comes from a register on another leaf,
       with a buffer count fixed before hold is known.
     - low
     - The predecessor is taken on the free register tree, and the repair may
       add hold buffers on the new nets. None was needed.
     - Sign-off hold in the shift mode at FF; scan shift check through every
       chain.
   * - E9
     - Chain order changes, so release 1.1's patterns no longer apply, and
       after shift the mask holds shifted data.
     - low
     - The integration notes give the changed chain and ask for a reset after
       shift.
     - Scan shift check on the ECO netlist.
   * - E10
     - New loads on the ``engine_id`` port nets would change the pin
       capacitance of views that integration holds, and loads on the err
       register's output could move its output delay.
     - medium
     - Cone inputs at a port join the net behind the port's own buffer. The
       err register's output net keeps its port buffer as its only path to
       the pin.
     - Liberty pin capacitance of the ECO views against release 1.1's; sign-off
       output timing.
   * - E11
     - A rare net matched by random patterns alone could wire an event to the
       wrong net. It happened: the term "reset released and no mask write" of
       five mask flops matched a reset net, since no random pattern made the
       write decode true, and sign-off's equivalence check failed those five
       flops.
     - high
     - Random patterns only propose candidates. A standing net is taken only
       where it is proved equal, by a standing gate of the same function on the
       same nets or over every pattern of at most 18 shared inputs. Sign-off's
       equivalence check proves the whole ECO netlist against the patched RTL's
       netlist.
     - Sign-off equivalence and RTL checks of the ECO engine.
   * - E12
     - The eight-load rule would leave the mask flops no legal reset or data
       connection, and inverters on standing nets add load to held drivers.
     - low
     - Register outputs and ports are exempt from the rule. Standing paths
       are timed by sign-off after the ECO.
     - Sign-off timing; flat timing across both levels.
   * - E13
     - If the frozen check counted fill, the lifted fill would fail placement.
     - low
     - Checked on the trial: placement counts the 6 removed gates only.
     - Frozen check of the ECO engine.
   * - E14
     - The trial ran on a rebuild, not on the database handed to integration,
       and the exception names come from a run.
     - medium
     - The flow repeats exactly at a fixed thread count: this session's
       rebuild of release 1.1's engine gave databases identical byte for byte
       to the clean rebuild's at every stage. The ECO stage's random seed is
       fixed.
     - Clean rebuild of release 1.2 and its frozen check.
   * - E15
     - The router rips up about 900 nets, which the frozen check does not
       compare, and a new wire could land on a reserved M7 track.
     - medium
     - The ECO blocks the reserved tracks while it routes, and the whole
       sign-off and the flat checks run on the result.
     - M7 reservation check; sign-off; flat timing and clock checks.
   * - E16
     - Release 1.1's bench writes address 0x02, which release 1.1 ignored and
       which now sets a mask bit.
     - low
     - The write sets bit 0 in the configuration run, where no block word is
       dropped before the next reset. Kept as it is.
     - Release 1.1's bench on the ECO engine: every port of every run equal to
       release 1.1's in every cycle (lockstep), and the end cycles of 108
       bench and gate-level runs equal.
   * - E17
     - Data bits above 5 are not defined.
     - low
     - The interface page states that they are ignored and gives a bit table.
     - Bench ``test=errors``: a write of FFFFFFC0 masks nothing.
   * - E18
     - Several passages still read as if every event raised ``err``.
     - low
     - The stream rules and the meeting table say "unless masked".
     - Specification only.
   * - E19
     - Synthesis of the patched RTL could rename or merge a register elsewhere.
     - medium
     - The cone copy stops if any register of the layout is missing from the
       new netlist.
     - ECO stage (none missing); ``make eco-patch-test`` shows the stop on a
       netlist with a register renamed.
   * - E20
     - Placing each new cell at the mean of its connections can pull it far
       from the centre stage.
     - low
     - Kept. The flops stand within 15 um of each other, and the other cells
       sit next to the nets that they read (x = 85 to 248 um).
     - Close-up picture in ``runs/eco-01``.
   * - N1
     - Each group-bus copy is held in a band 3 um wide over the spine's height.
       In release 1.2.1 a copy's 192 um2 filled 57% of its band over a 112 um
       spine. In a 62.6 um spine the same band is 102% full before any repair.
     - high
     - Each band is as wide as its copy's cells need at 57%, and never under
       3 um (4.5 um in a 74.5 um spine).
     - Engine placement and global route of the narrower outline
       (``runs/floorplan-01``).
   * - N2
     - At 796 sites the spine's free rows take the cells at the end of global
       placement at 29%, and the placer widens a target of 0.35 that is too low
       to a uniform density, which packs the spine evenly at 0.42 to 0.44. The
       buses overflowed global routing with the logic at 0.45 before.
     - medium
     - The spine is sized so that the placed cells fit at 0.35 (about
       25,700 um2 of free rows). The tile is 820 sites wide and the spine
       74.5 um tall.
     - Engine global route with no overflow (``runs/floorplan-01``).
   * - N3
     - Pins on every M5 track put the via pads of neighbouring pins 2 nm apart
       on M4 and M6, and a pin 0.084 um long lies under one M6 track, so only
       every second pin can be entered from above. Global routing does not see
       this.
     - high
     - Each pin reaches 0.256 um into the tile, so that the vias onto
       neighbouring pins can stand at different heights, and the spare slots
       are spread evenly between the pins. Pin access is judged by detailed
       routing at both levels.
     - Tile and engine detailed route of the narrower outline with no
       violations at the pin edges (``runs/floorplan-01``).
   * - N4
     - Each tile row's broadcast takes 796 M6 tracks (group bus copy and write
       bus) and the chain 259 more, against 562 in the 36 um band over the
       tiles. Release 1.2.1 ran most of these along a 112 um spine, whose
       tracks the narrower spine cuts by 44%, and at the SRAM columns M4 has
       680 tracks against 716 wires in release 1.2.1.
     - medium
     - Judged on the engine's congestion map at the SRAM columns and the
       spine's edges.
     - Engine global route with no overflow (``runs/floorplan-01``).
   * - N5
     - The SRAMs snap to 2.16 um, which in a shorter spine puts an SRAM's
       south edge (112.32 um) under an M8 strap, where the M7 straps end (the
       via enclosure fault that the M8 offset avoids).
     - medium
     - The SRAMs stand on a 10.8 um step, the common step of their M4 pin grid
       and the M8 straps, so both edges clear the straps in any spine.
     - Sign-off DRC of the engine.
   * - N6
     - The first table had an illegal width (377.568 um), called 796 sites the
       narrowest at 50% where 792 gives the same die, and compared with a
       tile height that release 1.2.1 did not have.
     - low
     - The floorplan section was recomputed with the script's own snapping,
       and the tile's width and pin plan change in one commit.
     - Specification; tile floorplan stage.
