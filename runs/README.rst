Runs
====

Each row is one run of the flow that decided something. The records beside this
table give the cause, the fix and report lines. Slacks are in ps at SS with 5%
OCV and the specification's uncertainty, worst over the clocks of the level;
"target" is 5% of the clock's period. Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`__
     - both
     - synthesis
     - +0.006 (estimate)
     - 0 (estimate)
     - not timed
     - not routed
     - not run
     - lane 1,129, top see record
   * - `r02 <r02_placement.rst>`__
     - acq_lane
     - placement
     - -170.7
     - -1,022.6
     - -6.4
     - not routed
     - not run
     - 1,357
   * - `r02 <r02_placement.rst>`__
     - acq_top
     - placement
     - -163.4
     - -1,021.8
     - +21.3
     - not routed
     - not run
     - 3,349
   * - `r03 <r03_scan_inputs.rst>`__
     - acq_lane
     - placement
     - +28.4
     - 0
     - -1.8
     - not routed
     - not run
     - 1,354
   * - `r03 <r03_scan_inputs.rst>`__
     - acq_top
     - placement
     - -20.4
     - -40.5
     - +20.3
     - not routed
     - not run
     - 3,417

   * - `r04 <r04_final_rtl_placement.rst>`__
     - acq_lane
     - placement
     - +18.9
     - 0
     - -3.8
     - not routed
     - not run
     - 1,355
   * - `r04 <r04_final_rtl_placement.rst>`__
     - acq_top
     - placement
     - -26.5
     - -53.3
     - +22.2
     - not routed
     - not run
     - 3,337

Hold is with ideal clocks before the clock tree, so it is not yet a figure of
merit. No run has reached the clock tree, routing or sign-off yet.
