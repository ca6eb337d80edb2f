r04: placement of the landed RTL
================================

The lane's last changes (each tracking window takes the position in use at its
first sample, and the elastic buffer's slip flag is registered) added 69 flops
and brought the lane to 8,913 cells in synthesis (r01: 9,047 on an earlier
netlist whose synthesis sized differently). Both levels were placed again with
``make place-top`` and the floorplan and scan check.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Target (ps)
     - r03 (ps)
     - r04 (ps)
     - Worst endpoint in r04
   * - acq_lane, clk_smp
     - -41.7
     - +28.4
     - +18.9
     - ``u_ebuf/u_pointer_sync_fall/stage1[1]/SE``
   * - acq_lane, clk_adc
     - -41.7
     - +283.1
     - +280.5
     - ``u_ebuf/entry_data[1][0]``
   * - acq_top, clk_smp
     - -41.7
     - -20.4
     - -26.5
     - ``u_lane0/scan_en``
   * - acq_top, clk_half
     - -83.3
     - +133.1
     - +73.4
     - ``u_capture/ctl_shift[22]``
   * - acq_top, hclk
     - -250.0
     - +2,070.6
     - +2,055.3
     - ``hrdata[1]``

.. code-block:: text

   acq_lane  cells 8913 in synthesis (LVT 33.3%, RVT 64.0%, SLVT 2.7%), 1592 registers
             placed: cell area 1355.0 um2, macros 1872.6 um2, core 5637.7 um2, 57.3%
             1590 flops on 8 chains; off the chains 2 flops with an asynchronous reset
   acq_top   cells 14259 in synthesis (LVT 39.6%, RVT 60.2%, SLVT 0.2%), 4775 registers
             placed: cell area 3336.9 um2, utilization 56.7% with the lanes as blocks
             4769 flops on 8 chains; 6 off the chains
   total     8 x 8913 + 14259 = 85563 cells

The worst paths at both levels are scan-enable paths in functional mode
(r02), which the scan inputs' budgets now cover with 19 ps (lane) and 15 ps
(top, against the target) to spare. The top's clk_smp slack of -26.5 ps is
within the 5% target; it will be judged at zero once the clock tree is built.
Hold is still with ideal clocks (lane -3.8 ps, top +22.2 ps). Not run: clock
tree, routing, extraction, sign-off.
