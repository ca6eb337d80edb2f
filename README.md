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
It comes in grades: releases 1.0 to 1.4 at 1.2 GHz, H8 at 8 hypotheses per
cycle and G13 at 1.3 GHz. Release 1.4, H8 release 1.2 and G13 release 1.3
carry the mends of six defects of the elastic buffer, the clk_half reset, the
abort and a bus assertion, and the slip check's falling-edge rule; release 1.4
and G13 release 1.3 are release 1.3 and G13 release 1.2 with a new top clock
tree that meets the plan's budget to the lane clock pins. Release 1.2, H8
release 1.1 and G13 release 1.1 carry the six mends without that rule, and
the earlier releases none ([release notes](doc/release_notes.rst)).

<img src="runs/pictures/acq_top_r14_r25_route_cells.png" width="600" alt="acq_top of release 1.4 (run r25), routed, cells shown: eight lanes along the south edge, the top's logic and memories in the strip above them">

## Targets and results

At SS with 5% OCV unless a corner is named. A pair of figures is lane / top.
Figures marked (e) rest on the kit's abstract memories and are estimates.

| Target | Limit | Release 1.4 [a] | H8 release 1.2 [b] | G13 release 1.3 [c] |
|---|---|---|---|---|
| clk_smp / clk_half period | 833 / 1666 ps (G13 769 / 1538) | 833 / 1666 | 833 / 1666 | 769 / 1538 |
| Hypotheses per cycle | 8 to 16 | 16 | 8 | 16 |
| Search, 992 hypotheses, 8 symbols | 15,872 cycles (H8 31,744) | 15,872 | 31,744 | 15,872 (12,205.6 ns) |
| Readout | 496 clk_half cycles | 496 | 496 | 496 |
| Tracking latency | 24 clk_smp cycles | 17 | 17 | 17 |
| Setup slack, SS | 0 ps | +43.5 / +28.5 | +25.4 / +48.4 | +18.1 / +67.8 |
| Hold slack, worst corner and mode | 0 ps | +9.4 / +10.1 | +9.2 / +11.2 | +9.3 / +10.0 |
| Flat timing, setup SS / hold FF, both modes | 0 ps | +33.3 / +9.5 | +20.8 / +9.0 | +14.2 / +9.2 |
| Insertion from the port, clk_smp (lane leaves) / clk_half | 595 / 714 ps | 442.9 / 427.3 | 356.4 / 350.6 | 408.0 / 389.1 |
| Skew, in a lane / across the hierarchy | 80 / 100 ps | 60.6 / 56.7 | 57.1 / 46.1 | 58.8 / 74.8 |
| Capture lead of clk_half flops | 20 to 60 ps | 30.6 to 46.5 | 26.3 to 44.2 | 37.8 to 51.8 |
| clk_smp port to the latest lane clock pin | 280 ps (plan) | 267.5 | 209.4 | 238.6 |
| Hold buffers and delay cells | 8% / 10% of cell area | 2.90% / 6.71% | 4.06% / 4.89% | 2.96% / 6.02% |
| SLVT share of cells | 32% | 5.19% / 7.60% | 3.61% / 5.14% | 7.90% / 7.29% |
| Static IR drop, worst rail (e) | 1% / 2% | 0.61% / 1.68% | 0.36% / 1.02% | 0.66% / 1.79% |
| Power at the workload, mW (e) | not limited | 70.3 / 583.8 | 42.5 / 361.5 | 75.9 / 630.6 |
| Die area, um2 | see [d] | 6,004.9 / 97,491.8 | 4,086.7 / 69,838.4 | 6,004.9 / 97,491.8 |
| Cells after synthesis | see [d] | 9,026 / 14,449 | 6,710 / 14,447 | 9,054 / 14,440 |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |

The die area goals are 6,130 / 99,300 um2 (H8 4,142 / 70,858, G13 6,109 /
99,144), and 173,000 cells were planned in all (H8 13,000 a lane, G13 18,000 /
26,000) [d]. [a] Release 1.4 and [c] G13 release 1.3 were laid out and
signed off in run r25, from one clean checkout at 03d3543, and [b] H8 release
1.2 in run r24, from one clean checkout at 5695d0b. The sign-off gave the
bench figures, slacks, IR drop, power, DRC, LVS, area and cells, and the
project's scripts in the same runs gave the rest. The figures of releases 1.0
and 1.1, H8 release 1.0 and G13 release 1.0 are in the release notes, those
of release 1.2, H8 release 1.1 and G13 release 1.1 in run r23's record, and
those of release 1.3 and G13 release 1.2 in run r24's.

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
| Release 1.3 | 5695d0b | Not signed off: the top's clock tree report, an own check, misses the plan's budget to the latest lane pin (289.5 ps against 280), 24 of 25 steps passed; SIGNOFF PASS at both levels (28 and 29 checks), from one clean checkout (r24); release bars passed (29 and 30 checks). The miss stands in `signoff/pending`, so its step list ends open on it (r27). Replaced by release 1.4 |
| H8 release 1.2 | 5695d0b | SIGNOFF OPEN at both levels (24 checks passed each), not signed off, on H8's `track_late` miss alone, from one clean checkout (r24); every own check passed; the release bars fail on the open items alone |
| G13 release 1.2 | 5695d0b | Not signed off: the top's clock tree report, an own check, misses the plan's budget to the latest lane pin (300.5 ps against 280), 25 of 26 steps passed (the scan check once its tracer was fixed, ac30270); SIGNOFF PASS at both levels (28 and 29 checks), from one clean checkout (r24); release bars passed (29 and 30 checks). The miss stands in `signoff/pending`, so its step list ends open on it (r27). Replaced by G13 release 1.3 |
| Release 1.4 | 03d3543 | SIGNOFF PASS at both levels (28 and 29 checks), from one clean checkout (r25); every own check passed (25 steps); release bars passed (29 and 30 checks) |
| G13 release 1.3 | 03d3543 | SIGNOFF PASS at both levels (28 and 29 checks), from one clean checkout (r25); every own check passed (26 steps); release bars passed (29 and 30 checks) |

Releases 1.0, 1.1, H8 1.0 and G13 1.0 keep the six defects that the mended
grades correct (a slip after a phase drift or pause going unflagged, a lane
left early after an ADC clock stopped across the reset, an elastic buffer read
that can meet the rewrite of its entry, clk_half registers not reset at
power-up, an aborted readout's detection getting through, and a false assertion
failure). Release 1.2, H8 release 1.1 and G13 release 1.1 raise a false buffer
error when the rising-edge copy of the write pointer moves after the ADC phase
has drifted across the clk_smp falling edge, which restarts the lane. Release
1.3 and G13 release 1.2 are not signed off, since their tops miss the plan's
clock budget to the lane pins. Use release 1.4, H8 release 1.2 or G13 release
1.3.

Releases 1.2 to 1.4 are laid out by release 1.0's flow (release 1.4 with its
own top clock tree stage, `flow/mend3/`) and do not use release
1.1's ECO (`eco/`, `flow/acq_top_eco/`, `mk/eco.mk`), whose stages build
release 1.1 alone, as at 492e53f (`make final-eco`). No other ECO or metal
change is left unused by the new layouts.

Open items, pending rows and known limits:

- Release 1.3's and G13 release 1.2's tops miss the plan's budget from the
  clk_smp port to the latest lane clock pin at SS (289.5 and 300.5 ps against
  280), so release 1.3 and G13 release 1.2 are not signed off. Both misses
  stand in `signoff/pending`, so their clock tree reports and step lists end
  open on them. Their tree builder chose leaves of about 23 registers and 15 to
  16 levels. Release 1.4 and G13 release 1.3 meet the budget (267.5 and 238.6
  ps, run r25) with leaves of 40 sinks and each lane pin's leaf set by its
  capture lead.
- Release 1.3's top meets setup by only +8.2 ps, on the half-period scan link
  from lane 7's `scan_out[3]` into chain 3 at `u_clocks/time_low[13]`.
  Release 1.4 keeps release 1.0's stitching too; its top meets setup by +28.5
  ps (run r25).
- G13 release 1.1's top: lane 7's `scan_out[3]` reaches the top's chain 3 at
  `u_clocks/time_low[14]` over 230 um in half a period, -23.1 ps at SS in
  functional mode, pending in `signoff/pending`. G13 release 1.2 closes it
  (+23.3 ps at its worst, run r24).
- H8: the bench run `track_late` (N = 2) misses its two-sample bound at 2.08
  samples, so the bench, coverage, mutants and gatesim checks of both H8 levels
  stand in `signoff/pending`, in H8 releases 1.1 and 1.2 as in H8 release 1.0.
- Mutants that survive within the bar and have no test yet: in release 1.4's
  lane `lane_prefix_add.sv:41`, `lane_accum.sv:71` and `lane_accum.sv:143`
  (`write_enable`'s reset), and in its top `top_loop.sv:88`,
  `acq_reset_sync.sv:12` (lane 3's ADC reset, second stage) and
  `lane_track.sv:247`; G13 release 1.3, release 1.3 and G13 release 1.2 draw
  the same (runs r24 and r25).
- The read point of the elastic buffer and the power-up reset can't be reached
  from the ports, which the bench may not look behind, so their tests are own
  checks: the read margin check (`tests/unit/ebuf`) and the reset check's
  scenario `power`; the read margin on silicon is the one that the hold reports
  measure on the routed lanes.
- `make signoff` of every grade from one clean checkout has not run to its
  end. Its 40 steps take about 13 to 14 hours here, longer than a working
  session. Run r26 ran it on a clean checkout of 3a33b7c, without RUN,
  through releases 1.0 and 1.1, G13 release 1.0, H8 release 1.0 and release
  1.2 (33 of 40 steps, none failed) and was stopped there to land. Run r27
  ran it on a clean checkout of a4e71db with the list narrowed to release
  1.3's and G13 release 1.2's steps, which ended open on their listed clock
  tree misses alone, with exit status 0. Run r25 built and signed off release
  1.4 and G13 release 1.3 from one clean checkout, and run r24 H8 release
  1.2. H8 release 1.1 and G13 release 1.1 were signed off in a working
  checkout (run r23).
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
power-up scenario and the read margin check of the elastic buffer. For release
1.4 and G13 release 1.3, whose sources and benches are release 1.3's and G13
release 1.2's, it runs the lock and design checks of both levels; their top
clock tree stage runs in their layout builds, outside CI. It also runs the
negative test of the own pending judge and the step list runner. The last timed
run passed 71 steps in 16 min 36 s on a clean checkout of a4e71db with an empty
home folder, beside a sign-off run (run r27).

Outside CI, `make signoff` rebuilds every grade to GDS and runs its sign-off
and own checks, one step after another, each grade at the thread count of its
recorded run. It fails where a step failed, and ends open, with exit status 0,
where the only misses are those that `signoff/pending` lists. RUN names the run
and defaults to the checked-out commit
([building](doc/building.rst), section Sign-off). `make -j 3 signoff-mend2`
does the same for release 1.3, H8 release 1.2 and G13 release 1.2 alone, and
`make -j 2 signoff-mend3` for release 1.4 and G13 release 1.3.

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
  [H8 release 1.2](doc/hold_report_h8r12.rst),
  [G13 release 1.2](doc/hold_report_g13r12.rst), [release 1.4](doc/hold_report_r14.rst)
  and [G13 release 1.3](doc/hold_report_g13r13.rst).
- [Runs](runs/README.rst): the run table and a record of each run, among them
  r10 (release 1.0), r12 (release 1.1), r15 (H8), r16 to r21 (G13, released in r21)
  r22 and r23 (the mended grades), r24 (release 1.3, H8 release 1.2 and
  G13 release 1.2) and r25 (release 1.4 and G13 release 1.3).
