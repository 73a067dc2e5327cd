throughput-02: the order of rows within a window
================================================

throughput-01 measured the job switch and the rate of 16-nonzero rows with the
rows of each 64-row window opened in row order. The stream rules let the host
send the rows of a window in any order, and the engine's rate depends on that
order, so the figures listed from throughput-01 held for one order only. This
run measures the same streams in other orders, on the RTL of release 1.3.3.

Bench
-----

``test=rate`` and ``test=switch`` (commit ``f965d77``) now run every length from
16 to 64 nonzeros in steps of eight, each in row order, reverse order, a parity
order (even rows ascending, then odd rows descending, turned round in odd
windows), random orders (eight for the rate, four for the switch) and the order
files of its length. Every stream's results are checked against the reference
model. Each run holds every stream to a listing table before it checks the
requirement's figure. With the table of release 1.3.3 (533 cycles at 16
nonzeros and one beat a cycle at 24 to 64, for every order; a switch of 14
cycles at 16 and 17 at 24 to 64) both runs failed on the listing::

    listing: 16 nonzeros a row, order reverse: 512 beats in 680 cycles, listed at most 533 cycles
    listing: 16 nonzeros a row, order random 4: a switch costs 20.0 cycles with 2 jobs (ends 740 and 760), listed at most 14.0

Search
------

The parity order, built to put each parity's rows in one run, took 907 cycles
for 512 beats at 16 nonzeros, slower than any random order. The slowest orders
were then searched for. A search draws orders, takes the slowest, and climbs by
swapping one to three pairs of rows within windows, several trials a round,
keeping a trial that is no faster. It scores an order by the port cycles of one
job, or by the cost of a switch with two or four jobs on that order. The search
ran first on a scratch copy of the bench that sent the same streams, with the
simulator called directly. These are the budgets of the searches whose orders
were kept, with their results (shorter searches at 32 and 48 found less):

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Figure
     - Search
     - Slowest found
   * - Rate, 16
     - 15 min on 4 workers from the parity order and from a random order, then 40 min on 2 from the slower
     - 1,100 cycles (parity 907)
   * - Rate, 24
     - slowest of 30 random orders and the two built ones, then 40 min on 2 workers
     - 1,108 cycles (parity 1,036)
   * - Rate, 32
     - 20 min and 30 min on 2 workers from the parity order
     - 1,104 cycles (parity 1,080)
   * - Rate, 40
     - 8 min from the parity order, then 30 min on 2 workers from the slowest of 16 random orders
     - none slower than 1,280 cycles
   * - Switch, 16
     - slowest of 30 random orders, 30 min on one worker; then 15 min with four jobs
     - 115 cycles with two jobs; the four-job order 131 with two and 43.7 a switch with four
   * - Switch, 24 to 64
     - slowest of 24 random orders and the two built ones, 15 min on one worker at each length, and 15 min with four jobs at 40
     - 33 (24), 21 (32), 24 (40 and 48), 18 (56 and 64)

``scripts/order_search.py`` is the same search, run through ``make
throughput-stream`` on the bench's ``test=stream``. It ran 60 rounds (rate) or
30 rounds (switch) from each order found, on this bench, found nothing slower,
and wrote the order files ``tests/cases/order_rate_*.hex`` and
``order_switch*.hex``. Their stream runs gave the scratch bench's cycles
exactly.

Results
-------

From the bench of commit ``ebbfd76`` (one thread, 4 s for the rate, 7 s for the
switch)::

    rate: slowest at 16 nonzeros a row is order file rate_16, 512 beats in 1100 cycles
    rate: slowest at 24 nonzeros a row is order file rate_24, 768 beats in 1108 cycles
    rate: slowest at 32 nonzeros a row is order file rate_32, 1024 beats in 1104 cycles
    rate: slowest at 40 nonzeros a row is order row, 1280 beats in 1280 cycles
    switch: L 16  end   569   583   611 (1, 2, 4 jobs)  cost a switch  14.0 with 2 jobs,  14.0 with 4, order row
    switch: L 16  end   719   850   850 (1, 2, 4 jobs)  cost a switch 131.0 with 2 jobs,  43.7 with 4, order file switch4_16
    switch: L 24  end   876   909   908 (1, 2, 4 jobs)  cost a switch  33.0 with 2 jobs,  10.7 with 4, order file switch_24
    switch: L 48  end  1586  1610  1640 (1, 2, 4 jobs)  cost a switch  24.0 with 2 jobs,  18.0 with 4, order file switch_48

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Nonzeros a row
     - Rate, row order
     - Rate, reverse / parity / random
     - Rate, slowest found
     - Switch, row / slowest found
   * - 16
     - 30.7 (533 cycles)
     - 24.1 / 18.1 / 22.5 to 24.3
     - 14.9 (1,100)
     - 14 / 131
   * - 24
     - 32
     - 29.8 / 23.7 / 29.5 to 30.3
     - 22.2 (1,108)
     - 17 / 33
   * - 32
     - 32
     - 32 / 30.3 / 32
     - 29.7 (1,104)
     - 17 / 21
   * - 40 and 48
     - 32
     - 32 / 32 / 32
     - 32
     - 17 / 24
   * - 56 and 64
     - 32
     - 32 / 32 / 32
     - 32
     - 17 / 18

The workload run keeps its rows of equal count in a random order within each
window. A scratch wrapper of the case generator kept every draw and changed
only that order, and the bench's ``test=workload`` ran each variant (the
end-cycle check then fails, as the reference is the original's):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Order of equal-count rows
     - Cycles
     - Nonzeros a cycle
   * - random (the case as committed)
     - 3,552
     - 29.41
   * - ascending (condition 6)
     - 3,547
     - 29.45
   * - descending
     - 3,551
     - 29.42
   * - even rows first
     - 3,546
     - 29.46
   * - six other random orders
     - 3,547 to 3,551
     - 29.42 to 29.45

The workload's host opens no row of window w+2 until three rounds after the
last group of window w. In every variant each of its 38 windows was released
before the first beat of window w+2 (smallest margin 14 to 18 cycles), so the
tracker's window hold never met it.

Causes
------

Three parts of the tracker make the rate depend on the order. It holds two
windows, so the first row of window w+2 waits in the dispatcher until window w
is released. It reads a window's pairs in row order, one a cycle, each only
when both rows are present, and releases the window after the last pair, so a
window whose first rows end last is read only after its last row ends. Each
parity's SRAM pair takes one row a cycle, so a window that sends one parity
first queues those rows in the collection chains, and lanes that hold a
finished row stall. Rows of 16 nonzeros reach the tracker at two a cycle, its
full release rate, so any of these costs reaches the weight port. Around a job
switch the same releases move, which is why the cost of a switch at 16 and 24
nonzeros varies most with the order, and why some orders show no cost at all
(the window waits hide the switch).

Decision
--------

The requirements fix the tracker at two windows, released in original order at
two rows a cycle. Removing the order dependence needs a deeper buffer or more
write ports in the tracker, besides the register-file change that the switch
needs (throughput-01). None was attempted. Both misses stay listed, now with the
slowest figures found, and the listing tables of both runs hold them: a stream
slower than its table fails the run before the requirement's check, which the
harness refuses. The specification's Throughput section adds condition 6 (rows
of equal count in ascending row order within a window), under which the streams
of the table run at their row-order figures.

Not established
---------------

No bound is known that holds for every order. The search is local and its
budgets are short, so slower orders may exist at every length, and the figures
for 40 to 64 nonzeros (one beat a cycle) rest on the orders run. The workload
variants above were run from a scratch generator and are not kept as cases.
