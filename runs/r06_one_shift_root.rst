r06: one root for the shift clock
=================================

From r05, three changes: the RTL now clocks every register in shift mode from
the clk_smp root (each lane's ``scan_clk`` pin on its clk_smp branch, the
clk_half gate held open by its test enable, hclk's test input from the clk_smp
root); the scan stitching picks each lockup latch by the capturing flop's edge;
and a stage of its own (``shift.tcl``) repairs hold under the shift
constraints after the clock tree. The top's ``scan_en`` and ``scan_in`` budget
went from 100 to 60 ps. Both levels were rebuilt with ``make final-top`` at 8
threads, and the lane had a whole sign-off run.

Shift clock
-----------

In shift mode the top's own report (``3_shift_latency.rpt``) now shows every
lane's ``scan_clk`` pin within 0.4 ps of its ``clk_smp`` pin, and all 4,789 of
the top's register leaves between 663 and 694 ps at SS (the ``scan_clk`` port
sits on the north edge, about 300 ps of wire and repeaters from the root).
The shift stage inserted 19 hold buffers in the lane and 82 at the top.

.. list-table::
   :header-rows: 1

   * - Check
     - r05
     - r06
   * - Lane sign-off, hold in shift mode (SS / TT / FF)
     - -48.5 / -37.5 / -31.3 ps
     - passes (worst hold over both modes +6.9 ps)
   * - Lane sign-off, setup
     - +20.9 ps
     - 0 ps, a lockup latch that borrows time (``scan_lockup_1_2/D``)
   * - Top, setup func at route (estimated)
     - -40.7 ps
     - +4.5 ps
   * - Flat, hold func (SS / FF)
     - +10.6 / +0.4 ps
     - +27.2 / +7.2 ps
   * - Flat, hold shift (SS / FF)
     - -570.9 / -320.3 ps
     - -45.6 / -23.2 ps (256 endpoints)

Lane sign-off
-------------

.. code-block:: text

   SIGNOFF FAIL acq_lane (not signed off): 24 passed; failed: bench, power, ir
   FAIL  bench   fail clock/scan_clk: period_ns is null; the runs applied 0.833 ns
   FAIL  power   fail period/scan_clk: the workload test=workload runs scan_clk at 0.833 ns,
                 and the mode func signs it off at 10 ns
   ERROR ir      the workload's power is not known

All three follow from the RTL change: the lane's ``scan_clk`` pin now carries
clk_smp in functional use, as the bench shows. The lane's design description
gives ``scan_clk`` the period of clk_smp, and the lane's functional constraints
define clk_smp on both pins (r07).

Remaining misses
----------------

The flat shift-mode misses are all from ``adcN_data`` at the top's pins to the
lanes' buffer entries (``u_laneN/u_ebuf/entry_data[*][*]/D``). The top times its
ports against its own registers, whose clock leads the lanes' leaves by about
40 ps, while the lane assumed its inputs change no sooner than its own mean
edge. The lane's shift constraints now let ADC data change 60 ps before it
(r07). The top's own clock report also found the capture flops only 12 to 29
ps ahead of the lanes' launch flops at SS (20 to 60 wanted), so the capture flops
get 20 ps of lead in the tree (r07).

Own reports on this build: the lane's clock report passes at SS, TT and FF
(insertion 192.8 ps at SS, skew 60.2 ps with the memories, memory lead 50.6 to
57.8 ps); the top's fails only on the capture lead; hold reports pass in both
modes at every corner at both levels; hold-buffer share 2.08% (lane) and
2.18% (top); SLVT 4.37% (lane) and 5.70% (top) of cells.
