# Thionville-ACQ

Thionville-ACQ is the receive baseband of an eight-antenna impulse-radio UWB
ranging and presence-sensing radio, in ASAP7. Each antenna has a lane
(`acq_lane`, hardened once and placed eight times) that buffers its ADC stream,
sums pulse windows, correlates them against a ternary length-31 preamble code
over 992 timing hypotheses in eight 64x64 1R1W memories, and tracks the found
timing with early, prompt and late correlators. The top (`acq_top`) sums the
lanes into an energy profile, estimates the noise, finds the peak with both
neighbours, keeps a 64-tap snapshot of every lane for angle-of-arrival
firmware, closes the tracking loop and has a 32-bit AHB-Lite register port.
It comes in grades: releases 1.0 to 1.3 at 1.2 GHz, H8 at 8 hypotheses per
cycle and G13 at 1.3 GHz. Release 1.3, H8 release 1.2 and G13 release 1.2
carry the mends of six defects of the elastic buffer, the clk_half reset, the
abort and a bus assertion, and the slip check's falling-edge rule; release 1.2,
H8 release 1.1 and G13 release 1.1 carry the six mends without that rule, and
the earlier releases none ([release notes](doc/release_notes.rst)).

<img src="runs/pictures/acq_top_r13_r24_route_cells.png" width="600" alt="acq_top of release 1.3 (run r24), routed, cells shown: eight lanes along the south edge, the top's logic and memories in the strip above them">

## Targets and results

At SS with 5% OCV unless a corner is named. A pair of figures is lane / top.
Figures marked (e) rest on the kit's abstract memories and are estimates.

| Target | Limit | Release 1.3 [a] | H8 release 1.2 [b] | G13 release 1.2 [c] |
|---|---|---|---|---|
| clk_smp / clk_half period | 833 / 1666 ps (G13 769 / 1538) | 833 / 1666 | 833 / 1666 | 769 / 1538 |
| Hypotheses per cycle | 8 to 16 | 16 | 8 | 16 |
| Search, 992 hypotheses, 8 symbols | 15,872 cycles (H8 31,744) | 15,872 | 31,744 | 15,872 (12,205.6 ns) |
| Readout | 496 clk_half cycles | 496 | 496 | 496 |
| Tracking latency | 24 clk_smp cycles | 17 | 17 | 17 |
| Setup slack, SS | 0 ps | +43.5 / +8.2 | +25.4 / +48.4 | +18.1 / +23.3 |
| Hold slack, worst corner and mode | 0 ps | +9.4 / +9.8 | +9.2 / +11.2 | +9.3 / +10.2 |
| Flat timing, setup SS / hold FF, both modes | 0 ps | +8.8 / +9.5 | +20.8 / +9.0 | +10.6 / +9.2 |
| Insertion from the port, clk_smp (lane leaves) / clk_half | 595 / 714 ps | 464.8 / 449.5 | 356.4 / 350.6 | 469.9 / 464.2 |
| Skew, in a lane / across the hierarchy | 80 / 100 ps | 60.6 / 57.6 | 57.1 / 46.1 | 58.8 / 68.9 |
| Capture lead of clk_half flops | 20 to 60 ps | 22.1 to 52.3 | 26.3 to 44.2 | 22.6 to 42.2 |
| Hold buffers and delay cells | 8% / 10% of cell area | 2.90% / 7.17% | 4.06% / 4.89% | 2.96% / 7.61% |
| SLVT share of cells | 32% | 5.19% / 6.51% | 3.61% / 5.14% | 7.90% / 8.34% |
| Static IR drop, worst rail (e) | 1% / 2% | 0.61% / 1.68% | 0.36% / 1.02% | 0.66% / 1.79% |
| Power at the workload, mW (e) | not limited | 70.3 / 584.1 | 42.5 / 361.5 | 75.9 / 631.6 |
| Die area, um2 | see [d] | 6,004.9 / 97,491.8 | 4,086.7 / 69,838.4 | 6,004.9 / 97,491.8 |
| Cells after synthesis | see [d] | 9,026 / 14,449 | 6,710 / 14,447 | 9,054 / 14,440 |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |

The die area goals are 6,130 / 99,300 um2 (H8 4,142 / 70,858, G13 6,109 /
99,144), and 173,000 cells were planned in all (H8 13,000 a lane, G13 18,000 /
26,000) [d]. All three were laid out and signed off in run r24, from one clean
checkout at the commits that the table below names: [a] release 1.3, [b] H8
release 1.2, [c] G13 release 1.2. The sign-off gave the bench figures, slacks, IR drop,
power, DRC, LVS, area and cells, and the project's scripts in the same run gave
the rest. The figures of releases 1.0 and 1.1, H8 release 1.0 and G13 release
1.0 are in the release notes, and those of release 1.2, H8 release 1.1 and G13
release 1.1 in run r23's record.

## Signed off and open

| Grade | Release commit | Verdicts |
|---|---|---|
| Release 1.0 | 1349063 | SIGNOFF PASS at both levels (28 and 29 checks), release bars passed (r10) |
| Release 1.1 | 492e53f | SIGNOFF PASS for `acq_lane`, `acq_top` and `acq_top_eco` (28, 29, 30 checks), release bars passed (r12) |
| H8 release 1.0 | b0f7756 | SIGNOFF OPEN at both levels (24 checks passed each), not signed off. The release bars fail on the open items alone (r15) |
| G13 release 1.0 | 128b88e | SIGNOFF PASS at both levels (28 and 29 checks) and under the release bars (29 and 30 checks), from one clean checkout (r21) |
| Release 1.2 | 7133972 | SIGNOFF PASS at both levels (28 and 29 checks), every own check and negative test passed (r23); release bars not run |
| H8 release 1.1 | 7133972 | SIGNOFF OPEN at both levels (24 checks passed each), not signed off, on H8's `track_late` miss alone (r23); release bars not run |
| G13 release 1.1 | 7133972 | `acq_lane_g13_r11` SIGNOFF PASS (28 checks); `acq_top_g13_r11` SIGNOFF OPEN (28 checks passed), not signed off, on one scan link that misses setup by 23.1 ps in functional mode (r23); release bars not run |
| Release 1.3 | 5695d0b | SIGNOFF PASS at both levels (28 and 29 checks), from one clean checkout (r24); own checks: 24 of 25 steps passed, the top's clock tree report misses the plan's budget to the latest lane pin; release bars passed (29 and 30 checks) |
| H8 release 1.2 | 5695d0b | SIGNOFF OPEN at both levels (24 checks passed each), not signed off, on H8's `track_late` miss alone, from one clean checkout (r24); every own check passed; the release bars fail on the open items alone |
| G13 release 1.2 | 5695d0b | SIGNOFF PASS at both levels (28 and 29 checks), from one clean checkout (r24); own checks: 25 of 26 steps passed, the scan check once its tracer was fixed (ac30270), and the top's clock tree report misses the plan's budget to the latest lane pin; release bars passed (29 and 30 checks) |

Releases 1.0, 1.1, H8 1.0 and G13 1.0 keep the six defects that the mended
grades correct (a slip after a phase drift or pause going unflagged, a lane
left early after an ADC clock stopped across the reset, an elastic buffer read
that can meet the rewrite of its entry, clk_half registers not reset at
power-up, an aborted readout's detection getting through, and a false assertion
failure). Release 1.2, H8 release 1.1 and G13 release 1.1 raise a false buffer
error when the rising-edge copy of the write pointer moves after the ADC phase
has drifted across the clk_smp falling edge, which restarts the lane. Use
release 1.3, H8 release 1.2 or G13 release 1.2.

Releases 1.2 and 1.3 are laid out by release 1.0's flow and do not use release
1.1's ECO (`eco/`, `flow/acq_top_eco/`, `mk/eco.mk`), whose stages build
release 1.1 alone, as at 492e53f (`make final-eco`). No other ECO or metal
change is left unused by the new layouts.

Open items, pending rows and known limits:

- Release 1.3's and G13 release 1.2's tops miss the plan's budget from the
  clk_smp port to the latest lane clock pin at SS (289.5 and 300.5 ps against
  280; release 1.2 had 244.0), so their clock tree reports fail. Their trees
  came out deeper than release 1.2's (release 1.3: 367 buffers and 16 levels
  against 216 and 11), and the insertion to the lane leaves that the
  specification limits, 464.8 and 469.9 ps against 595, and every sign-off
  clock check pass.
- Release 1.3's top: its worst setup path is the same half-period scan link
  that G13 release 1.1 lost, lane 7's `scan_out[3]` into chain 3 at
  `u_clocks/time_low[13]`, +8.2 ps at SS (flat timing +8.8 ps). Release 1.3
  keeps release 1.0's stitching; G13 release 1.2's would shorten that link.
- G13 release 1.1's top: lane 7's `scan_out[3]` reaches the top's chain 3 at
  `u_clocks/time_low[14]` over 230 um in half a period, -23.1 ps at SS in
  functional mode, pending in `signoff/pending`. G13 release 1.2 closes it
  (+23.3 ps at its worst, run r24).
- H8: the bench run `track_late` (N = 2) misses its two-sample bound at 2.08
  samples, so the bench, coverage, mutants and gatesim checks of both H8 levels
  stand in `signoff/pending`, in H8 releases 1.1 and 1.2 as in H8 release 1.0.
- Mutants that survive within the bar and have no test yet: in release 1.3's
  lane `lane_prefix_add.sv:41`, `lane_accum.sv:71` and `lane_accum.sv:143`
  (`write_enable`'s reset), and in its top `top_loop.sv:88`,
  `acq_reset_sync.sv:12` (lane 3's ADC reset, second stage) and
  `lane_track.sv:247`; G13 release 1.2 draws the same (run r24).
- The read point of the elastic buffer and the power-up reset can't be reached
  from the ports, which the bench may not look behind, so their tests are own
  checks: the read margin check (`tests/unit/ebuf`) and the reset check's
  scenario `power`; the read margin on silicon is the one that the hold reports
  measure on the routed lanes.
- `make signoff` of every grade from one clean checkout has not run; run r24
  built and signed off the three newest from one.
- Every grade: the memories are the kit's abstract macros, so timing near
  them, power and IR drop are estimates, and scan capture is not simulated.
  A write of T1 or T2 during detection can mix their old and new bits.

## Test and CI

The test command is

    make ci

which `.ci/run` calls after installing what a fresh machine lacks. For
release 1.0 CI runs the sign-off's lock, design, bench, mutants and coverage
checks of both levels. For release 1.1 it runs the ECO's lock, design and bench
checks and its early sign-off. For H8 and G13 it runs the lock, design and bench
checks of both levels. For release 1.0, H8 and G13 it takes the lane through
placement, with the placed checks, equivalence, the floorplan and scan check,
scan shift and the early sign-off. For release 1.2, H8 release 1.1 and G13
release 1.1, and for release 1.3, H8 release 1.2 and G13 release 1.2, it runs
the lock, design and bench checks of both levels, the reset check with its
power-up scenario and the read margin check of the elastic buffer. The last timed run passed 66 steps in 17 min 3 s on a clean checkout
of 7deac9b with an empty home folder, beside a sign-off run (run r24).
`make signoff` rebuilds every grade to GDS outside CI, and `make -j 3
signoff-mend2` the three newest.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (for pictures),
KLayout's Python module (for the GDS merge, run by `$PYTHON_EXE` where set),
Verilator, and the synthesis tool, the layout tool, the simulator and the
equivalence checker that [tools/README.rst](tools/README.rst) names with their
versions. Everything that names those four tools is in `tools/`. Only SIGNOFF
PASS from `signoff` is a sign-off, and the items that are still open are listed
in `signoff/pending`.

## Documents

- [Release notes](doc/release_notes.rst): the history, figures, pictures and
  open items of each grade.
- [Integration notes](doc/integration.rst): views, pins, clocks, port budgets,
  supply and known limits, with a section for H8 and one for G13.
- [Building](doc/building.rst): make targets per grade, CI and sign-off, and
  the repository's folders.
- [Plan](doc/plan.rst), [interface](doc/interface.rst),
  [verification](doc/verification.rst), [design review](doc/design_review.rst),
  hold reports of [release 1.1](doc/hold_report.rst), [H8](doc/hold_report_h8.rst),
  [G13](doc/hold_report_g13.rst), [release 1.2](doc/hold_report_r12.rst),
  [H8 release 1.1](doc/hold_report_h8r11.rst),
  [G13 release 1.1](doc/hold_report_g13r11.rst), [release 1.3](doc/hold_report_r13.rst),
  [H8 release 1.2](doc/hold_report_h8r12.rst) and
  [G13 release 1.2](doc/hold_report_g13r12.rst).
- [Runs](runs/README.rst): the run table and a record of each run, among them
  r10 (release 1.0), r12 (release 1.1), r15 (H8), r16 to r21 (G13, released in r21)
  r22 and r23 (the mended grades) and r24 (release 1.3, H8 release 1.2 and
  G13 release 1.2).
