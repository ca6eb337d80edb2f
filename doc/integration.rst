Thionville-ACQ integration
==========================

The chip receives ``acq_top`` as one hard block of 540.5 x 179.3 um (3.02:1, run
r09). The eight lanes are hardened blocks of 58.374 x 102.33 um inside it, in
one row along the south edge with channels of 10.17 um between them, and the
chip places none of them. The strip of 70.3 um above the lanes holds the top's
logic, with its five memories against the north edge. The block has one supply,
a sample clock, eight forwarded ADC clocks, a bus clock, a scan clock and two
resets. Its function, ports and registers are specified in *Thionville-ACQ
interface*, and its floorplan and clocking are derived in *Thionville-ACQ plan*.

Release 1.1
-----------

Release 1.1 adds the detection floor ``NOISE_MIN`` (*Thionville-ACQ
interface*, sections Detection and Register map) and is otherwise release 1.0.
It was made as an ECO on release 1.0's routed top, so the outline, the ports and
their pins, the lanes, the clock tree and the placement of every cell of release
1.0 are unchanged, and the chip's floorplan, bump map and pin plan need no
change. The top's GDS, netlist, parasitics and timing views are new. Firmware
sees one change: THRESH resets to 0x01048030, and its bits 31:20 hold
``NOISE_MIN``. Firmware written for release 1.0 that rewrites THRESH with bits
31:20 at 0 gets release 1.0's detection rule.

Release 1.2 is release 1.1 with the mends of the elastic buffer, the start
after a stopped ADC clock, the clk_half reset and the abort, laid out again
with release 1.0's flow (run r23). Its ports, pins, registers, clocks, port
budgets and firmware view are release 1.1's. Its die grew by 0.6% (97,491.8
against 96,908 um2), so the chip's floorplan must take its new LEF, and every
view is new.
Two behaviours differ at the ports: a lane whose ADC clock stopped across the
sample reset starts late with no buffer error, and clk_half runs while
``rst_smp_n`` is held (section Resets). H8 release 1.1 and G13 release 1.1 are
H8 and G13 with the same mends. ``make r12-handoff``, ``h8r11-handoff`` and
``g13r11-handoff`` write their views into ``build/r12/handoff``,
``build/h8r11/handoff`` and ``build/g13r11/handoff``, with the files and names
of their grade's views, and the matching ``-check-handoff`` targets read them
back.

Release 1.3, H8 release 1.2 and G13 release 1.2 change only the slip check's
rule inside the lane (run r24). Their ports, pins, registers, clocks, port
budgets and firmware view are their predecessors', and so are the dies of
release 1.3 and H8 release 1.2. G13 release 1.2's lane is one row shorter
(6,004.9 against 6,020.7 um2) and its top 97,491.8 um2, so the chip's
floorplan takes its new LEF. Every view is new: ``make r13-handoff``,
``h8r12-handoff`` and ``g13r12-handoff`` write them into ``build/r13/handoff``,
``build/h8r12/handoff`` and ``build/g13r12/handoff``.

Release 1.4 and G13 release 1.3 are release 1.3 and G13 release 1.2 with a new
clock tree in the top (run r25). Their ports, pins, registers, clocks, port
budgets, firmware view and dies are their predecessors'. Their top views are
new, since the tree sets the clock arrival behind every port, and their lanes
are rebuilt by the same stages: ``make r14-handoff`` and ``g13r13-handoff``
write the views into ``build/r14/handoff`` and ``build/g13r13/handoff``.

Views
-----

``make handoff`` writes every view from the routed layouts into
``build/handoff/``, one folder for ``acq_top`` and one for ``acq_lane``, and
``make check-handoff`` reads them back in a fresh timing session. The chip
integrates ``acq_top`` from its GDS, LEF, Liberty (SS, TT and FF, for each
mode) and the constraints of both modes. The lane's netlist and parasitics are
there for flat timing of the chip, which reads both netlists and applies the
lane's parasitics once for each of ``u_lane0`` to ``u_lane7``.

``make handoff`` collects the views of both levels from their routed
databases, one folder a level: ``build/handoff/acq_lane/`` and
``build/handoff/acq_top/``. Each file carries the level's name in place of
``<level>`` below.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``<level>.gds``
     - Final layout. The top's has the eight lanes merged in.
   * - LEF
     - ``<level>.lef``
     - Abstract written from the routed database: outline, pins, supply
       pins on M9 at the top, and obstructions over every layer in use (M1
       to M9 at the top).
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing view of the functional mode, written in a session of its own
       for each corner, so that the fast view keeps the fast clock-to-output,
       and from constraints without the ports' driving cells, which would
       otherwise be counted into every arc.
   * - Liberty, shift
     - ``acq_top_shift_SS.lib``, ``acq_top_shift_TT.lib``,
       ``acq_top_shift_FF.lib``
     - Timing view of the top in shift mode, written in the same way from the
       flat design (see below). Its library is ``acq_top_shift_<corner>``
       and its cell ``acq_top``.
   * - Netlist
     - ``<level>.v``
     - Final Verilog, scan stitched, without taps, fillers and decaps. The
       top instantiates ``acq_lane`` as ``u_lane0`` to ``u_lane7``.
   * - SPEF
     - ``<level>.spef``
     - Parasitics extracted from the routed database. The kit's RC rules
       hold one model, so the same file serves SS, TT and FF.
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of both modes, standing alone (see below).

The constraints in ``constraints/`` take their port budgets from the sign-off
command's helper, which looks up the register clock pin nearest each clock's
mean arrival in the current layout. The hand-off copies name that pin
instead, as ``-reference_pin``, picked once on the routed layout with SS, TT
and FF loaded, and they set every clock propagated. The rest is the same
text, comments and timing exceptions included, so the files are Tcl with
variables and loops, in ps and fF. Before a copy is kept it is read back
alone, and it must give exactly the constraints of the original.

The GDS, netlists and SPEF are copied on every run. The top's LEF and Liberty
and the stand-alone constraints are written again only when the routed
databases, parasitics, constraints or scripts have changed. Any routed stage
that is out of date is rebuilt first.

The top's views are those of release 1.1, from the ECO's routed top
(``build/acq_top_eco/``). The lane is the same in both releases. Four make
variables name release 1.0's routed top instead, and a hand-off folder of its
own keeps the two apart:

.. code-block:: sh

   make handoff check-handoff HANDOFF_DIR=build/handoff_1.0 \
     HANDOFF_TOP_DB=build/acq_top/4_route.odb \
     HANDOFF_TOP_SPEF=build/acq_top/4_route.spef \
     HANDOFF_TOP_FINAL=build/acq_top/final \
     HANDOFF_TOP_STAGE=final-top

``HANDOFF_TOP_STAGE`` is the make target that builds that top (``final-eco``
for release 1.1). The lane's views always come from the lane's own build.

``make check-handoff`` reads the views as the chip's timer will, in a fresh
OpenSTA session for each level, mode and corner. Each level is read with its
own SPEF and stand-alone constraints. In functional mode the top is read as its
netlist with the lane's Liberty view, and in shift mode with the lanes flat, as
described below. The check fails on a file that is missing or gives a warning
as it is read, an instance that does not link, a net with loads that the SPEF
lacks, a constraint that matches nothing and an unconstrained endpoint. It
prints the endpoint count and the worst setup and hold slack of each session,
and keeps its logs in ``build/handoff/check/``.

The top's shift views are then read as the chip reads a block, in a session
for each corner. The parent holds one ``acq_top`` with a port for each of its
ports, and sets the shift mode of section Port budgets at them. Because the
budgets count from the block's clock insertion, the parent times them against
a virtual ``scan_clk`` whose latency is the view's clock tree path on
``scan_clk`` at a sharp edge, and drives ``scan_clk`` with no cell. The check
fails on a view that gives a warning or lacks the cell ``acq_top``, an input
with a budget but no setup and hold arc, and an unconstrained endpoint. The
block holds 38 of the upper ``toa_*`` result bits at 0, and the view has no
arc for them, so these outputs are the one kind of unconstrained endpoint that
is accepted, and an integrator's timer will list them too. At FF the worst
hold of release 1.1's view is then +5.8 ps on ``hwdata[28]``, against +6.5 ps
in the block's sign-off (run r12).

``make check-handoff-negative`` spoils eleven inputs and expects the check to
fail on each with the fault named. They are a pin that does not exist, missing
``scan_out`` output delays at the lane and in the top's shift mode, constraints
that still use the helper, a missing SPEF, a lane view under another cell name,
a second scan enable held at 0 in shift mode, a top netlist in which the
``clk_half`` clock gate has another name, and three shift views of the top:
one without the arcs of ``hrdata[0]``, one without those of ``hwdata[28]`` and
one whose cell has another name. It also runs the shift views' session on
constraints that close the ``clk_half`` gate, which must stop without a view.

The lane's Liberty views describe the functional mode only. In shift mode the
lane's view would check its ADC-side inputs against ``clk_adc``, which is
stopped. Shift timing through the lanes is therefore flat. The check reads the
lane's netlist for ``u_lane0`` to ``u_lane7`` and applies the lane's SPEF to
each with ``read_spef -path``, as flat timing of the chip does. The top's shift
views are written from the same flat design, so that the ADC data inputs keep
their arcs. A view written with the lanes as their views had none for the 64
ADC data inputs.

The shift views are written with the layout tool's timer set as the sign-off's
(``tools/report_timer.tcl``), so that a parent finds the block's own port
figures. The functional views are left as release 1.0 wrote them. They time
the inputs of a gate that carry one net as switching together, and on such a
path their hold arcs can be a few ps stricter than the sign-off.

An OpenSTA user must add one line after the top's shift constraints:

.. code-block:: tcl

   set_case_analysis 0 [get_pins u_clocks/u_half_gate/u_icg/SE]

The shift constraints hold ``scan_mode`` at 1, which reaches the test enable
(SE) of the ``clk_half`` clock gate and holds the gate open. OpenSTA takes that
constant as disabling the gate's CLK to GCLK arc, and without the line the
whole ``clk_half`` domain (about 8,000 endpoints) is left unconstrained. With
SE at 0 the arc keeps the same delay, and the enable is checked as a clock
gating input, which is only more pessimistic. OpenSTA then warns (1521) that the
propagated value 1 on that pin differs from the case value 0. This warning is
expected, and the check accepts it on that pin alone. The sign-off command
times the gate correctly without the line. A chip that reads the top's shift
views needs no such line, since the gate lies inside the view. Before it writes
them, ``make handoff`` checks that ``scan_clk`` rises at the gate's output,
because a view written without that edge would leave out every ``clk_half``
register.

Pins
----

Every signal pin is on M5 at the south or north edge of the die, as a shape of
24 x 84 nm. The west and east edges have none, and the supply pins are the M9
straps of section Supply. The positions below are pin centres in um from the
die's lower left corner (run r09), and the LEF is the reference.

The ADC pins of each lane lie right under the lane's own ADC pins, with the
clock at the lane's centre and the data just west of it. The chip should place
each ADC south of its lane and keep its clock and data routes together.

.. list-table:: South edge
   :header-rows: 1

   * - Lane
     - Lane outline, x
     - ``adc<n>_data[0]`` to ``[7]``
     - ``clk_adc<n>``
   * - 0
     - 1.152 to 59.526
     - 19.356 to 28.428
     - 30.348
   * - 1
     - 69.696 to 128.070
     - 87.900 to 97.020
     - 98.892
   * - 2
     - 138.240 to 196.614
     - 156.444 to 165.564
     - 167.244
   * - 3
     - 206.784 to 265.158
     - 224.988 to 234.108
     - 235.980
   * - 4
     - 275.328 to 333.702
     - 293.628 to 302.652
     - 304.524
   * - 5
     - 343.872 to 402.246
     - 362.508 to 371.244
     - 373.068
   * - 6
     - 412.416 to 470.790
     - 430.572 to 439.308
     - 441.612
   * - 7
     - 480.960 to 539.334
     - 499.116 to 507.996
     - 510.156

``clk_smp`` (270.252) and ``rst_smp_n`` (272.220) enter in the channel between
lanes 3 and 4. On the north edge the pins of each group are in the order of
their names, and ``scan_en`` sits alone at the centre, because it reaches every
lane and most flops.

.. list-table:: North edge
   :header-rows: 1

   * - Group
     - Ports
     - x
   * - Test
     - ``scan_clk``, ``scan_in[7:0]``, ``scan_mode``, ``scan_out[7:0]``
     - 5.628 to 130.524
   * - AHB-Lite
     - ``haddr[12:0]``, ``hclk``, ``hrdata[31:0]``
     - 138.300 to 273.516
   * - Scan enable
     - ``scan_en``
     - 270.348, between ``hrdata[30]`` and ``hrdata[31]``
   * - AHB-Lite
     - ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``,
       ``hsize[2:0]``, ``htrans[1:0]``, ``hwdata[31:0]``, ``hwrite``
     - 277.068 to 403.068
   * - Results
     - ``irq``, ``toa_early[31:0]``, ``toa_energy[31:0]``, ``toa_index[9:0]``,
       ``toa_late[31:0]``, ``toa_phase``, ``toa_shift[2:0]``, ``toa_valid``
     - 406.908 to 538.044

Inside the block each lane has its ADC pins on its south edge, its clock,
reset, control, stream and test pins on its north edge, and its scan inputs and
outputs on M6 at its west and east edges, so the chains cross the channels.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
     - Insertion from the port at SS, limit in parentheses (run r12, release
       1.1)
   * - ``clk_smp``
     - south, centre
     - 833 ps
     - Main clock, from the RX PLL. One tree feeds the strip and every lane.
     - 413.0 ps to the strip, 427.1 ps to the lanes' registers (595)
   * - clk_half
     - none
     - 1666 ps
     - ``clk_smp`` gated in every second cycle. Every rising edge is a
       rising edge of ``clk_smp``.
     - 416.4 ps (714)
   * - ``clk_adc0`` to ``clk_adc7``
     - south, at each lane's centre
     - 833 ps
     - Same PLL as ``clk_smp``, unknown phase. Asynchronous to every other
       clock and to each other.
     - inside its lane only
   * - ``hclk``
     - north
     - 5 ns
     - Bus fabric. Asynchronous.
     - not reported
   * - ``scan_clk``
     - north
     - 10 ns
     - Tester, shift mode only. Replaces ``clk_smp`` at its root.
     - not reported

The insertion figures are those of the block's own clock report (``make
report-clocks-top``), which adds each lane's insertion from its own report to
the top's arrivals at the lane pins. The Liberty view carries them as the
clocks' insertion.

Each ADC clock must reach its pin with its data inside the window of section
Port budgets, and the chip is responsible for the skew between each ADC clock
and its data up to the pin. The eight ADC paths, from the PLL through the ADCs
to the pins, must also be matched within one sample period (833 ps), because a
lane's ALIGN bit can correct one sample and no more (plan, section Elastic
buffer and lane alignment).

clk_half is made inside the block and is not a port, but the results are
launched on it. ``toa_phase`` inverts at every rising edge of clk_half, so it
gives the clock's phase at the boundary. The results change just after a rising
edge of clk_half and then hold for the whole clk_half cycle, and the chip's path
gets the last 0.75 ns of it. A receiver on ``clk_smp`` should capture them on
the ``clk_smp`` edge that coincides with the next rising edge of clk_half, which
it finds from ``toa_phase``, and time the path as two ``clk_smp`` cycles.
clk_half keeps running while ``rst_smp_n`` is held, so ``toa_valid`` and ``irq``
are 0 from a few cycles into every sample reset, the power-up reset included.
At the release clk_half stops for three ``clk_smp`` cycles and restarts from a
known phase, with ``toa_phase`` at 0.

Port budgets
------------

The ADC budget counts from the forwarded clock's edge at the pin. All other
budgets count from the mean arrival of the block's clock at its registers, which
the Liberty view carries as the clock's insertion. In both modes the
constraints take every input as driven by a ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 10 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
   * - ``adc<n>_data[7:0]``, input
     - ``clk_adc<n>``, rising edge at the pin
     - 375 ps
     - 40 ps
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, input
     - ``hclk``
     - 2.25 ns
     - 0
   * - ``hrdata``, ``hreadyout``, ``hresp``, output
     - ``hclk``
     - 2.5 ns
     - 0
   * - ``toa_*``, ``irq``, output
     - clk_half
     - 0.75 ns
     - 0
   * - ``scan_en``, ``scan_in[7:0]``, input
     - ``clk_smp``
     - 60 ps
     - 0
   * - ``scan_out[7:0]``, output
     - ``clk_smp``
     - 250 ps
     - 0
   * - ``rst_smp_n``, input
     - none
     - 833 ps to its synchronizers
     - no hold check

``scan_mode`` is held at 0 in this mode. ``scan_en`` and ``scan_in`` are timed
here too, so that the shift paths are repaired on the functional clocks. Their
60 ps leave room for the repeaters across the row of lanes (about 190 ps, run
r05) inside the 450 ps that the lanes allow. The chip holds ``scan_en`` and
``scan_mode`` at 0 in functional use.

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
   * - ``scan_in[7:0]``, input, and ``scan_out[7:0]``, output
     - ``scan_clk``
     - 3 ns
     - 0
   * - ADC data and AHB inputs
     - ``scan_clk``
     - 3 ns
     - 0
   * - AHB outputs, ``toa_*``, ``irq``
     - ``scan_clk``
     - 3 ns
     - 0

In shift mode ``scan_mode``, ``scan_en``, ``rst_smp_n`` and ``hresetn`` are held
at 1, and ``clk_adc0`` to ``clk_adc7`` at 0.

Resets
------

``rst_smp_n`` resets the sample and half-rate domains and the ADC write sides,
and ``hresetn`` resets the AHB protocol logic. What each does alone, and what an
access in the first cycle after each release gets, is specified in the
interface (section Clocks and resets). The chip must keep to the following:

- ``rst_smp_n`` may be asserted and released at any time, since the block
  synchronizes it. It must stay low for at least four ``clk_smp`` cycles with
  ``clk_smp`` running, which gives every clk_half register its reset. A lane
  whose ADC clock stops during the reset keeps its write side in reset until
  the clock runs again, and then starts as after a reset, with no buffer error.
  Its EBUF_RUN bit stays 0 until then, and the calibration of ALIGN should
  wait until every EBUF_RUN bit is 1.
- ``hresetn`` follows AHB-Lite. It may be asserted at any time, is released
  synchronously to ``hclk``, and must be low on at least one rising edge of
  ``hclk``.
- Either reset may be used alone, and no order is required between them. At
  power-up both are held until the clocks run. Firmware should make its first
  access at least four ``hclk`` cycles after the release of ``rst_smp_n``,
  because every access ends with ERROR while it is active and one whose
  address phase ends within four ``hclk`` cycles after the release can still
  do so.
- After every release of ``rst_smp_n``, and after a buffer error, the radio's
  calibration sets ALIGN again, because either can move a lane by one sample
  (plan, section Elastic buffer and lane alignment).
- Both resets stay released while the chains shift.

Scan
----

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``, each
holding 2,180 to 2,181 flops: 197 or 198 in each lane and 596 or 597 of the
top's (run r09). Each chain runs west to east through ``u_lane0`` to
``u_lane7`` and then through a band of the top's flops. In shift mode
``scan_mode`` puts ``scan_clk`` at the ``clk_smp`` root, and from there it
clocks every register of the block through the functional trees: the lanes,
their ADC sides, clk_half through its clock gate held open, and ``hclk`` through
its multiplexer. ``scan_en`` is held at 1, and the ADC clocks are stopped.

A lockup latch sits at each lane's scan outputs, wherever a chain changes clock
domain or tree branch, and before each ``scan_out``, because in shift mode the
branches keep their functional skew. ASAP7 scan flops have only an inverted
output, so a chain can invert its data, and the test program must take the
chain order and polarity from the final netlist. The flops of the reset
synchronizers, which keep their asynchronous clear, and the lanes' falling-edge
synchronizer flops are on no chain.

Only shift is a timed test mode. Capture with ``scan_en`` low is not timed, and
no test patterns are delivered. The project's scan check shifts a pattern
through every chain of the routed netlists (*Thionville-ACQ verification*,
section Limits, says what it leaves out).

Supply
------

The block has one supply, ``VDD`` and ``VSS``, with no power domains and no
power switches. Its supply pins are vertical M9 straps over the whole die, 1.6
um wide, with each net at a 5.2 um pitch and the two nets 2.6 um apart. M8 and
M9 carry power only.

The package must give the block a regular checkerboard array of ``VDD`` and
``VSS`` bumps over the whole die, lanes included, of 16 columns by 5 rows, with
pads of 12 um on the M9 straps of their own net. The columns stand at 34.27 um,
half the lane pitch, so that each lane's centre lies midway between a ``VDD``
and a ``VSS`` column, and the rows at 35.86 um. The IR analysis feeds the grid
at these bumps and nowhere else. ``scripts/bump_map.py`` generates the table
below from the top's routed DEF and writes the same feed points into the top's
sign-off configuration.

.. include:: bump_map.rst

The 3% static IR-drop limit counts from the bumps to the cells, and is split
into 2% in the top and 1% in each lane. A package with fewer bumps over the
block, or bumps in other places, needs the analysis repeated. The drop in the
package and in the chip's grid up to the bumps is outside this budget. The block
draws 583.6 mW in the workload (run r12, an estimate), about 0.83 A at the
typical 0.7 V.

Derivative H8
-------------

H8 is the same design at 8 hypotheses a cycle, delivered as a second grade
beside releases 1.0 and 1.1. The chip receives ``acq_top_h8`` as one hard
block of 456.192 x 152.280 um (3.00:1), with eight ``acq_lane_h8`` lanes of
47.898 x 84.780 um in one row along the south edge, 10.09 um apart, and a strip
of 60.9 um above them with the top's five memories against the north edge. The
cells are named ``acq_top_h8`` and ``acq_lane_h8``, so both grades' views can
stand in one library. H8 has release 1.1's ports, clocks, modes, constraints,
registers and results, detection floor included, and the sections above apply
to it except where this section says otherwise.

Differences
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - H8
   * - Search of ``N`` symbols (clk_smp cycles)
     - ``N*31*S``, 15,872 at N = 8, S = 64
     - ``2*N*31*S``, 31,744 at N = 8, S = 64
   * - Preamble from ``T0``
     - ``N`` symbols
     - ``2N`` symbols, so that the second pass (phases 16 to 30) sees ``N``
   * - ID
     - 0x54414351 ("TACQ")
     - 0x54414338 ("TAC8")
   * - Lane memories
     - eight 64x64
     - four 128x64, on the grid's half pitch (below)
   * - Assumed memory power in a lane
     - 12 mW (eight 1.5 mW)
     - 12 mW (four 3.0 mW)
   * - Outline
     - 540.5 x 179.3 um
     - 456.192 x 152.280 um

Firmware tells the grades apart by ID, and SEARCH_CYCLES gives the search
length of either. The readout is 496 clk_half cycles in both. A search takes
twice as long, so the transmitter's preamble must last ``2N`` symbols from
``T0``: the first pass takes phases 0 to 15 from grid symbols 0 to ``N - 1``,
and the second takes phases 16 to 30 from symbols ``N`` to ``2N - 1``.

The lane's east column of memories stands 0.024 um, half an M5 pitch, off the
0.048 um grid on which the kit places macros, because on the grid the router's
vias to its pins fell in the keep-out of the macros' M4 supply bars. The lane's
LEF and GDS carry the shifted position, and the chip sees only the lane's
outline. The 128x64's power is an assumption of the plan (3.0 mW each), as the
specification gives none.

Outline and pins
~~~~~~~~~~~~~~~~

The pins follow release 1.0's plan (section Pins above) at H8's lane pitch.
Every signal pin is on M5 at the south or north edge, the ADC pins of each lane
lie under the lane's own, and the LEF is the reference. The table is generated
from the routed top.

.. include:: pin_map_h8.rst

The supply bumps follow H8's lane columns, 16 x 5 at 28.99 x 30.46 um:

.. include:: bump_map_h8.rst

Views of H8
~~~~~~~~~~~

``make h8-handoff`` writes H8's views as ``make handoff`` writes the
releases', into ``build/h8/handoff/``, one folder for ``acq_top_h8`` and one
for ``acq_lane_h8``, with the files of the table in section Views and the H8
level in place of ``<level>``. The top's GDS has the eight lanes merged in, the
top has functional and shift Liberty views at SS, TT and FF, and the lane has
functional ones. ``make h8-check-handoff`` reads them back as for the releases,
and ``make h8-check-handoff-negative`` sees that check fail on each spoiled
input.

Every cell, module, library and file carries H8's names, so that H8's views
and a release's can stand in one library: the cells ``acq_lane_h8`` and
``acq_top_h8`` in the LEF, Liberty, netlists, SPEF and GDS, the instances
``u_lane0`` to ``u_lane7`` of ``acq_lane_h8``, and the libraries
``acq_lane_h8_<corner>``, ``acq_top_h8_<corner>`` and
``acq_top_h8_shift_<corner>``. The two grades' top GDS share only the kit's
cells and the router's via cells, 224 names, and each of them has the same
contents in both.

The top's views come from its routed database after the hold round
(``build/acq_top_h8/5_hold.odb`` with ``5_hold.spef``), from which
``final-top`` also exports its DEF, netlist and GDS. The lane's come from its
own routed build and abstract. H8 keeps release 1.0's ports, clocks and
constraints, so its stand-alone constraints are written from
``constraints/acq_lane_*.sdc`` and ``constraints/acq_top_*.sdc``, named after
the H8 levels, and their first line says whose constraints they are. Their
reference pins are taken on H8's own routed trees, so H8's copies and the
releases' must not be swapped.

Each timing view is written in a session of its own for one corner, and at the
top for one mode, in both grades, because a view written with several corners
loaded takes the slow corner's delays. The clock-to-output of ``hrdata[0]`` in
the functional views shows the corners apart:

.. list-table::
   :header-rows: 1

   * - View
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``acq_top``, release 1.1
     - 422.6
     - 301.9
     - 233.4
   * - ``acq_top_h8``
     - 362.1
     - 262.2
     - 206.0

To rebuild H8's views and their checks from a checkout:

.. code-block:: sh

   make h8-handoff h8-check-handoff h8-check-handoff-negative

Any H8 stage that is out of date runs first, from synthesis to the top's hold
round. ``mk/h8_views.mk`` points the hand-off and the hold report at H8's
folders and routed top. H8's hold report is ``doc/hold_report_h8.rst``,
generated by the same script as release 1.1's with
``make h8-hold-report RUN=<run>``.

Shared scripts
~~~~~~~~~~~~~~

H8's lane floorplan and its top's hold round (``hold-top``) are scripts of its
own. Every other H8 stage runs release 1.0's script with the level names
replaced in its text, and logs each replacement. A change to a release 1.0
script therefore changes H8 as well, and H8's next rebuild runs it, while a
change to an H8 script leaves the releases as they are. Release 1.0's layout is
built by its own scripts alone, so the releases rebuild exactly whatever H8
does.

Known limits of H8
~~~~~~~~~~~~~~~~~~

H8's first release is open on one item, the released ``track_late`` run at
``N = 2``, and on the checks that it stops. Everything else passed in run r15,
the reset check once its expected ID was H8's (commit b0f7756, on the same
build).

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Figure
     - Run
   * - Tracking of a drifting pulse after a search of ``N = 2`` (bench
       ``track_late``)
     - 2 samples
     - 2.08 samples at the bench's drift of 0.197 samples a symbol; held up to
       0.174 at ``N = 2`` and up to 0.204 at ``N = 1``
     - r15
   * - Setup at SS, worst of both modes
     - 0 ps
     - lane +42.3 ps, top +48.9 ps, flat timing +32.6 ps
     - r15
   * - Hold at FF, worst of both modes
     - 0 ps
     - lane +9.4 ps, top +12.0 ps (both modes), flat timing +9.3 ps
     - r15
   * - Static IR drop
     - 1% lane, 2% top
     - lane 0.36%, top 1.02% (estimates)
     - r15
   * - Power in the workload
     - not limited
     - lane 42.5 mW, top 361.2 mW (estimates)
     - r15
   * - Outline
     - goals 4,142 and 70,858 um²
     - lane 4,060.8 um², top 69,468.9 um² (3.00:1)
     - r15

The bench's ``track_late`` run at ``N = 2`` fails at 8, and with it the
sign-off's bench, coverage, mutants and gatesim checks of both H8 levels stand
open in ``signoff/pending``, so H8 is SIGNOFF OPEN and not SIGNOFF PASS. The
cause is H8's two-pass search, not the RTL (*Thionville-ACQ plan*, section
Tracking at 8). A product that needs the two-sample bound at the released
drift should search with ``N = 1`` or keep the drift under 0.174 samples a
symbol (351 ppm of the sample clock) at ``N = 2``. Coverage and mutants were
measured with that run left out (lines 100% at both levels, branches 169 of
170 and 539 of 540, mutants 27 of 30 at both), but not by the sign-off with it
in. The limits of release 1.1 above (abstract memories, so timing near them,
power and IR drop are estimates; scan capture not simulated) hold for H8 too.

Speed grade G13
---------------

G13 is release 1.1's design at 1.3 GHz, for radios whose ADCs sample at 1.3
GS/s. The chip receives ``acq_top_g13`` as one hard block of 540.540 x 179.820
um (3.01:1), with eight ``acq_lane_g13`` lanes of 58.374 x 102.600 um in one
row along the south edge, 10.17 um apart, and the top's logic and five memories
in the strip above them (run r18). The lane is one placement row (0.27 um)
taller than release 1.0's and the top 0.54 um taller, and the floorplan is
otherwise release 1.0's. The cells are named ``acq_top_g13`` and
``acq_lane_g13``, so G13's views can stand in one library with the other
grades'. G13 has release 1.1's ports, registers, modes, results and cycle
counts, detection floor included, and the sections above apply to it except
where this section says otherwise.

G13 release 1.0 is commit 128b88e. Its figures below are those of run r21,
which made it from one clean checkout. The lane's are also those of run r18.

Differences
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - G13
   * - ``clk_smp``, ``clk_adc0`` to ``clk_adc7``
     - 833 ps (1.2 GHz)
     - 769 ps (1.3 GHz)
   * - clk_half
     - 1666 ps (600 MHz)
     - 1538 ps (650 MHz)
   * - ``hclk``, ``scan_clk``
     - 5 ns, 10 ns
     - 5 ns, 10 ns
   * - Full search of 8 symbols (15,872 clk_smp cycles)
     - 13.2 us
     - 12.2 us
   * - Readout at S = 64 (496 clk_half cycles)
     - 0.83 us
     - 0.76 us
   * - Results (``toa_*``, ``irq``) valid after the clk_half edge
     - 916 ps
     - 788 ps
   * - ``rst_smp_n`` to its synchronizers
     - 833 ps
     - 769 ps
   * - ID
     - 0x54414351 ("TACQ")
     - 0x54413133 ("TA13")
   * - Assumed memory power (64x64, 256x32, 64x256)
     - 1.5, 1.0 and 2.5 mW
     - 1.625, 1.083 and 2.708 mW
   * - Outline
     - 540.5 x 179.3 um
     - 540.540 x 179.820 um

Firmware tells the grades apart by ID. SEARCH_CYCLES and every other register
read the same as in release 1.1, because G13 counts in cycles and only what is
counted in time changes (*Thionville-ACQ interface*, the table of G13's
differences at its start). The results still give the chip's receiver the last
0.75 ns of the clk_half cycle, which now leaves the block 788 ps of 1538.

Every port budget of section Port budgets stands as written, in its own unit.
The ADC window of 40 to 375 ps against each forwarded clock now leaves 394 ps
of the 769 ps period to the capture, against 458 ps, and the AHB budgets are on
the unchanged ``hclk``. G13's constraints (``constraints/g13/``) are release
1.0's with the clock periods changed, and with them the bounds that equal a
period (``rst_smp_n`` at 769 ps and the crossing bounds at 1538 ps). The eight
ADC paths from the PLL to the pins must match within one sample period, now
769 ps.

The clock report of run r21 gives these insertions from the port at SS:
426.6 ps (``clk_smp``) and 425.3 ps (clk_half) to the top's leaves, 435.6 ps
to the lanes' leaves (595 and 714 allowed), and 270.9 ps to the latest lane
pin (280). The lane clock pins lie 8.6, 7.1 and 8.1 ps apart at SS, TT and FF
(15), and the skew across the hierarchy is 62.7 ps (100).

Supply bumps
~~~~~~~~~~~~

G13 keeps release 1.0's grid and bump plan: 16 columns by 5 rows of ``VDD`` and
``VSS`` bumps in a checkerboard over the whole die, pads of 12 um on the M9
straps of their own net, and the columns 34.27 um apart at the same x as
release 1.0's. The die is 0.54 um taller, so the rows stand 35.96 um apart,
against 35.86 um, and lie up to 0.4 um higher.

.. list-table:: Bump centres of ``acq_top_g13`` (um from the die's lower left corner)
   :header-rows: 1

   * - Axis
     - Centres
   * - Columns, x
     - 13.2, 47.5, 81.8, 116.0, 150.3, 184.6, 218.9, 253.1, 287.4, 321.7,
       355.9, 390.2, 424.5, 458.8, 493.0, 527.3
   * - Rows, y
     - 18.0, 53.9, 89.9, 125.9, 161.8

The bump at (13.2, 18.0) is ``VDD``, and the nets alternate along every row and
column, as in release 1.0's map: 40 ``VDD`` and 40 ``VSS`` bumps, which the IR
analysis feeds at 560 points on each net. ``make g13-bump-map-g13`` runs
``scripts/bump_map.py`` on the routed top's DEF
(``build/acq_top_g13/final/acq_top_g13.def``) with the bump settings of
``flow/acq_top_g13/setup.tcl``, and writes the feed points into the
``[power.sources]`` table of ``signoff/acq_top_g13.toml``. Unlike H8's target it
writes no table into the documents. The centres above are those that the
script computes for G13's routed die, whose feed points are the committed
ones.

The top's static drop is 1.79% against 2% (run r21, an estimate), under the
1.9% at which the plan would bring the bump rows over the lanes closer. The
block draws 631 mW in the workload (run r21, an estimate), about 0.90 A at the
typical 0.7 V, so the package must carry about 8% more current than for
release 1.1.

Views of G13
~~~~~~~~~~~~

``make g13-handoff`` writes G13's views as ``make handoff`` writes the
releases', into ``build/g13/handoff/``, one folder for ``acq_top_g13`` and one
for ``acq_lane_g13``, with the files of the table in section Views and the G13
level in place of ``<level>``. The top's GDS has the eight lanes merged in. The
top has functional and shift Liberty views at SS, TT and FF, and the lane has
functional ones. Both levels have their netlists, their parasitics for SS, TT
and FF (the kit's one RC model gives the same extraction for all three) and
the stand-alone constraints of both modes. ``make g13-check-handoff`` reads
them back as the chip's timer will, as for the releases.

Every cell, module, library and file carries G13's names: the cells
``acq_lane_g13`` and ``acq_top_g13``, the instances ``u_lane0`` to ``u_lane7``
of ``acq_lane_g13``, and the libraries ``acq_lane_g13_<corner>``,
``acq_top_g13_<corner>`` and ``acq_top_g13_shift_<corner>``.

Both levels of G13 end with a round after routing, so their views come from
the databases after that round. G13's make points the hand-off at them with
these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - G13's value
   * - ``HANDOFF_DIR``
     - ``build/g13/handoff``
   * - ``HANDOFF_TOP_DB``, ``HANDOFF_TOP_SPEF``
     - ``build/acq_top_g13/5_hold.odb``, ``build/acq_top_g13/5_hold.spef``
   * - ``HANDOFF_TOP_FINAL``
     - ``build/acq_top_g13/final``
   * - ``HANDOFF_TOP_STAGE``
     - ``final-top``
   * - ``LANE_ROUTED_DB``, ``LANE_ROUTED_SPEF``
     - ``build/acq_lane_g13/5_hold.odb``, ``build/acq_lane_g13/5_hold.spef``

The stand-alone constraints are written from ``constraints/g13/acq_lane_g13_*``
and ``constraints/g13/acq_top_g13_*``, and their reference pins are taken on
G13's own routed trees, so G13's copies and another grade's must not be
swapped. To rebuild G13's views and their check from a checkout:

.. code-block:: sh

   make g13-handoff g13-check-handoff

Any G13 stage that is out of date runs first, from synthesis to the routed
round of each level.

Shared scripts of G13
~~~~~~~~~~~~~~~~~~~~~

G13's top clock tree, with separate leaf groups for the strip's capture and
control registers, and the round after routing of both levels
(``flow/g13/hold.tcl``) are scripts of its own. Every other G13 stage runs
release 1.0's script with the level names replaced in its text, and logs each
replacement, as H8's stages do. A change to a release 1.0 script therefore
changes G13 as well, while a change to a G13 script leaves the releases and H8
as they are.

Known limits of G13
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Figure
     - Run
   * - Setup at SS, worst of both modes
     - 0 ps
     - lane +14.7 ps, top +38.5 ps, flat timing +1.7 ps
     - r21
   * - Hold at FF, worst of both modes
     - 0 ps
     - lane +9.4 ps, top +9.9 ps, flat timing +9.6 ps
     - r21
   * - Static IR drop
     - 1% lane, 2% top
     - lane 0.66%, top 1.79% (estimates)
     - r21
   * - Power in the workload
     - not limited
     - lane 75.9 mW, top 631 mW (estimates)
     - r21
   * - Outline
     - goals 6,109 and 99,144 um²
     - lane 5,989.2 um², top 97,199.9 um² (3.01:1)
     - r21

The memories are the kit's abstract macros, as in every grade, so timing near
them, power and IR drop are estimates, and G13's memory power is the plan's
assumption scaled with the clock. Scan capture is not simulated. The sign-off's
goals check held both dies to the locked die-area goals in run r21. The other limits of release 1.1 below
hold for G13 too.

Known limits
------------

The block is signed off only when the sign-off command passes at both levels
together with the project's own checks. Run r12 (``make signoff`` on a clean
checkout) gave SIGNOFF PASS for the lane, release 1.0's top and release 1.1's
top, and every own check passed. The results of every run are recorded in
``runs/`` and in *Thionville-ACQ release notes*, and the open items in ``signoff/pending``, which
are H8's alone (section Derivative H8). Where the releases differ, release
1.1's figure is given. Run r15 rebuilt both releases on a clean checkout and
gave the same figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Figure
     - Run
   * - Setup at SS, 5% OCV, worst of both modes
     - 0 ps
     - lane +35.0 ps, top +52.2 ps, flat timing +21.0 ps
     - r12
   * - Hold at FF, worst of both modes
     - 0 ps
     - lane +9.6 ps, top +6.5 ps (shift; +6.1 in release 1.0), flat timing
       +6.9 ps (shift)
     - r12
   * - Static IR drop, top
     - 2%
     - 1.57% on VDD, 1.67% on VSS (estimate)
     - r12
   * - Static IR drop, lane
     - 1%
     - 0.61% on VDD, 0.58% on VSS (estimate)
     - r12
   * - Power in the workload
     - not limited
     - 583.6 mW (estimate)
     - r12
   * - Outline
     - about 3:1
     - 540.5 x 179.3 um, 3.02:1
     - r12

The following limits apply to these figures:

- The memories are the kit's abstract macros, with typical-only timing views
  derated by 10%. Their power is taken from their Liberty views with the
  assumed 1.5 mW per 64x64, 1.0 mW per 256x32 and 2.5 mW for the 64x256
  added, which puts 64.8 of a lane's 70.3 mW in its memories (runs r10 to r12). Every
  figure that rests on them is an estimate, and that includes each slack whose
  path meets a memory, the power and the IR drop.
- Insertion, skew and the lead of the capture flops across the hierarchy come
  from the project's own clock report, not from one flat analysis. Flat timing
  (``make flat-timing``) times both levels' netlists with each level's
  parasitics, one corner and mode a session.
- DRC covers what the kit's deck checks, and no more.
- The IR drop holds for the bump array above only.
- The calibration that sets ALIGN belongs to the radio and is not part of the
  block.
- A write of T1 or T2 during detection can give that detection thresholds from
  a mix of their old and new bits (*Thionville-ACQ interface*, section Where
  requests meet). Firmware writes them outside detection.
