throughput-03: rows of two lengths with each length on one parity
=================================================================

The specification's Throughput section gave condition 6 (rows of equal count
in ascending row order within a window) the reason that parities then
alternate. That holds in a window of one row length, where ascending row order
is row order, but not where all rows of one count share a parity. This run
measures such a stream, on the RTL of release 1.3.3, which is unchanged since.

Stream
------

One job of 1,024 rows. Row r has 16 nonzeros (two groups) when r is even and
24 (three groups) when r is odd. Each window sends its 32 odd rows in
ascending row order, then its 32 even rows in ascending row order, which keeps
conditions 2 (descending count) and 6. Otherwise it is the stream of
``test=rate``: 32 rows open, each sent one group every eight beats, four groups
a beat, a new row opened only in the place of an ended one, block 0 loaded
before the first beat and ``res_ready`` high. Conditions 1 to 5 hold. The
mirror stream has 24 nonzeros on even rows and 16 on odd rows and sends the
even rows first.

Bench
-----

The bench has no stream of two lengths. A scratch copy of the bench of commit
``46a801e`` sent each batch of 32 rows with the group count of its rows'
parity, given by a plusarg, and printed every wait of the weight port; the
order came from an order file of 16 windows, each odd rows 1 to 63 and then
even rows 0 to 62 (the mirror: even rows first). It ran through ``make
throughput-stream`` (one thread, under 1 s a stream). The scratch copy and its
order files are not kept. As a check on the copy, row order at 16 nonzeros on
it gave 512 beats in 533 cycles, as the bench does.

Results
-------

::

    stream: 16 nonzeros a row, 1 job, order file odd_first: 640 beats in 776 port cycles, last result beat in cycle 835
    BENCH PASS
    stream: 16 nonzeros a row, 1 job, order file even_first: 640 beats in 776 port cycles, last result beat in cycle 835
    BENCH PASS

(The length in these lines is the plusarg that the copy ignores for streams of
two lengths.) Every result was checked against the bench's reference model.
The stream carries 20,480 nonzeros: 26.4 a cycle at the weight port, and 24.5
over the 836 cycles from the first beat taken to the last result beat, counted
as the workload run counts them. Both streams waited at the same beats:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Beats
     - Cycles with ``wgt_ready`` low
   * - 62, 82, 122, 162, 202, 222
     - 4, 14, 8, 14, 4, 2
   * - 242 to 602, every 40 beats
     - 12 and 6 in turn

From beat 242 the port loses 18 cycles every 80 beats, which is 26.1 nonzeros a
cycle in steady state.

Cause
-----

Condition 6 sends each window's 32 rows of one parity in a run. They queue for
that parity's SRAM pair, which takes one row a cycle, and the tracker reads no
pair of the window until the first rows of the other parity end. These are the
second and third causes that the specification's Throughput section gives.

Decision
--------

The specification now gives condition 6's reason for windows of one row length
only, and says that conditions 1 to 6 do not ensure the bar where the rows of
one count fall mostly on one parity, with this stream and its figure. No
condition that ensures the bar is known, and none is given.

Not established
---------------

Other mixes of lengths and parities were not run. The stream is not a bench
case, so no check holds its figure.
