r25: release 1.4 and G13 release 1.3, the top's clock tree
==========================================================

Release 1.3's and G13 release 1.2's tops missed the plan's budget from the
clk_smp port to the latest lane clock pin at SS (289.5 and 300.5 ps against 280
in run r24), so their clock tree reports failed. This run laid out and signed
off release 1.4 and G13 release 1.3, which are those two grades with the top
tree of ``flow/mend3/top_cts.tcl`` (``mk/mend3.mk``), in one clean clone at
03d3543 with an empty ``build/`` and ``../shared`` beside it, at the grades'
pinned thread counts (release 1.4 at 4, G13 release 1.3 at 8). The clone was
not brought forward while the command ran, and no stage was rebuilt after it.

::

  make -j 2 signoff-mend3 RUN=r25      2026-12-23 05:20 to 08:51 UTC, exit 0
  make release-mend3 SIGNOFF_JOBS=14   2026-12-23 08:53 UTC on, the same clone, exit 0 (section Release bars)

The first command built both grades side by side, each in a serial make, and
then ran each grade's whole sign-off with ``--record`` and its own checks, one
grade after the other. The sign-off ran at the grades' own thread counts, 4 and
8, and a CI run shared the machine from 05:33 to 05:47, so its times are longer
than run r24's.

Cause
-----

The tree builder sizes the leaves by a slew aim (37.5 ps at the registers) that
it eases only where rows lack room. On release 1.2's placement it gave leaves
of about 50 registers and 11 levels (216 buffers); on release 1.3's about 23
registers and 16 levels (367 buffers), and on G13 release 1.2's 15 levels (549
buffers). The lane pins are balanced against the deepest top leaves, so they
followed: the path to lane 3's pin in release 1.3 had six tree buffers after
the clock mux root, against four in release 1.2. Nothing in the flows changed
between the grades; the RTL change of release 1.3 moved the placement.

Attempts
--------

All on release 1.3's and G13 release 1.2's placed tops (their ``2_place.odb``
of run r24), judged after the tree with the project's clock tree report and
then on full builds to the routed hold round.

1. Leaves of a set size. With ``-sink_clustering_size 48`` and 40 the tree had
   12 levels (269 and 264 buffers); a larger slew aim (``-max_slew 50``) gave
   12 levels too, with the lane pins no earlier than at 40 sinks. With larger
   clusters the builder put two neighbouring lanes on
   one leaf, which the released lane pin step refuses, so each shared leaf gets
   a copy for one of its lanes. The full build at 40 met the budget (251.1 ps)
   but failed the same report's capture lead: lane 0's capture flops led its
   launch by 12.1 ps against the 20 that the plan asks. The lanes now came out
   level with the top's leaves, where release 1.3's had been about 20 ps later,
   which had lifted its leads to 22 to 52 ps.
2. Lane pins evened out. Rounds of the lane pin rule, each against the latest
   pin of the round before, brought the pins within 4 ps of each other, but the
   least lead at the tree was still 17.4 ps: the leads sat at the tree's own
   share of the 30 ps asked. Asking 36 ps of the capture group instead rebuilt
   the tree with the latest lane pin at 316.2 ps, past the budget.
3. Lane pins set by their lead. Each lane's own leaf steps down in drive until
   its latest capture flop leads its launch by the 30 ps asked, measured as the
   clock tree report measures it, with the lane's launch offset from that
   report on the routed lane (156.6 ps in release 1.4, 153.1 ps in G13 release
   1.3), and no pin more than 20 ps past the latest one as built. Release 1.4:
   267.5 ps, leads 30.6 to 46.5 ps. This is the tree of this run.

G13 release 1.3's first full build with the third tree met the budget
(239.5 ps) but its scan outputs read +2.6 ps of setup at SS in the layout
tool: leaves of 40 had put the chains' last latches, which drive the scan
outputs in half a period, on the leaves of the other clk_smp registers, as late
as the latest of them, where G13 release 1.2 had given each its own leaf. They
now take their clock from the net above their leaf; the rebuilt top read
+26.7 ps there, and the sign-off +67.8 ps.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of its whole sign-off (``--record``)
   * - ``acq_lane_r14``
     - SIGNOFF PASS, 28 checks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - ``acq_top_r14``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``acq_lane_g13_r13``
     - SIGNOFF PASS, 28 checks
   * - ``acq_top_g13_r13``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, faults, record

::

  r14: 25 passed, failed: none
  g13r13: 26 passed, failed: none
  mend3: failed: none

Worst setup paths at SS in functional mode, from the sign-off:

::

  acq_top_r14      slack max setup         +28.5  u_clocks/time_low[13]$_SDFF_PP0_/SI  from u_lane7/scan_out[3]
  acq_top_r14      slack max setup         +60.2  u_clocks/time_low[10]$_SDFF_PP0_/SI  from u_lane7/scan_out[2]
  acq_top_g13_r13  slack max output setup  +67.8  scan_out[4]                          from scan_lockup_4_8/Q
  acq_top_g13_r13  slack max output setup  +68.2  scan_out[3]                          from scan_lockup_3_6/Q

Clock tree report of release 1.4's top at SS (``build/r14/acq_top/reports/clock_tree_SS.rpt``):

::

  ok   clk_smp to the latest lane pin          267.5  (at most 280)
  ok   spread of the lane clock pins            10.7  (at most 15)
  ok   clk_smp insertion, top leaves           423.4  (at most 595)
  ok   clk_half insertion, top leaves          427.3  (at most 714)
  ok   clk_smp insertion, lane leaves          442.9  (at most 595)
  ok   skew across the hierarchy                56.7  (at most 100)
  ok   capture lead, least                      30.6  (at least 20)
  ok   capture lead, most                       46.5  (at most 60)
  clock tree report PASS

and of G13 release 1.3's:

::

  ok   clk_smp to the latest lane pin          238.6  (at most 280)
  ok   spread of the lane clock pins             9.7  (at most 15)
  ok   clk_smp insertion, lane leaves          408.0  (at most 595)
  ok   skew across the hierarchy                74.8  (at most 100)
  ok   capture lead, least                      37.8  (at least 20)
  ok   capture lead, most                       51.8  (at most 60)
  clock tree report PASS

Both pass at TT and FF too (release 1.4: 200.4 and 165.2 ps to the latest
lane pin, spread 7.8 and 8.1 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r24)
     - Release 1.4 (r25)
     - G13 release 1.2 (r24)
     - G13 release 1.3 (r25)
   * - clk_smp port to the latest lane pin, SS (ps, plan 280)
     - 289.5
     - 267.5
     - 300.5
     - 238.6
   * - Spread of the lane pins, SS (ps, plan 15)
     - 12.9
     - 10.7
     - 8.7
     - 9.7
   * - Capture lead, SS (ps, plan 20 to 60)
     - 22.1 to 52.3
     - 30.6 to 46.5
     - 22.6 to 42.2
     - 37.8 to 51.8
   * - clk_smp insertion to the lane leaves, SS (ps, 595)
     - 464.8
     - 442.9
     - 469.9
     - 408.0
   * - Top clock tree: clk_smp buffers, levels
     - 367, 16
     - 264, 12
     - 549, 15
     - 261, 11
   * - Setup slack SS, lane / top (ps)
     - +43.5 / +8.2
     - +43.5 / +28.5
     - +18.1 / +23.3
     - +18.1 / +67.8
   * - Hold slack, worst (ps)
     - +9.4 / +9.8
     - +9.4 / +10.1
     - +9.3 / +10.2
     - +9.3 / +10.0
   * - Flat timing, setup SS / hold FF (ps)
     - +8.8 / +9.5
     - +33.3 / +9.5
     - +10.6 / +9.2
     - +14.2 / +9.2
   * - Top cell area (um2)
     - 3,960
     - 3,912
     - 4,015
     - 3,874
   * - Read clearance from the rewrite, SS (ps)
     - 735.8
     - 735.8
     - 648.9
     - 648.9

The lanes are built by the same stages as their predecessors' and came out
with the same figures. The tops' dies are unchanged (97,491.8 um2).

Mutants
-------

The mutant checks passed at every level, with the same survivors as release
1.3 and G13 release 1.2: in the lanes ``lane_prefix_add.sv:41``,
``lane_accum.sv:71``, ``lane_accum.sv:143`` and, in the control draw,
``lane_track.sv:247``; in the tops ``top_loop.sv:88``, ``acq_reset_sync.sv:12``
(``u_lane3.u_adc_reset.stage2``), ``lane_track.sv:247`` and, in the control
draw, ``lane_track.sv:233`` and ``lane_stream.sv:66``. None got a test in this
run, which the issue limits to the clock tree.

Released grades
---------------

``make -n`` of 302 targets of the released grades (releases 1.0 to 1.3, H8
1.0 to 1.2, G13 1.0 to 1.2, their sign-off steps and CI steps) is identical
between c7cde53 and 03d3543, in clean clones.

CI
--

A clean checkout of 03d3543 with an empty home folder passed 70 of 70 steps in
13 min 48 s, beside this run's layout.

Release bars
------------

``make release-mend3`` ran both grades' levels under the sign-off's release
bars in the same clone, after the first command, with no stage rebuilt:

::

  SIGNOFF PASS acq_lane_r14: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS acq_top_r14: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS acq_lane_g13_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS acq_top_g13_r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A clean checkout of 62048fd, this record's first commit, passed CI's 70 of 70
steps in 15 min 17 s, beside the release bars.
