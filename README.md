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
It comes in grades: releases 1.0, 1.1 and 1.2 at 1.2 GHz, H8 at 8 hypotheses
per cycle and G13 at 1.3 GHz. Release 1.2, H8 release 1.1 and G13 release 1.1
carry the mends of six defects of the elastic buffer, the clk_half reset, the
abort and a bus assertion, which the earlier releases keep
([release notes](doc/release_notes.rst)).

<img src="runs/pictures/acq_top_r12_r23_route_cells.png" width="600" alt="acq_top of release 1.2 (run r23), routed, cells shown: eight lanes along the south edge, the top's logic and memories in the strip above them">

## Targets and results

At SS with 5% OCV unless a corner is named. A pair of figures is lane / top.
Figures marked (e) rest on the kit's abstract memories and are estimates.

| Target | Limit | Release 1.2 [a] | H8 release 1.1 [b] | G13 release 1.1 [c] |
|---|---|---|---|---|
| clk_smp / clk_half period | 833 / 1666 ps (G13 769 / 1538) | 833 / 1666 | 833 / 1666 | 769 / 1538 |
| Hypotheses per cycle | 8 to 16 | 16 | 8 | 16 |
| Search, 992 hypotheses, 8 symbols | 15,872 cycles (H8 31,744) | 15,872 | 31,744 | 15,872 (12,205.6 ns) |
| Readout | 496 clk_half cycles | 496 | 496 | 496 |
| Tracking latency | 24 clk_smp cycles | 17 | 17 | 17 |
| Setup slack, SS | 0 ps | +28.7 / +73.0 | +24.1 / +52.5 | +19.6 / -23.1 |
| Hold slack, worst corner and mode | 0 ps | +9.4 / +9.6 | +9.5 / +12.2 | +9.0 / +10.0 |
| Flat timing, setup SS / hold FF, both modes | 0 ps | +21.7 / +9.5 | +18.7 / +9.7 | -25.5 / +9.1 |
| Insertion from the port, clk_smp (lane leaves) / clk_half | 595 / 714 ps | 414.7 / 406.6 | 363.9 / 363.1 | 452.1 / 432.8 |
| Skew, in a lane / across the hierarchy | 80 / 100 ps | 61.6 / 52.2 | 57.4 / 38.8 | 63.7 / 73.4 |
| Capture lead of clk_half flops | 20 to 60 ps | 26.2 to 43.8 | 22.6 to 35.0 | 33.0 to 48.9 |
| Hold buffers and delay cells | 8% / 10% of cell area | 3.21% / 6.43% | 3.38% / 5.14% | 2.99% / 5.73% |
| SLVT share of cells | 32% | 4.74% / 7.12% | 4.83% / 5.06% | 10.22% / 9.43% |
| Static IR drop, worst rail (e) | 1% / 2% | 0.61% / 1.68% | 0.36% / 1.02% | 0.66% / 1.79% |
| Power at the workload, mW (e) | not limited | 70.3 / 583.6 | 42.5 / 361.6 | 76.0 / 631.3 |
| Die area, um2 | see [d] | 6,004.9 / 97,491.8 | 4,086.7 / 69,838.4 | 6,020.7 / 97,637.7 |
| Cells after synthesis | see [d] | 8,959 / 14,399 | 6,738 / 14,522 | 9,056 / 14,461 |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass |

The die area goals are 6,130 / 99,300 um2 (H8 4,142 / 70,858, G13 6,109 /
99,144), and 173,000 cells were planned in all (H8 13,000 a lane, G13 18,000 /
26,000) [d]. All three were laid out and signed off in run r23, from the
commits that the table below names: [a] release 1.2, [b] H8 release 1.1,
[c] G13 release 1.1. The sign-off gave the bench figures, slacks, IR drop,
power, DRC, LVS, area and cells, and the project's scripts in the same run gave
the rest. The figures of releases 1.0 and 1.1, H8 release 1.0 and G13 release
1.0 are in the release notes.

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

Releases 1.0, 1.1, H8 1.0 and G13 1.0 keep the six defects that the mended
grades correct (a slip after a phase drift or pause going unflagged, a lane
left early after an ADC clock stopped across the reset, an elastic buffer read
that can meet the rewrite of its entry, clk_half registers not reset at
power-up, an aborted readout's detection getting through, and a false assertion
failure). Use release 1.2, H8 release 1.1 or G13 release 1.1.

Release 1.2 is laid out by release 1.0's flow and does not use release 1.1's
ECO (`eco/`, `flow/acq_top_eco/`, `mk/eco.mk`), whose stages build release
1.1 alone, as at 492e53f (`make final-eco`).

Open items, pending rows and known limits:

- G13 release 1.1's top: lane 7's `scan_out[3]` reaches the top's chain 3 at
  `u_clocks/time_low[14]` over 230 um in half a period, -23.1 ps at SS in
  functional mode (sign-off; flat timing reads -25.5 ps), which the routed
  round's setup step could not shorten. It is pending in `signoff/pending`,
  and the G13 flat timing check fails on it. Scan shift runs at 10 ns.
- H8: the bench run `track_late` (N = 2) misses its two-sample bound at 2.08
  samples, so the bench, coverage, mutants and gatesim checks of both H8 levels
  stand in `signoff/pending`, in H8 release 1.1 as in H8 release 1.0.
- In the whole sign-off the mended lanes left one mutant of their slip check
  (`lane_ebuf.sv:192`), within the mutant bar. The run `ebuf_drift` catches it
  since the commit after the releases (28 of 30 in a bench and mutant run of
  release 1.2's and G13 release 1.1's lanes, run r23); the whole sign-off has
  not been run again with it.
- The read point of the elastic buffer and the power-up reset can't be reached
  from the ports, which the bench may not look behind, so their tests are own
  checks: the read margin check (`tests/unit/ebuf`) and the reset check's
  scenario `power`; the read margin on silicon is the one that the hold reports
  measure on the routed lanes.
- The release bars of the three mended grades have not run, nor `make signoff`
  of every grade from one clean checkout; the mended grades were built in the
  working checkout of this session, not from a clean one.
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
release 1.1 it runs the lock, design and bench checks of both levels, the reset
check with its power-up scenario and the read margin check of the elastic
buffer. The last timed run passed 53 steps in 10 min 25 s on a clean checkout
of e95c7ea with an empty home folder (run r23). `make signoff`
rebuilds every grade to GDS outside CI.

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
  [H8 release 1.1](doc/hold_report_h8r11.rst) and
  [G13 release 1.1](doc/hold_report_g13r11.rst).
- [Runs](runs/README.rst): the run table and a record of each run, among them
  r10 (release 1.0), r12 (release 1.1), r15 (H8), r16 to r21 (G13, released in r21)
  and r22 and r23 (the mended grades).
