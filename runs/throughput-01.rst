throughput-01: job switch cost and the rate of 16-nonzero rows
===============================================================

The requirements ask for 32 nonzeros (128 MACs) a cycle, less eight cycles
for each activation block load. The bench measured only the sustained workload
against the bar of 28, and a directed job switch at the result port. Two new
bench runs, written from the requirement, measure the figure itself on the RTL
of release 1.3.2 (bench of commit ``be88171``). Every result of both is checked
against the reference model.

``test=switch`` sends 1,024 rows of L nonzeros in full groups as one job, as
two jobs of 512 rows and as four of 256, on the same rows and the same block.
The host keeps 32 rows open, sends each open row one group every eight beats
(four groups a beat, a beat offered every cycle), and opens a new row only in
the place of an ended one. Blocks 0 and 1 are sent before the first beat, each
later block as soon as the block rule allows, and ``res_ready`` stays high.
Cycles count from the first beat taken to the last result beat::

    switch: L 16  end   569   583   611 (1, 2, 4 jobs)  cost a switch  14.0 with 2 jobs,  14.0 with 4
    switch: L 24  end   804   821   851 (1, 2, 4 jobs)  cost a switch  17.0 with 2 jobs,  15.7 with 4
    switch: L 32  end  1060  1077  1107 (1, 2, 4 jobs)  cost a switch  17.0 with 2 jobs,  15.7 with 4
    switch: L 40  end  1316  1333  1363 (1, 2, 4 jobs)  cost a switch  17.0 with 2 jobs,  15.7 with 4
    switch: L 48  end  1572  1589  1619 (1, 2, 4 jobs)  cost a switch  17.0 with 2 jobs,  15.7 with 4

``test=rate`` sends one job of the same stream with rows of 16 nonzeros in
two full groups (32 nonzeros in every beat), and rows of 24 to 64 beside it::

    rate: 16 nonzeros a row: 512 beats in 533 cycles, 30.7 nonzeros a cycle, last result beat in cycle 569
    rate: beat 66 waited 1 cycle, wgt_ready low from cycle 66
    rate: beat 98 waited 2 cycles, wgt_ready low from cycle 99
    rate: wgt_ready low in 21 cycles over 14 waits
    rate: 24 nonzeros a row: 768 beats in 768 cycles, 32.0 nonzeros a cycle, last result beat in cycle 804
    rate: 64 nonzeros a row: 2048 beats in 2048 cycles, 32.0 nonzeros a cycle, last result beat in cycle 2084

Causes
------

- Job switch. The load of block j+1 is granted only after the last lane's
  last read of block j has passed ``rd_busy`` in the lane, its spine register
  and the registered grant. The eight write cycles follow, and only then does
  the register-file tag change. Every register file holds one block, so lanes
  that end job j early wait for the last lane, the flag latency and the load.
- Rows of 16 nonzeros. 64 such rows fill a tracker window in 32 beats, and the
  first row of window w+2 waits until window w is released. In a scratch run
  of the bench's window margin report on this stream, none of the 14 window
  pairs was released before window w+2 arrived (smallest margin -3 cycles).

Decision
--------

Both are listed misses, under ``throughput-switch`` and ``throughput-rate`` in
the pending list. Meeting eight cycles a switch needs the lanes to start job
j+1 while others still read block j, which means a second block in each
register file or a load per tile, and the rate needs a third tracker window.
Each changes the tile's area or the dispatcher's protocol, and every run's end
cycle, which the lockstep check holds to release 1.1. None was attempted.

``make check-throughput`` runs both in ``make checks`` and CI. It passes only
while each run ends on its own miss after every result was checked, and each
has its pending row. It was seen failing on three bad inputs: a pending list
without the row (``checks-test-throughput``), a bench whose switch limit was
raised to 18 so that the run passed ("now passes, so its row must leave the
pending list"), and a bench that sent one group twice, so that the run stopped
on ``err`` before its figures ("printed no figure").

The specification's Job switch and Throughput sections now give these figures
and the requirement's, where they gave a weaker target.
