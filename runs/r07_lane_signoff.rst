r07: the lane signs off, the top's first whole run
==================================================

From r06: the lane's constraints define clk_smp on both of its clock pins (the
top drives ``scan_clk`` from the lane's clk_smp branch); the lane's shift
constraints let ADC data change 60 ps before the lane's mean edge; the top's
tree keeps the lanes' ``scan_clk`` pins off while it is built and asks 30 ps of
lead for the capture flops; the falling-edge flops stay off the scan chains,
and the lane's scan inputs take 450 ps of the cycle. Both levels were rebuilt
from synthesis with ``make final-top`` at 8 threads.

Tries on the way
----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Seen
   * - Capture flops asked for 20 ps, lanes' ``scan_clk`` pins on the tree
     - Lane pins up to 297 ps (280 allowed) and 23 ps apart (15 allowed);
       capture lead 9 to 33 ps
   * - Lanes' ``scan_clk`` pins off the tree, 40 ps asked
     - Lane pins 236 to 243 ps; capture lead 47 to 63 ps
   * - 30 ps asked
     - Capture lead 41 to 54 ps
   * - Lockup latch by the capturing flop's edge (r06), routed netlist shifted
     - Lane chains 0 and 1 one bit short: a falling-edge flop behind a
       rising-edge one takes its data half a cycle later. The falling-edge
       flops now stay off the chains.

Lane sign-off
-------------

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs           7 of 7 items passed
   PASS  drc           3 of 3 items passed
   PASS  ir            2 of 2 items passed
   PASS  mutants       2 of 2 items passed
   figures: synth_cells=8917 die_area_um2=6010.1 core_area_um2=5636.2 cell_area_um2=1424
            wire_length_um=72652 power_mw=70.179 period_ns=0.833 setup_slack_ns=0.027201
            hold_slack_ns=0.00813 timed_endpoints=9613
   SIGNOFF PASS acq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The router left no marker at either level, and global routing had no overflow.

Own checks on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func (setup / hold)
     - SS +5.5 / +25.9 ps, TT +69.8 / +13.4 ps, FF +88.9 / +7.2 ps
   * - Flat timing, shift (setup / hold)
     - SS +1769 / +18.9 ps, TT +1815 / +12.2 ps, FF +1841 / +7.2 ps
   * - Scan shift, routed netlists
     - lane 8 chains of 198 to 199 flops, top 8 chains through the lanes, all
       pass
   * - Lane clocks at SS
     - insertion 185.3 ps (300), skew 58.2 ps with the memories (80), memory
       lead 51.2 to 55.4 ps (40 to 60)
   * - Top clocks at SS
     - latest lane pin 278.7 ps (280), lane pins 11.4 ps apart (15), insertion
       427.5 ps clk_smp and 435.9 ps clk_half at the strip (595, 714), 449.6 ps
       at the lanes' leaves, skew across the hierarchy 52.4 ps (100), capture
       lead 29.3 to 45.2 ps (20 to 60)
   * - Hold reports, both modes, SS, TT and FF
     - pass at both levels; worst class at FF is scan (+8.2 ps lane, +7.2 ps
       top)
   * - Hold buffers and delay cells
     - lane 2.91% of standard-cell area (8%), top 3.47% (10%)
   * - SLVT share of cells
     - lane 5.54%, top 6.50% (32%)

The lane's pin at the top is 1.3 ps inside its 280 ps budget at SS, the
closest of the clock targets.

Hold report
-----------

Written by ``make report-hold-lane report-hold-top`` (``scripts/hold_report.tcl``)
on the routed databases with their extracted parasitics. Each endpoint counts
once, in the first class that fits in the order scan, cross-domain, macro,
other; "worst" is its hold slack in ps, and no class has a failing endpoint.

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
     - +76.3 / +36.4 / +13.4
     - +20.5 / +13.4 / +8.2
     - +41.5 / +22.8 / +14.9
   * - acq_lane, shift
     - SS / TT / FF
     - none
     - +76.3 / +36.4 / +13.4
     - +27.8 / +14.9 / +8.2
     - +41.5 / +22.8 / +14.9
   * - acq_top, func
     - SS / TT / FF
     - +55.1 / +33.4 / +22.7
     - +94.7 / +46.1 / +17.9
     - +25.9 / +13.4 / +7.2
     - +39.7 / +22.0 / +13.2
   * - acq_top, shift
     - SS / TT / FF
     - +71.8 / +47.5 / +34.1
     - +94.7 / +46.1 / +17.9
     - +25.9 / +13.4 / +7.2
     - +18.9 / +12.2 / +9.3

The top's figures take the lanes as their timing views; flat timing above
covers the paths inside them.

Top sign-off
------------

The top's first whole run took 37 minutes at 8 cores, most of it in the DRC
deck (2,229 s) and the mutants (2,024 s).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  lvs           7 of 7 items passed
   PASS  drc           3 of 3 items passed
   PASS  mutants       2 of 2 items passed
   FAIL  crossings    8 of 9 items passed
         fail other/scan_lockup_*: scan_lockup_*, scan_out: matches no crossing ...
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M9', 25.0, 55.0] lies on no wire of VDD
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from ones: %Error: lane_stream.sv:267:
         Assertion failed in acq_tb.dut.u_u_lane1.u_stream.readout_two_hypotheses
   FAIL  levels       0 of 1 items passed
         fail acq_lane: build/signoff/acq_lane/report.json says PASS, but changed since:
         rtl/lane/acq_lane.sv
   figures: synth_cells=14164 cell_area_um2=3690.6 power_mw=582.89 setup_slack_ns=0.009151
            hold_slack_ns=0.007084 timed_endpoints=26743
   SIGNOFF FAIL acq_top (not signed off): 25 passed; failed: gatesim, crossings, ir, levels

- crossings: since shift mode runs from the clk_smp root, no chain ends in the
  hclk domain, and the entry for such a chain end matched nothing. It was
  removed.
- ir: the bump points were on a 50 um grid, beside the M9 straps. They now sit
  on the straps nearest to the same pattern.
- gatesim: from all ones, a lane's registered reset held 1 until the first
  clk_smp edge, so a lane assertion judged power-up state. The register now
  clears at once (an RTL change after the freeze, with this run as its reason);
  ``--only gatesim`` then passed all 24 runs on the same top netlists.
- levels: that RTL change was made while this run went on, so the lane's PASS
  no longer matched its RTL. Both levels were run again (r08).
