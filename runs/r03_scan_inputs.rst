r03: placement with the scan input budgets
==========================================

Same RTL as r02, with the scan inputs' functional budgets moved before the
falling edge. Both levels now meet the placed target on every clock.

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Target (ps)
     - r02 (ps)
     - r03 (ps)
     - Worst endpoint in r03
   * - acq_lane, clk_smp
     - -41.7
     - -170.7
     - +28.4
     - ``u_track/tag_negative[1]``
   * - acq_lane, clk_adc
     - -41.7
     - +286.4
     - +283.1
     - ``u_ebuf/entry_data[2][0]``
   * - acq_top, clk_smp
     - -41.7
     - -163.4
     - -20.4
     - ``u_lane0/scan_en``
   * - acq_top, clk_half
     - -83.3
     - +101.4
     - +133.1
     - ``u_capture/ctl_code[1]``
   * - acq_top, hclk
     - -250.0
     - +2,073.5
     - +2,070.6
     - ``hrdata[12]``
   * - acq_top, clk_adc0 to 7
     - -41.7
     - +264.9
     - +261.5
     - ``u_lane*/adc_data``

Floorplan and scan check (``make check-floorplan-lane check-floorplan-top-placed``):

.. code-block:: text

   acq_lane  outline 46.9 x 128.2 um, utilization 56.0% at floorplan, 57.2% placed
             8 macros face the middle, 298 ports on their sides, M1 to M6
             1589 flops on 8 chains; off the chains 2 flops with an asynchronous reset
   acq_top   outline 448.4 x 217.1 um (2.07:1), utilization 56.8% placed (lanes as blocks)
             widest channel between lanes 10.15 um, signals within M7, supply within M9
             4769 flops on 8 chains through the eight lanes; 6 off the chains

The top's strip holds its 14,000 cells at 7.5% density, because the 56% reading
counts the lane outlines and the five macros over the core. The outline is 2.07:1
against the requirement's "about 3:1": the row of eight 46.9 um lanes sets the
width, and the core area at 56% sets the height. This is open in signoff/pending.

Hold is shown with ideal clocks (lane -1.8 ps, top +20.3 ps) and means little
before the clock tree. Not run: clock tree, routing, extraction, sign-off.

.. image:: pictures/acq_top_place.png
   :width: 600

.. image:: pictures/acq_lane_place.png
   :width: 150
