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
It comes in grades: releases 1.0 and 1.1 at 1.2 GHz, H8 at 8 hypotheses per
cycle, and G13 at 1.3 GHz.

<img src="runs/pictures/acq_top_g13_r21_route_cells.png" width="600" alt="acq_top_g13 of G13 release 1.0 (run r21), routed, cells shown: eight lanes along the south edge, the top's logic and memories in the strip above them">

## Targets and results

At SS with 5% OCV unless a corner is named. A pair of figures is lane / top.
Figures marked (e) rest on the kit's abstract memories and are estimates.

| Target | Limit | Release 1.0 [a] | Release 1.1 [b] | H8 release 1.0 [c] | G13 release 1.0 [d] |
|---|---|---|---|---|---|
| clk_smp / clk_half period | 833 / 1666 ps (G13 769 / 1538) | 833 / 1666 | 833 / 1666 | 833 / 1666 | 769 / 1538 |
| Hypotheses per cycle | 8 to 16 | 16 | 16 | 8 | 16 |
| Search, 992 hypotheses, 8 symbols | 15,872 cycles (H8 31,744) | 15,872 | 15,872 | 31,744 | 15,872 (12,205.6 ns) |
| Readout | 496 clk_half cycles | 496 | 496 | 496 | 496 |
| Tracking latency | 24 clk_smp cycles | 17 | 17 | 17 | 17 |
| Setup slack, SS | 0 ps | +35.0 / +52.2 | +35.0 / +52.2 | +42.3 / +48.9 | +14.7 / +38.5 |
| Hold slack, worst corner and mode | 0 ps | +9.6 / +6.1 | +9.6 / +6.5 | +9.4 / +12.0 | +9.4 / +9.9 |
| Flat timing, setup SS / hold FF, both modes | 0 ps | +21.0 / +6.7 | +21.0 / +6.9 | +32.6 / +9.3 | +1.7 / +9.6 |
| Insertion from the port, clk_smp (lane leaves) / clk_half | 595 / 714 ps | 427.1 / 412.6 | 427.1 / 416.4 | 382.9 / 377.4 | 435.6 / 425.3 |
| Skew, in a lane / across the hierarchy | 80 / 100 ps | 62.2 / 47.6 | 62.2 / 47.5 | 58.5 / 44.3 | 55.3 / 62.7 |
| Capture lead of clk_half flops | 20 to 60 ps | 23.4 to 34.9 | 22.3 to 34.9 | 27.3 to 40.3 | 27.2 to 39.6 |
| Hold buffers and delay cells | 8% / 10% of cell area | 2.93% / 5.36% | 2.93% / 5.46% | 4.23% / 5.17% | 3.49% / 7.23% |
| SLVT share of cells | 32% | 5.64% / 4.99% | 5.64% / 5.03% | 3.80% / 3.75% | 4.09% / 8.47% |
| Static IR drop, worst rail (e) | 1% / 2% | 0.61% / 1.67% | 0.61% / 1.67% | 0.36% / 1.02% | 0.66% / 1.79% |
| Power at the workload, mW (e) | not limited | 70.3 / 583.5 | 70.3 / 583.6 | 42.5 / 361.2 | 75.9 / 630.9 |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | pass |
| Die area, um2 | goals 6,130 / 99,300 (H8 4,142 / 70,858, G13 6,109 / 99,144) | 5,973.4 / 96,908 | 5,973.4 / 96,908 | 4,060.8 / 69,468.9 | 5,989.2 / 97,199.9 |
| Cells after synthesis | 173,000 planned in all (H8 13,000 a lane, G13 18,000 / 26,000) | 8,886 / 14,249 | 8,886 / 14,370 | 6,659 / 14,304 | 8,943 / 14,622 |

[a] run r10 at 1349063. [b] run r12 at 492e53f. [c] run r15, H8's part at
ed31f26. [d] run r21 at 128b88e, from one clean checkout. The sign-off gave the
bench figures, slacks, IR drop, power, DRC, LVS, area and cells, and the
project's scripts in the same run gave the rest.

## Signed off and open

| Grade | Release commit | Verdicts |
|---|---|---|
| Release 1.0 | 1349063 | SIGNOFF PASS at both levels (28 and 29 checks), release bars passed (r10) |
| Release 1.1 | 492e53f | SIGNOFF PASS for `acq_lane`, `acq_top` and `acq_top_eco` (28, 29, 30 checks), release bars passed (r12) |
| H8 release 1.0 | b0f7756 | SIGNOFF OPEN at both levels (24 checks passed each), not signed off. The release bars fail on the open items alone (r15) |
| G13 release 1.0 | 128b88e | SIGNOFF PASS at both levels (28 and 29 checks) and under the release bars (29 and 30 checks), every own check and negative test passed, from one clean checkout (r21) |

Open items, pending rows and known limits:

- H8: the bench run `track_late` (N = 2) misses its two-sample bound at 2.08
  samples, so the bench, coverage, mutants and gatesim checks of both H8 levels
  stand in `signoff/pending`. Nothing else is pending.
- G13: none of its checks is open. Its flat timing reads `scan_out[0]` at
  +1.7 ps at SS, where the sign-off reads +40.8 ps, because the two count the
  port delay from different `clk_smp` registers (r20).
- `make signoff` of every grade from one clean checkout of one commit (about
  four and a half hours) has not yet run; releases 1.0, 1.1 and H8 were last
  rebuilt whole in r15, and G13 in r21. It is left for a later session.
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
scan shift and the early sign-off. The last timed run passed 40 steps in
11 min 28 s on a clean checkout of 128b88e (run r21). `make signoff` rebuilds
every grade to GDS outside CI.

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
  hold reports of [release 1.1](doc/hold_report.rst), [H8](doc/hold_report_h8.rst)
  and [G13](doc/hold_report_g13.rst).
- [Runs](runs/README.rst): the run table and a record of each run, among them
  r10 (release 1.0), r12 (release 1.1), r15 (H8) and r16 to r21 (G13, released in r21).
