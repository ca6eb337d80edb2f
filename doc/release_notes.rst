Thionville-ACQ release notes
============================

Thionville-ACQ is the receive baseband of an eight-antenna impulse-radio UWB
ranging and presence-sensing radio in ASAP7. A lane, hardened once and placed
eight times, correlates its ADC stream against the preamble code, and the top
sums the lanes, detects the first path and closes the tracking loop. The block
is delivered in grades, each built from its own checkout with its own sign-off:
releases 1.0 to 1.4 at 1.2 GHz and 16 hypotheses a cycle, the derivative H8
at 8 hypotheses a cycle, and the speed grade G13 at 1.3 GHz.

For each grade we give here how it was made, what its sign-off gave and what
stays open. Figures are at SS with 5% OCV unless a corner is named, and each
names the run that gave it. The run records in ``runs/`` hold the report lines
behind them. Every figure that rests on the kit's abstract memories
(typical-only timing, assumed power) is an estimate.

Sign-off flow of commit a4e71db: listed misses end open
-------------------------------------------------------

This release changes no design and no layout. It changes how ``make signoff``
and each grade's step list end. A list now ends as the sign-off ends a level:
it fails where a step failed, and a step whose only misses are listed in
``signoff/pending`` is open, so the list exits with 0 and names those misses.
The project's clock tree reports judge their failed checks against own rows of
that list (keys without a colon, such as
``acq_top_r13/clock_tree_SS/clk_smp_to_the_latest_lane_pin``), and a listed row
under which nothing fails makes a report fail.

Release 1.3's and G13 release 1.2's misses of the plan's 280 ps from the clk_smp
port to the latest lane clock pin at SS (289.5 and 300.5 ps, run r24) now stand
there with their cause. Neither grade is signed off, and release 1.4 and G13
release 1.3 replace them. The budget and the report's limits are unchanged.

``make -n`` of 183 build targets of every grade is the same as at 6094bdd. CI
passed 71 of 71 steps on a4e71db, the new step being the negative test of the
judge and the runner. In run r27 (``make signoff`` on a clean checkout of
a4e71db, its list narrowed to release 1.3's and G13 release 1.2's steps) all
four levels gave SIGNOFF PASS with their recorded figures, each grade's list
ended open on its listed clock tree miss alone, and the command exited with 0.
The whole list of 40 steps has not run to its end from one checkout.

Sign-off flow of commit 3a33b7c: make signoff without RUN
---------------------------------------------------------

This release changes no design and no layout: every grade's sources,
constraints, stages and figures stay as released. It changes how ``make
signoff`` runs. RUN, which names the run in the hold reports, defaults to the
checked-out commit, so a plain ``make signoff`` no longer stops once release
1.0's and the ECO's layouts are built. Each grade is built at the thread count
of its recorded run whatever THREADS says (release 1.0, release 1.1's ECO and
H8 at 8, G13 at 4, the later grades at their pinned counts), so that its
layouts repeat those whose figures ``runs/signoff.csv`` records.

``make -n`` of 183 build targets of every grade is the same as at 7a01069.
In run r26 (``make signoff`` on a clean checkout of 3a33b7c, without RUN),
releases 1.0, 1.1 and 1.2 and G13 release 1.0 were signed off
(SIGNOFF PASS) and H8 release 1.0 was open on its pending rows alone, as
released, with their own steps passing and with every figure that
``runs/signoff.csv`` records for them repeated to the file's rounding. The run
was stopped after 33 of the list's 40 steps, as it began H8 release 1.1, so
that it could land in its session. At that commit the list ended with two
failed steps, release 1.3's and G13 release 1.2's clock tree reports (289.5 and
300.5 ps against the plan's 280, run r24). CI passed 70 of 70 steps on 3a33b7c.

Releases 1.4 and G13 1.3: the top's clock tree
-----------------------------------------------

The plan gives the top 280 ps from the clk_smp port to the latest lane clock
pin at SS (section Clocks, Insertion and skew). Release 1.3's and G13 release
1.2's tops take 289.5 and 300.5 ps (run r24), so their clock tree reports fail
and they are not signed off. Their tree builder sized the leaves by its own
slew aim, and on their placements the clk_smp tree came out with about 23
registers a leaf and 15 to 16 levels, against about 50 and 11 in release 1.2;
the lane pins are balanced against the deepest leaves and follow them.

Release 1.4 and G13 release 1.3 are release 1.3 and G13 release 1.2 with a
new top clock tree and nothing else: the same sources, constraints and stages,
with the top's tree stage running ``flow/mend3/top_cts.tcl`` around the
released tree script (``mk/mend3.mk``):

- The leaves drive clusters of 40 sinks.
- Each lane clock pin has a leaf of its own.
- Each lane's leaf is chosen so that its latest capture flop leads the lane's
  launch by the 30 ps that the tree asks, as the clock tree report measures
  it; no lane pin moves more than 20 ps past the latest one.
- In G13, the scan-out latches take their clock one buffer above their leaf,
  which keeps their half-period path to the scan outputs.

Both grades were laid out again and signed off in run r25, from one clean
checkout at 03d3543, with ``make -j 2 signoff-mend3``.

.. list-table::
   :header-rows: 1

   * - Grade
     - Lane
     - Top
     - clk_smp port to the latest lane pin, SS
   * - Release 1.4
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 267.5 ps
   * - G13 release 1.3
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 238.6 ps

Every own check of both grades passed (25 steps for release 1.4, 26 for G13 release 1.3 with its stream check). Release 1.4's top meets setup
by +28.5 ps and hold by +10.1 ps (flat timing +33.3 / +9.5 ps), and its
capture flops lead their lanes' launch by 30.6 to 46.5 ps at SS; G13 release
1.3's top meets setup by +67.8 ps and hold by +10.0 ps (flat timing
+14.2 / +9.2 ps), with leads of 37.8 to 51.8 ps. The lanes are built by the
same stages as their predecessors' and came out the same. The read margin
from the rewrite at SS is 735.8 ps in release 1.4 and 648.9 ps in G13
release 1.3 (hold reports of `release 1.4 <hold_report_r14.rst>`__ and `G13
release 1.3 <hold_report_g13r13.rst>`__). The figures are in the README and in
run r25's record.

Open in these grades:

- Mutants that survive within the bar and have no test yet, the same as in
  release 1.3: in the lanes ``lane_prefix_add.sv:41``, ``lane_accum.sv:71``
  and ``lane_accum.sv:143``, and in the tops ``top_loop.sv:88``,
  ``acq_reset_sync.sv:12`` and ``lane_track.sv:247`` (run r25).
- Nothing else: their release bars passed at both levels (29 and 30 checks, run r25).

Releases 1.3, H8 1.2 and G13 1.2: the slip check's falling-edge rule
---------------------------------------------------------------------

Release 1.2, H8 release 1.1 and G13 release 1.1 raise a false buffer error
once the ADC phase has drifted across the clk_smp falling edge. Their slip
check counts the falling-edge copy of the write pointer as moved when it is off
its recorded distance or off its tracked distance. After a drift across the
falling edge the two differ, so the falling-edge copy counts as moved in every
cycle, and any single move of the rising-edge copy is flagged: a phase that
later sits near the rising edge and resolves either way, or moves for fewer than
63 cycles, sets the lane's EBUF_ERROR bit and restarts the lane, which costs a
new calibration of ALIGN and the search in progress.

Release 1.3, H8 release 1.2 and G13 release 1.2 are those three grades with the
falling-edge copy compared with its tracked distance alone (``mend2/rtl.patch``,
applied after ``mend/rtl.patch``), which is its recorded distance until a
drift across the falling edge moves it. The read point, the 63-cycle rule and
the four-edge rule are unchanged. The bench run ``ebuf_drift_nudge`` in each
grade's testbench patch in ``mend2/`` drifts a lane's phase across the falling
edge and on to 7 ps after the rising edge, moves the rising-edge copy at random
edges for 200 periods or for 40 periods at once, and then drops or adds one
edge. It fails on the three earlier grades and passes on the new ones, where
the dropped and added edges are still flagged within 14 clk_smp edges.

All three grades were laid out again and signed off in run r24, from one clean
checkout, with ``make -j 3 signoff-mend2``. Release 1.3 and H8 release 1.2 are
built by their predecessors' flows. G13 release 1.2 has three changes of its
own, which also close the setup miss of G13 release 1.1's top:

- Each scan chain's part in the top begins at the flop nearest the pin where it
  leaves lane 7, behind a lockup latch where that flop's clock differs from the
  next one's. The link from the lane's lockup latch has half a period, and G13
  release 1.1 began chain 3 236 um away.
- The latch before each scan output is clocked by clk_smp, which the output is
  timed against, rather than behind the clk_half gate.
- The lane's routed hold round keeps the port buffers' cells. Its padding at FF
  had swapped ctl_align's input buffer for a hold buffer that missed setup at
  SS by 37.9 ps.

.. list-table::
   :header-rows: 1

   * - Grade
     - Lane
     - Top
   * - Release 1.3
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - H8 release 1.2
     - SIGNOFF OPEN, 24 checks passed (``track_late``, as in H8 release 1.0)
     - SIGNOFF OPEN, 24 checks passed (``track_late``, and its lane open)
   * - G13 release 1.2
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

G13 release 1.2's top meets setup by +23.3 ps at SS (flat timing +10.6 ps),
where G13 release 1.1's missed by 23.1 ps; its worst paths are now the chains'
last lockup latches and the scan outputs. Release 1.3's top meets setup by
only +8.2 ps, on the same half-period scan link that G13 release 1.1 lost,
which release 1.3 keeps with release 1.0's stitching.

Every own check of H8 release 1.2 passed. Release 1.3 and G13 release 1.2 each
passed all but one: the top's clock tree report misses the plan's budget from
the clk_smp port to the latest lane pin at SS (289.5 and 300.5 ps against 280),
while the insertion to the lane leaves that the specification limits (464.8
and 469.9 ps against 595) and the sign-off's clock checks pass. With an own
check failing, release 1.3 and G13 release 1.2 are not signed off; release 1.4
and G13 release 1.3 replace them. G13 release
1.2's scan check first failed on its tracer, which did not know the CKINVDC
inverter that timing repair put in lane chain 2; it passed once the tracer
counted it (ac30270), with the shift simulation passing throughout.

The read margin measured on the routed lanes is 735.8 ps from the rewrite and
1,473.7 ps from the write at SS in release 1.3, 724.7 and 1,518.6 ps in H8
release 1.2, and 648.9 and 1,382.7 ps in G13 release 1.2, against a quarter period
(hold reports of `release 1.3 <hold_report_r13.rst>`__, `H8 release 1.2
<hold_report_h8r12.rst>`__ and `G13 release 1.2 <hold_report_g13r12.rst>`__).
The figures of all three grades are in the README and in run r24's record.

Open in these grades:

- The clock tree budget to the latest lane pin above, in release 1.3 and G13
  release 1.2, which are therefore not signed off (met in release 1.4 and G13
  release 1.3).
- Release 1.3's thin setup margin on the scan link above.
- H8's ``track_late`` miss, pending as in H8 release 1.0.
- Mutants that survive within the bar and have no test yet: in the lanes
  ``lane_prefix_add.sv:41``, ``lane_accum.sv:71`` and ``lane_accum.sv:143``,
  and in the tops ``top_loop.sv:88``, ``acq_reset_sync.sv:12`` and
  ``lane_track.sv:247`` (run r24).
- H8 release 1.2's release bars fail on its pending items alone, as H8's did
  before. Release 1.3's passed at both levels (29 and 30 checks), G13 release
  1.2's too.

Releases 1.2, H8 1.1 and G13 1.1: the mends
-------------------------------------------

Six defects were found in the RTL and constraints of every earlier release
(1.0, 1.1, H8 1.0 and G13 1.0), and each grade that ships was laid out again
with the mends. Release 1.2 is release 1.1 with them, and H8 release 1.1 and
G13 release 1.1 are H8 and G13 with them. The RTL of the mends is one patch,
``mend/rtl.patch``, which applies to every grade after its own patches, and
each grade's testbench patch in ``mend/`` adds the tests. The earlier releases
stay as they were built, with these defects:

- A single missing ADC edge went unflagged once the ADC phase had drifted
  across the clk_smp falling edge since the read side started, or when a clock
  paused for a period and came back at another phase. The lane then stayed one
  sample off the others with no buffer error to call the calibration again.
- A lane whose ADC clock stopped across the sample reset started its read side
  on the stale write pointer and ended one to three samples early after the
  reported error.
- The read of an elastic buffer entry came at the end of the buffer, where the
  entry is written again, and when the Gray pointer missed its first
  synchronizer edge the read met the rewrite. Nothing timed that margin.
- At power-up clk_half could stay stopped through the sample reset, so its
  registers (``toa_valid``, ``irq``, ``toa_phase`` among them) kept their
  power-up values until after the release.
- START or STOP in the last cycles of a readout let the aborted search's
  detection through about 70 clk_smp cycles later.
- The assertion ``request_once`` fired on a legal ``hresetn`` of one hclk edge.

What the mended design does is in the interface and in *Lane timing*, section
Elastic buffer. In short, the read side takes each entry into a read register a
cycle before the sample reaches the shifter, two periods after its write and
most of a period before its rewrite, with the pointer bounded to 300 ps (400 ps
in G13) in the lane's constraints; the slip check follows a drift across the
falling edge and also flags a rising-edge copy that stays off its distance for
63 cycles; the read side waits for the write side's reset release; clk_half
runs through the sample reset; START and STOP drop the energy pipeline's words
in flight; and ``request_once`` leaves out the edge after a bus reset of one
edge. The four-edge rule, ``TIME``, the ports, registers and cycle counts are
unchanged.

Release 1.2, H8 release 1.1 and G13 release 1.1 are commit 7133972, and the
commits after it add the run's records, hold reports and these documents. They
were laid out in run r22 and signed off in run r23, each level with one whole
sign-off, in the working checkout rather than a clean one. Release 1.2's lane
and top are built by release 1.0's flow (not by release 1.1's ECO, whose stages
build release 1.1 alone), with a hold round on the routed wires of both levels;
H8 release 1.1 and G13 release 1.1 by their grades' flows, with a hold round on
H8's routed lane and a tree script for H8's top that steps down a leaf shared
by two lanes (run r22).

.. list-table::
   :header-rows: 1

   * - Grade
     - Lane
     - Top
   * - Release 1.2
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - H8 release 1.1
     - SIGNOFF OPEN, 24 checks passed (``track_late``, as in H8 release 1.0)
     - SIGNOFF OPEN, 24 checks passed (``track_late``, and its lane open)
   * - G13 release 1.1
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks passed: one scan link misses setup by 23.1 ps at
       SS in functional mode

Every own check and negative test of release 1.2 and H8 release 1.1 passed. Of
G13 release 1.1's, flat timing fails on the same scan link (-25.5 ps at SS),
and the others passed. The mended grades' release bars did not run.

The tests of the mends fail on the released RTL of each grade and pass on the
mended one: the bench runs ``ebuf_drift``, ``ebuf_stop``, ``abort_readout`` and
``reset_ahb_edge``, the reset check's scenario ``power`` and the read margin
check of ``tests/unit/ebuf`` (*Thionville-ACQ verification*). The read margin
measured on the routed lanes, with the clock latencies, is 724.5 ps from the
rewrite and 1,479.0 ps from the write at SS in release 1.2, and 639.6 and
1,358.3 ps in G13 release 1.1, against a quarter period (hold reports of
`release 1.2 <hold_report_r12.rst>`__, `H8 release 1.1
<hold_report_h8r11.rst>`__ and `G13 release 1.1 <hold_report_g13r11.rst>`__).
The figures of all three grades are in run r23's record.

Open in the mended grades:

- G13 release 1.1's scan link above, pending in ``signoff/pending``.
- H8's ``track_late`` miss, pending as in H8 release 1.0.
- In the whole sign-off one mutant of the slip check survived in each lane,
  within the bar (27 of 30 caught): ``rise_moved`` stuck at 1 in the update of
  ``rise_moved_before``. ``ebuf_drift`` catches it since the commit after the
  releases (28 of 30 in a later bench and mutant run, run r23).
- The release bars and a build from one clean checkout have not run.


Release 1.0
-----------

Release 1.0 is commit 1349063. ``make signoff RUN=r10`` on a clean checkout of
that commit rebuilt both levels from synthesis to GDS and gave SIGNOFF PASS for
``acq_lane`` (28 checks) and ``acq_top`` (29 checks), and every own check,
report and negative test passed. The release bars (``make release``) then
passed for both on the same build, with 29 and 30 checks (run r10).

RTL freeze is declared since run r08. The RTL in ``rtl/`` is release 1.0's and
stays as it is, and every later grade changes it only by patches that make
applies to a copy under ``build/``. ``make`` (target ``all``) builds release
1.0 exactly.

The releases keep building as recorded. Run r15 rebuilt releases 1.0 and 1.1 on
a clean checkout, gave SIGNOFF PASS for ``acq_lane``, ``acq_top`` and
``acq_top_eco`` again, wrote the same rows to ``runs/signoff.csv`` and the same
hold report, and ``make -n`` printed the same commands for 64 of their targets
as at commit 7a3e09f. The other three are the flat timing checks, which were
corrected in that job for every grade. In run r19, ``make -n`` of the
releases' 67 targets and of H8's 47 was unchanged against commit b0f7756.

The figures of release 1.0 are given with release 1.1's below, from run r12,
which rebuilt release 1.0 exactly as run r10 had.

Release 1.1
-----------

.. image:: ../runs/pictures/acq_top_eco_route.png
   :width: 600
   :alt: acq_top of release 1.1 routed, eight lanes in one row along the south
         edge, memories and logic in the north strip

Release 1.1 adds a floor under the detection noise (``NOISE_MIN``, THRESH bits
31:20, 16 after reset), so that a quiet input no longer raises a detection at
the reset thresholds (*Thionville-ACQ interface*, section Detection). It was
made as an ECO on the routed top of release 1.0. The RTL and bench changes are
patches in ``eco/`` (the RTL change is ``eco/rtl.patch``), which make applies
to a copy under ``build/``, and the ECO's stages in ``flow/acq_top_eco/`` edit
release 1.0's routed database (*Thionville-ACQ plan*, section Release 1.1). The
lanes, the ports and pins, the outline and the place of every cell of release
1.0 are unchanged. ``make final-eco`` builds release 1.1 from release 1.0.

Release 1.1 is commit 492e53f, and the commits after it add the run's records,
the hold report and these documents. ``make signoff RUN=r12`` on a clean
checkout of that commit gave SIGNOFF PASS for ``acq_lane`` (28 checks),
``acq_top`` of release 1.0 (29 checks) and ``acq_top_eco``, the top of release
1.1 (30 checks, its frozen table against release 1.0's routed top among them),
and every own check, report and negative test passed (run r12). The release
bars (``make release``) then passed for all three on the same build, with 29,
30 and 31 checks. ``signoff/pending`` lists no open item of either release.

The hand-off views that ``make handoff`` writes are release 1.1's, and the
integration notes give the variables for release 1.0's. The hold report of
release 1.1 (*Hold report*) splits hold by corner, mode and class of path and
is generated from run r12.

Figures of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from run r12. The sign-off's own figures come from its whole
runs of each level, the others from the project's scripts on the same build.
The lane is the same in both releases, and a top figure that release 1.1 left
unchanged stands once ("same" or "unchanged").

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``acq_lane``
     - ``acq_top``, release 1.0
     - ``acq_top``, release 1.1
     - Source
   * - Search of 992 hypotheses, 8 symbols
     - 15,872 clk_smp cycles
     - 15,872
     -
     - same
     - bench ``workload``
   * - Hypotheses per cycle
     - 8 to 16
     - 16
     -
     - same
     - bench ``workload``
   * - Readout
     - 496 clk_half cycles
     - 496
     -
     - same
     - bench ``workload``
   * - Tracking latency
     - 24 clk_smp cycles
     - 17
     -
     - same
     - bench ``workload``
   * - Setup, both modes, SS
     - 0 ps
     - +35.0 (func), +4,737 (shift)
     - +52.2 (func), +4,595 (shift)
     - +52.2 (func), +4,595 (shift)
     - sign-off
   * - Hold, both modes, SS, TT and FF
     - 0 ps
     - +9.6 (both modes, FF)
     - +7.8 (func, FF), +6.1 (shift, FF)
     - +7.8 (func, FF), +6.5 (shift, FF)
     - sign-off
   * - Flat timing across the hierarchy, func / shift
     - 0 ps
     -
     - setup +21.0 / +1,775, hold +8.3 / +6.7 (worst corner)
     - setup +21.0 / +1,775, hold +8.3 / +6.9
     - ``make flat-timing``, ``make flat-timing-eco``
   * - Insertion, clk_smp
     - 300 ps in a lane, 280 ps to the latest lane pin, 595 ps in all
     - 184.5
     - 254.7 to the lane pins, 413.2 (strip), 427.1 (lane leaves)
     - 254.7, 413.0, 427.1
     - ``make report-clocks-*``
   * - Insertion, clk_half
     - 714 ps
     -
     - 412.6
     - 416.4
     - ``make report-clocks-*``
   * - Skew
     - 80 ps in a lane, 100 ps across the hierarchy
     - 62.2 (memories 45.9 to 53.1 ahead)
     - 47.6, lane pins 4.5 apart (15)
     - 47.5, 4.5
     - ``make report-clocks-*``
   * - clk_half capture flops ahead of the lanes' launch flops
     - 20 to 60 ps
     -
     - 23.4 to 34.9
     - 22.3 to 34.9
     - ``make report-clocks-*``
   * - Hold buffers and delay cells, share of cell area
     - 8% lane, 10% top
     - 2.93%
     - 5.36%
     - 5.46%
     - ``make report-hold-*``
   * - SLVT share of cells
     - 32%
     - 5.64%
     - 4.99%
     - 5.03%
     - ``make report-vt*``
   * - Static IR drop
     - 1% lane, 2% top (3% shared)
     - 0.61% VDD, 0.58% VSS
     - 1.57% VDD, 1.67% VSS
     - 1.57% VDD, 1.67% VSS
     - sign-off (estimates)
   * - DRC, LVS
     - no error beyond a stock block's
     - pass, pass
     - pass, pass
     - pass, pass
     - sign-off
   * - Starting utilization
     - 56%
     - 56.0% at floorplan
     - 56.0% at floorplan, with the lanes as blocks
     - unchanged (57.3% after the ECO)
     - floorplan check
   * - Channels between lanes
     - 12 um
     -
     - 10.17 um
     - unchanged
     - floorplan check
   * - Outline
     - about 3:1, goals 6,130 and 99,300 um2
     - 58.37 x 102.33 um, 5,973 um2
     - 540.5 x 179.3 um (3.02:1), 96,908 um2
     - unchanged
     - floorplan check, sign-off
   * - Cells
     - 173,000 planned
     - 8,886
     - 14,249 own, 85,209 in all
     - 14,370 own in synthesis, 85,330 in all
     - sign-off

The cell count is half the plan's first estimate with the function complete
(*Thionville-ACQ plan*, section First estimates).

The ECO changed the routed top by these figures of the sign-off's frozen check
in run r12, each within the goal that its configuration derives from the
change's size:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
   * - Cells added (cones, buffers, hold cells)
     - at most 850
     - 720
   * - Cells of the old logic removed
     - at most 486
     - 141
   * - Cells of release 1.0 resized
     - 0
     - 0
   * - Cells of release 1.0 moved
     - 0
     - 0
   * - Nets routed again
     - at most 1,700
     - 1,353

Open in releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands in ``signoff/pending`` for either release. The known limits are
listed in *Thionville-ACQ integration*, section Known limits:

- The memories are the kit's abstract macros with typical-only timing and
  assumed power, so every figure that rests on them is an estimate.
- The bench checks scan mode but not scan capture.
- A write of T1 or T2 during detection can mix their old and new bits
  (*Thionville-ACQ interface*, section Where requests meet), as in release 1.0.

H8 release 1.0
--------------

.. image:: ../runs/pictures/acq_top_h8_route.png
   :width: 600
   :alt: acq_top_h8 routed, eight H8 lanes in one row along the south edge, the
         top's memories and logic in the north strip

H8 is the same design at 8 hypotheses per cycle, the low end that the
specification accepts, with four 128x64 memories a lane, for products that can
wait twice as long for a search (31,744 clk_smp cycles, 26.5 us). Its levels
are ``acq_lane_h8`` and ``acq_top_h8``, and it reads its own ID, 0x54414338.
``h8/`` holds its patches, which make applies after release 1.1's to a copy
under ``build/h8`` (*Thionville-ACQ plan*, section Derivative H8). Its stages
run release 1.0's scripts with its names, except its lane floorplan and the
top's hold round after routing, so a change to a release script changes H8
too.

H8 release 1.0 is commit b0f7756, and it is released with one item open. Its
design, flow and sign-off configuration are those that run r15 built and
signed off at commit ed31f26, and b0f7756 adds the reset check's expected H8
ID. The released bench run ``track_late`` (N = 2) misses its two-sample
tracking bound at 8 (2.08 samples), because a two-pass search starts tracking
two symbols later behind a drifting pulse (*Thionville-ACQ plan*, section
Tracking at 8). The run stays in H8's bench and fails, and with it the
sign-off's bench, coverage, mutants and gatesim checks stand open in
``signoff/pending`` at both H8 levels. Run r15 therefore gave SIGNOFF OPEN for
``acq_lane_h8`` (24 checks passed) and ``acq_top_h8`` (24 passed, and its
levels check open on the lane), not SIGNOFF PASS. Under the release bars
(``make release-h8``) both levels fail on these items alone, with 25 checks
passed at each. Every own check and report of H8 passed except the reset
check, whose expected ID was release 1.1's. It was corrected in b0f7756 and
passes on the same build. H8 holds the two-sample bound under a drift of up to
0.174 samples a symbol at N = 2 and up to 0.204 at N = 1.

That job also closed the top's shift-mode hold at FF (-5.4 ps in run r13), now
+12.0 ps after a hold round on the routed top (``hold-top``), and flat timing,
which read those paths 15 ps kinder than the sign-off and now takes the top's
port references and timer settings. It gave H8 its own ID, a log of every name
that H8's stages map in release 1.0's scripts, and locked die-area goals. The
review table lists these as R20 to R24 with their covering runs
(*Thionville-ACQ design review*). H8's hold report is *H8 hold report*, its
views come from ``make h8-handoff``, and the integration notes have a section
on H8.

Figures of H8
~~~~~~~~~~~~~

The figures are from run r15, against the same targets as the releases.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``acq_lane_h8``
     - ``acq_top_h8``
     - Source
   * - Search of 992 hypotheses, 8 symbols
     - 31,744 clk_smp cycles at 8
     - 31,744
     - same
     - bench ``workload``
   * - Hypotheses per cycle
     - 8 to 16
     - 8
     - same
     - bench ``workload``
   * - Readout, tracking latency
     - 496 clk_half, 24 clk_smp cycles
     - 496, 17
     - same
     - bench ``workload``
   * - Tracking of a drifting pulse (``track_late``, N = 2)
     - 2 samples
     - 2.08, open
     - same
     - bench
   * - Setup, both modes, SS
     - 0 ps
     - +42.3 (func), +1,808 (shift)
     - +48.9 (func), +1,796 (shift)
     - sign-off
   * - Hold, both modes, SS, TT and FF
     - 0 ps
     - +9.4 (both modes, FF)
     - +12.0 (both modes, FF)
     - sign-off
   * - Flat timing, func / shift
     - 0 ps
     -
     - setup +32.6 / +1,753, hold +9.3 / +9.3 (FF)
     - ``make h8-flat-timing``
   * - Insertion, clk_smp
     - 300 ps in a lane, 280 ps to the latest lane pin, 595 ps in all
     - 162.4
     - 233.7 to the lane pins, 372.0 (top leaves), 382.9 (lane leaves)
     - ``make h8-report-clocks-*``
   * - Insertion, clk_half
     - 714 ps
     -
     - 377.4
     - ``make h8-report-clocks-*``
   * - Skew
     - 80 ps in a lane, 100 ps across the hierarchy
     - 58.5
     - 44.3, lane pins 8.0 apart (15)
     - ``make h8-report-clocks-*``
   * - clk_half capture flops ahead of the lanes' launch flops
     - 20 to 60 ps
     -
     - 27.3 to 40.3
     - ``make h8-report-clocks-*``
   * - Hold buffers and delay cells, share of cell area
     - 8% lane, 10% top
     - 4.23%
     - 5.17%
     - ``make h8-report-hold-*``
   * - SLVT share of cells
     - 32%
     - 3.80%
     - 3.75%
     - ``make h8-report-vt``
   * - Static IR drop
     - 1% lane, 2% top
     - 0.36%
     - 1.02%
     - sign-off (estimates)
   * - DRC, LVS
     - no error beyond a stock block's
     - pass, pass
     - pass, pass
     - sign-off
   * - Starting utilization
     - 56%
     - 56.0% at floorplan
     - 55.9% at floorplan, with the lanes as blocks
     - floorplan check
   * - Outline
     - about 3:1, goals 4,142 and 70,858 um2
     - 47.90 x 84.78 um, 4,061 um2
     - 456.2 x 152.3 um (3.00:1), 69,469 um2, channels 10.09 um
     - floorplan check, sign-off
   * - Cells
     - 13,000 a lane
     - 6,659
     - 14,304 own, 67,448 in all
     - sign-off

Open in H8
~~~~~~~~~~

- ``track_late`` (N = 2) misses the two-sample bound (2.08 samples), and with
  it the bench, coverage, mutants and gatesim checks of both H8 levels stand
  open in ``signoff/pending``.
- Coverage and mutants were measured with the ``track_late`` entry left out
  (lines 100% at both levels, branches 169 of 170 and 539 of 540, mutants 27 of
  30 at both), not by the sign-off with it in.
- As for the releases, the memories are the kit's abstract macros, so timing
  near them, power and IR drop are estimates, and scan capture is not
  simulated.

Speed grade G13
---------------

.. image:: ../runs/pictures/acq_top_g13_r21_route_cells.png
   :width: 600
   :alt: acq_top_g13 of G13 release 1.0 (run r21), routed, cells shown, eight G13 lanes along the south edge,
         each lane's capture and control stage in the strip above it, the top's
         logic and memories in the middle of the strip

G13 release 1.0 is commit 128b88e, made in run r21. It is release 1.1's design at 1.3 GHz,
for ADCs that sample at 1.3 GS/s, with ``clk_smp`` and every ``clk_adc`` at
769 ps and ``clk_half`` at 1538 ps. The hclk, the scan clock and every other
target of the specification stay as they are. A search takes the same 15,872
cycles, now 12.2 us. Its levels are ``acq_lane_g13`` and ``acq_top_g13``, it
reads its own ID, 0x54413133, and ``g13/`` holds its patches, which make
applies after release 1.1's to a copy under ``build/g13``. G13 runs with its
own constraints (``constraints/g13``) and settings (``flow/acq_lane_g13``,
``flow/acq_top_g13``), as *Thionville-ACQ plan*, section Speed grade G13,
describes.

The runs so far, each with its record in ``runs/``:

- Run r16 timed release 1.1's routed levels at G13's clocks before any G13
  work. The lane was at -35.9 ps (control to tracking), the top at -11.9 ps
  (ADC input), clk_half to clk_half at -5.0 ps, and the results at +57.1 ps.
- Run r17 was G13's first synthesis, with 8,943 lane cells and 14,622 top
  cells, and gave the outline of both levels. The die-area goals at 56% plus
  2% come to 6,109 and 99,144 um2.
- Run r18 took both levels to GDS through the whole sign-off and every own
  check. ``acq_lane_g13`` gave SIGNOFF PASS (27 checks). ``acq_top_g13`` gave
  SIGNOFF FAIL on slack alone (``scan_en`` -21.9 ps in functional mode), flat
  timing missed on the same paths, and the lane clock pins were spread 15.9 ps
  at FF (15 allowed).
- Run r19 rebuilt the top after two fixes in the routed round, setup repair at
  SS first and the lane pins' leaf buffers chosen on the routed wires.
  ``acq_top_g13`` gave SIGNOFF PASS (29 checks), and every own check and
  negative test of G13 passed on this build.

Both G13 levels were thus signed off on their first full pass, the lane in
run r18 and the top in run r19. A read of that pass then found five weak spots
(design review R28 to R32):

- Run r20 fixed three of them in the layout: the lane clock pins' leaf
  buffers are chosen by the largest spread over SS, TT and FF (12.8 ps before,
  8.6, 7.1 and 8.1 ps after), placement times the ADC inputs at the ADC clocks'
  arrival from the tree (placed +58.0 ps against +38.0 to +44.6 ps routed,
  where run r19 placed at -93.3 ps), and the routed round's hold margin comes
  from comparing the layout tool's hold with the sign-off's on G13's own
  levels (6 ps at the top, 3 ps in the lane).
- Run r21 made G13 release 1.0 from one clean checkout of commit 128b88e:
  ``make signoff-g13`` ran all 22 of its steps and passed them, both levels
  gave SIGNOFF PASS (28 and 29 checks) with the die-area goals now checked,
  and ``make release-g13`` passed both under the release bars. Its hold report
  is *G13 hold report*, and ``make g13-handoff`` writes its views.

The releases and H8 build as before: ``make -n`` of their 67 and 47 targets is
unchanged against commit b0f7756, and the scripts and sources that they read
are b0f7756's (run r21).

Figures of G13
~~~~~~~~~~~~~~

The figures are G13 release 1.0's, from run r21. The lane's are also run r18's, to the digit.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``acq_lane_g13``
     - ``acq_top_g13``
     - Source
   * - Search of 992 hypotheses, 8 symbols
     - 15,872 clk_smp cycles, 12,206 ns
     - 15,872
     - same, 12,205.6 ns
     - bench ``workload``, goals
   * - Hypotheses per cycle, readout, tracking latency
     - 16, 496 clk_half and 24 clk_smp cycles
     - 16, 496, 17
     - same
     - bench ``workload``
   * - Setup, SS
     - 0 ps
     - +14.7 (func), +1,831 (shift)
     - +38.5 (func), +1,805 (shift)
     - sign-off
   * - Hold, both modes, SS, TT and FF
     - 0 ps
     - +9.4 (func, FF)
     - +9.9 (FF)
     - sign-off
   * - Flat timing, func / shift
     - 0 ps
     -
     - setup +1.7 / +1,759.7 (SS), hold +9.6 / +9.6 (FF)
     - ``make g13-flat-timing``
   * - Insertion, clk_smp
     - 300 ps in a lane, 280 ps to the latest lane pin, 595 ps in all
     - 179.9
     - 270.9 to the latest lane pin, 426.6 (top leaves), 435.6 (lane leaves)
     - ``make g13-report-clocks-*``
   * - Insertion, clk_half
     - 714 ps
     -
     - 425.3
     - ``make g13-report-clocks-*``
   * - Skew
     - 80 ps in a lane, 100 ps across the hierarchy
     - 55.3
     - 62.7, lane pins 8.6 apart at SS, 7.1 at TT and 8.1 at FF (15)
     - ``make g13-report-clocks-*``
   * - Memory clock lead
     - 40 to 60 ps
     - 48.8 to 50.9
     -
     - ``make g13-report-clocks-*``
   * - Strip leaf groups ahead of the lanes' flops
     - capture 20 to 60 ps
     -
     - capture 27.2 to 39.6, flat capture 23.5 to 35.3 and control 37.2 to 52.4
     - ``make g13-report-clocks-*``, ``make g13-stream-control-g13``
   * - Hold buffers and delay cells, share of cell area
     - 8% lane, 10% top
     - 3.49%
     - 7.23%
     - ``make g13-report-hold-*``
   * - SLVT share of cells
     - 32%
     - 4.09%
     - 8.47%
     - ``make g13-report-vt``
   * - Static IR drop
     - 1% lane, 2% top
     - 0.66%
     - 1.79%
     - sign-off (estimates)
   * - Power at the workload
     - not limited
     - 75.9 mW
     - 630.9 mW
     - sign-off (estimates)
   * - DRC, LVS
     - no error beyond a stock block's
     - pass, pass
     - pass, pass
     - sign-off
   * - Starting utilization
     - 56%
     - 55.9% at floorplan
     - 56.0% at floorplan, with the lanes as blocks
     - floorplan check
   * - Outline
     - about 3:1, goals 6,109 and 99,144 um2
     - 58.37 x 102.60 um, 5,989 um2
     - 540.5 x 179.8 um (3.01:1), 97,200 um2, channels 10.17 um
     - floorplan check, sign-off
   * - Cells
     - 18,000 a lane, 26,000 at the top
     - 8,943
     - 14,622 own, 86,166 in all
     - synthesis (run r17)

Open in G13
~~~~~~~~~~~

- Flat timing reads ``scan_out[0]`` at +1.7 ps at SS in functional mode,
  where the sign-off reads +40.8 ps, because the flat check and the sign-off
  count the port's delay from different ``clk_smp`` registers (run r20). The
  flat check's choice of reference register is a weakness, not mended.
- The top's hold margin of 6 ps rests on run r19's measurement (5.54 ps), and
  run r21 measured 3.43 ps, so 4 ps would now do. The hold report can't tell
  readings of two different layouts apart other than by endpoint counts.
- ``make signoff`` of every grade from one clean checkout has not yet run.
- The releases' known limits hold for G13 too. The memories are abstract
  macros, so timing near them, power and IR drop are estimates, and scan
  capture is not simulated.
