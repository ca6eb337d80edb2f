r10: make signoff on a clean checkout, release 1.0
=================================================

``make signoff RUN=r10 THREADS=8 SIGNOFF_JOBS=14`` ran once, as one command, on
a fresh clone of commit 1349063 with an empty ``build/``. It rebuilt both levels
from synthesis to GDS, signed off the lane and then the top with ``--record``,
and ran every own check, report and negative test. It took 54.9 minutes on 15
cores and ended with ``20 passed, failed: none``. ``runs/signoff.csv``,
``doc/hold_report.rst`` and the pictures come from this run.

From r09: hold repair aims at 10 ps (was 5), and after the top's clock tree a
lane pin more than 5 ps before the latest one gets a weaker leaf buffer (lanes 2
and 4, BUFx6f to BUFx4). The bench checks scan mode at the end of ``ebuf``,
flat timing fails on an unconstrained endpoint, and the hold report, hand-off
views and their check joined ``make signoff``.

.. image:: pictures/acq_top_route.png
   :width: 600

Verdicts
--------

.. code-block:: text

   acq_lane  figures: synth_cells=8886 die_area_um2=5973.4 cell_area_um2=1415.8 wire_length_um=86695
                      power_mw=70.25 setup_slack_ns=0.035023 hold_slack_ns=0.009608 timed_endpoints=9608
             SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   acq_top   PASS  ir           2 of 2 items passed
             PASS  drc          3 of 3 items passed
             PASS  levels       1 of 1 items passed
             figures: synth_cells=14249 die_area_um2=96908 cell_area_um2=3863.7 wire_length_um=3.0243e+05
                      power_mw=583.53 setup_slack_ns=0.052232 hold_slack_ns=0.006106 timed_endpoints=26751
             SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of the sign-off by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - acq_lane, func
     - +35.0 / +128.4 / +181.5
     - +21.2 / +14.4 / +9.6
   * - acq_lane, shift
     - +4,737.2 / +4,791.9 / +4,822.9
     - +31.9 / +17.3 / +9.6
   * - acq_top, func
     - +52.2 / +143.5 / +189.5
     - +27.1 / +13.9 / +7.8
   * - acq_top, shift
     - +4,594.5 / +4,672.5 / +4,719.2
     - +27.1 / +13.9 / +6.1

The worst setup paths: in the lane ``u_ctrl/half_m1_q[3]`` to
``u_track/tag_negative[0]``, at the top the ADC input of lane 3
(``adc3_data[7]`` to ``u_lane3/adc_data[7]``). The worst hold at FF sits on scan
links in the lane (``QN`` to ``SI``) and in the top's capture flops, and in
shift mode on the bus data inputs (``hwdata[28]`` to ``u_regs/req_wdata[28]``).
Static IR drop: lane 0.61% on VDD and 0.58% on VSS (1%), top 1.57% and 1.67%
(2%). DRC passes with 23,468 and 1,074,430 markers in the rules that stock
blocks break too. Mutants: lane 27 of 30 and 19 of 20 in control, top 27 of 30
and 17 of 20.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan
     - lane 58.4 x 102.3 um, utilization 56.0%, 8 macros facing logic; top
       540.5 x 179.3 um (3.02:1), 56.0% with the lanes as blocks, channels
       10.17 um; 8 chains a level, 1,583 and 4,769 flops, lockup latches
   * - Scan shift, routed netlists
     - lane and top, 8 chains each, pass
   * - Reset, four-state
     - pass (both resets and each alone)
   * - Flat timing, func (setup / hold)
     - SS +21.0 / +27.2 ps, TT +57.7 / +14.9 ps, FF +79.6 / +8.3 ps, no
       unconstrained endpoint
   * - Flat timing, shift (setup / hold)
     - SS +1,774.7 / +28.3 ps, TT +1,807.7 / +14.9 ps, FF +1,825.6 / +6.7 ps
   * - Lane clocks at SS
     - insertion 184.5 ps (300), skew 62.2 ps with the memories (80), memory
       lead 45.9 to 53.1 ps (40 to 60)
   * - Top clocks at SS
     - latest lane pin 254.7 ps (280), lane pins 4.5 ps apart (15; 6.2 at TT,
       7.3 at FF), 413.2 ps clk_smp and 412.6 ps clk_half at the strip (595,
       714), 427.1 ps at the lanes' leaves, skew across the hierarchy 47.6 ps
       (100), capture lead 23.4 to 34.9 ps (20 to 60)
   * - Hold buffers and delay cells
     - lane 2.93% of cell area (8%), top 5.36% (10%)
   * - SLVT share of cells
     - lane 5.64%, top 4.99% (32%)
   * - Hold report
     - written for r10; worst by level and mode at FF: lane +9.7 (func) and
       +10.0 (shift), top +8.3 (func) and +1.5 (shift, ``hwdata[28]``, whose
       input delay counts from a reference pin of its own session), the
       lanes' stream +30.3 ps flat at FF
   * - Hand-off views and their check
     - 18 OpenSTA sessions, no unconstrained endpoint; top func setup +52.2
       ps, hold +8.3 ps at FF; top shift, lanes flat, hold +6.0 ps at FF
   * - Negative tests
     - floorplan and scan (four planted faults), report scripts (nine), flat
       timing (two), hold report (seven), hand-off check (eight): each fails
       as it should

Thin margins
------------

The top's shift-mode hold at FF on ``hwdata[28]`` is +6.1 ps in the sign-off
and +1.5 ps in the project's hold report. Both count the port's input delay of
0 ps from the mean arrival of scan_clk at a register clock pin, which each
session picks for itself, so the two disagree by that choice. The tester holds
the bus inputs steady while shifting, so the path has no functional weight, but
the figure is listed as the thinnest margin of the release.

The hold margin of 10 ps raised the top's hold cells from 3.25% to 5.36% of
cell area, and about 60% of the top's delay cells come from the repair steps
that run after hold repair, for which the delay cells stay free. Both stay
within the budget.

Release bars
------------

``make release THREADS=8 SIGNOFF_JOBS=12`` ran next on the same build and
record, the lane and then the top under ``--release``, in 39.2 minutes. Both
passed, with every figure within its recorded tolerance and no open item:

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS acq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI on a clean checkout of the commit that recorded this run passed its 16 steps
in 19.7 minutes while the release runs shared the machine (14.4 minutes alone,
on the commit before r10's).
