r09: 3:1 outline and a grid built for the lanes' current
=======================================================

From r08: the lane is 58.4 um wide, from the row of a 3:1 top, and as tall as
its area at 56% needs, with its eight memories in four columns of two
(*Thionville-ACQ plan*, section Floorplan). The top's M7 to M9 straps are
sized for each lane's 100 mA, and the IR analysis feeds them at a checkerboard
of 80 bumps over the whole die instead of 18 points (section Power). Both
levels were rebuilt from synthesis at 8 threads and signed off whole, the lane
first. Hold repair still had its 5 ps margin in this run.

.. image:: pictures/acq_top_route.png
   :width: 600

Verdicts
--------

Neither level passed as a whole, each for one bookkeeping item. The lane's run
compared its figures with the r08 row of ``runs/signoff.csv`` (its wire length
grew from 73,483 to 86,450 um with the taller memories' columns). The top's run
was recorded and then failed ``levels``, which reads the lane's FAIL. Both
items pass once the lane's run is recorded, as ``make signoff`` does.

.. code-block:: text

   acq_lane  FAIL  record  fail wire_length_um: 86450, recorded as 73483 (within 1.47e+03)
             figures: die_area_um2=5973.4 setup_slack_ns=0.025834 hold_slack_ns=0.007116 power_mw=70.259
             SIGNOFF FAIL acq_lane (not signed off): 28 passed; failed: record
   acq_top   PASS  ir           2 of 2 items passed
             PASS  drc          3 of 3 items passed
             FAIL  levels       fail acq_lane: build/signoff/acq_lane/report.json says FAIL
             figures: die_area_um2=96908 setup_slack_ns=0.045723 hold_slack_ns=0.007307 power_mw=583.5
             SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: levels

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
   * - acq_lane, func
     - +25.8
     - +26.3 / +14.5 / +7.1
   * - acq_lane, shift
     - +4,730.7
     - +28.2 / +14.5 / +7.1
   * - acq_top, func
     - +45.7
     - +22.8 / +14.0 / +7.3
   * - acq_top, shift
     - +4,348.8
     - +22.8 / +14.0 / +7.3

Outline
-------

.. list-table::
   :header-rows: 1

   * - 
     - r08
     - r09
   * - Lane
     - 46.8 x 128.5 um, 6,010 um²
     - 58.37 x 102.33 um, 5,973 um² (goal 6,130)
   * - Top
     - 447.0 x 217.9 um, 2.05:1
     - 540.5 x 179.3 um, 3.02:1, 96,908 um² (goal 99,300)
   * - Channels
     - 10.07 um
     - 10.17 um
   * - Lane placed setup, congestion
     - +21.7 ps, 1% of the die over 100%
     - +19.7 ps, 4% over 100% at the mouths of the logic strips, no overflow
       after global routing, detailed routing clean in 5 passes

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD
     - VSS
   * - r08: M7 at 10.8 um, M8 and M9 at 21.6 um, 10 VDD and 8 VSS points
     - 27.7%
     - 46.0%
   * - r09, first map: 14 x 5 bumps at 38.6 um
     - 1.66%
     - 1.70%
   * - r09: 16 x 5 bumps at half the lane pitch
     - 1.57% (11.0 mV)
     - 1.67% (11.7 mV)

In r08 VSS dropped 1.66 times as much as VDD. Counting both nets' shapes in the
r08 database gave the same straps on every layer (M9: 20 VDD and 21 VSS straps
of 1.6 um) and the same via cuts within 3% (V6 41,696 against 42,568, V7
62,034 against 61,152, V8 39,200 against 41,160). The difference was the feed:
five VDD columns against four VSS ones, with the nearest VSS point 65 um from
the east end of the row, where VDD had one at 1 um. A two-sheet model of the
r08 grid with those points gave a ratio of 1.64 against the measured 1.66.

The sign-off hangs each lane's current on its supply pins near the lane's
centre, and the largest currents (up to 9 mA through one M6 to M7 via array)
flow there. The second map therefore puts the bump columns at half the lane
pitch, so that each lane's centre lies midway between a VDD and a VSS column.

Own checks
----------

Flat timing on this build (``scripts/flat_timing.tcl``): func setup SS / TT /
FF +15.8 / +56.8 / +77.0 ps, hold +21.1 / +14.0 / +6.9 ps; shift setup +1,780 ps
and more, hold +21.1 / +14.0 / +6.4 ps. The worst flat setup is inside
``u_lane5`` (``u_track``), 10 ps below the lane alone, since the top's clock
tree adds its own variation. Lane clocks at SS: insertion 182.7 ps, skew 60.8
ps with the memories, memory lead 45.7 to 52.6 ps.

Change for the next run
-----------------------

The worst hold at FF in both levels sits on scan links (``QN`` to ``SI`` of
neighbouring flops) at 7.1 and 7.3 ps, just above the repair's 5 ps margin, and
flat timing reads them 0.7 ps lower still. The hold margin of the repair goes
to 10 ps in both levels.
