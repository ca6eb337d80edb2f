r08: whole sign-off of both levels
==================================

From r07: the lane's registered sample reset clears at once (the RTL change
that r07's gatesim asked for, so the lane's description now gives
``rst_smp_n`` as used asynchronously), the falling-edge flops are checked as
off the chains, the top's bump points sit on its M9 straps, and the top's
crossing entry for a chain end in the hclk domain is gone. Both levels were
rebuilt from synthesis with ``make final-top`` at 8 threads; the lane was then
signed off, and the top after it. The project's own checks ran on the same
build.

The lane's first run on this build failed one item, which the description
change settled:

.. code-block:: text

   FAIL  rtl   fail sync/rst_smp_n: the design's JSON says "sync": true, but rst_smp_n resets
               registers only asynchronously

Lane
----

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  lvs           7 of 7 items passed
   PASS  drc           3 of 3 items passed
   PASS  ir            2 of 2 items passed
   PASS  mutants       2 of 2 items passed
   figures: synth_cells=8886 die_area_um2=6010.1 core_area_um2=5636.2 cell_area_um2=1422.6
            wire_length_um=73483 power_mw=70.238 setup_slack_ns=0.025762 hold_slack_ns=0.003783
   SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +25.8
     - +28.9 / +15.4 / +8.0
   * - shift
     - +1,810.5
     - +28.9 / +11.7 / +3.8

Static IR drop 0.60% (limit 1%), 0 DRC errors beyond the 24,167 markers of the
rules that stock blocks break too, power 70.2 mW in the workload.

Top
---

The top's run took 31 minutes at 10 cores, most of it in the DRC deck and the
mutants.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  crossings     8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs           7 of 7 items passed
   PASS  drc           3 of 3 items passed
   PASS  levels        1 of 1 items passed
   FAIL  ir            0 of 2 items passed
         fail drop/VDD: 27.683 % (at most 2), 194 mV at u_lane3 (195.03, 69.672)
         fail drop/VSS: 46.033 % (at most 2), 322 mV at u_lane7 (422.358, 69.288)
   figures: synth_cells=14212 cell_area_um2=3641.4 power_mw=583.37 setup_slack_ns=0.008993
            hold_slack_ns=0.007276 timed_endpoints=26751
   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +9.0
     - +24.2 / +13.2 / +7.3
   * - shift
     - +1,787.9
     - +24.2 / +13.2 / +7.3

This was the first time the top's static IR drop could be computed (in r07 the
bump points lay beside the straps). Each lane draws about 100 mA (70.2 mW in its
own workload, 64.8 mW of it the eight memories as their Liberty views and the
sign-off count them, against the 1.5 mW each that the specification assumes),
and the sign-off takes M7 to M9 at 0.4 ohm per square. The 1.6 um M8 and M9
straps at a 21.6 um pitch, fed at 10 VDD and 8 VSS points, drop 194 mV in the
middle of the row and 322 mV at the east end, where the nearest VSS point is 65
um away. Closing the 2% share needs a grid above the lanes built for that
current (wider and denser M8 and M9, more points) and is listed in
``signoff/pending``. Everything else passed, and the whole sign-off run is
SIGNOFF FAIL on ``ir`` alone. With the row in place, ``--only power,ir`` on the
same layout gives:

.. code-block:: text

   PASS  power        12 of 12 items passed
   OPEN  ir           0 of 2 items passed

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func (setup / hold)
     - SS +1.8 / +26.2 ps, TT +66.8 / +13.3 ps, FF +85.1 / +7.2 ps
   * - Flat timing, shift (setup / hold)
     - SS +1,756 / +26.2 ps, TT +1,807 / +13.3 ps, FF +1,833 / +7.2 ps
   * - Scan shift, routed netlists
     - lane and top, 8 chains each, pass
   * - Reset, four-state
     - pass (both resets, each alone)
   * - Lane clocks at SS
     - insertion 182.2 ps (300), skew 59.9 ps with the memories (80), memory
       lead 49.7 to 56.6 ps (40 to 60)
   * - Top clocks at SS
     - latest lane pin 249.8 ps (280), lane pins 11.6 ps apart (15), insertion
       406.4 ps clk_smp and 404.4 ps clk_half at the strip (595, 714), 418.7 ps
       at the lanes' leaves, skew across the hierarchy 52.9 ps (100), capture
       lead 28.5 to 48.0 ps (20 to 60)
   * - Clock reports at TT and FF
     - pass at both levels (leads are judged at SS only)
   * - Hold buffers and delay cells
     - lane 2.78% of standard-cell area (8%), delay cells alone 1.79%; top
       3.25% (10%), delay cells alone 2.84%
   * - SLVT share of cells
     - lane 9.08%, top 6.16% (32%)
   * - Negative tests
     - floorplan and scan check (four planted faults), scan shift (broken and
       swapped links), reset (a register without its reset), report scripts
       (nine bad inputs), flat timing (a lane netlist missing from the link):
       each fails as it should

Hold report
-----------

Written by ``make report-hold-lane report-hold-top`` (``scripts/hold_report.tcl``)
on the routed databases with their extracted parasitics. Each endpoint counts
once, in the first class that fits in the order scan, cross-domain, macro,
other; the figures are the worst hold slack of each class in ps, and no class
has a failing endpoint. The lane has no cross-domain hold paths, since its
crossings are bounded by maximum delays with hold cut.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Cross-domain
     - Macro
     - Scan
     - Other
   * - acq_lane, func
     - SS / TT / FF
     - none
     - +75.4 / +36.3 / +13.9
     - +28.8 / +15.4 / +7.9
     - +40.8 / +22.5 / +15.4
   * - acq_lane, shift
     - SS / TT / FF
     - none
     - +75.4 / +36.3 / +13.9
     - +28.8 / +13.9 / +5.7
     - +40.8 / +22.5 / +13.4
   * - acq_top, func
     - SS / TT / FF
     - +60.7 / +38.9 / +26.2
     - +88.1 / +42.0 / +15.2
     - +26.2 / +13.3 / +7.2
     - +31.3 / +17.7 / +10.6
   * - acq_top, shift
     - SS / TT / FF
     - +69.0 / +43.8 / +29.2
     - +88.1 / +42.0 / +15.2
     - +26.2 / +13.3 / +7.2
     - +31.3 / +17.7 / +10.6

The top's figures take the lanes as their timing views; flat timing covers the
paths inside them.

Not run, and open
-----------------

- ``make signoff`` was not run as one command; its steps ran one by one on this
  build.
- The top's outline is 2.05:1 against about 3:1 (``floorplan_aspect`` in
  ``signoff/pending``).
- The lane's pin at the top is the closest clock target: 249.8 ps of 280 here,
  278.7 ps in r07, with the capture flops' lead moving it.
- Hold at FF is thin: +3.8 ps in the lane's shift mode, +7.2 ps in flat timing.
- The bump points stand in for the chip's bump pattern.

.. image:: pictures/acq_lane_route.png
   :width: 120

.. image:: pictures/acq_top_route.png
   :width: 480
