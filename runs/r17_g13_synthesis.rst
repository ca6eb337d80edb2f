r17: G13's first synthesis and outline
======================================

G13's first synthesis, after the grade patch (names and ID only) and with G13's
constraints at 769 and 1538 ps, taken before any G13 layout run. The outline
of both levels comes from it, solved together as for H8 (design review R27).

Synthesis
---------

``make g13-synth-lane`` and ``make g13-synth-top`` on commit 1751c2d, with
release 1.1's synthesis script. The top was synthesized twice: first with the
lane as a black box (as CI does), then, once the lane's views existed, with
the lane's slow timing view (as ``make g13-final-top`` does). Flops count at the
area of their scan twins.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area after scan (um2)
     - Memories (um2)
     - Estimate of worst setup (ps)
   * - ``acq_lane_g13``
     - 8,943
     - 1,283.7
     - 1,872.6
     - -19.2 (``u_stream`` to ``str_data[64]``)
   * - ``acq_top_g13``, first synthesis
     - 14,437
     - 2,656.6
     - 2,960.6
     - -55.3 (from a black-box lane pin)
   * - ``acq_top_g13``, with the lane's view
     - 14,622
     - 2,674.8
     - 2,960.6
     - -111.6 (``u_loop`` position update, clk_half)

The estimates use ideal clocks, wires by fan-out alone and a 10% late derate,
before any repair. Release 1.0's synthesis of the same RTL gave 8,886 lane
cells, so the faster clock added 57 cells (0.6%) and moved 311 cells to SLVT
(6.7% of the lane against 3.3%). The top's worst estimate is the loop filter's
18-bit ripple add and saturation into ``position_choice`` (20 full adders in a
row at 1,584 ps); placement's repair met it (run r18).

That is 86,166 cells in all (8,943 x 8 + 14,622) and 69 memories.

Outline
-------

``make g13-outline-g13`` runs H8's outline script with G13's names and
memories (``flow/g13/outline.tcl``, which logs the four names it maps). Both
syntheses give the same outline:

::

  lane: 8943 cells, 1283.7 um2 after scan, memories 1872.6 um2
  top: 14437 cells, 2656.6 um2 after scan, memories 2960.6 um2
  lane_width setting 58.4: lane 58.374 x 102.600 um, top 540.540 x 179.820 um (3.01:1), channels 10.17 um
  die areas: lane 5989.2 um2, top 97199.9 um2

The lane width setting is release 1.0's 58.4 um, and the lane is one row (0.27
um) taller than release 1.0's 58.374 x 102.330 um, the top 0.54 um taller than
its 540.540 x 179.280 um. ``flow/acq_lane_g13/setup.tcl`` takes the setting.

Die-area goals
--------------

At 56% plus 2% for rounding to rows and sites, the goals come to
**6,109 um2** for the lane (5,989.2 x 1.02) and **99,144 um2** for the top
(97,199.9 x 1.02). They are not in the locked limits yet; until they are, the
floorplan check holds both levels to 56% and the cell ceilings (18,000 and
26,000) hold the size.
