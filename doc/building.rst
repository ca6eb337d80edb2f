Building Thionville-ACQ
=======================

The block is built by make from a clean checkout with the installed tools, and
everything that is built lands in ``build/``. Release 1.0 is the default
build. The other grades are made from it by patches, which make applies to a
copy of the sources under ``build/``, so that release 1.0's sources stay as
they were frozen.

Test command and CI
-------------------

The test command is

::

    make ci

which ``.ci/run`` calls after installing what a fresh machine lacks. It runs
these checks for each grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - What CI runs
   * - Release 1.0
     - The sign-off command's lock, design, bench, mutants and coverage checks
       on both levels. Synthesis and placement of the lane with its placed
       checks (unconstrained endpoints, constraints that match nothing,
       illegal macros, unconnected supplies), equivalence of the placed lane
       with its RTL, and the early sign-off of the placed lane and of the top's
       synthesized netlist. The floorplan and scan check of the placed lane and
       of the top's floorplan (against the placed lane's views), the scan shift
       of the placed lane and the reset check, each with its negative test,
       and the negative test of the own pending judge and the step list runner.
   * - Release 1.1
     - The lock, design and bench checks of the ECO's configuration on the
       sources with the patches of ``eco/``, and its early sign-off on the
       patched synthesis.
   * - H8
     - The lock, design and bench checks of both levels. Synthesis and
       placement of the lane with its placed checks, equivalence of the placed
       lane with its RTL, the floorplan and scan check of the placed lane with
       its negative test, the scan shift of the placed lane, and the early
       sign-off of the placed lane and of the top's synthesized netlist.
   * - G13
     - The same as for H8, at G13's periods: the lock, design and bench checks
       of both levels, synthesis and placement of the lane with its placed
       checks, equivalence, the floorplan and scan check with its negative
       test, the scan shift of the placed lane, and the early sign-off of the
       placed lane and of the top's synthesized netlist.
   * - Later grades
     - For release 1.2, H8 release 1.1, G13 release 1.1, release 1.3, H8
       release 1.2 and G13 release 1.2: the lock, design and bench checks of
       both levels, the reset check with its power-up scenario and the read
       margin check of the elastic buffer (with its negative test for releases
       1.2 and 1.3). For release 1.4 and G13 release 1.3, whose sources and
       benches are release 1.3's and G13 release 1.2's, the lock and design
       checks of both levels.

Clock trees, routing, the ECO's layout stages, the layout of H8's and G13's
tops, H8's and G13's mutants and coverage, and the checks that need them belong
to ``make signoff``.

The steps run in groups side by side, each group with its own share of the
cores (``mk/ci.mk``). Within a group they run one after another, so that a
build stage is made once, by one step, before the steps that read it. Every
step runs even when another fails. Its log stays in ``build/ci/logs``, each
sign-off run writes to its own folder in ``build/ci/signoff``, and the summary
at the end shows the end of each failed step's log. Layout stages run at 2 or
3 threads in CI, against 8 in the recorded builds.

A CI run on a clean checkout of commit 910af19 with an empty home folder
passed its 40 steps in 8 min 26 s on the 15 cores. Three earlier runs with
G13's steps took 9 min 9 s to 12 min 19 s while layout work shared the
machine. The releases' top mutants check sets that time, at 505 s on its 8
cores in the run on 910af19. H8's bench checks pass in CI with the
``track_late`` miss open, because ``signoff/pending`` lists it.

Targets by grade
----------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Targets
   * - Release 1.0
     - ``make`` (target ``all``) or ``make final-top`` builds both levels to
       GDS. ``make abstract-lane`` writes the lane's LEF and Liberty per
       corner.
   * - Release 1.1
     - ``make final-eco`` builds release 1.1's top to GDS from release 1.0's
       routed top. ``make bench-eco-negative`` checks that release 1.1's bench
       fails on release 1.0's RTL.
   * - H8
     - ``make h8-TARGET`` runs any target of the Makefile for H8 on the
       sources that ``h8/`` patches under ``build/h8``. ``make signoff-h8``
       runs H8's whole sign-off and own checks (its steps are listed in
       ``mk/h8.mk``, H8's hold report and views among them), and ``make
       release-h8`` runs both H8 levels under the release bars.
   * - G13
     - ``make g13-TARGET`` runs any target of the Makefile for G13 with its
       constraints (``constraints/g13``) and settings (``flow/acq_lane_g13``,
       ``flow/acq_top_g13``), on the sources that ``g13/`` patches under
       ``build/g13``. ``make signoff-g13 RUN=NAME`` runs G13's whole
       sign-off and own checks (its steps are listed in ``mk/g13.mk``, G13's
       hold report and views among them), and ``make release-g13`` runs both
       G13 levels under the release bars. ``make g13-handoff`` and ``make
       g13-check-handoff`` write and check G13's views, and ``make
       g13-hold-report RUN=NAME`` writes *G13 hold report* with the routed
       round's margin and its basis.

The mended grades, release 1.2, H8 release 1.1 and G13 release 1.1, are each
their grade with the mends of ``mend/`` (``mend/rtl.patch`` and the grade's
testbench patch), built beside it under ``build/r12``, ``build/h8r11`` and
``build/g13r11`` with their own design descriptions, sign-off configurations
(``*_r12``, ``*_h8_r11``, ``*_g13_r11``) and lane constraints
(``constraints/mend``). ``make r12-TARGET``, ``h8r11-TARGET`` and
``g13r11-TARGET`` run any target for them, ``make signoff-GRADE RUN=NAME``
runs a grade's whole sign-off and own checks (``mk/mend.mk``), and ``make
release-GRADE`` its release bars. Each pins its thread count: release 1.2 at
4, the others at 8. Release 1.2 is laid out by release 1.0's flow, not by the
ECO of release 1.1, whose stages build release 1.1 alone.

Release 1.3, H8 release 1.2 and G13 release 1.2 are release 1.2, H8 release
1.1 and G13 release 1.1 with the slip check's falling-edge rule of ``mend2/``
(``mend2/rtl.patch`` after ``mend/rtl.patch``, and a testbench patch of each
grade after its mended grade's), built the same way under ``build/r13``,
``build/h8r12`` and ``build/g13r12`` with configurations named ``*_r13``,
``*_h8_r12`` and ``*_g13_r12`` (``mk/mend2.mk``). ``make r13-TARGET``,
``h8r12-TARGET`` and ``g13r12-TARGET`` run any target for them, and ``make -j 3
signoff-mend2 RUN=NAME`` builds all three side by side and then runs each
grade's whole sign-off and own checks, one grade after another. They keep
their mended grades' flows and thread counts, except that G13 release 1.2's
top begins each scan chain's part in the top at the flop nearest lane 7's
scan output (``flow/mend2``).

Release 1.4 and G13 release 1.3 are release 1.3 and G13 release 1.2 with a
new top clock tree, built under ``build/r14`` and ``build/g13r13`` with
configurations named ``*_r14`` and ``*_g13_r13`` (``mk/mend3.mk``). They take
their predecessors' sources, constraints, stages and thread counts, and their
top's tree stage runs ``flow/mend3/top_cts.tcl``, which calls the released
grade's own tree script with leaves of a set size, a leaf of its own for each
lane clock pin, each lane's leaf set by the lead of its capture flops and,
in G13, the scan-out latches clocked one buffer earlier. The lead step reads
the lane's launch offset from the clock tree report on the routed lane,
which the target ``lane-launch`` writes into the top's folder before the
tree is built. ``make r14-TARGET`` and ``g13r13-TARGET`` run any target for
them, and ``make -j 2 signoff-mend3 RUN=NAME`` builds both side by side and
then runs each grade's whole sign-off and own checks, one after the other.

``make handoff`` writes every view of release 1.1 into ``build/handoff/``,
and ``make pictures`` draws the layouts. *Thionville-ACQ integration*, section
Views, gives the views and the variables for other grades and for release
1.0's top.

Sign-off
--------

``make signoff`` rebuilds every grade from a clean checkout and runs its
sign-off and own checks, one step after another. First come both levels of release 1.0 to GDS and the
ECO of release 1.1 on release 1.0's routed top, with the whole sign-off of the
lane, of release 1.0's top and of release 1.1's top, recording their figures
in ``runs/signoff.csv``, and the project's own checks on both tops: the
floorplan and scan check, scan shift of the routed netlists, the reset check,
flat timing, the clock, hold and VT reports, and for release 1.1 also the
check that the committed frozen table is the ECO's. Then come the hold report,
the hand-off views and their check, the pictures, and the negative test of
each own check. Then each later grade is built and runs its own step list in
the same way: G13 through its routed rounds (``make signoff-g13``), H8 with
the top's hold round (``make signoff-h8``), the three mended grades (``make
signoff-r12``, ``signoff-h8r11`` and ``signoff-g13r11``), their successors
(``make signoff-r13``, ``signoff-h8r12`` and ``signoff-g13r12``), and last
release 1.4 and G13 release 1.3 (``make signoff-r14`` and ``signoff-g13r13``).
The list has 40 steps, release 1.0's and 1.1's 30 and one for each of the ten
later grades.

Every step runs, and each list ends as the sign-off ends a level
(``scripts/step_list.sh``). A step fails when its command fails. It is open
when it passes on misses that ``signoff/pending`` lists, which the sign-off
shows by its verdict SIGNOFF OPEN and an own report by a line ``OPEN
LEVEL/REPORT/CHECK``. The list then prints its passed, open and failed steps
and the listed misses of each open step, and fails only if a step failed. An
open step is not signed off. Each step's output is kept in
``build/steps/LIST/STEP.log``.

The project's own reports name a listed miss by a key without a colon, the
level's sign-off configuration, the report and the check (for example
``acq_top_r13/clock_tree_SS/clk_smp_to_the_latest_lane_pin``). The clock tree
reports are judged against those rows (``scripts/own_pending.py``). A failed
check that is not listed, a fault that stopped the report, or a listed row
under which nothing fails makes the report fail, and ``make
check-pending-negative`` shows each of those cases failing.

``RUN`` names the run in the hold reports that the steps write. Unless it is
given, the outermost make names the run after the checked-out commit, as
``3a33b7c``, or ``3a33b7c-modified`` where tracked files differ from the
commit, and every make below it takes that name.

Each grade is built at the thread count of its recorded run, whatever
``THREADS`` says, so that its layouts repeat those whose figures
``runs/signoff.csv`` records: release 1.0, release 1.1's ECO and H8 at 8
(``SIGNOFF_THREADS``), G13 at 4 (``G13_SIGNOFF_THREADS``), and the later
grades at the counts that their own settings pin.

``make release`` then runs all three configurations of the releases under the
sign-off's release bars, which compare their figures with the record, and
``make release-h8`` and ``make release-g13`` do the same for H8's and G13's
levels.

Set ``THREADS`` (default 4) for layout stages and ``SIGNOFF_JOBS`` for the
sign-off. Results repeat at a fixed thread count. The releases' and H8's
recorded runs were made at 8 and G13's from run r20 on at 4, so a target run
by hand rebuilds a grade as recorded only at its own count; ``make signoff``
sets those counts itself. The mended grades set their own count whatever
``THREADS`` says.

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of release 1.0: ``acq_pkg``, wrappers in ``lib/``, the
       lane in ``lane/``, the top in ``top/``
   * - ``eco/``
     - Release 1.1's patches of the RTL and the testbench, against release
       1.0's files
   * - ``h8/``
     - H8's patches of the RTL and the testbench, applied after release 1.1's
   * - ``g13/``
     - G13's patches of the RTL and the testbench, applied after release 1.1's
   * - ``mend/``
     - The mends of release 1.2, H8 release 1.1 and G13 release 1.1: one RTL
       patch for every grade and a testbench patch for each, applied after the
       grade's own
   * - ``mend2/``
     - The slip check's falling-edge rule of release 1.3, H8 release 1.2 and
       G13 release 1.2: one RTL patch and a testbench patch for each grade,
       applied after ``mend/``'s
   * - ``models/``
     - Behavioural models of the four memory macros, with their LEF pins
   * - ``tb/``
     - The self-checking top-level testbench and its reference model, as
       released with 1.0
   * - ``tests/``
     - Unit smoke benches, the scan shift and reset checks, the report
       scripts' negative test
   * - ``constraints/``
     - SDC of both levels in modes ``func`` and ``shift``, and G13's at its
       periods in ``constraints/g13/``
   * - ``designs/``, ``signoff/``
     - Design descriptions and sign-off configurations, locked limits, open
       items
   * - ``flow/``
     - Floorplan, power grid, scan, placement, clock tree, shift-mode hold,
       routing and abstract scripts of each level. The ECO's stages of release
       1.1 are in ``flow/acq_top_eco/``. H8's settings, lane floorplan and the
       top's hold round after routing are in ``flow/acq_lane_h8/`` and
       ``flow/acq_top_h8/``, and its other stages run release 1.0's scripts
       (``flow/h8/``). G13's settings, the top's clock tree with two strip
       leaf groups and the routed round of both levels are in
       ``flow/acq_lane_g13/``, ``flow/acq_top_g13/`` and ``flow/g13/``.
       ``flow/mend2/`` holds G13 release 1.2's scan stitch and lane round, and
       ``flow/mend3/`` the top clock tree of release 1.4 and G13 release 1.3.
   * - ``scripts/``
     - The floorplan and scan check, the GDS merge, the clock, hold and VT
       reports, flat timing with the top's port references, the hold report,
       the hand-off views and their check, the bump and pin maps
   * - ``doc/``
     - Specification (plan), interface, lane timing, verification plan,
       design review, integration notes, release notes, hold reports and this
       document
   * - ``runs/``
     - Run table, run records and layout pictures
   * - ``tools/``
     - Everything that names the synthesis, layout, simulation and
       equivalence tools, with their versions
