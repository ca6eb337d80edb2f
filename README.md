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

<img src="runs/pictures/acq_top_route.png" width="480" alt="acq_top routed: eight lanes along the south edge, memories and logic in the north strip">

**Status: not signed off.** Both levels are routed, with GDS, clock trees and
scan, and both had a whole sign-off run on one build (run
[r08](runs/r08_both_levels.rst)). The lane passes it (SIGNOFF PASS). The top
passes every check but the static IR drop (SIGNOFF FAIL on `ir` alone, now an
open item), and its outline is 2.05:1 against about 3:1. Open items are listed
in `signoff/pending`.

**RTL freeze** is declared with the commit that brought this line: the RTL in
`rtl/` is frozen, coverage runs in CI, and an RTL change now needs a reason
from a sign-off report, a review finding or a failing test, named in its commit
(see *Thionville-ACQ verification*, section RTL freeze).

## Targets and results

Figures are from run [r08](runs/r08_both_levels.rst) (SS with 5% OCV unless
a corner is named); the sign-off's own figures come from its whole runs of
each level, the others from the project's scripts on the same build.

| Target | Limit | acq_lane | acq_top | Source |
|---|---|---|---|---|
| Search of 992 hypotheses, 8 symbols | 15,872 clk_smp cycles | 15,872 | | bench `workload` |
| Hypotheses per cycle | 8 to 16 | 16 | | bench `workload` |
| Readout | 496 clk_half cycles | 496 | | bench `workload` |
| Tracking latency | 24 clk_smp cycles | 17 | | bench `workload` |
| Setup, both modes, SS | 0 ps | +25.8 (func), +1,811 (shift) | +9.0 (func), +1,788 (shift) | sign-off |
| Hold, both modes, SS, TT and FF | 0 ps | +3.8 (shift, FF), +8.0 (func, FF) | +7.3 (both modes, FF) | sign-off |
| Flat timing across the hierarchy, func / shift | 0 ps | | setup +1.8 / +1,756, hold +7.2 / +7.2 (worst corner) | `make flat-timing` |
| Insertion, clk_smp | 300 ps in a lane, 280 ps to the latest lane pin, 595 ps in all | 182.2 | 249.8 to the lane pins, 406.4 (strip), 418.7 (lane leaves) | `make report-clocks-*` |
| Insertion, clk_half | 714 ps | | 404.4 | `make report-clocks-top` |
| Skew | 80 ps in a lane, 100 ps across the hierarchy | 59.9 (memories 49.7 to 56.6 ahead) | 52.9; lane pins 11.6 apart (15) | `make report-clocks-*` |
| clk_half capture flops ahead of the lanes' launch flops | 20 to 60 ps | | 28.5 to 48.0 | `make report-clocks-top` |
| Hold buffers and delay cells, share of cell area | 8% lane, 10% top | 2.78% | 3.25% | `make report-hold-*` |
| SLVT share of cells | 32% | 9.08% | 6.16% | `make report-vt` |
| Static IR drop | 1% lane, 2% top (3% shared) | 0.60% | 27.7% VDD, 46.0% VSS (open) | sign-off |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | sign-off |
| Starting utilization | 56% | 55.9% at floorplan | 55.9% at floorplan, with the lanes as blocks | floorplan check |
| Channels between lanes | 12 um | | 10.07 um | floorplan check |
| Top outline | about 3:1 | | 2.05:1 (open) | floorplan check |
| Cells | 173,000 planned | 8,886 | 14,164 own, 85,172 in all | sign-off |

The cell count is half the plan's estimate with the function complete; see
[r01](runs/r01_first_synthesis.rst). Figures that rest on the kit's abstract
memories (typical-only timing, assumed power) are estimates.

## Build and test

The test command is

    make ci

which `.ci/run` calls after installing what a fresh machine lacks. It runs the
sign-off command's lock, design, bench, mutants and coverage checks on both
levels; synthesis and placement of the lane, with its placed checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies); equivalence of the placed lane with its RTL; the early
sign-off of both levels; the floorplan and scan check of the placed lane and of
the top's floorplan (against the placed lane's views), with their planted
faults; the scan shift of the placed lane and the reset check, each with its
negative test. Clock trees, routing and the checks that need them belong to
`make signoff`. Layout stages run at 8 threads, as in the release build, and
the sign-off checks at 14.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of the lane and then of the top, and then the project's own
checks: scan shift of the routed netlists, the reset check, flat timing, the
clock, hold and VT reports. Other targets: `make final-top` (both levels to
GDS), `make abstract-lane` (the lane's LEF and Liberty per corner), `make
pictures`. Set `THREADS` (default 4); results repeat at a fixed thread count.
`build/` holds everything that is built.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (for pictures),
KLayout's Python module (for the GDS merge, run by `$PYTHON_EXE` where set), Verilator, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Everything that
names those four tools is in `tools/`. Only SIGNOFF PASS from `signoff` is a
sign-off; the items that are still open are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `acq_pkg`, wrappers in `lib/`, the lane in `lane/`, the top in `top/` |
| `models/` | Behavioural models of the four memory macros, with their LEF pins |
| `tb/` | The self-checking top-level testbench and its reference model |
| `tests/` | Unit smoke benches, the scan shift and reset checks, the report scripts' negative test |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, locked limits, open items |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, shift-mode hold, routing and abstract scripts of each level |
| `scripts/` | The floorplan and scan check, the GDS merge, the clock, hold and VT reports, flat timing |
| `doc/` | Specification (`plan.rst`), interface, lane timing, verification plan, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |
