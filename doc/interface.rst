Olathe-SAE engine interface
===========================

This page gives what you see at the ports and in the configuration registers of
``sae_engine``. It is complete enough to build a host model or a testbench from.
Every port is synchronous to the rising edge of ``clk``, the only functional clock,
except ``rst_n``, which is asynchronous at the pin.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 1.0 GHz in functional mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, asynchronous at the pin. See `Reset`_.
   * - ``engine_id``
     - in
     - 6
     - south
     - Engine ID strap, compared with the target of configuration words.
   * - ``act_in_valid``
     - in
     - 1
     - west
     - Activation chain word valid.
   * - ``act_in_cfg``
     - in
     - 1
     - west
     - The word is a configuration word.
   * - ``act_in_first``
     - in
     - 1
     - west
     - The word is word 0 of an activation block.
   * - ``act_in_data``
     - in
     - 256
     - west
     - Chain word payload.
   * - ``act_out_valid``, ``act_out_cfg``, ``act_out_first``, ``act_out_data``
     - out
     - 1+1+1+256
     - east
     - The chain words of the west side, three cycles later.
   * - ``wgt_valid``
     - in
     - 1
     - south
     - Weight beat valid.
   * - ``wgt_ready``
     - out
     - 1
     - south
     - The engine takes the beat in this cycle if ``wgt_valid`` is high.
   * - ``wgt_data``
     - in
     - 512
     - south
     - Weight beat, four groups.
   * - ``res_valid``
     - out
     - 1
     - north
     - Result beat valid.
   * - ``res_ready``
     - in
     - 1
     - north
     - The host takes the beat in this cycle if ``res_valid`` is high.
   * - ``res_data``
     - out
     - 256
     - north
     - Two result rows.
   * - ``res_pair``
     - out
     - 9
     - north
     - Pair index p within the job. The beat carries rows 2p and 2p+1.
   * - ``res_odd_valid``
     - out
     - 1
     - north
     - Row 2p+1 exists. Low only on the last beat of a job with an odd row count.
   * - ``res_job_end``
     - out
     - 1
     - north
     - This is the last beat of its job.
   * - ``err``
     - out
     - 1
     - north
     - Sticky protocol error. See `Errors`_.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 56
     - south
     - Scan chain inputs. Chains 3t to 3t+2 belong to tile t, chains 48 to 55 to the spine.
   * - ``scan_out``
     - out
     - 56
     - north
     - Scan chain outputs, in the order of ``scan_in``.

Both valid/ready ports follow the usual rule. A transfer happens in a cycle in which
valid and ready are both high. A source never withdraws a valid beat or changes it
before the transfer. ``wgt_ready`` and ``res_valid`` come straight from registers.
The engine never waits for ``wgt_valid`` before raising ``wgt_ready``, and never
waits for ``res_ready`` before raising ``res_valid``.

Weight beat
-----------

A beat holds four 128-bit groups. Slot k sits at ``wgt_data[128k+127:128k]`` and
slot 0 comes first in stream order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group bits
     - Field
   * - 14i+7:14i
     - Value of nonzero i (i = 0 to 7), signed INT8.
   * - 14i+13:14i+8
     - Column of nonzero i, 0 to 63.
   * - 115:112
     - Count of valid nonzeros, 0 to 8. Nonzeros 0 to count-1 are used.
   * - 116
     - Row end. This is the row's last group.
   * - 117
     - Job end. This is the job's last group in stream order.
   * - 127:118
     - The row's original index within its job, 0 to 1023.

A group with count 0 and row end low is an empty slot. The engine skips it. An
empty slot belongs to no row, and its row index and nonzero fields are ignored.
An empty slot never carries job end. A row with no nonzeros is sent as one group
with count 0 and row end high, and its result is zero. A row's last group can
also have count 0 and row end high.

Stream rules
~~~~~~~~~~~~

The host must keep these rules. The engine raises ``err`` where `Errors`_ says
so, unless ``ERR_MASK`` masks the event, and its results are then undefined
until the next reset, masked or not. After chain event 1 each job is computed
against the blocks as the count captured them. After event 0 the results are
undefined until the next reset.

1. A row's groups arrive in order. Two groups of one row never share a beat.
2. At most 32 rows are open at any point of the stream, counted slot by slot. A
   row is open from its first group up to and including its row-end group.
   A row-end group closes its row before the next slot opens another.
3. The rows of a job are a permutation of 0 to N-1, with N from 1 to 1024.
   Rows are reordered only within aligned 64-row windows (rows 64w to 64w+63),
   so every row of window w starts before any row of window w+1 starts. Groups of
   rows already open may still interleave.
4. No group of window w+2 comes before the last group of window w. Windows are
   counted across jobs, so the first window of job j+1 follows the last window of
   job j.
5. The job's last group in stream order carries job end, and that group is a
   row-end group. A job boundary may fall anywhere in a beat.

Activation chain
----------------

The chain carries 256-bit words with no backpressure. Every word that enters on
the west side leaves on the east side exactly three cycles later, with the same
``valid``, ``cfg``, ``first`` and ``data``. This holds for every word, in every
state of the engine, during reset too. The engine only observes the chain.

An activation block is eight consecutive valid words with ``act_in_cfg`` low and
``act_in_first`` high on the first. Idle cycles (``act_in_valid`` low) may fall
between the words of a block. Word k carries columns 8k to 8k+7. Column
8k+c sits in bits 32c+31:32c of the word, and vector v of that column in bits
8v+7:8v of that field, as a signed INT8. Job j of the weight stream is computed
against the j-th block that the engine captured after reset.

A configuration word has ``act_in_cfg`` high. Configuration words come only
between blocks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word bits
     - Field
   * - 5:0
     - Target engine ID.
   * - 6
     - Broadcast. Every engine on the chain takes the word.
   * - 15:8
     - Register address.
   * - 47:16
     - Write data.

The engine takes a configuration word when broadcast is set or the target
equals ``engine_id``. Other bits are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Address
     - Name
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - 0
     - Bit 0 is the enable. While it is low, the engine captures no block words
       and holds ``wgt_ready`` low. Work already accepted still completes. A
       write acts on the chain words behind it, and ``wgt_ready`` follows the
       new value from the second cycle after the word is at the centre stage. Data bits
       31:1 are ignored.
   * - 0x01
     - ``ERR_CLEAR``
     - none
     - Writing with bit 0 set clears ``err`` in the cycle after the word reaches
       the centre stage. A new error in that cycle wins. Data bits 31:1 are
       ignored.
   * - 0x02
     - ``ERR_MASK``
     - 0
     - Bits 5:0 (word bits 21:16) mask the events of `Errors`_, one bit each as
       listed there. Data bits 31:6 are ignored and should be written as 0. A
       masked event still takes
       its action but does not raise ``err``. The new mask decides for events
       that reach the error register in the cycle in which the word is at the
       centre stage and later, as an ``ERR_CLEAR`` word at the centre stage acts
       on the value that ``err`` takes in the next cycle. Added in release 1.2.

Writes to other addresses are ignored. Registers cannot be read back.

Block flow control
~~~~~~~~~~~~~~~~~~

The engine stages the next block in an eight-word FIFO and then loads it into
every tile's register file in eight cycles. The host sends block j+2 only after it
has received the job-end result beat of job j. Under this rule a block never
overruns the FIFO, also when it follows the previous block back to back, because
the engine holds job j's end beat until the load of block j+1 has started if that
block is fully staged. Blocks 0 and 1 may follow reset back to back.

Result beat
-----------

A beat carries rows 2p (bits 127:0) and 2p+1 (bits 255:128) of one job. Vector v
of a row is the exact INT32 sum in bits 32v+31:32v of the row's half. Sums wrap
modulo 2\ :sup:`32` and are never saturated. Beats leave in job order and in pair
order within a job, two rows a beat. When the job has an odd row count, its last
beat has ``res_odd_valid`` low and bits 255:128 are zero.

Reset
-----

``rst_n`` passes a two-flop synchronizer and two registered distribution stages
(one in the spine, one in each tile). Reset timing is counted from the first
rising edge of ``clk`` that samples ``rst_n`` at its new level, which can be one
edge later than the first edge after the pin changes. After ``rst_n`` falls, the
spine enters reset at the third rising edge after that edge and the tiles at the
fourth, so ``wgt_ready``, ``res_valid`` and ``err`` are low from the third. After
``rst_n`` rises, a configuration word is taken if it is at the centre stage in the
clock period that begins at the third rising edge after that edge or in a later
one.
Hold ``rst_n`` low for at least 8 cycles of ``clk`` with the clock running. This
covers the synchronizer and both distribution stages with one cycle of margin, and
every pipeline, FIFO and handshake is cleared in a single cycle of reset.

While any part of the engine is in reset, ``wgt_ready``, ``res_valid`` and ``err``
are low, and no block word or configuration word is captured. Because
``wgt_ready`` waits for a ``CTRL`` write, the first weight beat is accepted no
earlier than the clock period that begins at the fifth rising edge after the edge
that samples the rise.
The activation chain keeps forwarding during reset, so resetting one engine never
cuts the chain for the engines east of it. The chain registers hold no reset. At
power-up of an array of 64 engines, hold every ``rst_n`` low for at least 200 cycles
with ``act_in_valid`` low at the west end, so that unknown chain contents leave
the east end before any engine starts capturing.

After reset ``CTRL`` and ``ERR_MASK`` are 0, ``err`` is low, no block is staged or loaded, and the first
block word that the engine captures is word 0 of block 0.

Errors
------

``err`` rises within four cycles of any of these events, unless ``ERR_MASK``
masks it, and stays high until ``ERR_CLEAR`` or reset. A weight event counts from the cycle in which the beat is
accepted or its offending slot is first in line, a chain event from the cycle in
which the word enters. A slot is first in line in the first cycle in which it is
the first slot of the issue beat that has not issued. The issue beat is the
oldest accepted beat that still has slots to issue. Block words that pass while
``CTRL`` bit 0 is low are neither captured nor counted and raise no event.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Event kept off ``err``
   * - 0
     - Block word on a full FIFO
   * - 1
     - ``act_in_first`` out of place
   * - 2
     - Two groups of one row in a beat
   * - 3
     - New row with all 32 lanes open
   * - 4
     - Row of a third window
   * - 5
     - Finished row at a full place

``ERR_MASK`` keeps the events of its set bits off ``err``. The engine takes the event's action whatever the mask, and a masked
event leaves ``err`` as it was: a mask never lowers ``err``, and clearing a mask
bit never raises it for an event that was masked. With ``ERR_MASK`` at 0, its
value after reset, the engine behaves as release 1.1 did.

A chain word reaches the centre stage two cycles after it enters on
``act_in``. Each event reaches the error register a fixed number of cycles
after it happens, and the mask in force in that cycle decides. A chain event
reaches it in the cycle in which the offending word is at the centre stage, so
a mask written by a configuration word ahead of the block word covers it, and
one written behind it does not. Two groups of one row reach it one cycle after
their beat is accepted, a row at 32 open lanes or of a third window one cycle
after its slot is first in line, and a finished row at a full place in the
cycle in which the row reaches the tracker. Every event is reported once.
The two that stop the stream (bits 3 and 4) are reported in the cycle in which
the waiting row is first found, not in every cycle that it waits, so a mask
bit cleared while the stream stands still raises nothing. Masking them
therefore hides a stopped stream, whose only sign is then ``wgt_ready`` held
low, so firmware that masks bits 3 or 4 should watch ``wgt_ready`` and the
job-end beats itself. A job in which a finished row was dropped at a full
place may never send its end beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - What the engine does
   * - A block word arrives while the block FIFO is full and no word leaves it.
     - The word is dropped.
   * - A block word's ``act_in_first`` does not match its position (high on
       words 1 to 7, or low on word 0).
     - The word is captured at the position that the count gives.
   * - Two groups of one row (same job and row index) share a beat.
     - Both are issued in slot order.
   * - A new row arrives while all 32 lanes hold open rows.
     - The row waits. The stream stops until reset.
   * - A row of a third window arrives while the oldest window still has rows
       that have not ended.
     - The row waits. The stream stops until reset.
   * - A finished row reaches the tracker at a place that is already full.
     - The new row is dropped.

Requests that meet
------------------

Each case below is a place where two requests can meet on one address or
resource, with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two slots of one beat name the same lane.
     - Cannot happen on a legal stream, because each lane holds at most one open
       row and a new row goes to a lane with no open row. On an illegal stream
       (two groups of one row in a beat), they are issued in slot order in
       different cycles.
   * - A register-file write and a read of the same entry in one cycle.
     - Cannot happen. A load starts only after every lane has made its last read of
       the old block, and reads of the new block wait until all eight words are
       written.
   * - An SRAM write and read of one address in one cycle.
     - Cannot happen. A pair is released only after the write that set its
       presence bit, so a read always follows the write by at least one cycle.
   * - Both collection chains deliver a row of the same parity in one cycle.
     - The tracker takes one, round robin between west and east, and the other
       chain waits one cycle. Both rows are kept.
   * - A block word on a full FIFO.
     - Taken if a word leaves the FIFO in the same cycle, else dropped, with
       ``err`` unless bit 0 of ``ERR_MASK`` is set.
   * - A row of a third window.
     - Waits in the dispatcher until the oldest window has been released, and the
       beat's later slots wait behind it.
   * - A job boundary inside a beat.
     - Slots before the boundary belong to job j, slots after it to job j+1. A
       group of job j+1 issues only after block j is loaded in every tile.
   * - A configuration word and a block word in one cycle.
     - Cannot happen. The chain carries one word a cycle.
   * - ``ERR_CLEAR`` and a new error in one cycle.
     - The error wins and ``err`` stays high.
   * - An ``ERR_MASK`` write and an event that reach the error register in one
       cycle.
     - The new mask decides: the event raises ``err`` only if the new mask leaves
       its bit clear. The engine takes the event's action either way.
   * - An ``ERR_MASK`` write and an ``ERR_CLEAR`` write.
     - Cannot meet in one cycle, since the chain carries one word a cycle. Each
       acts in the cycle in which it reaches the centre stage.
   * - An event masked while ``err`` is already high.
     - ``err`` stays high until ``ERR_CLEAR`` or reset. The mask only keeps later
       events of its class from raising it again.
   * - A mask bit cleared after a masked event.
     - ``err`` stays as it is. The masked event is not remembered, and only a later
       event of that class raises ``err``.
   * - Reset with a mask set.
     - Reset clears ``ERR_MASK`` with the rest of the engine, so every event
       raises ``err`` again after reset until the mask is written anew. A mask
       word that passes an engine while it is in reset is not taken, so
       firmware writes ``ERR_MASK`` again after any reset of an engine, once
       ``CTRL`` writes are taken.
   * - ``ERR_CLEAR`` and a masked event in one cycle.
     - The clear wins and ``err`` falls, since a masked event is not an error.
       The error register takes the OR of the unmasked events and of ``err``
       held while no ``ERR_CLEAR`` acts.
   * - A broadcast ``ERR_MASK`` write along the array.
     - Each engine takes it at its own centre stage, three cycles after the
       engine to its west, so the last of 64 engines takes it 191 cycles after
       it enters the first. Block words behind it are covered in every engine,
       but weight and tracker events in engines further east are not masked
       until the word reaches them. Send the mask, then a broadcast
       ``ERR_CLEAR``, and trust the shared error line once both have passed the
       whole array.
