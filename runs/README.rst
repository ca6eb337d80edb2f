Runs
====

Each row is one run of the flow that decided something. The records beside this
table give the cause, the fix and report lines. Slacks are in ps at SS with 5%
OCV and the specification's uncertainty, worst over the clocks of the level;
"target" is 5% of the clock's period. Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`__
     - both
     - synthesis
     - +0.006 (estimate)
     - 0 (estimate)
     - not timed
     - not routed
     - not run
     - lane 1,129, top see record
   * - `r02 <r02_placement.rst>`__
     - acq_lane
     - placement
     - -170.7
     - -1,022.6
     - -6.4
     - not routed
     - not run
     - 1,357
   * - `r02 <r02_placement.rst>`__
     - acq_top
     - placement
     - -163.4
     - -1,021.8
     - +21.3
     - not routed
     - not run
     - 3,349
   * - `r03 <r03_scan_inputs.rst>`__
     - acq_lane
     - placement
     - +28.4
     - 0
     - -1.8
     - not routed
     - not run
     - 1,354
   * - `r03 <r03_scan_inputs.rst>`__
     - acq_top
     - placement
     - -20.4
     - -40.5
     - +20.3
     - not routed
     - not run
     - 3,417

   * - `r04 <r04_final_rtl_placement.rst>`__
     - acq_lane
     - placement
     - +18.9
     - 0
     - -3.8
     - not routed
     - not run
     - 1,355
   * - `r04 <r04_final_rtl_placement.rst>`__
     - acq_top
     - placement
     - -26.5
     - -53.3
     - +22.2
     - not routed
     - not run
     - 3,337
   * - `r05 <r05_first_routing.rst>`__
     - acq_lane
     - sign-off
     - +20.9
     - 0
     - -48.5 (shift)
     - 0
     - 0
     - 1,431
   * - `r05 <r05_first_routing.rst>`__
     - acq_top
     - routed
     - -4.3
     - -4.3
     - +7.1 (func, estimate)
     - 0
     - 0
     - 3,643
   * - `r06 <r06_one_shift_root.rst>`__
     - acq_lane
     - sign-off
     - 0 (latch)
     - 0
     - +6.9
     - 0
     - 0
     - 1,442
   * - `r06 <r06_one_shift_root.rst>`__
     - acq_top
     - routed
     - +4.5 (estimate)
     - 0
     - +7.3 (func, estimate)
     - 0
     - 0
     - 3,628
   * - `r07 <r07_lane_signoff.rst>`__
     - acq_lane
     - sign-off, PASS
     - +27.2
     - 0
     - +8.1
     - 0
     - 0
     - 1,424
   * - `r07 <r07_lane_signoff.rst>`__
     - acq_top
     - sign-off, FAIL
     - +9.2
     - 0
     - +7.1
     - 0
     - 0
     - 3,691
   * - `r08 <r08_both_levels.rst>`__
     - acq_lane
     - sign-off, PASS
     - +25.8
     - 0
     - +3.8
     - 0
     - 0
     - 1,423
   * - `r08 <r08_both_levels.rst>`__
     - acq_top
     - sign-off, FAIL (ir)
     - +9.0
     - 0
     - +7.3
     - 0
     - 0
     - 3,641
   * - `r09 <r09_outline_and_grid.rst>`__
     - acq_lane
     - sign-off, FAIL (record)
     - +25.8
     - 0
     - +7.1
     - 0
     - 0
     - 1,410
   * - `r09 <r09_outline_and_grid.rst>`__
     - acq_top
     - sign-off, FAIL (levels)
     - +45.7
     - 0
     - +7.3
     - 0
     - 0
     - 3,846
   * - `r10 <r10_release.rst>`__
     - acq_lane
     - sign-off, PASS
     - +35.0
     - 0
     - +9.6
     - 0
     - 0
     - 1,416
   * - `r10 <r10_release.rst>`__
     - acq_top
     - sign-off, PASS
     - +52.2
     - 0
     - +6.1
     - 0
     - 0
     - 3,864
   * - `r12 <r12_release_1_1.rst>`__
     - acq_lane
     - sign-off, PASS
     - +35.0
     - 0
     - +9.6
     - 0
     - 0
     - 1,416
   * - `r12 <r12_release_1_1.rst>`__
     - acq_top, release 1.0
     - sign-off, PASS
     - +52.2
     - 0
     - +6.1
     - 0
     - 0
     - 3,864
   * - `r12 <r12_release_1_1.rst>`__
     - acq_top, release 1.1 (ECO)
     - sign-off, PASS
     - +52.2
     - 0
     - +6.5
     - not reported by the incremental route
     - 0
     - 3,909
   * - `r13 <r13_h8_first_pass.rst>`__
     - acq_lane_h8, first routing
     - detailed route, not converged
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 682
     - not reported
   * - `r13 <r13_h8_first_pass.rst>`__
     - acq_lane_h8
     - sign-off, PASS
     - +42.3
     - 0
     - +9.4
     - 0
     - 0
     - 1,097
   * - `r13 <r13_h8_first_pass.rst>`__
     - acq_top_h8
     - sign-off, FAIL (hold in shift mode; a crossing, since listed)
     - +46.8
     - 0
     - -5.4
     - 0
     - 0
     - 3,792
   * - `r14 <r14_h8_clean_checkout.rst>`__
     - acq_lane_h8
     - sign-off, PASS
     - +42.3
     - 0
     - +9.4
     - 0
     - 0
     - 1,097
   * - `r14 <r14_h8_clean_checkout.rst>`__
     - acq_top_h8
     - sign-off, OPEN (hold in shift mode)
     - +46.8
     - 0
     - -5.4
     - 0
     - 0
     - 3,792
   * - `r15 <r15_h8_release.rst>`__
     - acq_lane, acq_top, acq_top_eco
     - sign-off, PASS (rebuilt from a clean checkout, as r12)
     - as r12
     - 0
     - as r12
     - 0
     - 0
     - as r12
   * - `r15 <r15_h8_release.rst>`__
     - acq_lane_h8
     - sign-off, OPEN (track_late at N = 2)
     - +42.3
     - 0
     - +9.4
     - 0
     - 0
     - 1,097
   * - `r15 <r15_h8_release.rst>`__
     - acq_top_h8
     - sign-off, OPEN (track_late at N = 2), after the hold round
     - +48.9
     - 0
     - +12.0
     - 0
     - 0
     - 3,857
   * - `r16 <r16_g13_deficit.rst>`__
     - release 1.1 at G13's clocks
     - timing only, release 1.1's routed levels and flat netlist
     - -35.9 (lane), -11.9 (top), -35.9 (flat)
     - -534.2 (lane), -120.6 (top)
     - +8.3 (flat, FF)
     - as r15
     - as r15
     - as r15
   * - `r17 <r17_g13_synthesis.rst>`__
     - both G13 levels
     - synthesis and outline
     - -19.2 (lane), -111.6 (top), estimates
     - estimate
     - not timed
     - not routed
     - not run
     - 1,284 lane, 2,675 top (after scan)
   * - `r18 <r18_g13_first_pass.rst>`__
     - acq_lane_g13
     - sign-off, PASS
     - +14.7
     - 0
     - +9.4
     - 0
     - 0
     - 1,426
   * - `r18 <r18_g13_first_pass.rst>`__
     - acq_top_g13
     - sign-off, FAIL (slack, scan_en), after the routed round
     - -21.9
     - -37.4
     - +9.2
     - 0
     - 0
     - 3,975
   * - `r19 <r19_g13_routed_round.rst>`__
     - acq_top_g13
     - sign-off, PASS, after the routed round's lane pin and setup steps
     - +35.1
     - 0
     - +9.2
     - 0
     - 0
     - 3,975
   * - `r20 <r20_g13_read_fixes.rst>`__
     - acq_top_g13
     - routed round, lane pins over three corners, placement at the ADC clocks' arrival, margin 6 ps; sign-off slack, clocks and electrical only
     - +38.5
     - 0
     - +9.9
     - 0
     - 0
     - 3,981
   * - `r21 <r21_g13_release.rst>`__
     - acq_lane_g13
     - G13 release 1.0 from a clean checkout of 128b88e, SIGNOFF PASS and release bars
     - +14.7
     - 0
     - +9.4
     - 0
     - 0
     - 1,426
   * - `r21 <r21_g13_release.rst>`__
     - acq_top_g13
     - G13 release 1.0 from a clean checkout of 128b88e, SIGNOFF PASS and release bars
     - +38.5
     - 0
     - +9.9
     - 0
     - 0
     - 3,981
   * - `r22 <r22_mends_first_pass.rst>`__
     - acq_lane (release 1.2)
     - routed, first pass with the 200 ps pointer bound
     - see record
     - 0
     - -36.7 (shift)
     - 0
     - 0
     - see record
   * - `r23 <r23_mends_signoff.rst>`__
     - acq_lane_r12
     - release 1.2, SIGNOFF PASS
     - +28.7
     - 0
     - +9.4
     - 0
     - 0
     - 1,427
   * - `r23 <r23_mends_signoff.rst>`__
     - acq_top_r12
     - release 1.2, SIGNOFF PASS
     - +73.0
     - 0
     - +9.6
     - 0
     - 0
     - 3,832
   * - `r23 <r23_mends_signoff.rst>`__
     - acq_lane_h8_r11
     - H8 release 1.1, SIGNOFF OPEN (track_late)
     - +24.1
     - 0
     - +9.5
     - 0
     - 0
     - 1,103
   * - `r23 <r23_mends_signoff.rst>`__
     - acq_top_h8_r11
     - H8 release 1.1, SIGNOFF OPEN (track_late)
     - +52.5
     - 0
     - +12.2
     - 0
     - 0
     - 3,854
   * - `r23 <r23_mends_signoff.rst>`__
     - acq_lane_g13_r11
     - G13 release 1.1, SIGNOFF PASS
     - +19.6
     - 0
     - +9.0
     - 0
     - 0
     - 1,448
   * - `r23 <r23_mends_signoff.rst>`__
     - acq_top_g13_r11
     - G13 release 1.1, SIGNOFF OPEN (one scan link)
     - -23.1
     - -23.1
     - +10.0
     - 0
     - 0
     - 3,952
   * - `r24 <r24_slip_rule.rst>`__
     - acq_lane_r13
     - release 1.3, SIGNOFF PASS
     - +43.5
     - 0
     - +9.4
     - 0
     - 0
     - 1,429
   * - `r24 <r24_slip_rule.rst>`__
     - acq_top_r13
     - release 1.3, SIGNOFF PASS; own clock tree report fails, not signed off
     - +8.2
     - 0
     - +9.8
     - 0
     - 0
     - 3,960
   * - `r24 <r24_slip_rule.rst>`__
     - acq_lane_h8_r12
     - H8 release 1.2, SIGNOFF OPEN (track_late)
     - +25.4
     - 0
     - +9.2
     - 0
     - 0
     - 1,102
   * - `r24 <r24_slip_rule.rst>`__
     - acq_top_h8_r12
     - H8 release 1.2, SIGNOFF OPEN (track_late)
     - +48.4
     - 0
     - +11.2
     - 0
     - 0
     - 3,824
   * - `r24 <r24_slip_rule.rst>`__
     - acq_lane_g13_r12
     - G13 release 1.2, SIGNOFF PASS
     - +18.1
     - 0
     - +9.3
     - 0
     - 0
     - 1,436
   * - `r24 <r24_slip_rule.rst>`__
     - acq_top_g13_r12
     - G13 release 1.2, SIGNOFF PASS; own clock tree report fails, not signed off
     - +23.3
     - 0
     - +10.2
     - 0
     - 0
     - 4,015
   * - `r25 <r25_top_tree.rst>`__
     - acq_lane_r14
     - release 1.4, SIGNOFF PASS
     - +43.5
     - 0
     - +9.4
     - 0
     - 0
     - 1,429
   * - `r25 <r25_top_tree.rst>`__
     - acq_top_r14
     - release 1.4, SIGNOFF PASS
     - +28.5
     - 0
     - +10.1
     - 0
     - 0
     - 3,912
   * - `r25 <r25_top_tree.rst>`__
     - acq_lane_g13_r13
     - G13 release 1.3, SIGNOFF PASS
     - +18.1
     - 0
     - +9.3
     - 0
     - 0
     - 1,436
   * - `r25 <r25_top_tree.rst>`__
     - acq_top_g13_r13
     - G13 release 1.3, SIGNOFF PASS
     - +67.8
     - 0
     - +10.0
     - 0
     - 0
     - 3,874
   * - `r26 <r26_make_signoff.rst>`__
     - acq_lane
     - release 1.0, SIGNOFF PASS
     - +35.0
     - 0
     - +9.6
     - 0
     - 0
     - 1,416
   * - `r26 <r26_make_signoff.rst>`__
     - acq_top
     - release 1.0, SIGNOFF PASS
     - +52.2
     - 0
     - +6.1
     - 0
     - 0
     - 3,864
   * - `r26 <r26_make_signoff.rst>`__
     - acq_top_eco
     - release 1.1, SIGNOFF PASS
     - +52.2
     - 0
     - +6.5
     - 0
     - 0
     - 3,909
   * - `r26 <r26_make_signoff.rst>`__
     - acq_lane_g13
     - G13 release 1.0, SIGNOFF PASS
     - +14.7
     - 0
     - +9.4
     - 0
     - 0
     - 1,426
   * - `r26 <r26_make_signoff.rst>`__
     - acq_top_g13
     - G13 release 1.0, SIGNOFF PASS
     - +38.5
     - 0
     - +9.9
     - 0
     - 0
     - 3,981
   * - `r26 <r26_make_signoff.rst>`__
     - acq_lane_h8
     - H8 release 1.0, SIGNOFF OPEN
     - +42.3
     - 0
     - +9.4
     - 0
     - 0
     - 1,097
   * - `r26 <r26_make_signoff.rst>`__
     - acq_top_h8
     - H8 release 1.0, SIGNOFF OPEN
     - +48.9
     - 0
     - +12.0
     - 0
     - 0
     - 3,857
   * - `r26 <r26_make_signoff.rst>`__
     - acq_lane_r12
     - release 1.2, SIGNOFF PASS
     - +28.7
     - 0
     - +9.4
     - 0
     - 0
     - 1,427
   * - `r26 <r26_make_signoff.rst>`__
     - acq_top_r12
     - release 1.2, SIGNOFF PASS
     - +73.0
     - 0
     - +9.6
     - 0
     - 0
     - 3,832
   * - `r27 <r27_listed_misses.rst>`__
     - acq_lane_r13
     - release 1.3, SIGNOFF PASS
     - +43.5
     - 0
     - +9.4
     - 0
     - 0
     - 1,429
   * - `r27 <r27_listed_misses.rst>`__
     - acq_top_r13
     - release 1.3, SIGNOFF PASS; clock tree report open (listed)
     - +8.2
     - 0
     - +9.8
     - 0
     - 0
     - 3,960
   * - `r27 <r27_listed_misses.rst>`__
     - acq_lane_g13_r12
     - G13 release 1.2, SIGNOFF PASS
     - +18.1
     - 0
     - +9.3
     - 0
     - 0
     - 1,436
   * - `r27 <r27_listed_misses.rst>`__
     - acq_top_g13_r12
     - G13 release 1.2, SIGNOFF PASS; clock tree report open (listed)
     - +23.3
     - 0
     - +10.2
     - 0
     - 0
     - 4,015

Up to r04, hold is with ideal clocks before the clock tree. From r05 the slacks
are those of the sign-off where a level had one, and otherwise of the flow's
own extraction or estimate, as marked. Overflow is the global router's, and DRC
counts the markers that the detailed router left.
