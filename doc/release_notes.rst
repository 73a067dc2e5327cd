Release notes
=============

Every release of Olathe-SAE is one commit that records the figures of a clean
rebuild: a clean clone of an earlier commit, with ``build/`` linked to an empty
folder, built by ``make signoff SIGNOFF_FLAGS=--record`` and then passed by
``signoff run --release`` on that build. To rebuild a release, check out its
commit and run ``make signoff`` there. The README gives the current release and
its targets. This page keeps each release's status, figures and open items as
they stood when it was made.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 22 28

   * - Release
     - Commit
     - Clean rebuild of
     - Runs
     - Change
   * - 1.3.4
     - ``71ea514``
     - not rebuilt (the build of ``14f5886``)
     - throughput-02
     - The throughput runs in every order run within a window, the slowest
       orders found kept as cases, the listed misses and the specification's
       figures by order; the layout of release 1.3.3
   * - 1.3.3
     - ``14f5886``
     - ``14f5886``
     - abstract-01, throughput-01
     - The engine abstract's M7 obstruction from the layout's own shapes,
       the throughput runs that measure the requirements' figure (two listed
       misses), corrected specification and interface page; the layout of
       release 1.3.2
   * - 1.3.2
     - ``40ee4a1``
     - ``40ee4a1``
     - timers-01
     - The project's flat, clock and two-engine checks on sign-off's timer,
       the lane-tag case over every lane, the ECO stage's port window
       measured on sign-off's extraction; the layout of release 1.3.1
   * - 1.3.1
     - ``a54e2c5``
     - ``badfcb7``
     - models-03, mutants-02, engine-10
     - Model input checks timed on sign-off's timer (model constraints
       check 68 of 68), tests for the four untested mutant survivors, the
       ECO stage's port window on sign-off's extraction
   * - 1.3
     - ``ca148f2``
     - ``0d01612``
     - floorplan-01, tile-06, engine-09, models-02
     - Both levels built again from RTL with ``ERR_MASK``, the tile at 58%,
       a narrower engine tried and dropped, tile models on sign-off's
       extraction
   * - 1.2.1
     - ``ae6a7eb``
     - ``6d2b47c``
     - models-01, mutants-01
     - Engine models on sign-off's extraction with retimed input checks,
       constraints files for the models, a stronger bench
   * - 1.2
     - ``5803a51``
     - ``b396fb7``
     - eco-01
     - Error-mask register ``ERR_MASK``, a functional ECO on release 1.1's
       routed engine
   * - 1.1
     - ``1869ae0``
     - ``620af99``
     - tile-05, engine-08, power-02
     - Clock gating of the quiet register banks and a group bus split into a
       west and an east copy
   * - 1.0
     - ``649b2da`` (documents end at ``23bc7f2``)
     - ``b21a09f``
     - tile-04, engine-07
     - First release of the tile and the engine

Release 1.3.4
-------------

Release 1.3.4 changes the bench, its cases and the documents. The RTL,
constraints and flow are release 1.3.3's, so it was not rebuilt: its sign-off
ran on the clean build of release 1.3.3, which those sources make, and every
figure that the sign-off record keeps is release 1.3.3's.

The stream rules let the host send the rows of a window in any order, and
release 1.3.3 listed its throughput misses from streams in row order only.
``test=rate`` and ``test=switch`` now run every length from 16 to 64 nonzeros
in row order, reverse order, a parity order, random orders and the slowest
orders that a search found (``tests/cases/order_*.hex``, written by
``scripts/order_search.py``), and hold every stream to a listing table before
the requirement's check. Against release 1.3.3's listing both runs failed on
the listing. In the slowest orders found, rows of 16, 24 and 32 nonzeros run at
14.9, 22.2 and 29.7 nonzeros a cycle, and a job switch costs up to 131 cycles at
16 nonzeros, 33 at 24 and 18 to 24 at 32 to 64. Rows of 40 to 64 ran at one
beat a cycle in every order run. No bound is known that holds for every order.
The workload run gives 29.41 to 29.46 nonzeros a cycle whatever the order of
its equal-count rows. The pending rows, the specification's Job switch and
Throughput sections (with a sixth host condition, rows of equal count in
ascending row order) and the README carry these figures (throughput-02).

On the clean build of release 1.3.3, ``signoff run --release`` from a clone
of ``71ea514`` gave ``SIGNOFF PASS sae_tile: 28 passed`` and ``SIGNOFF PASS
sae_engine: 30 passed`` with release 1.3.3's figures, and ``make checks``
passed on that build. CI passed on a clean clone of ``ebbfd76`` in 14 minutes
27 seconds, alone. Open items: no bound is known for every order (the listed figures
are the slowest found), and both misses stand, since removing them needs a
deeper or wider tracker and a second block per register file.

Release 1.3.3
-------------

Release 1.3.3 changes no function and no layout. Its layouts are made by
release 1.3.2's RTL, constraints and flow, and every figure that the sign-off
record keeps is release 1.3.2's.

The hand-off abstract of the engine was written with one obstruction box on
each layer, and on M7 that box spanned the whole engine, pins and supply straps
included, so it covered every track that the engine reserves for the chip's
global buses. Its M7 obstructions are now the engine's own M7 shapes (201,197
straps, wires and via landings, merged into 48,565 rectangles), and the other
layers keep their box. The floorplan check reads the delivered abstract and
fails on an M7 obstruction or pin within the layer's spacing of a reserved
track. It failed on release 1.3.2's abstract (2,268 of 2,268 tracks blocked)
and passes on the new one. In a scratch route across one engine, the detailed
router used a reserved track cleanly with the new abstract and shorted to the
old one's box (abstract-01).

Two bench runs, ``test=switch`` and ``test=rate``, measure the requirements'
throughput figure of 32 nonzeros a cycle less eight cycles for each block load.
A job switch costs 14 cycles with rows of 16 nonzeros and up to 17 with rows of
24 to 48, and one job of 16-nonzero rows runs at 30.7 nonzeros a cycle, because
the first row of window w+2 waits for window w to be released. Both are listed
misses in ``signoff/pending``, and ``make check-throughput`` (in ``make checks``
and CI) passes only while each run ends on its measured miss after every result
was checked (throughput-01). The specification now states these figures in its
Job switch and Throughput sections, gives the directed case behind the 7-cycle
gap exactly, spaces a row's groups in beats and defines the workload run. The
interface page counts reset from the edge that samples ``rst_n``, and states
the effect cycle of a ``CTRL`` write, the ignored data bits, idle cycles within
a block, block words while disabled, results after chain events, first in line
and empty slots.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``14f5886``
passed every step in 195 minutes 14 seconds, beside CI and other runs:
``SIGNOFF PASS sae_tile: 27 passed``, ``SIGNOFF PASS sae_engine: 29 passed``,
the hand-off folder (18 views), the model constraints check (68 of 68) with its
refusal tests, every project check, ``make model-report`` and ``make
model-test``. The recorded figures equal release 1.3.2's, so
``runs/signoff.csv`` did not change, and release 1.3.3 is that commit. On its
build ``signoff run --release`` gave ``SIGNOFF PASS sae_tile: 28
passed`` and ``SIGNOFF PASS sae_engine: 30 passed``. On a
clean clone of ``6dccdcd`` with an empty ``HOME``, ``.ci/run`` passed in 21
minutes 49 seconds, its first five minutes beside the end of the engine's
release run.

Release 1.3.2
-------------

Release 1.3.2 changes no function and no layout. The clean rebuild gave final
DEFs of both levels that are byte for byte release 1.3.1's, so every figure of
the layouts, sign-off's among them, is release 1.3.1's.

The project's flat timing of both levels, its clock insertion and skew check
and both sides of the two-engine check ran on the layout tool's timer, which
release 1.3.1 had found reading the blocks' port arcs up to 22 ps off
sign-off's. They now run in sta, the standalone build of sign-off's timer,
which keeps the tiles' hierarchy so that every tile is annotated from the
tile's own extraction (timers-01). Flat timing covers TT as well now. The
shift sessions read sign-off's copies of the sequential libraries, and a flat
session stops on any register without a clock arrival: with the kit's
libraries the timer passes no edge through a clock gate whose test enable is
held, and 49,043 register clock pins went untimed in shift. The same worst
paths come out on both timers. Setup in func reads 1.0 to 2.9 ps better in
sta, and the chain outputs in shift 30 to 53 ps better, because sta counts the
output budget from the reference register's late arrival, as sign-off does.
Hold, clock insertion and skew agree within 0.2 ps, and no figure needed a
fix.

The lane-tag case of ``test=jobs`` now ends job 1 on every lane in every slot
while block 2 waits staged, 128 cases of 165 cycles. Job 1 waits 11 cycles
after job 0's end beat, because an idle engine's lane choice alternates
between lanes 0 to 3 and 4 to 7 every cycle, and with 10 the cases named
lanes 0 to 7 opened their row four lanes away. A tag fault placed on each of
the 128 lane and slot pairs in turn fails the new case on every pair, where
the old one missed 62. Release 1.1's RTL and this engine both end the run at
cycle 23,375, its new reference, and every other run's end cycle and the
workload figures are unchanged.

The engine's ECO stage now lists each register that it gives a later clock
for an input port. Each is timed on sign-off's extraction of the ECO DEF and
on sign-off's timer at SS, TT and FF against sign-off's mean clock arrival,
and if one lies outside the 50 ps window, the stage runs again from the
routed database with that register barred. On the same layout the session's
arrivals and mean came within 0.1 ps of sign-off's. In this release the stage
gave no register a later clock. A forced trial with a 40 ps window barred five
of seven registers in its first round and kept two inside the window in its
second.

Sign-off's mutants check with seeds 1 to 6 at both levels, run again on the
new bench (``--only mutants --seed N -j 2``), left tile s1 #108 and engine s5
#11, as on release 1.3.1's bench, and neither changes an output. The drawn
#105 of engine seeds 3 and 5, a tag fault of this class, is caught by
``test=jobs``.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``40ee4a1``
passed every step in 132 minutes 39 seconds, the first run to do so on one
commit since release 1.3: ``SIGNOFF PASS sae_tile: 27 passed``, ``SIGNOFF PASS
sae_engine: 29 passed``, the hand-off folder (18 views), the model constraints
check (68 of 68) with its refusal tests, every project check, ``make
model-report`` and ``make model-test``. The recorded figures equal release
1.3.1's, so ``runs/signoff.csv`` did not change, and release 1.3.2 is that
commit. On its build ``signoff run --release`` gave ``SIGNOFF PASS sae_tile: 28
passed`` and ``SIGNOFF PASS sae_engine: 30 passed``. On a
clean clone of the same commit with an empty ``HOME``, ``.ci/run`` passed in
12 minutes 30 seconds beside the first half of that run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1 (layout tool's timer)
     - Release 1.3.2 (sign-off's timer)
   * - Flat setup in func at SS, TT, FF (ps)
     - +33.7, +135.7, +189.4 (TT not judged)
     - +34.7, +138.6, +191.9
   * - Flat hold at SS, TT, FF (ps)
     - +23.4, +12.8, +7.7
     - +23.4, +12.8, +7.7
   * - Flat clock insertion, skew at SS (ps)
     - 451.9, 47.9
     - 451.8, 47.7
   * - Two engines flat, setup at SS, hold at FF (ps)
     - +220.5, +224.8
     - +220.4, +224.6
   * - Two engines from the models, setup at SS, hold at FF (ps)
     - +219.6, +225.0
     - +219.6, +225.0
   * - Lane-tag cases of ``test=jobs``, end cycle
     - 8 (lanes 12 and 31), 3,551
     - 128 (every lane and slot), 23,375

Release 1.3.1
-------------

Release 1.3.1 changes no function. It closes the three misses of the model
constraints check that release 1.3 listed, tests the four mutant survivors
that had none, and judges the ECO stage's port window on sign-off's
extraction.

The trace of the three misses (models-03) set sign-off's worst path of each
group beside the models' path stage by stage. Most of each gap lay in the
models' setup arcs (4.5, 8.6 and 3.5 ps of the 8.8, 8.1 and 5.6 ps), which
matched the layout tool's timer within 0.1 ps, and that timer read the
engine's and the tile's port paths up to 22 ps off OpenROAD, sign-off's timer,
on the same netlist and parasitics. The rest is the port driver, which on the
models sees the whole port net as one capacitance (4.2 ps on
``wgt_data[348]``). Every input check of both levels' models is now timed by
OpenROAD at each clock and data slew of its table, and the project's checks of
the models against flat timing run on sign-off's timer too (the tile's arcs in
OpenROAD, the engine's both levels flat in sta). The tile's new models change
the engine's layout too: the engine was placed and routed against hold arcs
that were up to 13 ps too large at the tile pins.

Two bench tests catch the four survivors (mutants-02): in ``test=jobs`` job 1
ends on lane 12 or 31 in each slot while block 2 waits staged, and in
``test=errors`` row 0 sits in slots 0 and 2 of a beat that reaches the head
through the skid tail, with ``err`` raised and then masked. Seeds 1 to 6 leave
tile s1 #108 and engine s5 #11, which change no output. The runs ``jobs`` and
``errors`` end at cycles 3,551 and 7,523, and every other figure of the bench
is release 1.3's.

The ECO stage of the engine now starts from OpenROAD's extraction of the
routed DEF. On release 1.3's routed engine it reads
``u_dispatch.tail_same_window[3]`` 24.1 ps after the port registers' mean
(425.0 ps) where its own extraction read 23.6 ps (mean 422.7 ps), so the two
extractions agree within 0.5 ps on that register. Sign-off's 54.4 ps in the
first rebuild of release 1.3 came with the extra buffer that the stage had
given the register, and the stage takes that buffer as 20 ps without
measuring it.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``badfcb7``
gave ``SIGNOFF PASS sae_tile: 27 passed`` and ``SIGNOFF PASS sae_engine: 29
passed``, built the hand-off folder (18 views), passed the model constraints
check (68 of 68) and every project check but the engine Liberty check's three
shift sessions, and ended ``failed: checks models`` after 132 minutes. With
the kit's libraries the standalone timer passes no clock through a clock gate
whose test enable shift holds at 1, so those sessions found no clock arrival
at the gated registers. They now read sign-off's copies of the sequential
libraries, and passed on the same build from commit ``e553943``, as did ``make
model-report`` and ``make model-test``. Its record is commit ``a54e2c5``,
which is release 1.3.1. On that build ``signoff run --release`` gave
``SIGNOFF PASS sae_tile: 28 passed`` (from ``badfcb7``) and ``SIGNOFF PASS
sae_engine: 30 passed`` (from ``a54e2c5``). ``make signoff`` has not run end to
end on one commit since.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (tile-06, engine-09)
     - Release 1.3.1 (tile-06 rebuilt, engine-10)
   * - Model constraints check, func SS input setup: weight, result, other
       (models less sign-off, ps)
     - -7.0, -8.1, -5.6 (65 of 68 within)
     - -1.3, -0.0, -2.6 (68 of 68 within)
   * - Model constraints check, largest difference (ps)
     - 8.1
     - 3.5
   * - Engine models against flat timing at SS: setup, hold, clock to
       output (ps)
     - 0.11, 0.05, 1.35 on the layout tool's timer (not read on sign-off's)
     - 0.14, 0.09, 1.59 on sign-off's timer (the stock models 14.8, 26.0,
       1.59)
   * - Tile models against flat timing at SS (ps)
     - 0.67 on the layout tool's timer, hold 12.5 off on sign-off's (235 of
       8,604 arcs outside the bar)
     - setup and hold 0.00, clock to output 0.48, on sign-off's timer
   * - Engine setup at SS, hold at FF (ps, sign-off)
     - +12.3, +10.2
     - +34.7, +9.9
   * - Engine cell area (um2), placed cells, SLVT share of the engine level
     - 10,513, 84,727, 2.5%
     - 10,332, 83,285, 1.1%
   * - Workload power at SS (mW), static drop (%)
     - 110.4, 1.02
     - 109.6, 1.02
   * - Engine clock latency at SS, skew, port skew (ps, sign-off)
     - 394.8, 61.5, 26.2
     - 389.2, 35.3, 17.9
   * - Flat setup at SS, hold at SS and FF (ps, sign-off's extraction)
     - +22.5, +23.4, +7.7
     - +33.7, +23.4, +7.7
   * - Flat clock insertion, skew at SS (ps)
     - 468.7, 67.2
     - 451.9, 47.9
   * - Two engines from the models, setup at SS, hold at FF (ps)
     - +232.9, +218.5
     - +219.6, +225.0
   * - Mutant survivors of seeds 1 to 6, both levels (without a test)
     - 6 (4)
     - 2 (0)

The tile's layout is byte for byte release 1.3's.

Release 1.3
-----------

Release 1.3 builds both levels again from RTL. The error-mask register of
release 1.2 is now part of the RTL and the bench, and the ECO's stage,
configurations, make rules and patches have left the project. Releases 1.2
and 1.2.1, which the ECO built, still rebuild from their own commits
(``5803a51`` and ``ae6a7eb``) with ``make signoff``.

The tile's core is derived from its placed cell area at 58%, 276 rows of 916
sites in place of release 1.0's 290 rows, and places at 57.9% (tile-06). The
specification's floorplan section works out a narrower engine from a denser
pin plan: 820-site tiles 84.24 um tall and an engine of 393.984 x 262.44 um
(103,397 um2, 18% less). A review from the specification alone found six
faults in that plan (N1 to N6 in the review table), which were fixed before
layout. The narrower tile routed clean, but the engine failed global routing
with 14% of the die over capacity (floorplan-01), so the engine keeps its
outline and the tile reaches 58% by its height alone.

The tile's Liberty models are written from its final DEF on sign-off's
extraction, with every input check retimed at each point of its slew axis, as
the engine's were in release 1.2.1, and every input pin of both levels' models
is checked against its port net (models-02). The flat two-engine check joins
the clock port's wires to both engines, which closed most of the per-bit gap
between the models and flat timing that release 1.2.1 listed.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``0860fe0``
failed sign-off's clocks check on one register that the ECO stage had clocked
later (54.4 ps from the port registers' mean, against 50 ps). The stage now
keeps such a register inside the window (engine-09). The same target on a
clean clone of commit ``0d01612`` gave ``SIGNOFF PASS sae_tile: 27 passed``
and ``SIGNOFF PASS sae_engine: 29 passed``, built the hand-off folder (18
views) and passed every project check, and ended ``failed:
model-constraints`` (65 of 68 checks within the bar) after 108 minutes. Its record is commit ``ca148f2``, which is release
1.3. On that build, ``signoff run --release`` from commit ``ca148f2`` gave
``SIGNOFF PASS sae_tile: 28 passed`` and ``SIGNOFF PASS sae_engine: 30 passed``
(``runs/reports/sae_*_release_1.3.txt``). Later commits change only documents,
run records, report excerpts and ``signoff/pending``, which lists the model
constraints check's three misses. To rebuild release 1.3, check out commit
``ca148f2`` and run ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2.1 (tile-05, eco-01)
     - Release 1.3 (tile-06, engine-09)
   * - Tile die (um), area (um2)
     - 49.464 x 79.38, 3,926.5
     - 49.464 x 75.60, 3,739.5
   * - Tile utilization at placement, routed
     - 55.2%, 60.1%
     - 57.9%, 63.1%
   * - Engine die (um), area (um2)
     - 435.456 x 290.520, 126,509
     - 435.456 x 290.520, 126,509
   * - Engine spine rows (um), core area (um2), cell area (um2)
     - 112.3, 47,673, 10,161
     - 119.9, 50,882, 10,513
   * - Tile setup at SS, hold at FF (ps)
     - +57.1, +6.1
     - +65.1, +7.7
   * - Engine setup at SS, hold at FF (ps)
     - +27.6, +9.3
     - +12.3, +10.2
   * - Workload power at SS (mW)
     - 109.9
     - 110.4
   * - Static drop, tile and engine (%)
     - 0.43, 1.02
     - 0.38, 1.02
   * - Engine clock latency at SS, skew (ps, sign-off)
     - 388, 40.2
     - 394.8, 61.5
   * - Flat setup at SS, hold at SS and FF (ps, sign-off's extraction)
     - +24.5, +24.2, +6.1
     - +22.5, +23.4, +7.7
   * - Flat clock insertion, skew at SS (ps)
     - 444.5, 45.1
     - 468.7, 67.2
   * - Worst model error, tile and engine, at SS (ps)
     - 7.2, 2.7
     - 0.67, 1.35
   * - Two engines from the models, setup at SS, hold at FF (ps)
     - +263.3, +189.6
     - +232.9, +218.5
   * - Model constraints check
     - 59 of 64 within
     - 65 of 68 within

Release 1.2.1
-------------

Release 1.2.1 changes no layout. The ECO engine's Liberty models are written
on sign-off's extraction, and every input check is timed at each point of its
slew axis, so the weight stream's setup, 4.0 ps optimistic at a 40 ps input
slew in release 1.2, now lies within 0.2 ps of flat timing (models-01). The
hand-off adds constraints files for timing one engine from its models alone.
The project's flat checks and the hand-off parasitics use sign-off's
extraction too. The bench gains tests for surviving mutants and checks every
run's end cycle against release 1.1's engine (mutants-01).

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``6d2b47c``,
with ``build/`` linked to an empty folder, took 86 minutes beside other runs.
It gave ``SIGNOFF PASS sae_tile: 27 passed`` and ``SIGNOFF PASS
sae_engine_eco: 30 passed``, with recorded figures equal to release 1.2's, the
hand-off folder (18 views), every project check and release 1.1's bench on
the ECO engine, and ended ``failed: model-constraints`` on the model
constraints check (59 of 64 port groups within the bar). The commits after
``6d2b47c`` up to ``ae6a7eb`` change only the bench, the ECO's bench patch and
release 1.1's end-cycle reference. On that build, from commit ``ae6a7eb``,
``make eco-locked-bench`` matched all 108 runs with release 1.1's engine, the
lockstep check found no port difference in its 12 runs, and the release runs
gave ``SIGNOFF PASS sae_tile: 28 passed`` and ``SIGNOFF PASS sae_engine_eco: 31
passed``. To rebuild
release 1.2.1, check out commit ``ae6a7eb`` and run ``make signoff``.

Release 1.2
-----------

Release 1.2 adds the error-mask register ``ERR_MASK`` (address 0x02, see the
interface page) as a functional ECO on release 1.1's routed engine. A masked
event takes its action but does not raise ``err``, so that firmware can keep
one event class off the shared error line of 64 engines while it looks for
another. The tile does not change, and the engine keeps release 1.1's ports,
pins, pin order, outline, placement of every standing cell and clock tree. The
specification's Error mask ECO section holds the plan, and ``runs/eco-01`` the
run.

Release 1.1's RTL, models, constraints, design files and flow scripts are
locked, and ``make`` still builds release 1.1's tile and engine from them. The
ECO's patches, scripts and make rules stand in ``eco/``: ``make eco-engine``
applies the RTL and bench patches to copies in ``build/eco``, synthesizes the
patched RTL, copies the changed registers' input cones into release 1.1's final
database, and writes the ECO engine to ``build/sae_engine_eco``. Its sign-off
configuration, ``signoff/sae_engine_eco.toml``, includes the locked limits,
uses the patched bench and netlist, and holds a frozen table against release
1.1's final layout.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``b396fb7``,
with ``build/`` linked to an empty folder, built the tile and release 1.1's
engine from the locked sources, ran the ECO, and gave
``SIGNOFF PASS sae_tile: 27 passed`` and
``SIGNOFF PASS sae_engine_eco: 30 passed``, built the hand-off folder from the
ECO engine and passed every project check on it, in 59 minutes. The rebuilt
release 1.1 engine's final DEF is identical byte for byte to release 1.1's
clean rebuild. Its record is commit ``5803a51``, which is release 1.2. On that
build, ``signoff run --release`` from commit ``5803a51`` gave
``SIGNOFF PASS sae_tile: 28 passed`` (7 minutes) and
``SIGNOFF PASS sae_engine_eco: 31 passed`` (34 minutes), with nothing open
(``runs/reports/sae_*_release_1.2.txt``). Later commits change only documents,
report excerpts, and the ECO's make include (its title comment, and
``make eco-patch-test``, which shows the cone copy stopping on a netlist that
lost a register). ``signoff/pending`` is empty. Figures below come from that
clean rebuild (``runs/eco-01``).

Release 1.2 stays buildable: check out commit ``5803a51`` and run
``make signoff`` there.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Release 1.1 (engine-08)
     - Release 1.2 (eco-01)
   * - Cells added, removed, moved, resized (frozen check)
     - not an ECO
     - 70, 6, 0, 0 (plan 70, goal at most 76 added, 0 moved)
   * - Nets rerouted
     - not an ECO
     - 732 (goal at most 1,000)
   * - Placed cells at the engine level, registers
     - 80,213, 9,426
     - 80,277, 9,432
   * - Setup at SS, hold at FF (sign-off)
     - +28.9 ps, +9.3 ps
     - +27.6 ps, +9.3 ps
   * - Workload power at SS, sign-off's ``power_mw`` (at most 116 mW)
     - 109.8 mW
     - 109.9 mW
   * - Clock latency at SS, skew, slew at TT (sign-off)
     - 387 ps, 40.1 ps, 28.2 ps
     - 388 ps, 40.2 ps, 28.2 ps
   * - Static IR drop, VDD
     - 1.02%
     - 1.02%
   * - Release 1.1's bench on the ECO engine
     - the reference
     - passes on RTL, synthesized and final netlists; end cycle and figures of
       all 108 runs equal to release 1.1's

Every release 1.1 target holds on the ECO engine, none relaxed:

.. list-table::
   :header-rows: 1
   :widths: 26 20 36 18

   * - Target
     - Limit
     - Measured on eco-01
     - Run
   * - Sustained workload
     - at least 28 nonzeros per cycle
     - 29.41
     - bench ``test=workload``
   * - Workload cycles, job-switch gap, window release margin
     - as release 1.1
     - 3,552, 7, 15, as in release 1.1
     - bench, ``make eco-locked-bench``
   * - Behaviour at the ports with ``ERR_MASK`` at 0
     - as release 1.1
     - no difference in any cycle of the 12 runs of release 1.1's bench
     - ``make eco-checks`` (lockstep with release 1.1's RTL)
   * - Tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks (unchanged tile)
     - ``runs/tile-05``, eco-01
   * - Engine sign-off
     - SIGNOFF PASS in both modes at every corner
     - SIGNOFF PASS, 30 checks; met in both modes at SS, TT and FF
     - eco-01
   * - Engine static IR drop
     - 1.5%
     - 1.02% (estimate, placeholder SRAMs)
     - eco-01
   * - Engine clock slew at TT
     - 60 ps
     - 28.2 ps
     - eco-01
   * - Engine DRC
     - no judged marker
     - none
     - eco-01
   * - Flat setup and hold across both levels
     - 0 ps
     - SS +16.7 ps setup (``engine_id[1]`` to the err register, release 1.1:
       +21.3), +24.2 ps hold; FF +7.0 ps hold; both modes
     - ``make eco-checks``
   * - Flat clock insertion and skew at SS
     - 595 ps, 100 ps
     - 438.6 ps, 44.3 ps
     - ``make eco-checks``
   * - Liberty against extracted timing, tile and engine (flat, both modes)
     - 5 ps or 3%
     - tile within 0.3 ps; engine worst 4.0 ps at SS, TT and FF (weight-stream
       setup at 40 ps slew)
     - ``make eco-checks``
   * - Two engines abutted, timed from the models
     - 0 ps
     - setup +255.9 ps at SS, hold +194.4 ps at FF; within 5.8 ps of flat
       timing
     - ``make eco-checks``
   * - SLVT share
     - at most 28%
     - 2.3% of all cells (engine level 3.4%)
     - ``make eco-checks``
   * - Scan chains
     - at most 2,000 flops
     - 56 chains of 1,132 to 1,185 flops, shifted end to end
     - ``make eco-checks``
   * - Channels, M7 reservation, east and west pin match
     - 12 um, one M7 track in three free, equal pins
     - 4.1 um, no shape on a reserved track, 259 pairs
     - ``make eco-checks``
   * - Engine outline, pins, pin-order page
     - as release 1.1
     - unchanged (frozen check, ``make eco-handoff``)
     - eco-01
   * - Mutants caught, all and control
     - 85% and 70%
     - 100% and 100% (ECO engine, patched bench)
     - eco-01, CI

Open items and known weaknesses:

- The mutants check draws few mutants in the new logic (one in the default
  draw, one in the seed-3 probe, both caught). The seed-2 and seed-3 probes
  left survivors in release 1.1's logic (the dispatcher's second count and its
  job-offset compare, a lane's stall in its L2 value), which have no better
  test yet.
- The ECO's gates spread over x = 85 to 248 um of the spine, next to the event
  nets that they read, and 732 nets were rerouted, most of them neighbours that
  the router ripped up. The frozen check does not compare wires; sign-off and
  the flat checks time the result.
- The mask cases run inside the bench's ``test=errors`` run, because sign-off
  takes at most twelve runs and release 1.1's bench has twelve.
- Flat setup across both levels fell from +21.3 to +16.7 ps at SS. The new
  worst path runs from ``engine_id`` through the configuration decode and the
  mask bypass to the err register.
- The release 1.1 items below still stand.

Release 1.1
-----------

Release 1.1 recovers power and keeps every target of release 1.0. It gates the
tile's FIFO entries and result registers and the engine's collection slots and
skid tails, and splits the group bus into a west and an east copy, each loaded
only for the slots of its half (the specification's Clock gating section, and
``runs/power-01`` for the reason). Behaviour at the ports is unchanged: every
bench run drives release 1.0's RTL beside the new engine and compares every
port in every cycle.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``620af99``,
with ``build/`` linked to an empty folder, built both levels from RTL in 50
minutes, gave ``SIGNOFF PASS sae_tile: 27 passed`` (tile-05) and
``SIGNOFF PASS sae_engine: 29 passed`` (engine-08), built the hand-off folder
and passed every project check. Its record is commit ``1869ae0``, and the
release runs on that build passed (below the table).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Workload power at SS, sign-off's ``power_mw`` (goal at most 116 mW)
     - 136.7 mW
     - 109.8 mW (-19.7%)
   * - Workload power at SS, the project's breakdown (no SRAM adder)
     - 130.6 mW
     - 103.0 mW (-21.2%)
   * - Tile power on the tile's own workload
     - 4.17 mW
     - 3.07 mW

Figures come from the clean rebuild of commit ``620af99``, its sign-off runs
and the project's checks on it (``runs/engine-08``, ``runs/tile-05``,
``runs/power-02``).

.. list-table::
   :header-rows: 1
   :widths: 26 20 36 18

   * - Target
     - Limit
     - Measured
     - Run
   * - Sustained workload
     - at least 28 nonzeros per cycle
     - 29.41 (release 1.0: 29.41)
     - bench ``test=workload``
   * - Job-switch gap, window release margin, workload cycles
     - as release 1.0
     - 7, 15 and 3,552 cycles, as in release 1.0
     - bench, ``runs/power-02``
   * - Behaviour at the ports against release 1.0
     - no difference
     - none in any cycle of the 12 bench runs
     - ``make checks`` (gating)
   * - Chain pass-through latency
     - 3 cycles
     - 3, checked on every word
     - every bench run
   * - Tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
     - ``runs/tile-05``
   * - Tile setup at SS, hold at FF
     - 0 ps
     - +57.1 ps, +6.1 ps
     - ``runs/tile-05``
   * - Tile static IR drop
     - 1.5%
     - 0.43%
     - ``runs/tile-05``
   * - Tile utilization at placement
     - 58% within 3 points
     - 55.2% (60.1% routed)
     - ``runs/tile-05``, ``make checks``
   * - Engine sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - ``runs/engine-08``
   * - Engine setup at SS, hold at FF (sign-off)
     - 0 ps
     - +28.9 ps, +9.3 ps; met in both modes at SS, TT and FF
     - ``runs/engine-08``
   * - Engine static IR drop
     - 1.5%
     - 1.02% (VDD), an estimate: the SRAMs are the kit's placeholder register
       files, whose power is their Liberty's plus the 2 mW that the limits add
     - ``runs/engine-08``
   * - Engine clock (sign-off)
     - 60 ps slew at TT
     - 28.2 ps; latency 387 ps at SS, skew 40.1 ps
     - ``runs/engine-08``
   * - Engine DRC
     - no judged marker
     - none in the 264 windows drawn
     - ``runs/engine-08``
   * - Flat setup and hold across both levels
     - 0 ps
     - SS +21.3 ps setup, +24.2 ps hold; FF +7.0 ps hold
     - ``make checks``
   * - Flat clock insertion and skew at SS
     - 595 ps, 100 ps
     - 437.8 ps, 44.2 ps
     - ``make checks``
   * - Liberty against extracted timing, tile
     - 5 ps or 3%
     - within 0.3 ps at SS, TT and FF
     - ``make checks``
   * - Liberty against extracted timing, engine (flat, both modes)
     - 5 ps or 3%
     - worst 4.0 ps at SS, TT and FF (weight-stream setup at 40 ps slew)
     - ``make checks``
   * - Two engines abutted, timed from the models
     - 0 ps
     - setup +256.5 ps at SS, hold +194.2 ps at FF; within 5.8 ps of flat
       timing
     - ``make checks``
   * - SLVT share
     - at most 28%
     - 2.3% of all cells
     - ``make checks``
   * - Scan chains
     - at most 2,000 flops
     - 56 chains, longest 1,179, shifted end to end through the gated banks
     - ``make checks``
   * - Engine outline and pins
     - as release 1.0
     - 435.456 x 290.520 um, pin-order page unchanged
     - ``runs/engine-08``, ``make checks``
   * - Channels between tiles
     - at most 12 um
     - 4.1 um
     - ``make checks``
   * - M7 reservation, east and west pin match
     - one M7 track in three free, equal pins
     - no shape on a reserved track, 259 pairs match
     - ``make checks``
   * - Mutants caught, all and control
     - 85% and 70%
     - engine 100% and 100%, tile 100% and 100%
     - record runs of engine-08 and tile-05, CI

Release 1.1 is commit ``1869ae0``. On the clean rebuild's build,
``signoff run --release`` from that commit gave
``SIGNOFF PASS sae_tile: 28 passed`` (8 minutes) and
``SIGNOFF PASS sae_engine: 30 passed`` (33 minutes), with nothing open; later
commits change only documents, report excerpts, the power scripts and the CI
floorplan check, which now holds the placed tile within 3 points of 58% as the
specification and ``make checks`` do, where it held 2
(``runs/reports/sae_*_release_1.1.txt``). ``signoff/pending`` is empty.

Release 1.1 stays buildable: check out commit ``1869ae0`` and run
``make signoff`` there.

Open items and known weaknesses:

- The tile's utilization at placement is 55.2%, 0.2 points inside the target's
  tolerance. The outline is frozen at release 1.0's, and the gated tile's cells
  take 5% less area.
- The block stage stays on the free clock. Gated, its write bus reached the far
  tiles 51 ps late and its FIFO words were clocked 100 ps after the other spine
  registers. Gating it with a compact placement of the FIFO would save about
  1.7 mW and was not tried.
- The group bus payload loads in every cycle in which its slot waits, so its
  gates pass in 47% of workload cycles. Each half's copy still reaches all
  eight of its tiles; copies for each tile column would not fit over the tiles.
- The engine's models read the weight stream's setup 4.0 ps optimistic at a
  40 ps input slew, inside the 5 ps bar but close to it.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor and the gating checks run only in ``make checks``,
  since sign-off's bench takes no bind. Sign-off's mutant check catches
  lane-choice mutants through timing alone, and a mutant that keeps a gate
  always open changes no port, so the bench cannot see it; the gating activity
  check fails such a gate on the workload.
- The gating checks run on RTL. Gate enables are timed by sign-off and the flat
  check, and chains through gated banks are shifted on the netlists, but no
  gate-level simulation of the workload checks the gated banks' contents.

Release 1.0
-----------

Release 1.0 is commit ``649b2da``, and both levels are signed off from one
clean rebuild. ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``b21a09f``, with ``build/`` linked to an empty folder, built both
levels from RTL, gave SIGNOFF PASS for the tile (tile-04) and the engine
(engine-07), built the hand-off folder and passed every project check. Its
sign-off runs inherited the flow's free ``scan_en`` from make, so on that build
the figures were recorded again by whole runs started outside make (commit
``d03ebb6``, which fixes the Makefile), and ``signoff run --release`` then
passed at both levels (``SIGNOFF PASS sae_tile: 28 passed``,
``SIGNOFF PASS sae_engine: 30 passed``; later commits change only documents and
report excerpts). ``signoff/pending`` is empty, and ``make checks`` from commit
``37f0a45``, which adds the two-engine and lane-choice checks and changes no
flow file, passes on that build.

The RTL is frozen at commit ``14149ba``. A later RTL change needs a reason from
a report, a review or a failing test. CI holds both levels to 90% of lines and
branches, and both are at 100%.

Release 1.0 stays buildable: check out commit ``649b2da`` (its documents end at
``23bc7f2``) and run ``make signoff`` there.

The picture of release 1.0's placed engine is
``doc/images/sae_engine_placed.png``.

Figures come from the clean rebuild (build of commit ``b21a09f``), its sign-off
runs and the project's checks on it. Runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 26 20 36 18

   * - Target
     - Limit
     - Measured
     - Run
   * - Sustained workload
     - at least 28 nonzeros per cycle
     - 29.41
     - bench ``test=workload``
   * - Job-switch gap at the result port
     - stated in the specification
     - 7 cycles
     - bench ``test=timing``
   * - Chain pass-through latency
     - 3 cycles
     - 3, checked on every word
     - every bench run
   * - Tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: 26 checks in ``make signoff``, 27 in the record run, 28 in
       the release run
     - ``runs/tile-04``
   * - Tile setup at SS, hold at FF
     - 0 ps
     - +49.6 ps, +5.7 ps
     - ``runs/tile-04``
   * - Tile static IR drop
     - 1.5%
     - 0.50%
     - ``runs/tile-04``
   * - Tile utilization at placement
     - 58% within 3 points
     - 58.2% (61.2% routed)
     - ``runs/tile-04``, ``make checks``
   * - Engine sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS: 28 checks in ``make signoff``, 29 in the record run, 30 in
       the release run
     - ``runs/engine-07``
   * - Engine setup at SS, hold at FF (sign-off)
     - 0 ps
     - +18.5 ps, +7.5 ps; met in both modes at SS, TT and FF
     - ``runs/engine-07``
   * - Engine static IR drop
     - 1.5%
     - 1.15% (VDD), 1.00% (VSS), an estimate: the SRAMs are the kit's
       placeholder register files, drawn as black boxes, whose power is their
       Liberty's plus the 2 mW that the limits add
     - ``runs/engine-07``
   * - Engine clock slew at TT (sign-off)
     - 60 ps
     - 32.1 ps; latency 407 ps at SS (303 ps at TT), skew 44.1 ps at SS
     - ``runs/engine-07``
   * - Engine power on the workload at SS
     - not bounded
     - 136.7 mW, an estimate for the same reason
     - ``runs/engine-07``
   * - Engine DRC coverage
     - no judged marker
     - no judged marker in five draws of 264 of the 1,320 windows (the whole
       run's and seeds 2 to 5)
     - ``runs/engine-07``
   * - Flat setup and hold across both levels
     - 0 ps
     - SS +2.1 ps setup, +22.3 ps hold; FF +7.0 ps hold
     - ``make checks``
   * - Flat clock insertion and skew at SS
     - 595 ps, 100 ps
     - 471.4 ps, 64.3 ps
     - ``make checks``
   * - Liberty against extracted timing, tile
     - 5 ps or 3%
     - within 0.3 ps at SS, TT and FF
     - ``make checks``
   * - Liberty against extracted timing, engine (flat, both modes)
     - 5 ps or 3%
     - worst 4.0 ps at SS, TT and FF (weight-stream setup at 40 ps slew)
     - ``make checks``
   * - Two engines abutted, timed from the models
     - 0 ps
     - setup +235.4 ps at SS, hold +192.6 ps at FF; within 6.4 ps of flat
       timing
     - ``make checks``
   * - SLVT share
     - at most 28%
     - 4.3% of all cells
     - ``make checks``
   * - Scan chains
     - at most 2,000 flops
     - 56 chains, longest 1,132, shifted end to end
     - ``make checks``
   * - Engine outline
     - 3:2, width a multiple of 1.728 um, at most 126,600 um2
     - 435.456 x 290.520 um (1.499), 126,509 um2
     - ``runs/engine-07``, ``make checks``
   * - Channels between tiles
     - at most 12 um
     - 4.1 um
     - ``make checks``
   * - M7 reservation, east and west pin match
     - one M7 track in three free, equal pins
     - no shape on a reserved track, 259 pairs match
     - ``make checks``
   * - Mutants caught, all and control
     - 85% and 70%
     - engine 100% and 100%, tile 100% and 100%
     - record runs of engine-07 and tile-04, CI

Open items and known weaknesses:

- The flat setup slack across both levels is thin (+2.1 ps at SS, on the chain
  outputs). The flat check counts the port budgets from the mean arrival over
  every flop, the tiles' included, which lies earlier than the engine-level
  mean that sign-off uses.
- The engine's models read the weight stream's setup 4.0 ps optimistic at a
  40 ps input slew, inside the 5 ps bar but close to it.
- The flow's own extraction reads less wire capacitance than sign-off's on some
  nets (up to 4.1 ps of setup on the near-critical input paths). The ECO
  repairs setup to 15 ps to cover it.
- The ``wgt_valid`` enable reaches the 512 capture registers of the
  dispatcher's tail word through hold buffers, and the ECO gives three of them
  one buffer of later clock.
- The SRAMs are the kit's typical-only placeholders, so paths through them,
  power and drop are estimates.
- The lane-choice monitor runs only in ``make checks``, since sign-off's bench
  takes no bind. Sign-off's mutant check still catches lane-choice mutants
  through timing alone.
