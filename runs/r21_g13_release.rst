r21: G13 release 1.0
====================

G13 release 1.0 is commit 128b88e. This run made it, on one clean checkout of
that commit with an empty ``build/``, at ``THREADS=4`` and ``SIGNOFF_JOBS=10``,
in two commands:

::

  make signoff-g13 THREADS=4 SIGNOFF_JOBS=10 RUN=r21    2026-12-21 23:46 to 2026-12-22 01:10 UTC, 83 min, exit 0
  make release-g13 THREADS=4 SIGNOFF_JOBS=10            2026-12-22 01:10 to 01:56 UTC, 45 min, exit 0

The first built both G13 levels from the sources to GDS through their routed
rounds, ran the whole sign-off of each with ``--record``, and then every own
check, report and negative test of G13. The second ran both levels under the
sign-off's release bars, which also compare each level's figures with those
that the first wrote to ``runs/signoff.csv``.

The commit carries the fixes of run r20 (lane clock pins chosen over three
corners, placement at the ADC clocks' arrival, the hold margin from G13's own
levels) and G13's hold report, hand-off views and release target. The layout is
run r20's: the top's placement and routing summaries and its parasitics after
the round are byte for byte those of run r20, and the lane's are those of
run r18.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff-g13`` (``--record``)
     - ``make release-g13`` (``--release``)
   * - ``acq_lane_g13``
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record (18 figures written)
     - SIGNOFF PASS, 29 checks passed (``record``: 20 of 20 figures
       within 2%); not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``acq_top_g13``
     - SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
       rebuilt, faults, record (20 figures written)
     - SIGNOFF PASS, 30 checks passed (``record``: 22 of 22 figures
       within 2%); not applicable: frozen, antenna, rebuilt, faults

The ``goals`` check now holds both dies against the locked goals (6,109 and
99,144 um2), which runs r18 and r19 could not do. The lane passed 28 checks
where run r18 passed 27 for that reason.

::

  g13: 22 passed, failed: none

Figures written to ``runs/signoff.csv``
---------------------------------------

The lane's 18 figures are those of run r18, to the digit. The top's changed
against run r19 in five:

.. list-table::
   :header-rows: 1

   * - ``acq_top_g13``
     - Run r19
     - Run r21
   * - ``setup_slack_ns``
     - 0.035133
     - 0.038451
   * - ``hold_slack_ns``
     - 0.009167
     - 0.009919
   * - ``cell_area_um2``
     - 3974.6
     - 3981.27
   * - ``power_mw``
     - 630.994
     - 630.925
   * - ``wire_length_um``
     - 307877
     - 309390

The others, among them the bench's cycles (15,872 search, 496 readout, 17
tracking), ``search_time_ns`` 12205.6, ``die_area_um2`` 97199.9 and
``synth_cells`` 14622, are unchanged. The sign-off also read IR drop 0.66% and
1.79%, 75.9 and 630.9 mW, and no DRC error at either level.

Own checks
----------

Every own check passed, from the log of ``make signoff-g13``:

::

  ok   utilization 55.9% (cells 1284 um2, macros and blocks 1873 um2, core 5646 um2)
  ok   outline 540.5 x 179.8 um (3.01:1)
  ok   utilization 56.0% (cells 2675 um2, macros and blocks 50874 um2, core 95649 um2)
  ok   channels between lanes: widest 10.17 um
  ok   scan: 4793 flops on 8 chains with lockup latches; off the chains 6 flops with an asynchronous reset, 0 falling-edge flops and 0 making a clock
  scan lane: PASS
  scan top: PASS
  reset both: PASS (0 s)
  flat func SS setup 1.7 tns 0.0 hold 30.7 tns 0.0
  flat func FF setup 46.6 tns 0.0 hold 9.6 tns 0.0
  flat shift SS setup 1759.7 tns 0.0 hold 30.7 tns 0.0
  flat shift FF setup 1823.6 tns 0.0 hold 9.6 tns 0.0
  ok   clk_smp to the latest lane pin          270.9  (at most 280)
  ok   spread of the lane clock pins             8.6  (at most 15)
  ok   skew across the hierarchy                62.7  (at most 100)
  ok   capture lead, least                      27.2  (at least 20)
  ok   capture lead, most                       39.6  (at most 60)
  ok   spread of the lane clock pins             7.1  (at most 15)     [TT]
  ok   spread of the lane clock pins             8.1  (at most 15)     [FF]
  ok   hold share 3.49%, under 8.0%
  ok   hold share 7.23%, under 10.0%
  ok   SLVT share 4.09% of cells, at most 32.0%
  ok   SLVT share 8.47% of cells, at most 32.0%
  hold report: doc/hold_report_g13.rst written from run r21
  check handoff: PASS
  group capture lead min 23.5 max 35.3 over 1042 paths                  [flat, SS]
  group control lead min 37.2 max 52.4 over 824 paths                   [flat, SS]

The stream and control bits of every lane had at least +118.8 ps of setup at
SS and +34.7 ps of hold at FF in the flat netlist. The negative tests caught
all 45 of their cases: the floorplan checks 5, the clock and hold reports 9,
flat timing 5, the hold report 14 (7 of them on the margin's basis) and the
hand-off views 12.

The G13 hold report (``doc/hold_report_g13.rst``, from this run) compares
the layout tool's hold with the sign-off's at FF endpoint by endpoint. Below
20 ps the tool read at most 2.28 ps more than the sign-off in the lane and
3.43 ps at the top, so the margins in use, 3 and 6 ps, cover both. The top's
margin of 6 ps rests on run r19's 5.54 ps and would be 4 ps on this run's
measurement. The report cannot tell readings of two different layouts apart,
other than by their endpoint counts, so it relies on ``make signoff-g13``
running the sign-off before it. Its header names ``scripts/hold_report_doc.py``,
the releases' generator, which G13's generator calls unchanged.

Pictures
--------

.. image:: pictures/acq_top_g13_r21_route_cells.png
   :width: 700
   :alt: acq_top_g13 of G13 release 1.0, routed, cells shown

.. image:: pictures/acq_top_g13_r21_route.png
   :width: 700
   :alt: acq_top_g13 of G13 release 1.0, routed wires

.. image:: pictures/acq_top_g13_r21_place_cells.png
   :width: 700
   :alt: acq_top_g13 of G13 release 1.0, placed cells

The lane's pictures from this run are byte for byte those of run r18,
``pictures/acq_lane_g13_route.png`` and
``pictures/acq_lane_g13_place_cells.png``.

The releases still build
------------------------

``make -n`` of every target of the releases and of H8, in a clean clone of
b0f7756 and one of 128b88e, printed the same commands:

::

  make -n release: 67 of 67 targets print the same commands; differ: none
  make -n h8: 47 of 47 targets print the same commands; differ: none

A first comparison, on commit 04e404a, found the releases' ``hold-report`` and
``check-hold-report-negative`` different in one line: make's own message for a
missing prerequisite named line 46 of ``mk/hold_report.mk`` for 43, because
three lines of variables had gone in above the rule. They moved to the end of
the file (commit 128b88e), and the release run was started again on that
commit.

Between b0f7756 and 128b88e, the files that the releases' and H8's builds read
and that differ are ``Makefile`` and ``mk/ci.mk`` (as in run r19),
``mk/handoff.mk`` and ``mk/hold_report.mk``, where the lane's routed database
and parasitics are now ``LANE_ROUTED_DB`` and ``LANE_ROUTED_SPEF`` and the hold
report's generator and negative script are variables, all with the names that
were there before as their defaults, and ``runs/signoff.csv``, where only G13's
rows changed. ``git diff b0f7756 128b88e`` is empty over ``rtl``, ``eco``,
``h8``, ``tb``, ``models``, ``tests`` (``tests/reports/hold_doc_negative_g13.sh``
is new), every constraint, flow, design description, sign-off configuration and
limit of the releases and H8, and every script that b0f7756 had, among them
``scripts/hold_report_doc.py``. G13's hold report runs its own generator,
``scripts/hold_report_doc_g13.py``, which adds the margin's section to the
releases' document.

CI
--

``.ci/run`` on a clean checkout of 128b88e with an empty home passed 40 of 40
steps in 11 min 28 s, while this run's layout shared the machine, and on a
clean checkout of 24c4faf (this record's documents) in 8 min 5 s with the
machine otherwise idle.

Not run
-------

``make signoff`` of every grade from one clean checkout of one commit, which
would take about four and a half hours on top of this run, did not fit in the
session and is left for a later one. Releases 1.0 and 1.1 were last rebuilt
whole in run r15 and H8 in run r15.
