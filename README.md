# Thionville-ACQ

Thionville-ACQ is the receive baseband of an eight-antenna impulse-radio UWB
ranging and presence-sensing radio, in ASAP7 at 1.2 GHz. Each antenna has a
lane (`acq_lane`, hardened once and placed eight times) that buffers its ADC
stream, sums pulse windows, correlates them against a ternary length-31
preamble code over 992 timing hypotheses in eight 64x64 1R1W memories, and
tracks the found timing with early, prompt and late correlators. The top
(`acq_top`) sums the lanes into an energy profile, estimates the noise, finds
the peak with both neighbours, keeps a 64-tap snapshot of every lane for
angle-of-arrival firmware, closes the tracking loop and has a 32-bit AHB-Lite
register port.

<img src="runs/pictures/acq_top_place.png" width="480" alt="acq_top placed: eight lanes along the south edge, memories in the north strip">

**Status: not signed off.** Both levels are routed, with GDS, clock trees and
scan. The lane has passed the whole sign-off (SIGNOFF PASS, run
[r07](runs/r07_lane_signoff.rst)); the top's open items are listed in
`signoff/pending`.

**RTL freeze** is declared with the commit that brought this line: the RTL in
`rtl/` is frozen, coverage runs in CI, and an RTL change now needs a reason
from a sign-off report, a review finding or a failing test, named in its commit
(see *Thionville-ACQ verification*, section RTL freeze).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Search of 992 hypotheses, 8 symbols | 15,872 clk_smp cycles | 15,872 | bench `workload` |
| Hypotheses per cycle | 8 to 16 | 16 | bench `workload` |
| Readout | 496 clk_half cycles | 496 | bench `workload` |
| Tracking latency | 24 clk_smp cycles | 17 | bench `workload` |
| Placed setup, lane clk_smp (SS, 5% OCV) | -41.7 ps (5% of period) | +18.9 ps | [r04](runs/r04_final_rtl_placement.rst) |
| Placed setup, top clk_smp / clk_half | -41.7 / -83.3 ps | -26.5 / +73.4 ps | [r04](runs/r04_final_rtl_placement.rst) |
| Setup and hold at SS, TT and FF, both modes, routed | 0 ps | not run | |
| Starting utilization, lane / top | 56% | 56.0% at floorplan / 56.7% placed | [r04](runs/r04_final_rtl_placement.rst) |
| Channels between lanes | 12 um | 10.15 um | [r04](runs/r04_final_rtl_placement.rst) |
| Top outline | about 3:1 | 2.07:1 (open) | [r04](runs/r04_final_rtl_placement.rst) |
| SLVT share, lane / top | 32% | 2.7% / 0.2% (synthesis) | [r04](runs/r04_final_rtl_placement.rst) |
| Cells, total | 173,000 planned | 85,563 (synthesis) | [r04](runs/r04_final_rtl_placement.rst) |
| Skew, insertion delay, hold-buffer share, IR drop, DRC, LVS | as specified | not run (no clock tree yet) | |

Bench figures come from the sign-off bench check on the RTL. The cell count is
half the plan's estimate with the function complete; see
[r01](runs/r01_first_synthesis.rst).

## Build and test

The test command is

    make ci

which `.ci/run` calls after installing what a fresh machine lacks. It runs the
sign-off command's lock, design, bench and mutants checks on both levels,
synthesis and placement of the lane with its placed checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), equivalence of the placed lane with its RTL, the early sign-off of
both levels, and the floorplan and scan check with its negative test. A CI run
takes about 26 minutes on 15 cores, most of it in the two mutants checks
(about 7 and 13 minutes), which is over the 20 minutes aimed at.

Other targets: `make place-top` (both levels to placement), `make
abstract-lane` (the lane's LEF and Liberty per corner), `make signoff` (the
whole sign-off; it needs a routed layout, which the flow does not make yet).
Set `THREADS` (default 4). `build/` holds everything that is built.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (for pictures),
Verilator, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Everything that
names those four tools is in `tools/`. Only SIGNOFF PASS from `signoff` is a
sign-off; the items that are still open are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `acq_pkg`, wrappers in `lib/`, the lane in `lane/`, the top in `top/` |
| `models/` | Behavioural models of the four memory macros, with their LEF pins |
| `tb/` | The self-checking top-level testbench and its reference model |
| `tests/` | Unit smoke benches of the lane and the top |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, locked limits, open items |
| `flow/` | Floorplan, power grid, scan, placement and abstract scripts of each level |
| `scripts/` | The floorplan and scan check |
| `doc/` | Specification (`plan.rst`), interface, lane timing, verification plan, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |
