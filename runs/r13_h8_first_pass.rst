r13: first full pass of derivative H8
=====================================

H8 is the design at 8 hypotheses a cycle with four 128x64 memories a lane
(plan, section Derivative H8). In this run both H8 levels went from synthesis
to GDS once, through the whole sign-off and every own check, in the working
tree on the build of run r12. The stages ran through ``make h8-TARGET``,
synthesis to GDS in about 10 minutes for both levels at 8 threads. The lane
is signed off. The top fails on two hold paths in shift mode at FF, which
stand in ``signoff/pending``, and on one unlisted crossing, which is listed
now. Closure, hand-off and the H8 release are the next job.

.. image:: pictures/acq_lane_h8_route.png
   :width: 300

.. image:: pictures/acq_top_h8_place_cells.png
   :width: 600

Synthesis and outline
---------------------

``make h8-outline-h8`` runs ``scripts/h8_outline.tcl`` on both synthesized
netlists. Flops count at the area of their scan twins. The top was synthesized
twice, first without the lane's timing view and then with it; the outline is
the same from both.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area after scan (um2)
     - Memories (um2)
   * - ``acq_lane_h8``
     - 6,659
     - 990.6
     - 1,123.6
   * - ``acq_top_h8``, with the lane's view
     - 14,284
     - 2,653.8
     - 2,960.6
   * - ``acq_top_h8``, first synthesis
     - 14,408
     - 2,654.7
     - 2,960.6

That is 67,556 cells in all (6,659 x 8 + 14,284) and 37 memories. A lane width
setting of 47.9 um gives a lane of 47.898 x 84.780 um and a top of
456.192 x 152.280 um at 3.00:1, with channels of 10.09 um and a strip of
60.9 um above the lanes. The die areas at 56% are 4,060.8 um2 for the lane and
69,468.9 um2 for the top, so the die-area goals at 56% plus 2% come to
4,142 um2 and 70,858 um2. They are not in the locked limits yet.

::

  lane: 6659 cells, 990.6 um2 after scan, memories 1123.6 um2
  top: 14284 cells, 2653.8 um2 after scan, memories 2960.6 um2
  lane_width setting 47.9: lane 47.898 x 84.780 um, top 456.192 x 152.280 um (3.00:1), channels 10.09 um
  die areas: lane 4060.8 um2, top 69468.9 um2

The lane
--------

The first routing of the lane did not converge. The detailed router ended
with 682 markers, 602 of them on M4 along the west edge of the east column
(x = 38.45 um), most of them end-of-line keep-outs between the memories'
input wires and their M4 supply bars. Extraction then refused the layout
(``154 faults of the layout; no parasitics are kept``). The 128x64 view ends
its supply bars 0.024 um from its pins, where the 64x64's end 0.072 um away.
The east column stood on the 0.048 um grid, which puts its pins on M5 tracks,
so the router dropped its access vias onto the pins next to the bars. The
mirrored west column is half a pitch off those tracks and is reached from
outside the macro, and it had only 6 markers. The east column now stands
half an M5 pitch (0.024 um) off the grid too, and the second routing converged
to 0 markers.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_smp setup (ps)
     - clk_adc setup (ps)
     - Hold (ps)
     - Utilisation
   * - place (ideal clocks)
     - +35.6
     - +303.8
     - -18.2
     - 57.4%
   * - clock tree
     - +16.3
     - +94.0
     - +10.0
     - 58.6%
   * - route (own extraction)
     - +26.5
     - +46.4
     - +10.0
     - 58.8%

The sign-off passes every check::

  SIGNOFF PASS acq_lane_h8: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It reads setup +42.3 ps, hold +9.4 ps, 42.5 mW, a static IR drop of 0.36% and
6,659 synthesized cells.
The bench gives ``search_cycles`` 31,744, ``hyp_per_cycle`` 8,
``readout_cycles`` 496 and ``track_latency`` 17 at both levels. The whole run
took 12.4 minutes at 8 cores, most of it in the mutants (737 s).

The top
-------

Placed with ideal clocks, the ADC inputs of every lane missed by 87.0 ps
(clk_adc0 to clk_adc7), 10% of the period. The lane's timing view takes
385.7 ps of setup at ``adc_data`` against its clock pin, and before the top's
tree exists the port's 375 ps of input delay meets that view with no clock
insertion at the lane pin. Release 1.0's top showed the same at placement
(-63.5 ps). With the clock tree the ADC inputs have +50.2 ps and, routed,
+46.5 to +47.9 ps. Every other clock met at placement (clk_smp +28.7,
clk_half +76.9, hclk +2,098.6 ps). Routing converged to 0 markers.

The sign-off failed two checks::

  FAIL  slack        38 of 39 items passed, 276 s
        fail hold/shift/FF: -0.005449 ns (at least 0), hwdata[11] to u_regs/req_wdata[11]$_DFFE_PP_/D; 2 of 10879 endpoints miss, by 0.007208 ns in all
  FAIL  crossings    7 of 8 items passed, 508 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_6_12 (hclk) to scan_out[6] (clk_smp).
  SIGNOFF FAIL acq_top_h8 (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record

Scan stitching ended H8's chain 6 in the hclk domain, so its end latch drives
``scan_out[6]``, which the constraints time against clk_smp. The port is read
only while shifting, when scan_clk clocks both, so the crossing is listed in
``signoff/acq_top_h8.toml``. Run again alone, the crossings check passes 9 of
9 items. The hold miss is on two AHB write-data inputs in shift mode. The
shift stage repairs hold on placement estimates with a margin of 10 ps, and no
later stage repairs shift mode, so routed parasitics left them short. Release
1.0 has the same kind of path at +6.5 ps. It stands in ``signoff/pending``.
The other figures: setup +46.8 ps, 361.1 mW, a static IR drop of 1.02% and
14,284 synthesized cells. The whole run took 38 minutes at 8 cores.

Own checks
----------

Every own check ran on both H8 levels (``make h8-check-floorplan``,
``h8-check-scan``, ``h8-check-reset``, ``h8-flat-timing``,
``h8-report-clocks-lane-all``, ``h8-report-clocks-top-all``,
``h8-report-hold-lane``, ``h8-report-hold-top``, ``h8-report-vt`` and the
negative checks), and all of them pass except the top's hold report in shift
mode at FF.

.. list-table::
   :header-rows: 1

   * - Check
     - ``acq_lane_h8``
     - ``acq_top_h8``
   * - Floorplan, utilisation at floorplan and placement
     - 56.0%, 57.4%
     - 55.9%, 57.1%, 3.00:1, widest channel 10.09 um
   * - Scan chains
     - 8 of 162 to 163, 1,301 flops, shift PASS
     - 8 of 607 to 608, 4,793 flops, shift PASS
   * - Reset (RTL, four-state)
     - PASS, three scenarios
     - (same run)
   * - Clock tree at SS
     - insertion 162.4 ps, skew 58.5 ps, memory lead 52.5 to 56.4 ps
     - lane pins 216.9 ps, clk_smp 366.2 ps through the lanes, skew 47.5 ps,
       capture lead 30.3 to 44.2 ps
   * - Hold, three corners and two modes
     - PASS, hold cells 4.23%
     - shift FF -4.5 ps (hwdata[11]), -1.1 ps (hwdata[12]), hold cells 4.15%
   * - SLVT share
     - 3.80%
     - 5.80%

Flat timing across the hierarchy passes in both modes at every corner
(func SS setup +32.8 ps, hold +18.4 ps; shift FF hold +8.3 ps). Flat timing
and the top's own session disagree on the hwdata paths in shift mode at FF
(+8.3 against -4.5 ps), and the sign-off agrees with the top's session. We
have not found the cause yet.

::

  flat func SS setup 32.8 tns 0.0 hold 18.4 tns 0.0
  flat shift FF setup 1729.5 tns 0.0 hold 8.3 tns 0.0
  FAIL other hold slack -4.5, at least 0 wanted (-5.5 ps total)

Releases 1.0 and 1.1
--------------------

No file that the layout builds of releases 1.0 and 1.1 read has changed since
492e53f: ``git diff 492e53f`` over ``rtl``, ``tb``, ``models``, ``eco``,
``constraints``, ``flow/lib``, ``flow/acq_lane``, ``flow/acq_top``,
``flow/acq_top_eco``, ``flow/picture.tcl``, ``tools`` (but for a citation in
``tools/README.rst``), the releases' design descriptions, sign-off
configurations and limits, ``scripts/merge_gds.py`` and
``scripts/eco_frozen.py`` is empty. On run r12's build every stage of both
releases, ECO included, says ``inputs unchanged``. The Makefile now names
constraints through a stem per level, and ``make -n`` of the release targets
prints the same commands as at 492e53f (51 targets, run from a checkout of
492e53f on the same build); only ``make signoff`` and ``make ci`` gain H8's steps. The own checks and
``scripts/bump_map.py`` take H8's names from their settings; rerun on r12's
databases, every release report and generated table is byte-identical.

Not done here
-------------

The H8 hold report for the hand-off (``make hold-report``), the hand-off views
and the release bars are the next job, and so is the hold repair. Equivalence
of the placed H8 lane runs in CI (``make h8-equiv-lane``) and in the sign-off's
``equiv``, which passed at both levels.
