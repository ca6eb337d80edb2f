Thionville-ACQ integration
==========================

The chip receives ``acq_top`` as one hard block of about 600 x 200 um (a first
estimate, recorded in ``runs/`` once the top is placed). The eight lanes are
hardened blocks inside it and are not placed by the chip. The block has one
supply, a sample clock, eight forwarded ADC clocks, a bus clock, a scan clock
and two resets. Its function, ports and registers are specified in
*Thionville-ACQ interface*, and its floorplan and clocking in *Thionville-ACQ
plan*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``acq_top`` with the eight lanes merged in.
   * - LEF
     - Abstract of ``acq_top``: outline, pins, routing obstructions on M1 to M7,
       supply pins on M9.
   * - Liberty
     - ``acq_top`` at SS, TT and FF. Each is written in a session of its own,
       so that the fast view keeps the fast clock-to-output, and from
       constraints without the ports' driving cells, which would otherwise be
       counted into every arc.
   * - Netlist
     - Final Verilog of ``acq_top`` and of ``acq_lane``, scan stitched.
   * - SPEF
     - Extracted parasitics of ``acq_top`` and of ``acq_lane``. ASAP7 has one
       RC set, so one file per level serves every corner.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.

All views are built by the Makefile from a clean checkout. For flat timing of
the chip, read both netlists and apply the lane's SPEF once for each instance
``u_lane0`` to ``u_lane7``.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Side
   * - ADC, lane ``n``
     - ``clk_adc<n>``, ``adc<n>_data[7:0]``
     - South, below lane ``n``
   * - Sample clock and reset
     - ``clk_smp``, ``rst_smp_n``
     - South, centre
   * - AHB-Lite
     - ``hclk``, ``hresetn`` and the slave signals
     - North, centre
   * - Results
     - ``toa_*``, ``irq``
     - North
   * - Test
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - North

The ADC pins of each lane lie directly below that lane, so the chip should place
each ADC south of its lane and keep its clock and data routes together. Pin
layers and positions are those of the LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source in the chip
     - Notes
   * - ``clk_smp``
     - RX PLL, 1.2 GHz
     - One branch to the port. Inside the block it branches to every lane,
       with at most 595 ps of insertion from the port.
   * - ``clk_adc0`` to ``clk_adc7``
     - Forwarded by each ADC with its data
     - Same PLL, unknown phase, asynchronous to every other clock.
   * - ``hclk``
     - Bus fabric, 200 MHz
     - Asynchronous to the sample clock.
   * - ``scan_clk``
     - Tester, 100 MHz
     - Shift mode only. ``scan_mode`` must be 0 in functional mode.

clk_half is made inside the block and is not a port. The result outputs are
launched on it, and ``toa_phase`` marks its phase at the boundary (see section
Timing budgets).

The forwarded ADC clocks need two conditions from the chip. Each must reach its
pin with its own data inside the window given below. And the eight ADC paths,
from the PLL through the ADCs to the pins, must be matched within one sample
period (833 ps), because the per-lane ALIGN bit can only correct a difference of
one sample. The radio's calibration sets ALIGN after every reset and after any
buffer error (section Elastic buffer and lane alignment of the plan).

Resets
------

``rst_smp_n`` resets the sample and half-rate domains and the ADC write sides.
It may be asserted and released at any time, since the block synchronizes it. It
must stay low for at least four ``clk_smp`` cycles with ``clk_smp`` and the ADC
clocks running, so that every domain sees it on its own clock. After release the
lanes start taking samples as soon as their ADC clocks run.

``hresetn`` resets the AHB protocol logic. It follows AHB-Lite: it may be
asserted at any time, is released synchronously to ``hclk``, and must be low on
at least one rising edge of ``hclk``. A transfer in the first cycle after
release is accepted and completed with wait states.

Either reset may be used alone. While ``rst_smp_n`` is active every AHB access
ends with ERROR, and while ``hresetn`` is active the engine keeps running with
its settings. The details are in the interface specification (section Clocks and
resets).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power domains and no
power switches. Its grid ends in M8 and M9 straps, which carry power only, and
the chip's bumps land on the M9 straps. The block's own static IR drop is held
to 3% of the supply from the bumps to its cells, split into 2% in the top and 1%
in each lane. The bump pattern that this analysis assumes is the one given as
power sources in the top's sign-off configuration, so a chip with sparser bumps
over the block must repeat the analysis. The drop in the package and the chip's
grid up to the bumps is outside this budget.

The macros are counted at 1.5 mW per lane macro (64 in all), 1.0 mW per profile
macro and 2.5 mW for the snapshot macro. The block's total power comes from the
workload run and is reported with the sign-off results.

Timing budgets at the boundary
------------------------------

The AHB and result budgets count from the mean arrival of the block's clock at
its port registers, which the Liberty view carries as the clock's insertion. The
ADC budget counts from the forwarded clock's edge at the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
   * - ADC data, each lane
     - ``clk_adc<n>``, rising edge at the pin
     - Input delay 40 ps min, 375 ps max, single data rate
   * - AHB-Lite inputs, ``hresetn`` included
     - ``hclk``
     - Input delay 2.25 ns
   * - AHB-Lite outputs
     - ``hclk``
     - Output delay 2.5 ns
   * - Results and ``irq``
     - clk_half (internal)
     - Output delay 0.75 ns

The chip is responsible for the skew between each ADC clock and its data up to
the block's pin.

The results change only just after a rising edge of clk_half and then hold for a
whole clk_half cycle (1666 ps), and the chip's path gets the last 0.75 ns of it.
A receiver on ``clk_smp`` should capture them on the ``clk_smp`` edge that
coincides with the next clk_half rising edge, which it can find from
``toa_phase``, and time the path as two ``clk_smp`` cycles.

Scan
----

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``, shifted
by ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` puts
``scan_clk`` at the clk_smp root, which then clocks every register of the block
through the functional trees. Each chain runs west to east
through the eight lanes and ends in the top, with a lockup latch at every lane
boundary and wherever the chain changes clock domain or tree branch. ASAP7 scan
flops have only an inverted output, so a chain can invert its data, and the test
program must take the stitched chain order and polarity from the final netlist.

In functional mode ``scan_en`` and ``scan_in`` are timed too, with an input
delay of 60 ps against clk_smp, because the repeaters across the row of lanes
take about 190 ps before the lanes' own budget of 450 ps. The chip holds ``scan_en``
and ``scan_mode`` at 0 in functional use.

While the chains shift, both resets must stay released and the ADC clocks
stopped. ``scan_in`` and ``scan_out`` leave 3 ns of the 10 ns shift cycle to the
tester's side, and the functional ports are timed the same way in this mode.

Only shift is a timed test mode. Capture with ``scan_en`` low is not timed and
no test patterns are delivered. The reset synchronizers' flops, the divider
that makes clk_half and the elastic buffer's falling-edge synchronizer flops are
not on any chain.

What is not signed off
----------------------

The block is signed off only when the sign-off command passes at both levels
together with the project's own checks. The results of every sign-off run, and
each target that is still open with its figure, are recorded in ``runs/`` and in
the README. Until then, note the following:

- The macros are the kit's abstract memories, with typical-only timing views
  derated by 10% and assumed power. Every figure that rests on them is an
  estimate.
- Insertion, skew and the capture flops' lead across the hierarchy are the
  project's own report (``make report-clocks-top``), which adds the lane's
  insertion from the lane's own report to the top's arrivals at the lane pins.
  Flat timing (``make flat-timing``) times both levels' netlists with each
  level's parasitics, one corner and mode a session.
- DRC covers what the kit's deck checks, and no more.
- The IR-drop figure holds for the assumed bump pattern only. At the top it
  misses the 2% share by far (run r08), since each lane's 70 mW enters through
  the M7 to M9 straps; the grid above the lanes is not yet designed for it.
- The calibration that sets ALIGN belongs to the radio and is not part of the
  block.
