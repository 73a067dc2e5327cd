mutants-02: tests for the engine survivors of release 1.3
=========================================================

Sign-off's mutants check was run for seeds 1 to 6 on the tile
(``signoff/sae_tile.toml``) and on the engine (``signoff/sae_engine.toml``),
each with ``--only mutants --seed N -j 2``, first on release 1.3's testbench
(``build/mutants-131/before-LEVEL-sN``) and then on the testbench of this record
(``build/mutants-131/after-LEVEL-sN``). Every seed drew the same mutants both
times. Release 1.3's bench left the six survivors that mutants-01 ends with:
tile s1 #108, and engine s1 #14, s3 #105, s5 #11, s5 #101 and s5 #105. Two
tests were added for the four engine survivors that had none, and the new bench
catches all four. Tile s1 #108 and engine s5 #11 keep the reasons given in
mutants-01 and have no test.

Results
-------

.. list-table:: Mutants check per seed (``report.json`` and ``mutants/mutants.csv`` in each run folder)
   :header-rows: 1
   :widths: 12 8 20 20 20 20

   * - Level
     - Seed
     - Caught before, all and control (of 30 and 20)
     - Caught after, all and control
     - Survivors before
     - Survivors after
   * - tile
     - 1
     - 30, 19
     - 30, 19
     - #108
     - #108
   * - tile
     - 2 to 6
     - 30, 20
     - 30, 20
     - none
     - none
   * - engine
     - 1
     - 29, 20
     - 30, 20
     - #14
     - none
   * - engine
     - 2
     - 30, 20
     - 30, 20
     - none
     - none
   * - engine
     - 3
     - 30 (one hung), 19
     - 30 (one hung), 20
     - #105
     - none
   * - engine
     - 4
     - 30, 20
     - 30, 20
     - none
     - none
   * - engine
     - 5
     - 29, 18
     - 29, 20
     - #11, #101, #105
     - #11
   * - engine
     - 6
     - 30, 20
     - 30, 20
     - none
     - none

The proved equivalent and set-aside mutants are the same before and after (tile
s2 one set aside, tile s6 two equivalent, engine s1 to s4 one equivalent each,
engine s5 one set aside). No new survivor appeared.

Tests added
-----------

Two groups of one row in slots 0 and 2, from the tail (``test=errors``)
    The mask's runs of bit 2 take a new case, ``err_same_beat_tail``, first
    with ``err`` raised and then masked, and compare both with the model and
    with each other. Rows 0 to 3 send three groups of eight nonzeros each in
    three back-to-back beats, so that the third beat waits for lane credits.
    The fourth beat, taken meanwhile into the tail, holds row 0 in slots 0 and
    2 with an empty slot 1, and reaches the head from the tail. The engine must
    issue the two groups of row 0 in slot order in different cycles, as the
    Olathe-SAE engine interface gives for a breach of rule 1 (sections Stream
    rules and Errors). Engine s1 #14 (``tail_dup[1]`` stuck at 0 where the
    head takes the tail beat, so that the beat loses the pair of slots 2 and
    0) and s5 #101 (``unmasked[0]`` inverted in ``dup_wait``, so that no slot
    waits for a pending slot 0) both let slot 2 issue with slot 0. The tile
    takes the two groups in one cycle as one, and row 0's sum is wrong.

Job 1 ends on lane 12 or 31 (``test=jobs``)
    Job 0 has four rows. Job 1 starts once job 0 has left every lane, so that
    its 32 rows open on lanes 0 to 31 in turn, and row 0 is placed in the
    opening order to land on the chosen lane. Rows 1 to 31 then end with one
    nonzero each, and ten cycles later row 0 ends job 1 with a group of eight
    nonzeros in the chosen slot, while block 2 waits staged. The load of block
    2 must wait until that group has popped. Engine s3 #105 and s5 #105 take
    the open row's tag of a continuing group as 0 for one slot and lane (slot
    2 and lane 31 in s3, slot 2 and lane 12 in s5). The dispatcher's FIFO
    mirror then files the last group of job 1 under the even tag, the load
    starts as soon as the other lanes stop reading, and lane 12 or 31 reads
    row 0 from block 2. The case is run for every slot on lanes 12 and 31.

mutants-01 expected #105 to need the lane to pop its previous group in the
cycles of the job end. The runs showed that the lane may be idle: the group
only has to be the last of its job to pop, with every other lane done.

Each mutant of the second kind changes one slot and lane pair, and only the
last group of an odd job shows it, so one case tests one pair. The pair of s5
#105 was found by running the case for all 128 pairs on the mutated netlist,
where only lane 12 in slot 2 failed (and only lane 31 in slot 2 for s3 #105).
All 128 pairs add 20,750 cycles to ``test=jobs``, so the bench keeps the eight
cases of lanes 12 and 31 (1,296 cycles). A later draw of another pair needs its
lane added.

Each test was first run by the simulator on the seed's mutated netlist
(``mutants/mutated.v`` with ``+signoff_mutant=N``, registers started at 0),
where it failed, and on the same netlist with no mutant and on the RTL, where
it passed. The mutants check with the new bench then caught all four in the new
cases (``build/mutants-131/after-engine-sN/mutants/runs/N.log``)::

    s1 #14, test=errors:
    [2676] FAIL in case err_same_beat_tail with jobs, ERR_MASK 3b: result beat 0 of job 0: expected pair 0 odd_valid 1 job_end 0 data ffff9679ffffbfd50000c7760000ca5cffffe95affffc070ffff3e1100001bb9, seen pair 0 odd_valid 1 job_end 0 data ffff9679ffffbfd50000c7760000ca5c00000794ffffd11fffffd43800001589
    s5 #101, test=errors:
    [2676] FAIL in case err_same_beat_tail with jobs, ERR_MASK 3b: result beat 0 of job 0: expected pair 0 odd_valid 1 job_end 0 data ffff9679ffffbfd50000c7760000ca5cffffe95affffc070ffff3e1100001bb9, ...
    s3 #105, test=jobs:
    [3339] FAIL in case job 1 ends on lane 31 in slot 2: result beat 2 of job 1: expected pair 0 odd_valid 1 job_end 0 data fffff10dffffd753ffffe3d70000226bffffaff50000093100007f7affffb2df, ...
    s5 #105, test=jobs:
    [2690] FAIL in case job 1 ends on lane 12 in slot 2: result beat 2 of job 1: expected pair 0 odd_valid 1 job_end 0 data 00000dd2fffff63bfffff083fffff50affffa10affff8f24000014d9ffffc078, ...

End cycles
----------

Release 1.1's RTL was taken from commit ``1869ae0`` into
``build/mutants-131/rel11`` and run with the new bench.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Run
     - Before
     - After
     - Source of the new number
   * - ``test=jobs``
     - 2,255
     - 3,551
     - The run passes on release 1.1 and ends in cycle 3,551, as on release
       1.3's engine.
   * - ``test=errors``
     - 7,289
     - 7,523
     - Release 1.1 has no ``ERR_MASK``, so its ``err`` fails the first mask
       run (cycle 967) and ends the run. A copy of the bench whose failures
       are printed without ending the run ran on to the end there: cycle
       7,407 with release 1.3's bench and 7,641 with the new one. The new case
       adds 234 cycles on release 1.1 as on release 1.3's engine, and its only
       failures there are the 86 cycles in which ``err`` is high in its masked
       run. The mask runs take other paths while ``err`` stays high, so release
       1.1 ends 118 cycles later, and the reference of this run has been
       release 1.3's end cycle since the mask runs joined the bench. It is
       7,289 + 234 = 7,523, which release 1.3's engine reaches.

Every other run ends where it did, on both engines. The workload's figures are
unchanged: 3,552 cycles, 29.41 nonzeros per cycle, job-switch gap 7 and window
release margin 15.

Function checks and bench time
------------------------------

``signoff run CONFIG --only lock,design,bench,coverage`` passed all four checks
at both levels before (``-j 2``) and after (``-j 3``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run folder
     - Lines covered
     - Branches covered
     - ``rtl_simulation_s``
   * - ``build/mutants-131/func-engine-before``
     - 731 of 731
     - 202 of 202
     - 1.36 s
   * - ``build/mutants-131/func-engine``
     - 731 of 731
     - 202 of 202
     - 1.13 s
   * - ``build/mutants-131/func-tile-before``
     - 113 of 113
     - 42 of 42
     - 1.42 s
   * - ``build/mutants-131/func-tile``
     - 113 of 113
     - 42 of 42
     - 1.59 s

The new cases add 1,530 cycles to the 43,311 of the twelve runs (3.5%). The
changes in ``rtl_simulation_s`` are mostly noise of the shared machine. Both
compiled engine benches, run back to back six times, took 1.23 to 1.86 s of CPU
over the twelve runs before (median 1.40 s) and 1.25 to 1.68 s after (median
1.54 s).

``make check-gating-lockstep`` (release 1.2.1's bench, ``CHECKS`` set to
``build/mutants-131/checks``) passed all 12 runs with no port difference, and
``make check-choice`` passed the 12 runs of the new bench with the lane-choice
monitor bound in.

Not done
--------

* Tile s1 #108 and engine s5 #11 have no test, for the reasons in mutants-01.
* The lane-tag case covers lanes 12 and 31 only, not all 128 slot and lane
  pairs.
* Sign-off's gatesim check was not run with the new bench, so the new cases
  have not run on the synthesized and final netlists.
