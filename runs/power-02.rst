power-02: release 1.1 against release 1.0 on the workload
=========================================================

This run measures release 1.1 in the layouts of its clean rebuild (tile-05 and
engine-08, a clean clone of commit ``620af99``) with the same script and
settings as power-01: ``make power BUILD=<clean rebuild's build folder>``, the
workload simulated over the routed netlists at gate level, the timer's power
of every cell at SS with that activity, and the breakdown by group and unit.
The layouts are those of the clean rebuild. The breakdown's unit rules take
the gated FIFO entries (``g_entry``) as lane FIFOs and the group bus copies
(``g_half``) as the group bus register (commit ``649d5b1``).

What changed
------------

The tile gates its FIFO entries and result registers, and the engine gates its
collection slots and both skid tails, each behind ``sae_clock_gate`` with its
load enable (runs tile-05 and engine-08, the specification's Clock gating
section). The group bus has a west and an east copy, and a slot is loaded only
into the copy of its lane's half. The block stage stays on the free clock (see
engine-08).

Totals
------

.. list-table:: Power on the workload at SS (mW)
   :header-rows: 1

   * - Figure
     - Release 1.0 (power-01)
     - Release 1.1 (power-02)
     - Change
   * - Sign-off's ``power_mw``
     - 136.7
     - 109.8
     - -26.9 (-19.7%)
   * - This script, total
     - 130.61
     - 102.98
     - -27.63 (-21.2%)
   * - This script, with sign-off's 2 mW for each SRAM
     - 138.61
     - 110.98
     - -27.63 (-19.9%)
   * - Engine level with its SRAMs
     - 63.32
     - 53.67
     - -9.65
   * - Sixteen tiles
     - 67.29 (4.206 each)
     - 49.31 (3.082 each)
     - -17.98

The script reads 8 mW less than sign-off because it adds nothing to the SRAMs'
placeholder Liberty, where sign-off adds 2 mW to each, and the rest of the gap
comes from the activity: sign-off sets activity by name from its own
simulation and lets the timer propagate it, and takes each tile's power from
the tile's own sign-off run, where this script takes every pin's toggles from
one gate-level run of the workload over the whole engine.

By group
--------

.. list-table:: Engine level (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - Clock network
     - 4.96
     - 3.95
   * - Register clock pins
     - 7.43
     - 5.18
   * - Other sequential
     - 3.53
     - 3.43
   * - Combinational
     - 3.52
     - 3.38
   * - Repeaters
     - 21.68
     - 15.56
   * - Macros (SRAMs)
     - 22.19
     - 22.17

.. list-table:: One tile, mean of the sixteen (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
   * - Clock network
     - 0.646
     - 0.343
   * - Register clock pins
     - 1.110
     - 0.508
   * - Other sequential
     - 0.657
     - 0.605
   * - Combinational
     - 1.236
     - 1.193
   * - Repeaters
     - 0.557
     - 0.433

By unit
-------

.. list-table:: Engine level (mW)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - Chain
     - 5.08
     - 4.86
   * - Block stage
     - 2.59
     - 2.56
   * - Dispatcher
     - 6.64
     - 7.60
   * - Group bus register
     - 1.27
     - 1.32
   * - Group bus repeaters to the tiles
     - 15.14
     - 7.62
   * - Collection stages
     - 3.70
     - 1.76
   * - Tracker
     - 1.72
     - 1.80
   * - SRAMs
     - 22.19
     - 22.17
   * - Clock
     - 4.96
     - 3.95

.. list-table:: Tile, mean of the sixteen (mW)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - Register file
     - 0.086
     - 0.088
   * - Lane FIFOs
     - 0.553
     - 0.100
   * - MAC datapath
     - 1.597
     - 1.551
   * - Accumulators
     - 0.684
     - 0.686
   * - Result register
     - 0.290
     - 0.059
   * - Group capture
     - 0.343
     - 0.247
   * - Clock
     - 0.646
     - 0.343

The group bus repeaters halved, as planned, since each half's copy toggles
only for the slots that go to its tiles. The tile's group capture fell with
them. The lane FIFOs and result registers lost most of their clock pin power,
and the tile's clock tree lost the branches that reached them on every edge.
The dispatcher rose by 1.0 mW: the head beat now feeds two register copies,
one in each band beside the spine's centre line, over longer wires.

Gated banks
-----------

The gating check (``make checks``, ``check-gating-activity``) counts each gate's
passed edges over the 3,610 cycles of the workload with ``scan_en`` low. The
load shares match those that power-01 measured for the same banks.

.. list-table::
   :header-rows: 1

   * - Gates (count)
     - Share of cycles passed, mean (lowest to highest)
   * - Weight FIFO entries (64)
     - 5.7% (5.3 to 5.9%)
   * - Result registers (32)
     - 2.2% (2.2 to 2.2%)
   * - Register-file words (128, release 1.0)
     - 0.1% (0.1 to 0.1%)
   * - Group bus slot and half (8)
     - 47.2% (41.9 to 50.6%)
   * - Input skid tail (1)
     - 3.6%
   * - Collection slots (16)
     - 11.1% (4.2 to 17.8%)
   * - Tracker skid tail (1)
     - 0.0%

The group bus gates pass in 47% of cycles on average, because a slot's payload
loads in every cycle in which it waits with its beat (the specification's
Clock gating section). The tracker's skid tail never loads on the workload,
whose result port is always ready. It loads in the two stall runs.

Cycle counts
------------

Every bench run prints the same cycle counts as in release 1.0, and the
lockstep check compared every port of both engines in every cycle of all twelve
runs without a difference.

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Release 1.0
     - Release 1.1
   * - Workload throughput (nonzeros a cycle)
     - 29.41
     - 29.41
   * - Workload cycles, first beat taken to last result
     - 3,552
     - 3,552
   * - Job-switch gap at the result port (cycles)
     - 7
     - 7
   * - Window release margin, smallest (cycles)
     - 15
     - 15

.. list-table:: Cycles of each bench run, as the lockstep check compared them
   :header-rows: 1

   * - Run
     - Cycles (release 1.0 and 1.1)
   * - ``test=workload``
     - 3,610
   * - ``test=rows``
     - 1,692
   * - ``test=jobs``
     - 1,310
   * - ``test=blocks``
     - 1,876
   * - ``test=hold``
     - 5,257
   * - ``test=timing``
     - 1,147
   * - ``test=order``
     - 1,694
   * - ``test=stall``
     - 2,220
   * - ``test=stall``, seed 2
     - 2,136
   * - ``test=reset``
     - 6,325
   * - ``test=config``
     - 1,397
   * - ``test=errors``
     - 591

Each run of the lockstep check ends when the bench ends, and both engines gave
the same value at every port in every one of these cycles, so each run takes
exactly as many cycles as in release 1.0. The bench's own figures in the table
above come from the sign-off runs of both releases.

