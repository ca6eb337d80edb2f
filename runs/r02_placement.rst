r02: first placement of both levels
===================================

The lane and the top were placed with scan stitched (``make place-top``, which
runs the lane's floorplan, placement and abstract first). Both missed the
placed-setup target of 5% of the period on clk_smp, by the same kind of path.

.. code-block:: text

   acq_lane  clk_smp  833.0  -170.7  -41.7  u_ebuf/u_pointer_sync_fall/stage1[1]$_DFF_N_/SE (missed)
   acq_top   clk_smp  833.0  -163.4  -41.7  u_lane0/scan_en (missed)

   500.00  500.00 ^ input external delay
     5.27  505.27 ^ scan_en (in)
    21.29  526.56 ^ input517/Y (BUFx12f_ASAP7_75t_SL)
   416.50  416.50   clock clk_smp (fall edge)
   -34.38  357.12   library setup time
          -170.74   slack (VIOLATED)

Diagnosis: the elastic buffer's second pointer synchronizer works on the falling
edge of clk_smp, and its six flops become falling-edge scan flops. The
functional-mode constraints gave scan_en and scan_in 500 and 550 ps of the
cycle, which a rising-edge flop can take but a falling-edge one cannot. At the
top the same flops appear through the lane's timing view at each lane's
scan_en pin.

Fix: scan_en and scan_in arrive at 250 ps at the lane and are driven at 100 ps
at the top, which leaves the top's scan_en tree 150 ps across the row of lanes.
These are the project's own budgets for the test ports (the specification sets
none), and scan_en stays free in functional mode so that shift paths are still
timed and repaired. See r03.

The placed scan check also failed at first on chains 0 and 1, because it asked
for a lockup latch where a falling-edge flop feeds a rising-edge flop of the same
root. That order needs none, and the stitcher chooses it on purpose; the check
was corrected and its four planted faults are still caught.

Earlier development placements of older RTL had shown the same top path at
-28 ps with the scan_en port in the north-west corner; the port moved to the
north centre then.
