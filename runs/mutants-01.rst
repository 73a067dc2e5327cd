mutants-01: survivors of the mutants check on the tile and the ECO engine
=========================================================================

Sign-off's mutants check draws 30 mutants over the whole RTL and 20 over its
control logic, runs the testbench on each, and counts a mutant as caught when a
run fails or hangs. It was run for seeds 1 to 6 on the tile
(``signoff/sae_tile.toml``, the bench around the unpatched RTL) and on the ECO
engine (``signoff/sae_engine_eco.toml``, the patched bench on the patched RTL),
each with ``--only mutants --seed N -j 2``. The run folders are
``build/mutants/tile-sN`` and ``build/mutants/engine-sN``. Every draw met its
bars, and 24 mutants survived. This record gives the tests added to the
testbench for them, the check of every run's end cycle, and the survivors that
still pass the bench of release 1.2.1 (commit ``ae6a7eb``), from a new run of
the mutants check for each seed (``build/mutants-after/LEVEL-sN``).

Release 1.1's engine runs the same RTL apart from the error mask, so a test of
release 1.1's logic is placed in the testbench itself and reaches the ECO
engine through the patched copy. The tasks that build a case in memory and
sum its rows (``make_group``, ``append_groups``, ``append_block``,
``expect_results`` and the result model) moved from the ECO's bench patch into
the testbench, because the new cases use them too. The patch now adds only the
error mask's runs.

Results
-------

.. list-table:: Mutants check per seed (``build/mutants/LEVEL-sN/report.json`` before, ``build/mutants-after/LEVEL-sN/report.json`` after)
   :header-rows: 1
   :widths: 12 6 16 16 14 10 26

   * - Level
     - Seed
     - Caught before, all and control (of 30 and 20)
     - Caught after, all and control
     - Equivalent or set aside, after
     - Survivors before
     - Survivors after
   * - tile
     - 1
     - 29, 19
     - 30, 19
     - none
     - 2
     - 1 (#108)
   * - tile
     - 2
     - 30, 20
     - 30, 20
     - 1 set aside
     - 0
     - 0
   * - tile
     - 3
     - 28, 20
     - 30, 20
     - none
     - 2
     - 0
   * - tile
     - 4
     - 30, 20
     - 30, 20
     - none
     - 0
     - 0
   * - tile
     - 5
     - 30, 20
     - 30, 20
     - none
     - 0
     - 0
   * - tile
     - 6
     - 30, 20
     - 30, 20
     - 2 equivalent
     - 0
     - 0
   * - ECO engine
     - 1
     - 27, 20
     - 29, 20
     - 1 equivalent
     - 3
     - 1 (#14)
   * - ECO engine
     - 2
     - 30 (one hung), 19
     - 30, 20
     - 1 equivalent
     - 1
     - 0
   * - ECO engine
     - 3
     - 30, 17
     - 30 (one hung), 19
     - 1 equivalent
     - 3
     - 1 (#105)
   * - ECO engine
     - 4
     - 29, 17
     - 30, 20
     - 1 equivalent
     - 4
     - 0
   * - ECO engine
     - 5
     - 27, 17
     - 29, 18
     - 1 set aside
     - 6
     - 3 (#11, #101, #105)
   * - ECO engine
     - 6
     - 29, 18
     - 30, 20
     - none
     - 3
     - 0

Of the 24 survivors, 18 are caught by the bench of release 1.2.1 and 6 survive:
one in the tile and five in the ECO engine. A hung run counts as caught.

Tests added
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Phase (case name)
     - What it checks
   * - ``test=rows``
     - empty slots naming open rows
     - Two jobs of 32 rows in three groups each. Every beat of job 0 has an
       empty slot 3, and job 1 has its empty slot in slots 0 to 2 in turn,
       whose unused row field names an open row of the same job. The engine
       must skip them, and the results must match the model.
   * - ``test=jobs``
     - job ends in slots 0, 1 or 2 and 3 of one beat
     - A beat that ends job 1 and all of job 2, with block 1 loaded and job
       1's window open, so that only the rule of one job end a cycle holds
       the second job end back.
   * - ``test=jobs``
     - job 1 from slot 1, 2 or 3, block 0 late
     - A job boundary inside a beat while block 0 is still on the chain and
       job 0's window is open. The groups of job 1 must wait for block 0's
       load, or they read the register file under the wrong block.
   * - ``test=stall``
     - rows of one and two nonzeros on a few lanes
     - Four jobs of 128 rows. Rows held open on all other lanes keep the short
       rows on lanes 16 to 23 (the west half) or 22 to 31, so that the
       collection stages fill up and lanes stall with a row end in L3.
   * - ``test=reset``
     - resets of two cycles among rows of a few nonzeros
     - Ten resets of two cycles in ``reset_small`` traffic, each followed by
       ``reset_check``. The host must hold ``rst_n`` low for eight cycles,
       but one cycle of reset at each stage must clear every pipeline.
   * - ``test=errors``
     - new row in slot 3 with 32 rows open
     - 32 open rows, then a beat of three empty slots and a new row in slot 3.
       ``err`` must rise and the stream must stop.
   * - every run
     - end cycle
     - The run must end in the cycle in which it ends on release 1.1's
       engine, as its RTL, synthesized and final netlists do from every start
       (``tests/cases/release_1.1_cycles.txt``). The dispatch rules fix the
       length of every run, so a change of lane choice, stall or collection
       order that keeps every result fails here. The ECO's bench patch gives
       ``test=errors`` its own end cycle, since it adds the mask cases.

Survivors
---------

Caught by the new phases, each seen to fail on the mutant and to pass on the
design:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Caught by
   * - engine s3 #90
     - ``job_offset[3] == 0`` stuck at 1 in ``gate_open``
     - ``test=jobs``, job 1 from slot 3, block 0 late (result beat 4 of job 1
       differs from the model)
   * - engine s3 #99
     - lane 25's ``l2_value`` loads while the lane stalls
     - ``test=stall``, rows of one and two nonzeros on a few lanes (result
       beat 34 of job 0 differs)
   * - engine s4 #90
     - ``~slot_empty[3]`` stuck at 1 in the row lookup of lane 22
     - ``test=rows``, empty slots naming open rows (lane 22 loses its credits
       to groups that were never sent, watchdog)
   * - engine s6 #22
     - ``pending_new[3]`` inverted in ``stuck_new``
     - ``test=errors``, new row in slot 3 with 32 rows open (``err`` still low
       80 cycles after the beat)
   * - engine s6 #94
     - ``slot_job_end[3]`` inverted in ``job_end_wait``
     - ``test=jobs``, job ends in slots 0 and 3 of one beat (both job ends
       issue in one cycle and job 2's end beat never comes, watchdog)
   * - engine s6 #105
     - lane 23's ``l2_last`` loads while the lane stalls
     - ``test=stall``, rows of one and two nonzeros on a few lanes (watchdog)

Caught by the end-cycle check, in the new runs of the mutants check: tile s1
#22 (``test=order`` ends at 1,695 against 1,693), tile s3 #4 (``test=rows``,
1,855 against 1,848), tile s3 #11 (``test=reset``), and engine s1 #16, s1 #26,
s2 #91, s4 #26, s4 #92, s4 #105, s5 #15, s5 #19 and s5 #106. These change the
queued counts, the candidate ranks, a lane's stall or a collection slot's
round robin, and so only which lane a row takes and when.

Not caught, with the reason:

* Tile s1 #108, lane 0's ``l2_valid`` and ``l3_valid`` without reset. The two
  flags clear by the third cycle of reset anyway, because ``l1_valid`` and
  ``res_valid`` clear in the first and ``stall`` then stays low, and the
  payload and accumulator banks are read only behind a valid bit that reset
  holds low. The mutant therefore changes no output under a reset of three
  cycles or more at the tile, which the eight cycles that the host must give
  cover. The two-cycle reset phase catches the same change made to both
  lanes of every tile (a stale row reaches the tracker and raises ``err``), but
  not sign-off's mutant in lane 0 alone at its ten reset points. It stays
  listed as a miss.
* Engine s5 #11, read enable of one result SRAM stuck at 1. The SRAM then reads
  every cycle at the address that a real read would use, so the data of every
  started read is unchanged. Only ``res_data`` in cycles with ``res_valid`` low
  differs, which the interface leaves undefined. No transfer changes.
* Engine s3 #105 and s5 #105, the open row's tag of a continuing group in one
  slot and lane (slot 2 and lane 31 for s3) taken as 0. The dispatcher's
  mirror then counts a group of an odd job under the even tag, which can let
  the next load start while that group is still on its way to the lane. A case
  must put the job-end group of an odd job on lane 31 in slot 2 in the cycles
  in which the lane pops its previous group. Not written.
* Engine s1 #14 and s5 #101 change the wait of the second of two groups of one
  row in a beat (slots 0 and 2 through the skid tail, and slot 0 against any
  later slot). Both need the illegal stream of rule 1, after which release
  1.1's results are undefined. The error mask's runs compare results on that
  stream, so a case there with the pair in slots 0 and 2, taken while the head
  beat waits, would catch both. Not written.

Bench figures and run time
--------------------------

``signoff run CONFIG --only lock,design,bench,coverage -j 3 --out
build/func-cycles/LEVEL`` passed all four checks on the three configurations
with the bench of release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Configuration
     - Lines covered
     - Branches covered
     - ``rtl_simulation_s``, all runs
   * - ECO engine (``build/func-cycles/eco``)
     - 731 of 731
     - 202 of 202
     - 1.34 s
   * - Release 1.1 engine (``build/func-cycles/engine``)
     - 725 of 725
     - 197 of 197
     - 1.22 s
   * - Tile (``build/func-cycles/tile``)
     - 113 of 113
     - 42 of 42
     - 1.07 s

Coverage is 100% of lines and branches at every level, against a bar of
90%. The twelve runs of the ECO engine take 1.3 s in all, well inside
sign-off's 40 s. The workload's figures are unchanged in all three: 3,552
cycles, 29.41 nonzeros per cycle, job-switch gap 7 and window release margin
15.

Release 1.1's engine and the ECO engine
---------------------------------------

On the clean rebuild of ``6d2b47c``, from commit ``ae6a7eb``, ``make
eco-locked-bench`` ran the unpatched bench on the ECO engine's RTL,
synthesized and final netlists and matched all 108 runs with the end cycles
and figures of release 1.1's engine, and ``make eco-locked-bench-test`` still
failed on a moved cycle. The lockstep check (``check-gating-lockstep`` with the
ECO's variables) drove release 1.1's RTL beside the ECO engine in the 12 runs
and found no port difference. Release 1.1's engine and tile passed the
stronger bench in ``build/func-cycles/engine`` and ``build/func-cycles/tile``
(lock, design, bench and coverage).

Not done
--------

* Six survivors have no test that catches them (listed above). Two of them
  come with a proof that they change no transfer, one only under a reset of
  three cycles or more.
* The new runs of the mutants check ran with one core each beside other runs,
  so their times are not comparable with the first runs.
