r24: release 1.3, H8 release 1.2 and G13 release 1.2
====================================================

This run laid out and signed off the three grades that carry the slip check's
falling-edge rule (``mend2/``), in one clean clone of the repository with an
empty ``build/`` and ``../shared`` beside it, at the thread counts that the
grades pin (release 1.3 at 4, the others at 8):

::

  make -j 3 signoff-mend2 RUN=r24 SIGNOFF_JOBS=14     2026-12-22 22:37 to 2026-12-23 01:26 UTC, exit 2
  make build-g13r12                                  2026-12-22 22:52 to 23:01 UTC, beside it

The first command built the three grades side by side, each in a serial make,
and then ran each grade's whole sign-off with ``--record`` and its own checks,
one grade after another. The clone started at d95e611 and was brought forward
by ``git pull`` (fast-forward) while the command ran. The testbench patches
(5180710) came in before any sign-off step ran. G13 release 1.2's lane round and
top placement were mended in f3914f2 and 5695d0b, after the first build of G13
had shown the two misses below; the second command rebuilt G13 release 1.2's
stages whose inputs had changed, and G13's sign-off, which ran last, read that
build. Release 1.3's and H8 release 1.2's layouts come from scripts that those
commits do not touch.

An attempt before this one, at 0680aec, was stopped after five minutes: under
``make -j 3`` each grade's top was synthesized before its lane's abstract had
written the view that the top's synthesis reads (fixed in d95e611, each grade's
build is a serial make).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of its whole sign-off (``--record``)
     - Time
   * - ``acq_lane_r13``
     - SIGNOFF PASS, 28 checks; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - 9 min
   * - ``acq_top_r13``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, faults, record
     - 22 min
   * - ``acq_lane_h8_r12``
     - SIGNOFF OPEN, 24 checks passed; open: bench, coverage, mutants, gatesim (H8's ``track_late``, pending)
     - 7 min
   * - ``acq_top_h8_r12``
     - SIGNOFF OPEN, 24 checks passed; open: bench, coverage, mutants, gatesim (``track_late``, pending) and levels (its lane is open)
     - 17 min
   * - ``acq_lane_g13_r12``
     - SIGNOFF PASS, 28 checks
     - 8 min
   * - ``acq_top_g13_r12``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, faults, record
     - 26 min

::

  r13: 24 passed, failed: report-clocks-top-all
  h8r12: 25 passed, failed: none
  g13r12: 24 passed, failed: check-scan report-clocks-top-all

The bench of every level ran ``ebuf_drift_nudge`` (entry
``ebuf+ebuf_drift+ebuf_drift_nudge``). From release 1.3's top:

::

  early edges at random after a drift across the falling edge: 41 of 200 edges early, at most 4 in a row
  early edges at random after a drift across the falling edge: irq at clk_smp edge 9 after the missing ADC edge
  40 early edges after a drift across the falling edge: irq at clk_smp edge 9 after the missing ADC edge
  40 early edges after a drift across the falling edge, extra edge: irq at clk_smp edge 11 after the extra ADC edge

On release 1.2, H8 release 1.1 and G13 release 1.1 the same run fails at both
levels with 9 misses each, ``EBUF_ERROR is 0x10 (16), expected 0x0`` after the
moves of the rising-edge copy among them.

G13 release 1.2: two misses of the first build
------------------------------------------------

The first build of G13 release 1.2 (d95e611) showed two misses in the layout
tool's own checks, before any sign-off read it:

- The lane's routed hold round at FF pads endpoints that meet hold narrowly
  (``RSZ-9495``, 78 endpoints), and it swapped ctl_align's input buffer, which
  drives 9.6 fF of wire, for an HB1xp67: 224 ps of slew and
  ``u_ctrl/align`` -37.9 ps at SS, which the round, with FF alone loaded, did
  not see. Fix (f3914f2): the round's repairs keep the port buffers' cells
  (``flow/mend2/g13_lane_round.tcl``). Rerun on the same routed lane: setup at
  SS +12.2 ps, hold at FF +9.2 ps in both modes.
- In the top, the new start of each chain (81a97ec) brought chains 2 and 3 from
  258 and 236 um to about 120 um of link, but scan_out[0], [1], [6] and [7]
  read -13.7 to -15.1 ps at SS. Those chains end on clk_half flops, and their
  last lockup latch was clocked behind the clk_half gate, some 30 ps after
  clk_smp's latches, in a half-period path to a port timed against clk_smp's
  mean arrival; the chains that end on clk_smp read +14.6 ps. Fix (5695d0b):
  the last latch of every chain is clocked by clk_smp. The rebuilt top reads
  +10.6 ps at its worst in the layout tool (``scan_lockup_0_1/D``).

In the sign-off of the rebuilt top the old link is gone. Its worst paths are
the last latches of chains 0 and 1 and the scan outputs behind them:

::

  slack max latch setup   +23.3  scan_lockup_0_1/D   from u_capture/ctl_code[2]
  slack max latch setup   +31.5  scan_lockup_1_2/D   from u_capture/ctl_code[17]
  slack max output setup  +41.9  scan_out[0]         from scan_lockup_0_1/Q

The lane's worst setup path at SS is ``ctl_symbols_m1[4]`` into
``u_ctrl/symbols_m1_q[4]``, +18.1 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r23)
     - Release 1.3 (r24)
     - H8 release 1.1 (r23)
     - H8 release 1.2 (r24)
     - G13 release 1.1 (r23)
     - G13 release 1.2 (r24)
   * - Setup slack SS, lane / top (ps)
     - +28.7 / +73.0
     - +43.5 / +8.2
     - +24.1 / +52.5
     - +25.4 / +48.4
     - +19.6 / -23.1
     - +18.1 / +23.3
   * - Hold slack, worst (ps)
     - +9.4 / +9.6
     - +9.4 / +9.8
     - +9.5 / +12.2
     - +9.2 / +11.2
     - +9.0 / +10.0
     - +9.3 / +10.2
   * - Flat timing, setup SS / hold FF (ps)
     - +21.7 / +9.5
     - +8.8 / +9.5
     - +18.7 / +9.7
     - +20.8 / +9.0
     - -25.5 / +9.1
     - +10.6 / +9.2
   * - clk_smp port to the latest lane pin, SS (ps, plan 280)
     - 244.0
     - 289.5
     - 210.0
     - 209.4
     - 277.8
     - 300.5
   * - Die area, lane / top (um2)
     - 6,004.9 / 97,491.8
     - 6,004.9 / 97,491.8
     - 4,086.7 / 69,838.4
     - 4,086.7 / 69,838.4
     - 6,020.7 / 97,637.7
     - 6,004.9 / 97,491.8
   * - Read clearance from the rewrite, SS / FF (ps)
     - 724.5 / 776.3
     - 735.8 / 781.4
     - 723.4 / 776.4
     - 724.7 / 777.4
     - 639.6 / 703.5
     - 648.9 / 708.2

G13 release 1.2's lane lost one row (373 against 374), since its outline
follows the synthesized cell area and the slip check has three registers fewer.
The tops' trees of release 1.3 and G13 release 1.2 came out deeper than their
predecessors' (367 clock buffers and 16 levels against 216 and 11 in release
1.3; 549 and 15 against 307 and 13 in G13), which moves the lane pins later;
nothing in their flows changed, so this follows from the new placements.

Mutants
-------

The mutant checks passed where they ran (H8's stop on ``track_late``, as
before). Release 1.3's lane leaves three of 30 and one of 20:
``lane_prefix_add.sv:41`` and ``lane_accum.sv:71``, which every release's lane
leaves, and ``lane_accum.sv:143`` (``rst_n`` stuck at 1 in the reset of
``write_enable``), which the sample of this netlist drew for the first time;
the control draw's is ``lane_track.sv:247``. Release 1.3's top leaves three of
30 (``top_loop.sv:88``, ``acq_reset_sync.sv:12`` in ``u_lane3.u_adc_reset``,
``lane_track.sv:247``) and two of 20 (``lane_track.sv:233``,
``lane_stream.sv:66``). None lies in the slip check, and none got a test in
this run, which the issue limits to the slip rule. G13 release 1.2 draws the same survivors at both levels.

Own checks
----------

Each grade's own checks ran as ``mk/mend.mk``'s list has them (25 steps with
the two sign-offs, 26 for G13 with its stream check).

- H8 release 1.2: all passed.
- Release 1.3: all passed but the top's clock tree report, which misses the
  plan's 280 ps from the clk_smp port to the latest lane pin at SS (289.5 ps).
  The same report's insertion to the lane leaves, which the specification
  limits, reads 464.8 ps against 595.
- G13 release 1.2: the same clock tree report misses by more (300.5 ps), and
  the scan check failed on its chain tracer: timing repair had put a
  CKINVDCx16 in lane chain 2, which the tracer, knowing INV cells alone, read as
  a break after 142 flops, while the shift simulation passed all 8 chains. With
  CKINVDC counted as an inverter (ac30270) ``make g13r12-check-scan`` passed on
  the same build, lane and top.

::

  FAIL clk_smp to the latest lane pin          289.5  (at most 280)     release 1.3, SS
  FAIL clk_smp to the latest lane pin          300.5  (at most 280)     G13 release 1.2, SS
  flat func SS setup 8.8 tns 0.0 hold 30.9 tns 0.0                      release 1.3
  flat func SS setup 10.6 tns 0.0 hold 25.8 tns 0.0                     G13 release 1.2

Release bars
------------

``make release-mend2 SIGNOFF_JOBS=14`` ran after the sign-off in the same clone
(at ac30270), 2026-12-23 01:27 to 03:13 UTC, exit 2 on H8 release 1.2 alone:

.. list-table::
   :header-rows: 1

   * - Level
     - Under the release bars (``--release``)
   * - ``acq_lane_r13``
     - SIGNOFF PASS, 29 checks
   * - ``acq_top_r13``
     - SIGNOFF PASS, 30 checks
   * - ``acq_lane_h8_r12``
     - SIGNOFF FAIL, 25 checks passed; failed: bench, coverage, mutants, gatesim (the pending ``track_late`` items, which the bars do not accept)
   * - ``acq_top_h8_r12``
     - SIGNOFF FAIL, 25 checks passed; failed: bench, coverage, mutants, gatesim, levels
   * - ``acq_lane_g13_r12``
     - SIGNOFF PASS, 29 checks
   * - ``acq_top_g13_r12``
     - SIGNOFF PASS, 30 checks

CI
--

CI on a clean checkout of 7deac9b with an empty home folder passed 66 of 66
steps in 17 min 3 s, with the release bars' sign-off runs on the machine. The
13 new steps are the benches, reset checks and read margin checks of the three
grades.

::

  CI took 17 min 3 s
  66 passed, 0 failed

Released grades
---------------

The released grades build as before: in clean clones of 5fd8845 (the last
commit of run r23) and 5695d0b (this run's sign-off inputs), ``make -n``
printed the same commands for all 201 targets compared, the sign-off, release,
CI and own-check targets of releases 1.0 and 1.1, H8, G13, release 1.2, H8
release 1.1 and G13 release 1.1 among them. ``make signoff``, which now also
runs the new grades, was not compared. The scan tracer's fix (ac30270) changes
no command; it lets the scan check of every grade pass through CKINVDC
inverters.

Open
----

- Release 1.3's and G13 release 1.2's clock tree reports (the plan's budget to
  the latest lane pin), above. The exit status of the first command is theirs
  and the scan check's.
- Release 1.3's top meets setup by +8.2 ps, on the half-period scan link from
  lane 7 that G13 release 1.2's stitching shortens.
- H8's ``track_late``, pending at both levels as before.
- The mutant survivors above, which have no test.

Pictures
--------

.. image:: pictures/acq_top_r13_r24_route_cells.png
   :width: 600
   :alt: acq_top of release 1.3, routed, cells shown

.. image:: pictures/acq_top_g13_r24_route_cells.png
   :width: 600
   :alt: acq_top_g13 of G13 release 1.2, routed, cells shown

.. image:: pictures/acq_top_h8_r24_route_cells.png
   :width: 600
   :alt: acq_top_h8 of H8 release 1.2, routed, cells shown

.. image:: pictures/acq_lane_r13_r24_route.png
   :width: 600
   :alt: acq_lane of release 1.3, routed
