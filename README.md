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

<img src="runs/pictures/acq_top_eco_route.png" width="600" alt="acq_top of release 1.1 routed: eight lanes in one row along the south edge, memories and logic in the north strip">

**Release 1.1** adds a floor under the detection noise (`NOISE_MIN`, THRESH
bits 31:20, 16 after reset), so that a quiet input no longer raises a
detection at the reset thresholds (*Thionville-ACQ interface*, section
Detection). It was made as an ECO on the routed top of release 1.0: the RTL
and bench changes are patches in `eco/`, which make applies to a copy under
`build/`, and the ECO's stages in `flow/acq_top_eco/` edit release 1.0's
routed database (*Thionville-ACQ plan*, section Release 1.1). The lanes, the
ports and pins, the outline and the place of every cell of release 1.0 are
unchanged. `make` (target `all`) still builds release 1.0 exactly, and
`make final-eco` builds release 1.1 from it.

Both releases are signed off. `make signoff RUN=r12` on a clean checkout of
commit 492e53f gave SIGNOFF PASS for `acq_lane` (28 checks), `acq_top` of
release 1.0 (29 checks) and `acq_top_eco`, the top of release 1.1 (30 checks,
its frozen table against release 1.0's routed top among them), and every own
check, report and negative test passed (run [r12](runs/r12_release_1_1.rst)).
The release bars (`make release`) then passed for all three on the same build (SIGNOFF PASS, 29, 30 and 31 checks), as the run record shows. `signoff/pending` lists no open item.

Release 1.0 is commit 1349063 (run [r10](runs/r10_release.rst)), and release
1.1 is commit 492e53f; the commits after it add the run's records, the hold
report and these documents. The figures below are of release 1.1 where its
top differs, and the lane is the same in both. The hand-off views that
`make handoff` writes are release 1.1's; the integration notes give the
variables for release 1.0's.

What stays open is listed under Known limits in *Thionville-ACQ integration
notes*: the memories are the kit's abstract macros with typical-only timing and
assumed power, so every figure that rests on them is an estimate; the bench
checks scan mode but not scan capture; and a write of T1 or T2 during
detection can mix their old and new bits (interface, section Where requests
meet), as in release 1.0.

**RTL freeze** is declared since run r08: the RTL in `rtl/` is release 1.0's
and stays as it is. Release 1.1's RTL change is `eco/rtl.patch`.

**Derivative H8**, the same design at 8 hypotheses per cycle, is a grade of
its own with its first release, H8 release 1.0 (section Derivative H8 below).
Releases 1.0 and 1.1 build exactly as before: run
[r15](runs/r15_h8_release.rst) rebuilt both on a clean checkout, gave SIGNOFF
PASS for `acq_lane`, `acq_top` and `acq_top_eco` again, wrote the same rows to
`runs/signoff.csv` and the same hold report, and `make -n` prints the same
commands for 64 of their targets as at commit 7a3e09f; the other three are the
flat timing checks, corrected in this job for every grade.

**Speed grade G13**, release 1.1's design at 1.3 GHz, is in progress and
not released (section Speed grade G13 below). The releases and H8 build as
before: `make -n` of their targets is unchanged against commit b0f7756 (run
[r19](runs/r19_g13_routed_round.rst)).

## Targets and results

Figures are from run [r12](runs/r12_release_1_1.rst) (SS with 5% OCV unless a
corner is named), which rebuilt release 1.0 exactly as run r10 had. The
sign-off's own figures come from its whole runs of each level, the others from
the project's scripts on the same build. The lane is the same in both releases,
and a top figure that release 1.1 left unchanged stands once.

| Target | Limit | acq_lane | acq_top, release 1.0 | acq_top, release 1.1 | Source |
|---|---|---|---|---|---|
| Search of 992 hypotheses, 8 symbols | 15,872 clk_smp cycles | 15,872 | | same | bench `workload` |
| Hypotheses per cycle | 8 to 16 | 16 | | same | bench `workload` |
| Readout | 496 clk_half cycles | 496 | | same | bench `workload` |
| Tracking latency | 24 clk_smp cycles | 17 | | same | bench `workload` |
| Setup, both modes, SS | 0 ps | +35.0 (func), +4,737 (shift) | +52.2 (func), +4,595 (shift) | +52.2 (func), +4,595 (shift) | sign-off |
| Hold, both modes, SS, TT and FF | 0 ps | +9.6 (both modes, FF) | +7.8 (func, FF), +6.1 (shift, FF) | +7.8 (func, FF), +6.5 (shift, FF) | sign-off |
| Flat timing across the hierarchy, func / shift | 0 ps | | setup +21.0 / +1,775, hold +8.3 / +6.7 (worst corner) | setup +21.0 / +1,775, hold +8.3 / +6.9 | `make flat-timing`, `make flat-timing-eco` |
| Insertion, clk_smp | 300 ps in a lane, 280 ps to the latest lane pin, 595 ps in all | 184.5 | 254.7 to the lane pins, 413.2 (strip), 427.1 (lane leaves) | 254.7, 413.0, 427.1 | `make report-clocks-*` |
| Insertion, clk_half | 714 ps | | 412.6 | 416.4 | `make report-clocks-*` |
| Skew | 80 ps in a lane, 100 ps across the hierarchy | 62.2 (memories 45.9 to 53.1 ahead) | 47.6; lane pins 4.5 apart (15) | 47.5; 4.5 | `make report-clocks-*` |
| clk_half capture flops ahead of the lanes' launch flops | 20 to 60 ps | | 23.4 to 34.9 | 22.3 to 34.9 | `make report-clocks-*` |
| Hold buffers and delay cells, share of cell area | 8% lane, 10% top | 2.93% | 5.36% | 5.46% | `make report-hold-*` |
| SLVT share of cells | 32% | 5.64% | 4.99% | 5.03% | `make report-vt*` |
| Static IR drop | 1% lane, 2% top (3% shared) | 0.61% VDD, 0.58% VSS | 1.57% VDD, 1.67% VSS | 1.57% VDD, 1.67% VSS | sign-off (estimates) |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | sign-off |
| Starting utilization | 56% | 56.0% at floorplan | 56.0% at floorplan, with the lanes as blocks | unchanged (57.3% after the ECO) | floorplan check |
| Channels between lanes | 12 um | | 10.17 um | unchanged | floorplan check |
| Outline | about 3:1; goals 6,130 and 99,300 um2 | 58.37 x 102.33 um, 5,973 um2 | 540.5 x 179.3 um (3.02:1), 96,908 um2 | unchanged | floorplan check, sign-off |
| Cells | 173,000 planned | 8,886 | 14,249 own, 85,209 in all | 14,370 own in synthesis, 85,330 in all | sign-off |

The ECO of release 1.1 changed the routed top by these figures of the
sign-off's frozen check, each within the goal that its configuration derives
from the change's size:

| Figure | Goal | Release 1.1 |
|---|---|---|
| Cells added (cones, buffers, hold cells) | at most 850 | 720 |
| Cells of the old logic removed | at most 486 | 141 |
| Cells of release 1.0 resized | 0 | 0 |
| Cells of release 1.0 moved | 0 | 0 |
| Nets routed again | at most 1,700 | 1,353 |

The cell count is half the plan's first estimate with the function complete;
see *Thionville-ACQ plan*, section First estimates. Figures that rest on the
kit's abstract memories (typical-only timing, assumed power) are estimates. The
hold report (`doc/hold_report.rst`) splits hold by corner, mode and class of
path; it is of release 1.1 and generated from run r12.

## Derivative H8

<img src="runs/pictures/acq_top_h8_route.png" width="600" alt="acq_top_h8 routed: eight H8 lanes in one row along the south edge, the top's memories and logic in the north strip">

H8 is the same design at 8 hypotheses per cycle, the low end that the
specification accepts, with four 128x64 memories a lane, for products that can
wait twice as long for a search (31,744 clk_smp cycles, 26.5 us). Its levels
are `acq_lane_h8` and `acq_top_h8`, and it reads its own ID, 0x54414338.
`h8/` holds its patches, which make applies after release 1.1's to a copy
under `build/h8`, and `make h8-TARGET` runs any target of the Makefile for H8
(*Thionville-ACQ plan*, section Derivative H8). Its stages run release 1.0's
scripts with its names, except its lane floorplan and the top's hold round
after routing, so a change to a release script changes H8 too.

**H8 release 1.0 is commit b0f7756**, and it is released with one item open.
Its design, flow and sign-off configuration are those that run r15 built and
signed off at commit ed31f26; b0f7756 adds the reset check's expected H8 ID.
The released bench run `track_late` (N = 2) misses its two-sample tracking
bound at 8 (2.08 samples): a two-pass search starts tracking two symbols later
behind a drifting pulse (*Thionville-ACQ plan*, section Tracking at 8). The
run stays in H8's bench and fails, and with it the sign-off's bench, coverage,
mutants and gatesim checks stand open in `signoff/pending` at both H8 levels.
So run [r15](runs/r15_h8_release.rst) gave SIGNOFF OPEN for `acq_lane_h8` (24
checks passed) and `acq_top_h8` (24 passed, and its levels check open on the
lane), not SIGNOFF PASS, and under the release bars (`make release-h8`)
both levels fail on these items alone (25 checks passed at each). Every own check and report of H8 passed except the reset
check, whose expected ID was release 1.1's; it was corrected in b0f7756 and
passes on the same build. What H8 holds under drift: the two-sample bound up
to 0.174 samples a symbol at N = 2, up to 0.204 at N = 1.

Closed in this job: the top's shift-mode hold at FF (-5.4 ps in run r13),
now +12.0 ps after a hold round on the routed top (`hold-top`); flat timing,
which read those paths 15 ps kinder than the sign-off and now takes the top's
port references and timer settings; H8's own ID; the log of every name that
H8's stages map in release 1.0's scripts; the locked die-area goals. The review
table lists these as R20 to R24 with their covering runs (*Thionville-ACQ
design review*). H8's hold report is `doc/hold_report_h8.rst`, its views come
from `make h8-handoff`, and the integration notes have a section on H8.

Figures are from run [r15](runs/r15_h8_release.rst) (SS with 5% OCV unless a
corner is named), against the same targets as the releases:

| Target | Limit | acq_lane_h8 | acq_top_h8 | Source |
|---|---|---|---|---|
| Search of 992 hypotheses, 8 symbols | 31,744 clk_smp cycles at 8 | 31,744 | same | bench `workload` |
| Hypotheses per cycle | 8 to 16 | 8 | same | bench `workload` |
| Readout, tracking latency | 496 clk_half, 24 clk_smp cycles | 496, 17 | same | bench `workload` |
| Tracking of a drifting pulse (`track_late`, N = 2) | 2 samples | 2.08, open | same | bench |
| Setup, both modes, SS | 0 ps | +42.3 (func), +1,808 (shift) | +48.9 (func), +1,796 (shift) | sign-off |
| Hold, both modes, SS, TT and FF | 0 ps | +9.4 (both modes, FF) | +12.0 (both modes, FF) | sign-off |
| Flat timing, func / shift | 0 ps | | setup +32.6 / +1,753, hold +9.3 / +9.3 (FF) | `make h8-flat-timing` |
| Insertion, clk_smp | 300 ps in a lane, 280 ps to the latest lane pin, 595 ps in all | 162.4 | 233.7 to the lane pins, 372.0 (top leaves), 382.9 (lane leaves) | `make h8-report-clocks-*` |
| Insertion, clk_half | 714 ps | | 377.4 | `make h8-report-clocks-*` |
| Skew | 80 ps in a lane, 100 ps across the hierarchy | 58.5 | 44.3; lane pins 8.0 apart (15) | `make h8-report-clocks-*` |
| clk_half capture flops ahead of the lanes' launch flops | 20 to 60 ps | | 27.3 to 40.3 | `make h8-report-clocks-*` |
| Hold buffers and delay cells, share of cell area | 8% lane, 10% top | 4.23% | 5.17% | `make h8-report-hold-*` |
| SLVT share of cells | 32% | 3.80% | 3.75% | `make h8-report-vt` |
| Static IR drop | 1% lane, 2% top | 0.36% | 1.02% | sign-off (estimates) |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | sign-off |
| Starting utilization | 56% | 56.0% at floorplan | 55.9% at floorplan, with the lanes as blocks | floorplan check |
| Outline | about 3:1; goals 4,142 and 70,858 um2 | 47.90 x 84.78 um, 4,061 um2 | 456.2 x 152.3 um (3.00:1), 69,469 um2, channels 10.09 um | floorplan check, sign-off |
| Cells | 13,000 a lane | 6,659 | 14,304 own, 67,448 in all | sign-off |

What stays open besides `track_late`: the memories are the kit's abstract
macros, so timing near them, power and IR drop are estimates, and scan capture
is not simulated, as for the releases. Coverage and mutants were measured with
the `track_late` entry left out (lines 100% at both levels, branches 169 of
170 and 539 of 540, mutants 27 of 30 at both), not by the sign-off with it in.

## Speed grade G13

<img src="runs/pictures/acq_top_g13_route_cells.png" width="600" alt="acq_top_g13 routed, cells shown: eight G13 lanes along the south edge, each lane's capture and control stage in the strip above it, the top's logic and memories in the middle of the strip">

**G13 is in progress and not released.** It is release 1.1's design at
1.3 GHz, for ADCs that sample at 1.3 GS/s: `clk_smp` and every `clk_adc` at
769 ps and `clk_half` at 1538 ps, with hclk, the scan clock and every other
target of the specification as they are. A search takes the same 15,872
cycles, now 12.2 us. Its levels are `acq_lane_g13` and `acq_top_g13`, it reads
its own ID, 0x54413133, and `g13/` holds its patches, which make applies after
release 1.1's to a copy under `build/g13`. `make g13-TARGET` runs any target
of the Makefile for G13 with its constraints (`constraints/g13`) and settings
(`flow/acq_lane_g13`, `flow/acq_top_g13`), and `make signoff-g13` runs its
whole sign-off and own checks (*Thionville-ACQ plan*, section Speed grade
G13). This job took G13 through its first full pass; closure and its release
follow.

The runs so far, each with its record in `runs/`:

- [r16](runs/r16_g13_deficit.rst): release 1.1's routed levels timed at G13's
  clocks before any G13 work. Lane -35.9 ps (control to tracking), top
  -11.9 ps (ADC input), clk_half to clk_half -5.0 ps, results +57.1 ps.
- [r17](runs/r17_g13_synthesis.rst): G13's first synthesis, 8,943 lane cells
  and 14,622 top cells, and the outline of both levels from it. The die-area
  goals at 56% plus 2% come to 6,109 and 99,144 um2; they are not locked yet.
- [r18](runs/r18_g13_first_pass.rst): both levels to GDS, the whole sign-off
  and every own check. `acq_lane_g13` SIGNOFF PASS (27 checks). `acq_top_g13`
  SIGNOFF FAIL on slack alone (`scan_en` -21.9 ps in functional mode), with
  flat timing on the same paths and the lane clock pins spread 15.9 ps at FF
  (15 allowed).
- [r19](runs/r19_g13_routed_round.rst): the top again after two fixes in the
  routed round (setup repair at SS first, and the lane pins' leaf buffers
  chosen on the routed wires). `acq_top_g13` SIGNOFF PASS (29 checks), and
  every own check and negative test of G13 passed on this build.

So both G13 levels are signed off on their first full pass, the lane in run
r18 and the top in run r19. What stays open for G13's closure and release: the
die-area goals of run r17 are to be locked; `make signoff-g13` ran as one
command on r19's build in the working tree (all 17 steps passed, both levels
SIGNOFF PASS with the same recorded figures), but not yet from a clean
checkout; and the releases' known limits hold for G13 too (abstract memories, so timing near
them, power and IR drop are estimates; scan capture is not simulated).

Figures of G13 (SS with 5% OCV unless a corner is named; the lane from run
r18, the top and flat timing from run r19):

| Target | Limit | acq_lane_g13 | acq_top_g13 | Source |
|---|---|---|---|---|
| Search of 992 hypotheses, 8 symbols | 15,872 clk_smp cycles, 12,206 ns | 15,872 | same, 12,205.6 ns | bench `workload`, goals |
| Hypotheses per cycle, readout, tracking latency | 16; 496 clk_half, 24 clk_smp cycles | 16; 496, 17 | same | bench `workload` |
| Setup, SS | 0 ps | +14.7 (func), +1,831 (shift) | +35.1 (func), +1,819 (shift) | sign-off |
| Hold, both modes, SS, TT and FF | 0 ps | +9.4 (func, FF) | +9.2 (func, FF) | sign-off |
| Flat timing, func / shift | 0 ps | | setup +8.3 / +1,773 (SS), hold +9.3 / +9.3 (FF) | `make g13-flat-timing` |
| Insertion, clk_smp | 300 ps in a lane, 280 ps to the latest lane pin, 595 ps in all | 179.9 | 236.8 to the lane pins, 393.0 (top leaves), 401.5 (lane leaves) | `make g13-report-clocks-*` |
| Insertion, clk_half | 714 ps | | 389.1 | `make g13-report-clocks-*` |
| Skew | 80 ps in a lane, 100 ps across the hierarchy | 55.3 | 69.7; lane pins 6.2 apart at SS, 12.1 at FF (15) | `make g13-report-clocks-*` |
| Memory clock lead | 40 to 60 ps | 48.8 to 50.9 | | `make g13-report-clocks-*` |
| Strip leaf groups ahead of the lanes' flops | capture 20 to 60 ps | | capture 31.0 to 43.2; control 45.8 to 59.7 (flat) | `make g13-report-clocks-*`, `g13-stream-control-g13` |
| Hold buffers and delay cells, share of cell area | 8% lane, 10% top | 3.49% | 7.33% | `make g13-report-hold-*` |
| SLVT share of cells | 32% | 4.09% | 10.38% | `make g13-report-vt` |
| Static IR drop | 1% lane, 2% top | 0.66% | 1.79% | sign-off (estimates) |
| Power at the workload | | 75.9 mW | 631 mW | sign-off (estimates) |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | sign-off |
| Starting utilization | 56% | 55.9% at floorplan | 56.0% at floorplan, with the lanes as blocks | floorplan check |
| Outline | about 3:1; goals 6,109 and 99,144 um2 (not locked) | 58.37 x 102.60 um, 5,989 um2 | 540.5 x 179.8 um (3.01:1), 97,200 um2, channels 10.17 um | floorplan check, sign-off |
| Cells | 18,000 a lane, 26,000 at the top | 8,943 | 14,622 own, 86,166 in all | synthesis (run r17) |

## Build and test

The test command is

    make ci

which `.ci/run` calls after installing what a fresh machine lacks. It runs
these checks for each grade:

| Grade | What CI runs |
|---|---|
| Release 1.0 | The sign-off command's lock, design, bench, mutants and coverage checks on both levels. Synthesis and placement of the lane with its placed checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), equivalence of the placed lane with its RTL, and the early sign-off of the placed lane and of the top's synthesized netlist. The floorplan and scan check of the placed lane and of the top's floorplan (against the placed lane's views), the scan shift of the placed lane and the reset check, each with its negative test |
| Release 1.1 | The lock, design and bench checks of the ECO's configuration on the sources with the patches of `eco/`, and its early sign-off on the patched synthesis |
| H8 | The lock, design and bench checks of both levels. Synthesis and placement of the lane with its placed checks, equivalence of the placed lane with its RTL, the floorplan and scan check of the placed lane with its negative test, the scan shift of the placed lane, and the early sign-off of the placed lane and of the top's synthesized netlist |
| G13 | The same as for H8: the lock, design and bench checks of both levels at G13's periods, synthesis and placement of the lane with its placed checks, equivalence, the floorplan and scan check with its negative test, the scan shift of the placed lane, and the early sign-off of the placed lane and of the top's synthesized netlist |

Clock trees, routing, the ECO's layout stages, the layout of H8's and G13's
tops, H8's and G13's mutants and coverage, and the checks that need them belong
to `make signoff`.

The steps run in groups side by side, each group with its own share of the
cores (`mk/ci.mk`). Within a group they run one after another, so that a build
stage is made once, by one step, before the steps that read it. Every step
runs even when another fails. Its log stays in `build/ci/logs`, each sign-off
run writes to its own folder in `build/ci/signoff`, and the summary at the end
shows the end of each failed step's log. Layout stages run at 2 or 3 threads in
CI, against 8 in the recorded builds.

A CI run on a clean checkout of commit 910af19 with an empty home folder
passed its 40 steps in 8 min 26 s on the 15 cores; three earlier runs with
G13's steps took 9 min 9 s to 12 min 19 s while layout work shared the
machine. The releases' top mutants check sets that time, at 505 s on its 8
cores in the run on 910af19. H8's bench checks pass in CI with the
`track_late` miss open, because `signoff/pending` lists it.

`make signoff RUN=NAME` rebuilds both levels of release 1.0 from a clean
checkout to GDS, then the ECO of release 1.1 on release 1.0's routed top, and
both H8 levels to GDS, the top's through its hold round (`make
signoff-h8`, whose steps are listed in `mk/h8.mk`, H8's hold report and views
among them), and last both G13 levels to GDS through their routed rounds
(`make signoff-g13`, steps in `mk/g13.mk`). It
runs the whole sign-off of the lane, of release 1.0's top and of release 1.1's
top (recording their figures in `runs/signoff.csv`), and then the project's own
checks on both tops: the floorplan and scan check, scan shift of the routed
netlists, the reset check, flat timing, the clock, hold and VT reports, and for
release 1.1 also the check that the committed frozen table is the ECO's. Then
the hold report (`doc/hold_report.rst`), the hand-off views and their check,
the pictures, and the negative test of each own check. `make release` then
runs all three configurations under the sign-off's release bars, which compare
their figures with the record, and `make release-h8` does the same for H8's
levels. Other targets: `make final-top` (release 1.0,
both levels to GDS), `make final-eco` (release 1.1's top to GDS),
`make abstract-lane` (the lane's LEF and Liberty per corner), `make handoff`
(every view into `build/handoff/`), `make bench-eco-negative` (release 1.1's
bench must fail on release 1.0's RTL), `make pictures`. Set `THREADS`
(default 4) for layout stages and `SIGNOFF_JOBS` for the sign-off; results
repeat at a fixed thread count, and the records were made at 8. `build/` holds
everything that is built.

## Tools

The project needs the sign-off command `signoff`, OpenROAD (for pictures),
KLayout's Python module (for the GDS merge, run by `$PYTHON_EXE` where set), Verilator, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Everything that
names those four tools is in `tools/`. Only SIGNOFF PASS from `signoff` is a
sign-off; the items that are still open are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0: `acq_pkg`, wrappers in `lib/`, the lane in `lane/`, the top in `top/` |
| `eco/` | Release 1.1's patches of the RTL and the testbench, against release 1.0's files |
| `h8/` | H8's patches of the RTL and the testbench, applied after release 1.1's |
| `g13/` | G13's patches of the RTL and the testbench, applied after release 1.1's |
| `models/` | Behavioural models of the four memory macros, with their LEF pins |
| `tb/` | The self-checking top-level testbench and its reference model, as released with 1.0 |
| `tests/` | Unit smoke benches, the scan shift and reset checks, the report scripts' negative test |
| `constraints/` | SDC of both levels in modes `func` and `shift`; G13's at its periods in `constraints/g13/` |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, locked limits, open items |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, shift-mode hold, routing and abstract scripts of each level, the ECO's stages of release 1.1 (`flow/acq_top_eco/`), and H8's settings, lane floorplan and the top's hold round after routing (`flow/acq_lane_h8/`, `flow/acq_top_h8/`), whose other stages run release 1.0's scripts (`flow/h8/`), and G13's settings, the top's clock tree with two strip leaf groups and the routed round of both levels (`flow/acq_lane_g13/`, `flow/acq_top_g13/`, `flow/g13/`) |
| `scripts/` | The floorplan and scan check, the GDS merge, the clock, hold and VT reports, flat timing with the top's port references, the hold report, the hand-off views and their check, the bump and pin maps |
| `doc/` | Specification (`plan.rst`), interface, lane timing, verification plan, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |
