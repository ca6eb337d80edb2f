Thionville-ACQ design review
============================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it by reading and arithmetic, and reported only faults they could show.
Every fix below is part of the plan (*Thionville-ACQ plan*) and of the interface
specification (*Thionville-ACQ interface*). Runs are testbench runs, started as
``+test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A new tracking shift was applied only at a slot boundary. At ``S = 64`` it
       is ready 18 cycles after the symbol's last sample but used only at cycle
       65, against the limit of 24. ``S`` of 8, 12, 14, 16 and 24 or more miss
       too.
     - high
     - The shift is used from the cycle it arrives, and each window keeps the
       shift in use at its first sample.
     - ``workload`` (``S = 64``), ``track_late`` (16), ``track_early`` (8)
       and ``slot4`` (4), each failing an update later than 24 cycles, and
       the lane assertion ``tracking_latency``. ``FIGURE track_latency`` from
       ``workload``.
   * - R2
     - Reading by phase pair and offset takes 512 clk_half cycles, because the
       pair of phases 30 and 31 carries one valid hypothesis. 496 are allowed.
     - high
     - Phase 30 goes two offsets to a stream word, with macro 7 read on both
       clk_smp edges.
     - Lane assertions ``readout_length`` (496 words at ``S = 64``) and
       ``readout_two_hypotheses`` (two valid hypotheses in each).
       ``FIGURE readout_cycles`` from ``workload``, read from the
       READOUT_CYCLES counter and checked against the detection's timing.
   * - R3
     - At equal clock rates the buffer's synchronized read pointer trails the
       writes, so a write-side full check fires on every write and the buffer
       restarts forever.
     - high
     - No write-side check. Each entry carries the write pointer's lap bit,
       checked at the read. A lap bit alone misses a single missing edge in a
       four-entry buffer, so the read side also checks its distance to the
       write pointer through a rising-edge and a falling-edge synchronizer,
       and flags a slip only when both copies see it.
     - ``ebuf``: eight ADC phases across the period and eight at its
       ends with no error, and one missing and one extra ADC edge each setting
       the error. The lane smoke bench also puts ADC edges within 1 ps of
       the falling clk_smp edge and forces the rising-edge synchronizer's
       first stage at random, with no false error and every slip caught.
       Random synchronizer resolution is not modelled in the top-level bench.
   * - R4
     - The snapshot took 512 bits a cycle into a macro that takes 256. A peak
       at phase 30 gave taps of the unused slot, and peaks at offset 0 or 31
       lost their neighbours in time.
     - medium
     - One cyclic time axis for neighbours and taps. The snapshot reads the
       lanes again, one tap per clk_half cycle.
     - ``snapshot``: peaks at phase 30 and at offsets 0 and 31, all 512
       lane-taps against the model. Assertion ``snapshot_known``: no unknown
       word is written into the macro.
   * - R5
     - ``haddr[11:0]`` covers 4 KB, but the profile and the snapshot need 6 KB
       before any register.
     - medium
     - ``haddr[12:0]`` with the profile, snapshot and registers at separate
       bases.
     - ``workload``: whole profile and snapshot read over AHB and compared
       with the model. ``ahb``: decode of the map and of unmapped addresses.
   * - R6
     - The handshakes were reset from one side only. ``rst_smp_n`` alone after
       START started a second search after release, ``hresetn`` alone ran a
       phantom transfer, and the two copies of the settings diverged.
     - high
     - All registers on clk_half, one handshake cleared at both ends while
       either reset is active, ERROR for an access in flight at ``rst_smp_n``.
     - ``reset_smp`` and ``reset_ahb``: each reset alone in mid-traffic,
       an access in the first cycle after release, readback equal to the value
       in use. Register port assertions: one clk_half access per accepted
       transfer.
   * - R7
     - The loop could only move the 0 to 7 shift. At 40 ppm the pulse moves
       0.08 samples a symbol, the shift runs out after about 50 symbols and
       lock is lost.
     - medium
     - A shift overflow carries into the offset, and the offset into the phase.
     - ``track_late`` and ``track_early``: a steady rate offset in each
       direction across at least three offset carries (and a phase carry in
       ``track_early``), within one sample of the model and without LOST.
       ``loss``: LOST and the restart.
   * - R8
     - The clk_smp insertion split was 295 + 300 ps with 15 ps between
       branches, so a late far branch reached 610 ps against 595.
     - medium
     - At most 280 ps from the port to the latest lane pin, driving cell
       included, and 300 ps in the lane.
     - Insertion script on flat timing at SS, TT and FF. Not written yet: it
       comes with the first routed layout.
   * - R9
     - The macros' early clock band of 30 to 60 ps had no corner. Taken at FF
       it breaks the 80 ps lane skew at SS, and taken at SS every macro input
       needs hold buffers at FF.
     - medium
     - 40 to 60 ps ahead at SS, register leaves within 20 ps.
     - Macro group of the hold report at FF, and the lane skew script at SS
       and FF with macro clock pins included. The skew script is not written
       yet: it comes with the first routed layout.
   * - R10
     - A lane's buffer latency depends on its ADC clock phase and on how its
       synchronizer resolved at start, so lanes could be a sample apart in the
       energy sum and the snapshot.
     - medium
     - Fixed read distance behind the synchronized write pointer. The
       alignment statement was corrected by C4.
     - ``ebuf``: eight different ADC phases, each followed by a search
       checked against the model. Top assertions that all lanes stream and
       track in the same cycles.
   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At ``S = 16`` the readout still streamed disabled offsets, the neighbour
       of ``(p, 7)`` was the empty ``(p, 8)``, and the noise mean over 992
       entries set both thresholds at a quarter of their level.
     - high
     - Readout of enabled offsets only, index ``(S/2)*p + o`` modulo
       ``31*S/2``, disabled entries read 0 and stay out of the noise and the
       peak.
     - ``short_slot`` (``S = 32`` after ``S = 64``): disabled offsets read
       0, the neighbour of ``(5, 15)`` is ``(6, 0)``. ``slot4``: search,
       profile, snapshot and tracking at ``S = 4``. No run has an odd ``S/2``
       yet, so the last word with an empty B is not exercised.
   * - C2
     - AHB-Lite may start a transfer in the first cycle after ``hresetn``
       rises, while a synchronized reset still held the slave for two more
       cycles and dropped it.
     - medium
     - Protocol flops reset directly by ``hresetn`` as a synchronous reset, wait
       states until both handshake ends are out of reset.
     - ``reset_ahb``: a write in the first hclk cycle after release,
       accepted and read back.
   * - C3
     - Reading a snapshot over AHB takes about as long as a full search and
       longer than a short one, so an automatic restart could overwrite it
       half way. AHB reads meeting engine
       writes on the single-port macros had no defined outcome.
     - medium
     - The snapshot is held until firmware releases it, a skipped one is
       flagged, and the engine has priority with AHB reads waiting.
     - ``snapshot``: hold, skip with the held words unchanged, release, and
       a read during the write that returns the new word. ``ahb``: a profile
       read during the readout waits for the detection.
   * - C4
     - Two ADCs that sample the same instant can present it on either side of
       a clk_smp edge at ordinary clock phases, so R10's fix still left lanes
       a sample apart.
     - medium
     - A per-lane ALIGN bit delays a lane by one sample, set by calibration.
       The alignment statement is corrected.
     - ``ebuf``: one lane a sample late, the others delayed by ALIGN, and
       the snapshot against the model.
   * - C5
     - In tracking ``toa_index`` kept the acquired peak while the shift carried
       into the offset, so the reported position drifted off by two samples at
       every carry.
     - medium
     - ``toa_index`` carries the tracked phase and offset and changes with
       ``toa_shift`` in the same clk_half cycle. The acquired peak stays in
       PEAK.
     - ``track_late``, ``track_early``, ``slot4`` and ``workload``:
       ``toa_index`` and ``toa_shift`` against the loop model at every update,
       and the TRACK register.

Floorplan and grid review
-------------------------

The revised floorplan and power grid (*Thionville-ACQ plan*, sections Floorplan
and Power) were reviewed in the same way after the first full pass, against the
budgets. The runs that cover these cases are layout runs, recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The grid was fed at 18 points on the M9 straps in two rows, both in
       the strip and in the band below the lanes, which no bump plan asked
       for. A lane's 100 mA then had to travel up to 50 um sideways through
       straps of 0.4 ohm a square, and the top dropped 27.7% and 46.0%
       against its 2% share.
     - high
     - A checkerboard of 80 bumps over the whole die, lanes included, with
       rows 36 um apart, at a pitch derived from the current density. The
       grid above the lanes takes most of the M7 to M9 tracks. The bump map
       is the package's requirement in the integration notes.
     - Top ``ir`` in runs r09 and r10, both nets under 2% (1.57% and 1.67%).
   * - F2
     - The VSS drop was 1.66 times the VDD drop on a grid meant to be
       symmetric.
     - medium
     - Both nets had the same straps and via cuts within 3%, but five VDD
       feed columns against four VSS ones, and none of VSS near the east end.
       Every bump position now alternates between the nets, and each lane's
       centre lies midway between a VDD and a VSS column.
     - Both nets' ``ir`` figures in run r09, and the cause in its run record.
   * - F3
     - With four columns of two macros across a 58 um lane, an outer column
       whose pin edge faced the back of an inner macro would cross it on M6
       alone, its 206 signal pins taking about half of the M6 tracks there.
     - medium
     - Columns A (mirrored), B and C back to back, D, with a logic strip
       between A and B and another between C and D, so every pin edge faces
       logic. The floorplan check fails a macro whose pin edge faces the core
       edge or another macro.
     - Lane global route with no overflow and placed setup of +19.7 ps in run
       r09, and the floorplan check's planted fault ``turned-macro``.

Review of release 1.1
---------------------

The detection floor of release 1.1 changes the detection rule and one register,
and nothing of the architecture, so its review worked the interface and the
ECO plan through the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A quiet input whose profile sum stays below ``M`` gives a noise of 0
       and thresholds of 0, so a single hypothesis with ``E = 1`` is
       detected, a snapshot is taken and tracking starts on nothing.
     - high
     - Both thresholds are taken from ``max(noise, NOISE_MIN)``, with
       ``NOISE_MIN`` at 16 after reset, above the largest energy of such an
       input at any ``T1`` of 1.0 or more.
     - Bench run ``short_slot`` (quiet input at the reset THRESH, and at
       ``NOISE_MIN = 0``), and ``make bench-eco-negative`` on release 1.0.
   * - E2
     - The multiply reads its inputs over nine cycles. A floor read in each
       of them would let a write of ``NOISE_MIN`` during detection build one
       threshold from two floors.
     - medium
     - The floor is taken once, at the edge where detection starts, and the
       interface states which search a write counts for.
     - Bench run ``ahb`` (writes before, across and after the start of
       detection, two of them inside it).
   * - E3
     - ``T1`` and ``T2`` have the same exposure as E2, one bit a cycle, in
       release 1.0 already.
     - low
     - Not changed, since release 1.0's logic stays as it is. The interface
       now states the outcome (section Where requests meet).
     - None: the bench writes T1 and T2 outside detection only.

Review of derivative H8
-----------------------

The plan's section Derivative H8 and the two H8 limits files were reviewed in
the same way before H8's implementation. The review worked the ordinary cases
through at 8 hypotheses per cycle (the read-back at ``S = 4``, the 496-cycle
readout, the snapshot's last tap, the 31,744-cycle search, the north-edge pins,
the hold share and the lane's current) and found them sound. The faults it
showed are below. The runs that cover them are H8 layout runs, recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Spare cells for later fixes serve no function, against the requirement
       that every cell does. A spare flop is a register that the synthesized
       netlist lacks and that sits on no chain, so the floorplan and scan
       check fails on it, and equivalence has to account for it.
     - high
     - No spare cells. A later change of H8 is a functional ECO on its routed
       database, as release 1.1 was.
     - The floorplan and scan check and equivalence on the placed and routed
       H8 levels: ``make h8-check-floorplan``, ``make h8-equiv-lane`` and the
       sign-off's ``equiv`` of both H8 levels. In run r13 every flop was on a
       chain (1,301 in the lane, 4,793 at the top) and equivalence passed at
       both levels.
   * - R15
     - The outline missed 56%. A 46 x 81 um lane with 1.08 um margins has a
       3,456 um² core for about 2,024 um² of cells and macros (58.5%), and a
       440 x 147 um top then holds 57.9%.
     - medium
     - Both levels are solved together from H8's own first synthesis with
       their margins counted, which gives a lane of 47.898 x 84.780 um and a
       top of 456.192 x 152.280 um (*Thionville-ACQ plan*, section H8
       outline).
     - The floorplan check at 56% on both H8 levels from the first placement.
       In run r13 the lane held 56.0% at its floorplan and 57.4% placed, and
       the top 55.9% and 57.1% at 3.00:1.
   * - R16
     - The H8 limits had no die-area goal, and a goal taken from the first
       placement would pass whatever that placement measures.
     - medium
     - The goals are computed from the H8 synthesis at 56% plus 2%, as at
       release 1.0's RTL freeze, which gives 4,142 um² for the lane and
       70,858 um² for the top. They are locked before closure.
     - ``goals`` in the sign-off of both H8 levels, once the goals are locked.
   * - R17
     - CI took 17.1 minutes, most of it in the two mutants checks. Two more
       levels with a search twice as long and a lane through placement would
       put it past 25 minutes.
     - medium
     - Independent checks run side by side on the cores, and a timed CI run on
       a clean checkout shows the whole within 20 minutes.
     - The timed CI run on a clean checkout with H8 in it: on a clean clone of
       commit c87d6e5 with an empty home folder, 29 of 29 steps passed in
       8 min 17 s, set by the top's mutants check (496 s on 8 cores).
   * - R18
     - The deliverable holds one design, and the sizing rule sets the
       parameter once (16, nearest the estimate), so a second pair of levels
       could read as a second design or a sweep.
     - medium
     - Not changed in kind. H8 is the same RTL at a value of the parameter
       that the specification accepts, delivered as a second grade with its
       own sign-off and release. The documents give the figures of each grade
       without ranking them.
     - The README and the plan (section Derivative H8), read for this. The
       repository holds no comparison study.
   * - R19
     - A row of four macro columns in the lane leaves about 5.2 um for each
       logic strip, while each strip faces two pin edges whose halos and
       hold-buffer bands take about 8.2 um.
     - low
     - Dropped. The lane's macros stand in two columns of two facing one
       central strip of about 29 um.
     - Placement overflow and placed timing of the chosen floorplan. In run
       r13 the H8 lane placed without overflow and with +35.6 ps of setup on
       clk_smp at SS before clock trees, and routed with +26.5 ps (clk_smp)
       and +46.4 ps (clk_adc) at SS and no routing violations.

Findings from runs r13 and r14
------------------------------

Reading the records of H8's first full pass (runs r13 and r14) showed five
faults. Each is closed by the run, test or check in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The H8 top missed hold in shift mode at FF by 5.4 ps on two AHB
       write-data inputs. The shift stage repairs on placement estimates with
       SS and FF loaded together and its constraints read ahead of any
       parasitics, so it took the port delays from another register than the
       sign-off (8 ps kinder at FF), and nothing repaired shift mode on the
       routed wires, which were 10 ps faster than placement priced them.
     - high
     - H8's top gains a stage after routing, ``hold-top``: a hold round in
       shift mode at FF on the extracted parasitics, read as the sign-off
       reads them, with both modes timed at every corner before and after it
       (*Thionville-ACQ plan*, section H8 hold round). Releases 1.0 and 1.1
       do not change.
     - Run r15: the top's sign-off slack check and own hold report at every
       corner and mode.
   * - R21
     - Flat timing read those paths 15 ps kinder than the top's own session
       and the sign-off (+10.4 against -4.5 and -5.4 ps), because flat, the
       lanes' registers joined the mean clock arrival from which the port
       delays count, and moved the reference register later.
     - high
     - Flat timing takes each clock's reference register from the top's own
       session, with the lanes as blocks, as the sign-off does, and sets the
       timer as the own reports do, so that a gate's inputs on one net switch
       one by one (that alone moved release 1.0's ``hwdata[28]`` by 7.4 ps in
       a rebuild). The report names the netlists, parasitics, memories and
       timer settings that it read.
     - On run r13's databases the corrected check reads -4.5 and -1.1 ps on
       ``hwdata[11]`` and ``hwdata[12]`` in shift mode at FF, as the top's
       session does. ``check-flat-negative`` sees the check fail without the
       top's references, with a reference inside a lane and without the timer
       settings, at both grades in run r15.
   * - R22
     - H8's bench replaced the failing released ``track_late`` (``N = 2``)
       with a run at ``N = 1``, which hid a miss of the tracking bound at 8.
     - high
     - The released run stays in as its own entry and fails (2.08 samples
       against 2), listed in ``signoff/pending`` with the coverage and mutants
       checks that it stops. The ``N = 1`` run stays beside it. The cause is
       worked out in *Thionville-ACQ plan*, section Tracking at 8, and the
       interface states H8's tracking under drift.
     - H8's bench in run r15 and in CI; the drift sweep of the plan.
   * - R23
     - Both grades read the same ID, so firmware could tell them apart only
       by SEARCH_CYCLES.
     - medium
     - H8 reads 0x54414338 ("TAC8"), a one-line change in ``h8/rtl.patch``.
     - The ID checks of ``reset_smp`` and ``ahb`` in each grade's bench; the
       H8 bench fails release 1.1's value with five misses.
   * - R24
     - H8's stages run release 1.0's scripts with names replaced in their
       text, so a change to a release script changes both grades, and a
       replacement can match inside a longer name unseen.
     - medium
     - Every replaced occurrence is logged with its line and word, and one
       inside a longer name is marked. The plan (section Identity and shared
       scripts) and the integration notes say what a change to either grade's
       scripts does to the other.
     - The stage logs of run r15, quoted in its record.

Review of speed grade G13
-------------------------

The plan's section on G13 and its two limits files went to one independent
review, which worked the search and readout times, the power and IR drop of
both levels at 1.3 GHz, the scaled memory power, the cell ceilings, the
elastic buffer, scan at 10 ns, the bench's ADC phases within 769 ps, insertion,
skew, the memory lead and the ADC input window, and found them sound. It found
three faults, each closed by the run, test or check in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The plan took 64 ps off every worst path, but a path from clk_half to
       clk_half loses 128 ps (1666 to 1538 ps), and the results' output
       budget shrinks from 916 to 788 ps. A top path at +52.2 ps at 833 ps
       would be at -75.8 ps, not -12.
     - medium
     - The deficit is taken per clock pair and path class, from a timing run
       of release 1.1's routed lane, top and flat netlist with G13's clocks
       and nothing else changed, before G13's synthesis (*Thionville-ACQ
       plan*, section Deficit by clock pair and class). A stage added on the
       tracking loop costs two of the seven spare clk_smp cycles.
     - Run r16 (``make g13-deficit``): worst setup per clock pair and class at
       SS in both modes, and hold at FF. The clk_half pairs lost 128 ps but
       kept at least -5.0 ps, the results +57.1 ps.
   * - R26
     - The stream has the period less the capture lead, and the control bits
       launched from the same strip stage the period plus it. A stream bit
       and a control bit at +55 ps each at 833 ps are both at -9 ps at
       769 ps, and no single lead from 20 to 60 ps closes both.
     - medium
     - The strip's capture registers and its control launch registers take
       separate clock leaf groups in G13's top, the capture group with its
       20 to 60 ps lead, the control group with a lead chosen from its own
       setup and hold, both within the 100 ps skew across the hierarchy
       (section Strip leaf groups).
     - ``make g13-stream-control-g13``: flat timing at SS and FF, worst setup
       and hold per lane for the stream and for the control bits, against
       each group's measured lead (run r18).
   * - R27
     - The G13 limits hold no die-area goal, so a synthesis at the faster
       clock that grows the cells would move the die with nothing locked
       against it.
     - medium
     - G13's first synthesis after scan is recorded before any layout run,
       and the die-area goals are computed from it at 56% plus 2%, to be
       locked before closure. The cell ceilings and the floorplan check at
       56% hold meanwhile (section Outline under Speed grade G13).
     - Run r17 (goals of 6,109 and 99,144 um2). The ``goals`` check of both
       G13 levels once the goals are locked.

Read of G13's first pass
------------------------

The first full pass of G13 (runs r18 and r19) signed off both levels. A read
of how its layout decided found five weak spots, each fixed at its cause and
covered as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - The routed round chose each lane clock pin's leaf buffer by the spread
       at SS alone. FF was read only afterwards by the clock report, at 12.1
       of 15 ps in run r19, and run r18 had missed there (15.9 ps).
     - medium
     - The choice is a step of its own that reads the routed parasitics for
       SS, TT and FF in one session and keeps the buffer that leaves the
       largest spread over the three corners smallest, reporting the spread at
       each before and after.
     - Run r20 (12.8, 12.5 and 12.8 ps before, 8.6, 7.1 and 8.1 ps after),
       the clock report at every corner in run r21.
   * - R29
     - Placement timed the top's ADC inputs against ideal clocks that reach
       each lane's pin its view's insertion early, so the placed figure
       (-93.3 ps) was 139 ps under the routed one (+46.0 ps), and sizing and
       buffering acted on it.
     - medium
     - G13's placement gives each lane's ``clk_adc`` pin the latency that
       puts its clock at the tree's arrival (20 ps) in its setup checks and
       stops if it does not. The clock tree stage reads the constraints
       afresh. The releases' and H8's stages are unchanged.
     - Run r20 (placed +58.0 ps, routed +38.0 to +44.6 ps), with the stage
       seen to stop on a latency of half the size.
   * - R30
     - The routed round's hold margin of 3 ps was sized from a difference of
       0.3 ps measured on H8's top, another design.
     - low
     - The round's check writes every endpoint's hold, and the G13 hold
       report compares it endpoint by endpoint with the sign-off's timing of
       the same level at FF in both modes. Each level's margin is the whole
       ps at or above its largest difference among the endpoints read below
       20 ps (top 6 ps from 5.54, lane 3 ps from 2.28, runs r19 and r18).
     - The G13 hold report of run r21, which fails where a margin is under
       the measured difference.
   * - R31
     - The README had grown to 24,000 characters with a table and pictures
       for each grade, so a reader of the hand-off could not find what is
       signed off.
     - low
     - The README keeps the design, one picture, one table of targets
       against results with a column per released grade, what is signed off
       and open, the test command and the tools. The history and figures of
       each grade moved to the release notes, the building notes and the
       integration notes.
     - The README of run r21's record.
   * - R32
     - The verification document gave 417 lines and 168 branches for
       release 1.0's lane against 420 and 170 for G13 and H8, untraced.
     - low
     - Traced to a lane change inside release 1.0 (commit d68c283) made after
       the figures were taken. No patch adds a lane line or branch. The
       release 1.0 table now gives 420 and 170, and 1,370 and 536 for the
       top.
     - The coverage check on release 1.0's lane
       (``signoff run signoff/acq_lane.toml --only coverage``: 420 of 420
       lines, 169 of 170 branches) and run r19's G13 coverage points.
