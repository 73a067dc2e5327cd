Olathe-SAE specification
========================

Olathe-SAE multiplies a sparse INT8 weight matrix by four dense INT8 activation
vectors and returns the exact INT32 sum of every row, in the row's original
order. One engine, ``sae_engine``, holds sixteen copies of the hardened tile
``sae_tile`` with two MAC lanes each (``LANES`` = 32), the engine-level control in
a central spine, and four two-port 64x64 SRAMs. The chip abuts 64 engines east to
west on one activation chain. Everything runs on ``clk`` at 1.0 GHz. The ports,
formats, registers and stream rules are given in the interface page. This page
describes how the engine works inside, the timing of each unit, and the
floorplan and clocking.

Data flow
---------

A weight beat enters the dispatcher at the south edge. The dispatcher splits it
into its four groups, chooses a lane for each, and drives the four groups with
their lane IDs onto the group bus, which reaches all sixteen tiles. Each tile
writes the groups addressed to its lanes into their weight FIFOs. A lane takes one
nonzero a cycle from its FIFO, reads the four activations of the nonzero's column
from its tile's register file, multiplies and accumulates. At the row's end the
four sums go to the lane's result register, and from there over one of two
collection chains to the tracker. The tracker writes the row into the SRAMs of
its parity and releases rows in original order on the result port.

The activation chain passes through three registers. The centre register decodes
configuration words and hands block words to the block FIFO, which loads each
block into every tile's register file over the register-file write bus.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Level
     - Content
   * - ``sae_engine``
     - engine
     - Top. Instantiates the units below and sixteen ``sae_tile``.
   * - ``sae_chain``
     - engine
     - Chain registers at the west edge, centre and east edge. Configuration
       decode, ``CTRL``, ``ERR_MASK`` and ``err`` clear at the centre.
   * - ``sae_block_stage``
     - engine
     - Block word capture, eight-word FIFO, unload onto the register-file write bus.
   * - ``sae_dispatch``
     - engine
     - Input skid buffer with issued-slot mask, row lookup, credits and queued
       nonzeros, window limit, job gate, group bus register.
   * - ``sae_candidates``
     - engine
     - Candidate list of four lanes for new rows.
   * - ``sae_collect_stage``
     - engine
     - One collection stage, even and odd slots. Four per chain.
   * - ``sae_tracker``
     - engine
     - Presence bits, SRAM writes, in-order release, output skid buffer.
   * - ``sae_reset_sync``
     - engine
     - Two-flop reset synchronizer.
   * - ``sae_sram_64x64``
     - engine
     - Wrapper around ``fakeregfile_64x64``.
   * - ``sae_tile``
     - tile
     - Group capture, register file, two lanes, tile reset stage.
   * - ``sae_regfile``
     - tile
     - 64 x 32-bit activation register file, one write port of eight entries,
       two read ports.
   * - ``sae_lane``
     - tile
     - Weight FIFO, nonzero sequencer, multipliers, accumulators, result register.
   * - ``sae_clock_gate``
     - both
     - Wrapper around ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``.

Tags and windows
----------------

Two tags travel with every group and every finished row.

The block tag is the parity of the group's job number. The block loaded for job j
is block j, so its tag is also j mod 2. A lane's stage L1 holds while the tag of
its nonzero differs from the tag of the block in its tile's register file.

The buffer tag is the parity of the window's sequence number, counted across jobs
from reset. The tracker keeps two windows, one in each buffer, and the buffer tag
selects the half of the SRAM address space that a row is written to.

A window is in flight from the dispatch of its first group until the tracker has
released its last row. At most two windows are in flight.

Tile interface
--------------

Every tile is identical. Its lanes are 2t and 2t+1, where t is the ``tile_id``
strap. Lane l of the tile (l = 0 or 1) is engine lane 2t+l.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the spine's distribution stage, active low.
   * - ``tile_id``
     - in
     - 4
     - Tile number strap.
   * - ``grp_valid``
     - in
     - 4
     - Group bus, slot k valid.
   * - ``grp_lane``
     - in
     - 20
     - Slot k's lane in bits 5k+4:5k.
   * - ``grp_tag``
     - in
     - 4
     - Slot k's block tag.
   * - ``grp_buf``
     - in
     - 4
     - Slot k's buffer tag.
   * - ``grp_row``
     - in
     - 24
     - Slot k's row index within its window in bits 6k+5:6k.
   * - ``grp_count``
     - in
     - 16
     - Slot k's nonzero count in bits 4k+3:4k.
   * - ``grp_row_end``
     - in
     - 4
     - Slot k's row end.
   * - ``grp_nz``
     - in
     - 448
     - Slot k's eight nonzeros in bits 112k+111:112k, in the weight beat's format.
   * - ``rf_wr_valid``
     - in
     - 1
     - Register-file write bus valid.
   * - ``rf_wr_word``
     - in
     - 3
     - Block word index k. The write covers columns 8k to 8k+7.
   * - ``rf_wr_tag``
     - in
     - 1
     - Block tag of the block being written.
   * - ``rf_wr_data``
     - in
     - 256
     - Block word, in the chain's format.
   * - ``res_ready``
     - in
     - 2
     - Lane l's result is taken in this cycle.
   * - ``pop``
     - out
     - 2
     - Lane l has freed a FIFO entry (one-cycle pulse per group).
   * - ``rd_busy``
     - out
     - 2
     - Lane l's stage L1 holds a nonzero that still has to read the loaded block
       or the block being loaded.
   * - ``res_valid``
     - out
     - 2
     - Lane l's result register is full.
   * - ``res_row``
     - out
     - 12
     - Lane l's row index within its window in bits 6l+5:6l.
   * - ``res_buf``
     - out
     - 2
     - Lane l's buffer tag.
   * - ``res_data``
     - out
     - 256
     - Lane l's four sums in bits 128l+127:128l, vector v in 32v+31:32v.
   * - ``scan_en``
     - in
     - 1
     - Scan enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - The tile's three scan chains. The RTL drives ``scan_out`` low and leaves
       ``scan_in`` unread. The chains are stitched after placement.

Every output comes from a register. The group bus and the write bus come from
registers in the spine and are written into the tile's FIFOs and register file
without a further register, within the tile's input budget.

Tile
----

The tile registers ``rst_n`` once more and uses that copy for all its logic.

Group capture
   For each lane, slot k is written into the lane's FIFO when ``grp_valid[k]`` is
   high and ``grp_lane`` of slot k equals the lane's ID. At most one slot names a
   lane in a cycle. A write into a full FIFO cannot happen, because the dispatcher
   holds a credit for each entry. The FIFO stores the nonzeros, count, row end,
   row index, block tag and buffer tag.

Register file
   64 entries of 32 bits, one for each column. A write of word k writes entries 8k
   to 8k+7 in one cycle. Each of the eight words has its own clock gate, enabled
   by ``rf_wr_valid`` and the word index. When word 7 is written, the tile's
   register-file tag takes ``rf_wr_tag`` at the same edge. The tag resets to 1, so
   that job 0's groups (tag 0) wait for block 0. Each lane has its own 64-to-1
   read port.

Lane
   The lane is a four-stage pipeline.

   L0 picks nonzero i of the FIFO's head group and passes it to L1 with its
   column, value, row index, tags, a first flag and a last flag. The first flag is
   set on the first nonzero of a row, which the lane knows because the previous
   nonzero it issued was a row's last. The last flag is set on nonzero count-1
   of a row-end group. A row-end group with count 0 issues one nonzero of value 0
   at column 0 with the last flag set. When L0 passes the last nonzero of the head
   group (or the zero nonzero), it frees the entry and pulses ``pop``. The
   dispatcher keeps a mirror of each lane's FIFO, with the count and block tag of
   every entry, so the pulse needs no tag. A group with count 0 that does not end its row never reaches
   a lane.

   L1 holds while its nonzero's block tag differs from the register file's tag.
   Otherwise it reads the register file at the column.

   L2 forms the four signed 8 x 8 products of the value and the four vectors.

   L3 adds each product, sign-extended, into its 32-bit accumulator, or loads the
   product when the first flag is set. On the last flag the four sums, the row
   index and the buffer tag go into the result register instead.

   The pipeline stalls as one when L3 holds a last nonzero and the result register
   is still full and not emptied in that cycle. While L1 holds for its tag, L0
   stalls behind it and L2 takes a bubble, so that the old job's last nonzeros
   finish while the new job waits for its block. A stalled stage keeps its
   content. The result register empties in a cycle in which ``res_ready`` is high.

   ``pop`` is registered at the edge at which the group's last nonzero enters L1.
   ``rd_busy`` is registered at the same edge from the next content of L1: it is
   high when L1 will hold a nonzero whose tag equals the register file's tag, or
   equals the tag of a block whose words are being written. At every cycle the
   groups not yet popped and the nonzeros flagged by ``rd_busy`` therefore cover
   every read of the loaded block, and of a block being loaded, that is still to
   come. A flag that lags L1 by a cycle would let a stalled read be overwritten,
   and one that ignores the block being loaded would let the next load start under
   a nonzero that waits for the current one.

Dispatcher
----------

Input skid buffer
   The weight port feeds a two-entry FIFO with a registered ``wgt_ready``, which
   is high when the FIFO has a free entry, the engine is out of reset and
   ``CTRL`` enables it. The FIFO's head beat is the issue beat, with a four-bit
   mask of the slots already issued. When every slot is issued or skipped, the
   head leaves.

Issue
   In each cycle the slots of the issue beat are taken in order, from the first
   that is not masked. A slot issues when its conditions below hold and every
   earlier unmasked slot issues in the same cycle. The first slot that cannot
   issue stops the rest of the beat, which waits with its mask. An empty slot
   (count 0, row end low) issues without reaching a lane, and its job-end bit
   still counts.

   Each slot's job is the current job plus the number of job ends in the earlier
   slots of the beat. Its block tag is that job's parity, fixed when the beat is
   accepted. At most one job-end group issues in a cycle, so a second job end in
   the same cycle waits for the next. Empty slots wait for the job gate like any
   other group.

   The row lookup compares the slot's block tag and row index with the open row of
   every lane. A hit names the lane that holds the row, and the slot needs a credit
   on that lane. A miss is a new row. It takes the next entry of the candidate list
   in use (the first new row of the cycle takes entry 0, the second entry 1, and so
   on), and needs that entry to be valid and the window limit to admit it.

   Job gate. A group of job j issues only after block j-1 has been loaded into
   every tile (for j = 0, at once). Only groups of two consecutive jobs can
   therefore meet in a lane, and the one-bit block tag always tells them apart.

   Window limit. A new row of a window that is already in flight takes that
   window's buffer tag. A new row of another window opens a window, which needs
   fewer than two windows in flight, and at most one window opens in a cycle.
   A window's identity is its job's block tag and its index within the job
   (row index bits 9:6). A new row matches only a window that is in flight and
   not yet closed, and a window closes when 64 of its rows have ended or when its
   job's end has issued. Without that rule a row of job j+2 would match a window
   of job j, which has the same tag and index, while job j's window waits for
   release.

Credits and counts
   Each lane has a credit counter (0 to 2, reset 2), decremented on issue and
   incremented on ``pop``, and a count of queued nonzeros, the sum of the counts
   of its groups not yet popped. A mirror of each lane's FIFO counts gives the
   amount to subtract on ``pop``. The dispatcher also counts, for each block tag,
   the groups issued and not yet popped.

Open rows
   A lane's open row is set when a new row's first group issues without row end,
   and cleared when a row-end group of that row issues. A lane is eligible for a
   new row when it holds no open row and has a credit.

Candidate list
   In each cycle the candidate unit chooses the next list from the eligible lanes
   that are not on the list in use. It reads the state at the start of the cycle,
   which holds the issues up to the previous cycle and the pops registered up to
   then. It takes up to four lanes with the fewest
   queued nonzeros, ties to the lower lane number, in that order. The new list is
   in use from the next cycle, and entries that the current list did not use are
   dropped. A lane on a list cannot lose its eligibility before its list is used,
   because only that list's new rows can send it a group.

Group bus
   The issued slots, with their lane IDs and tags, are registered onto the group
   bus. The bus has a west copy for tiles 0 to 3 and 8 to 11 (lane bit 3 low) and
   an east copy for the other eight tiles. A slot is loaded only into the copy of
   the half that holds its lane, and each copy's valid bit of that slot is low in
   every other cycle. A tile writes the slots into the FIFO one cycle later. ``pop`` and
   ``rd_busy`` of every tile pass one register in the spine on the
   way back.

Job end
   When a job-end group issues, the dispatcher sends the tracker the job's row
   count, which it counts from the row-end groups that it issued for the job.

Block load control
   The dispatcher grants the next load when no load is in progress, every group of
   the job that used the loaded block has issued, the groups of that block tag
   have all popped, and no lane reports ``rd_busy``. The grant is registered.

Block stage
-----------

The centre register hands each valid block word to the block stage when the
engine is out of reset and enabled. A word counter numbers the words 0 to 7. The
FIFO takes a word in every cycle in which it has room or a word leaves it. A
block is staged when the FIFO holds eight words and its counter has seen word 7.
A load starts in the cycle in which a block is staged and the dispatcher's grant
is high. It sends one word a cycle on the register-file write bus for eight
cycles, with the word index and the block's tag, and counts the blocks started
and loaded.

Collection and tracker
----------------------

Each half of the engine (columns 0 to 3 in the west, 4 to 7 in the east) has a
chain of four collection stages, one per tile column, from the outer column to
the centre. A stage has an even slot and an odd slot. A slot loads only when it is
empty, from its upstream slot or from a lane of its column whose row has that
parity, round robin between the upstream slot and the column's lanes. The
innermost stage of each chain feeds the tracker. No ready signal crosses more
than one stage.

For each parity the tracker takes one row a cycle, round robin between the two
chains, and writes it into that parity's SRAM pair at address {buffer tag, row
bits 5:1}. The first SRAM of a pair holds vectors 0 and 1, the second vectors 2
and 3. The write sets the row's presence bit.

The tracker releases pair p of the oldest window when both rows are present, or
when row 2p is the job's last row and is present. It reads the four SRAMs at
{buffer, p}, and the data arrives one cycle later in a two-entry output skid
buffer that drives the result port. A read is started only when the skid buffer
has room for it. After the window's last pair (pair 31, or the pair of the job's
last row) it frees the buffer and tells the dispatcher. The job's row count from
the dispatcher always arrives before the job's last row is written, because the
group that carries job end is a row-end group, and issues before the last
result of every row of the job.

The job-end beat of job j waits, before its read, while a complete block is
staged and not yet started and that block is block j+1.

Pipeline timing
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Cycles
   * - Chain word, west pin to east pin
     - 3
   * - Weight beat accepted to group bus
     - at least 2
   * - Group bus to FIFO write
     - 1
   * - Nonzero in L0 to result register
     - 4
   * - Last read of a block to first read of the next (job switch)
     - see Job switch

Job switch
----------

The last read of job j's block and the first read of job j+1's block are
separated by the flag latency (``rd_busy`` in the tile, its spine register, the
registered grant) and the eight write cycles. Lanes that end job j before the
last lane does wait for it, because every register file holds one block.

In a sustained stream this costs more than the eight cycles of the load that
the requirements allow. Take 1,024 rows of L nonzeros in full groups, 32 rows
open, each open row sent one group every eight beats and a new row opened only
in the place of an ended one, blocks 0 and 1 sent before the first beat and
each later block as soon as the block rule allows, and ``res_ready`` high. Sent
as two jobs of 512 rows or four of 256 in place of one job, with the rows of
each window in the same order, the same rows end later by these cycles a switch
(``test=switch``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Nonzeros a row
     - Row order, two jobs
     - Row order, four jobs
     - Slowest order found, two or four jobs
   * - 16
     - 14
     - 14
     - 131
   * - 24
     - 17
     - 15.7
     - 33
   * - 32
     - 17
     - 15.7
     - 21
   * - 40 and 48
     - 17
     - 15.7
     - 24
   * - 56 and 64
     - 17
     - 15.7
     - 18

The slowest orders come from a search over the order of the rows within each
window and are kept with the bench's cases (``tests/cases/order_switch*.hex``).
No bound is known that holds for every order, so a slower order may exist.
With rows of 16 and 24 nonzeros the switch also shifts the tracker's window
releases (see Throughput), and the cost there depends most on the order.

At the result port the switch shows as a gap of 7 idle cycles between the last
result beat of job 0 and the first of job 1 in this directed case
(``test=timing``): two jobs of 32 rows of one full group each, sent in row order
four groups a beat, blocks 0 and 1 sent back to back after the ``CTRL`` write
and the first beat 40 cycles after the last word of block 1, with ``res_ready``
high. The same 64 rows sent as one job leave no gap at that point. Other streams
give other gaps, within a job too.

Throughput
----------

A lane takes one nonzero a cycle, so the 32 lanes take up to 32 nonzeros (128
MACs) a cycle. The requirements ask for this rate less eight cycles for each
block load. The engine misses it at job switches (see Job switch) and within a
job wherever the tracker holds the stream back:

- The tracker holds two windows, and the first row of window w+2 waits in the
  dispatcher until window w has been released.
- A window is released when its last pair is read. Pairs are read in row order,
  one a cycle, each when both its rows are present, so when the first rows of a
  window end last, the whole read waits for them.
- Each parity's SRAM pair takes one row a cycle, so a run of rows of one parity
  queues in the collection chains and stalls the lanes.

Rows of 16 nonzeros arrive at two a cycle, as fast as the tracker releases
them, and leave no slack. One job of the stream of Job switch runs at these
rates, in nonzeros a cycle with the port cycles in brackets (``test=rate``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Nonzeros a row
     - Beats
     - Row order
     - Reverse order
     - Slowest order found
   * - 16
     - 512
     - 30.7 (533)
     - 24.1 (680)
     - 14.9 (1,100)
   * - 24
     - 768
     - 32
     - 29.8 (824)
     - 22.2 (1,108)
   * - 32
     - 1,024
     - 32
     - 32
     - 29.7 (1,104)
   * - 40 to 64
     - 1,280 to 2,048
     - 32
     - 32
     - 32

In row order at 16 nonzeros, ``wgt_ready`` falls for one and two cycles in turn
every 32 beats from beat 66. The slowest orders come from the search of Job
switch (``tests/cases/order_rate_*.hex``). Rows of 40 to 64 nonzeros took one
beat a cycle in every order run, but no bound is known that holds for every
order.

The workload bar of at least 28 nonzeros per cycle was met in the streams
measured here that keep these conditions, except the stream of two row lengths
below, so the conditions do not ensure it:

1. Rows are sent in full groups of eight nonzeros, except a row's last group.
2. Within each 64-row window, rows are sent in order of descending nonzero
   count, so that the window's longest rows open first and the window is released
   before window w+2 needs its buffer.
3. Each open row gets one group every eight beats, which is one slot in eight
   beats for each of 32 open rows and matches the eight cycles in which a lane
   takes a full group. A group sent sooner can find its lane's two FIFO entries
   full and hold the beat while it waits for a credit, and a group sent later
   leaves the lane idle.
4. A new row is opened only where an ended row has freed a lane.
5. Block j+1 is sent before job j ends.
6. Within each window, rows of equal nonzero count are sent in ascending row
   order. In a window of one row length this is row order, so that parities
   alternate and pairs are complete in the order in which the tracker reads
   them.

Under these conditions the streams of the table run at their row-order rates,
rows of 16 nonzeros at 30.7 nonzeros a cycle and rows of 24 to 64 at one beat
a cycle. Conditions 1 to 6 do not ensure the bar where the rows of one count
fall mostly on one parity. In one job of 1,024 rows with 16 nonzeros on even
rows and 24 on odd rows, each window sending its 32 odd rows and then its 32
even rows, both in ascending row order, and otherwise sent as the streams of
the table, the weight port takes 640 beats in 776 cycles (26.4 nonzeros a
cycle), and the last result beat comes in the 836th cycle from the first beat
taken (24.5). With 24 nonzeros on even rows and 16 on odd rows, even rows
first, the figures are the same. Condition 6 sends each window's 32 rows of one
parity in a run, which queue for that parity's SRAM pair, and no pair is
complete until the rows of the other parity end (``runs/throughput-03``; the
stream is not a bench case). The workload run below keeps conditions 1 to 5
but sends rows of equal count in a random order, and reaches the bar. It gives
29.42 to 29.46 nonzeros a cycle with the same rows of equal count in ascending,
descending, parity or six other random orders, so its figure depends little on
that order. Streams of one row length in other orders fall well below the bar,
as the table shows. No figure is known for other streams. The engine stays
correct without these conditions.

The workload run (``test=workload``) sends four jobs of 512, 1,024, 256 and 768
rows, each on its own block. Seven rows in eight have 16, 24, ... or 64
nonzeros, drawn evenly, and the others 17 to 63, drawn evenly, with a partial
last group. Within each window, rows of equal count are in a random order. The
host keeps conditions 1 to 4, opens no row of job j+1 before the
group that ends job j, and opens no row of window w+2 until three rounds of eight
beats after the last group of window w. Blocks 0 and 1 are sent before the first
beat, and block j+2 after the end beat of job j. With ``res_ready`` high, the
figure is the nonzeros taken divided by the cycles from the first beat taken to
the last result beat: 104,465 nonzeros in 3,552 cycles, or 29.41 a cycle.

Size
----

The first synthesis at SS (LVT with SLVT where timing needs it, every register
kept) gives the figures below. The tile is less than half of the plan's
estimate, because the register file's read ports and the lanes map to fewer
cells than planned. The engine-level units are larger than planned, mainly the
dispatcher's candidate selection and issue logic and the eight collection
stages. The design is neither padded nor cut to meet the estimates, and
``LANES`` stays at 32, since the throughput bar of 28 nonzeros per cycle is 87.5%
of 32 lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - Level
     - Cells
     - Plan
   * - Register file
     - tile
     - 4,118
     - 6,500
   * - Lane (each of two)
     - tile
     - 3,092
     - 5,500
   * - Group capture and reset
     - tile
     - 548
     - 1,500
   * - Tile, synthesized
     - tile
     - 10,856
     - 19,500
   * - Tile, routed
     - tile
     - 13,934
     - 26,000
   * - Dispatcher (with candidates, 7,160)
     - engine
     - 21,257
     - 8,000
   * - Collection, eight stages
     - engine
     - 11,600
     - 5,000
   * - Block stage
     - engine
     - 6,294
     - 4,000
   * - Tracker
     - engine
     - 3,602
     - 2,500
   * - Chain and configuration
     - engine
     - 1,576
     - 1,100
   * - Engine level, synthesized
     - engine
     - 44,270
     - 22,000

The unit figures come from synthesis of each unit alone and the level figures
from the flow's synthesis of each level. The planned size is corrected to what
the layout holds: about 13,600 placed cells a tile (13,645 in tile-03) and about
79,000 at the engine level (79,306 in engine-06), so the whole engine holds about
298,000 placed cells against the requirements' estimate of 432,000, with
``LANES`` at 32. The sign-off size bars are twice the first synthesis of each
level.

Floorplan and clocking
----------------------

The engine is a comb. Eight tiles stand in a south row and eight in a north row,
and the north row is mirrored about the x axis so that every tile's pin edge faces
a central east-west spine. The spine holds all engine logic, with the dispatcher,
tracker and SRAMs at its centre and the collection stages under the tile columns.
The group bus and the register-file write bus run east-west on M6 over the tile
rows near the spine and drop to the tile pins. The weight stream and the result
port cross the tile rows north-south on M7. The die is a 3:2 rectangle, wide east
to west, and its width is a multiple of 1.728 um, so that the chip's reserved
M7 tracks (one in three, counted from the west edge) line up across abutted
engines.

The tile's core is derived from its placed cell area. Placement adds taps,
port buffers and repair buffers to the synthesized cells (with every flop
counted as its scan twin), 4.6% in release 1.2.1's tile (2,043.6 um2 to
2,138 um2), so the core is the synthesized area grown by 4.6% over the 58%
target, 3,686 um2. The 58% is a floorplan figure: standard-cell area, taps
included, over the core area after global placement and its repair. The
project's check holds the placed tile to 57.5% to 58.5%, and one row of the
core is about 0.35 points. The height is the even row count nearest that
area at the tile's width, so that the rails match in both orientations, and
two rows of margin above and below the core keep the outer rails and their
vias inside the die. Routing adds the clock tree, hold buffers and the ECO
stage's repairs, so the routed figure lies higher.

The tile's width comes from its pins and from the engine outline. The tile
has 1,075 signal pins besides the clock, all on its spine edge on M3 and M5,
clear of the M5 supply straps (0.5 um each, every 10.8 um), of 1 um at each
corner and of the clock pin. At one pin every two tracks on both layers
(0.072 um on M3, 0.096 um on M5) the narrowest tile that holds them is 916
sites (49.464 um). With a pin on every M5 track (0.048 um) and every second
M3 track, it is 652 sites (35.208 um). On neighbouring M5 tracks the via
pads from M4 and M6 would touch, so each pin reaches 0.256 um into the tile
(four M6 tracks), which lets the vias onto neighbouring pins stand at
different heights, and the spare slots are spread evenly between the pins.

The engine's width is eight tiles, seven channels of at least 4.1 um and
5 um margins, rounded up to a multiple of 1.728 um. Its height is two tile
rows, two 4 um routing gaps without rows beside the spine, the spine and the
margins, and the 3:2 ratio fixes it from the width. A narrower tile is
taller at 58%, so the spine gets less of the height. The spine must hold the
engine level's cells and the four SRAMs with their pin gaps (4 x 22.4 x
28 um, 2,504 um2). Global placement spreads the cells to a density of 0.35,
because the buses overflowed global routing at the spine's south edge with
the logic packed to 0.45. At the end of global placement release 1.2.1's
engine level held 6,347 um2 of cells, and repair and routing took it to
10,161 um2, so the spine needs about 25,700 um2 of free rows, which is a
spine of about 74 um.

.. list-table::
   :header-rows: 1
   :widths: 25 17 11 19 12 16

   * - Tile width
     - Tile die
     - Channels
     - Engine die
     - Spine rows
     - Routed spine use
   * - 35.208 um (652 sites)
     - 35.208 x 105.84 um
     - 12 um
     - 376.704 x 251.10 um
     - 20 um
     - does not fit
   * - 44.280 um (820 sites)
     - 44.280 x 84.24 um
     - 4.104 um
     - 393.984 x 262.44 um
     - 74.5 um
     - 39%
   * - 49.464 um (916 sites)
     - 49.464 x 75.60 um
     - 4.104 um
     - 435.456 x 290.52 um
     - 119.9 um
     - 21%

The narrowest pin-bound tile gives no 3:2 engine. A 3:2 outline would need
channels of 17.9 um, and even at the 12 um cap the tile rows leave a spine of
20 um. As the tile widens, the spine grows until the channels reach their
4.1 um floor. The smallest die whose spine holds the placed cells at 0.35
lies at 820 sites (44.28 um), whose pins need the denser plan (every M5
track and every second M3 track give 1,377 slots for the 1,075 pins). The
engine is then 393.984 x 262.44 um (228 times 1.728 um, a ratio of 1.5013),
103,397 um2 against 126,508 um2, with a spine of 74.5 um between two 4 um
gaps, and the tiles are 3,730 um2 each. At release 1.2.1's width of 49.464 um
the engine stays 435.456 x 290.520 um, the tile at 58% is 75.6 um tall
instead of 79.38 um (290 rows), and the spine grows from 112.3 um to
119.9 um.

The narrower outline is taken if both levels global-route with no overflow
and their placed timing at SS, with scan flops, clock gates, OCV and
uncertainty in, lies within 5% of the period. Otherwise the tile keeps its
width of 49.464 um and reaches 58% by its height alone.

The tile at 820 sites passed (58.1% placed, 52.2 ps of setup slack, clean
detailed routing), but the engine around it did not. Global routing left 14%
of the die over capacity, up to 191% at the west group-bus band and at the
south tile row's pin edge, because the 74.5 um spine leaves the east-west
buses 40% fewer tracks than a 119.9 um one and its logic is packed evenly.
The engine therefore stays 435.456 x 290.520 um, and the tile is 916 sites by
276 rows (49.464 x 75.60 um, 3,739.5 um2), which placed at 57.9% and gives a
spine of 119.9 um. The run record is ``runs/floorplan-01``.

The south row stands in its native orientation and the north row is mirrored
about the x axis (MX), so that both rows face the spine with their pin edges.
The 4 um gaps between the tile rows and the spine have no rows and serve as
routing channels for the buses that enter the tiles, because global routing
overflowed at the spine's south edge with 2 um gaps.

The clock enters at the centre of the south edge, runs north to the spine centre,
and branches east and west to the sixteen tile clock pins and the spine's own
registers. The trunk is a binary tree of placed buffers along the spine's centre
line, with one tap per tile column that drives both tiles of the column, and
reaches the tile clock pins within 4 ps of each other at about 200 ps at SS. The
tile's own tree adds about 170 ps. The spine's registers hang on a tree of their
own behind a delay line that places them at the tiles' mean flop arrival, and
the spine's clock gates on a second tree with a delay line of its own (see
Clock gating). The SRAM clock pins are taken off the clock net while the tree
is built and joined to the nearest leaf of the free register tree afterwards,
each through a buffer of its own. In the flow's
ECO stage, a register that captures an input port within 15 ps of setup slack, and
whose own paths keep 100 ps, takes its clock through one more buffer (four
dispatcher registers in release 1.0's layout, none in release 1.1's). The insertion cap of 595 ps and the skew
cap of 100 ps are measured flat across both levels by the project's own check.

The power grid has rails on M1 and M2 along the rows, single-track M7 straps
in VDD and VSS pairs on the two free tracks of a group every 5.184 um, M8 straps
1.44 um wide every 5.4 um and M9 straps 1.6 um wide every 10.368 um, which carry
the engine's supply pins. No M8 strap crosses the end of an M7 strap, since a
via there would hold too little M7. Each tile's M5 supply straps are joined by
M6 stub pairs every 2.16 um, outside a 36 um band along the tile's spine edge
that the broadcast buses use on M6; one pair lies on the tile's centre line and
one at its outer edge, where an abstract's supply pins are fed. Each SRAM has
M5 straps every 2.16 um and M6 straps every 3.24 um over its M4 rails, and M7
straps of its own every 1.152 um up to M8, since a single M7 track reads
12.5 ohm/um and an SRAM draws 7.5 mW. Tap columns stand 8 um apart in both
levels, closer than the windows that the sign-off deck checks.

Clock gating
------------

Every bank of 32 flops or more that holds its value in most cycles of the
workload sits behind a clock gate of its own (``sae_clock_gate``), whose enable
is the bank's load condition. The gate latches the enable while the clock is
low, so a bank loads at exactly the edges at which a load-enabled register
would, including the edge at which its enable falls. The gate's test enable is
``scan_en``. While it is high the gate passes every clock edge, so the scan
chains shift through gated banks as through any other, and a capture cycle
with ``scan_en`` low follows the enable as in normal operation. Gated banks
have no reset and hold only data that a valid bit outside the bank qualifies.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 34 20

   * - Bank
     - Flops a gate
     - Gates
     - Enable
     - Stays on the free clock
   * - Weight FIFO entry e
     - 125
     - 2 a lane
     - ``wr_valid`` and the write pointer at e
     - full bits, pointers
   * - Result register
     - 135
     - 1 a lane
     - L3 holds a last nonzero and the lane does not stall
     - ``res_valid``
   * - Register-file word (release 1.0)
     - 256
     - 8 a tile
     - ``rf_wr_valid`` and ``rf_wr_word`` at the word
     - register-file tag
   * - Group bus slot k, half h
     - 125
     - 8
     - head beat valid, slot k not yet issued and not empty, its lane in half h
     - valid bits, lane IDs
   * - Input skid tail
     - 528
     - 1
     - ``wgt_valid`` taken while the head stays or the tail is full
     - valid bits, head beat, issued-slot mask
   * - Collection slot
     - 135
     - 16
     - the slot takes a row from upstream or a lane
     - slot valid, round-robin state
   * - Tracker skid tail
     - 267
     - 1
     - read data arrives while the head is full
     - valid bits, head

The group bus's payload enable covers every cycle in which the slot waits with
its beat, and so its issue cycle. Loading in a cycle without issue is harmless,
because the slot's valid bit is registered on the free clock from the issue
itself and a tile ignores a slot whose valid bit is low. Each copy's lane IDs
also stay on the free clock, because the tile's FIFO gate enables start at them.
The head beat of the input skid buffer moves in most cycles and feeds the issue
logic, so it stays free too. The block stage stays on the free clock, although
its FIFO words and the register-file write bus load in about 1% of cycles. The
write bus fans out to every tile, and behind a gate it reached the far tiles 51
ps late in the first engine layout. The FIFO words follow the write bus's bits,
which spread over 280 um of the spine, and behind gates of their own they were
reached about 100 ps after the other spine registers, more than the flat skew
cap allows.

Every enable is a function of registers that reset, or of ``wgt_valid`` taken
by the registered ``wgt_ready``, which is low in reset. Nothing is loaded into
a gated bank before the first cycle out of reset, and no port reads a gated
bank before its valid bit is set.

Each gate's clock pin is a sink of its level's tree and drives a tree of its own
over its bank. The tile's tree builder balances the gated branches against the
free ones, as it does for the register file's gates (3,396 flops within
15.1 ps at SS). At the engine level the gates hang on a head buffer of their
own beside the spine's register head. A bank of 528 flops lies about 60 ps
deeper below its gate than one of 125, so each gate of a shallower bank takes
delay buffers ahead of its clock pin until its bank is level with the deepest.
The gate head and the register head then each take a delay line to the tiles'
mean flop arrival. The flat insertion and skew caps of 595 ps and 100 ps stand.

An enable reaches its gate one gate delay and a subtree before the bank's own
clock, so an enable path has that much less time than a data path into the
same bank. The tile's FIFO gate enables start at the group bus's valid bits and
lane IDs, which leave free spine registers and arrive within the tile's 350 ps
input budget. The input skid buffer's tail enable starts at ``wgt_valid``,
whose fan-out was the worst path of release 1.0. It now drives one gate enable
instead of 528 load selects. Hold at every gate enable is checked at the fast
corner like any other.

The group bus copy of a half toggles only for slots issued to that half, which
halves the bus's toggles at every tile. Tiles 0 to 3 and 8 to 11 stand in
columns 0 to 3 and take the west copy, and tiles 4 to 7 and 12 to 15 stand in
columns 4 to 7 and take the east copy, so the half is lane bit 3. The two
copies take the place of the one bus, each over its own half, so the east-west
tracks over the tile rows do not change, and no wire is added on M7 or across
the reserved M7 tracks. The dispatcher's group register grows from 524 to 1,048
flops, 1,000 of them gated. Each copy's registers are placed in a band 3 um
wide on its side of the spine's centre line, so that neither copy's wires
cross the other half. Copies for each tile column would cut the toggles
further, but the copies for the outer columns would cross the inner ones, up to
four buses side by side over the inner columns, which the M6 band over the tile
rows cannot hold.

The accumulators and the L2 and L3 payload registers load in most cycles of the
workload and stay on the free clock. The activation chain forwards a word in
every cycle, also in reset, and stays free. Synthesis adds no clock gate of its
own.

Scan
----

Every flop is a scan flop. Each tile has three chains of at most 2,000 flops, each
brought out as an engine chain, and the spine has eight. Shift runs at 100 MHz,
and the clock gates pass the clock while ``scan_en`` is high.

Error mask
----------

The activation chain's centre stage decodes an ``ERR_MASK`` write (see the
interface page) as it decodes ``ERR_CLEAR``, and six flops
(``u_chain.err_mask_reg[5:0]``) hold the mask. They reset with the spine and
load on a write. The mask in force in a cycle is the written value while a
write is at the centre stage and the register otherwise, and the error register
takes an event only where its mask bit is clear. Release 1.2 added the mask as
a functional ECO on release 1.1's routed engine, and release 1.3 builds it from
the RTL with the rest of the engine.
