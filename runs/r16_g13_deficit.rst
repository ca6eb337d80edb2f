r16: G13 deficit on release 1.1's layout
========================================

G13 runs release 1.1's design at 769 ps (clk_smp and every clk_adc) and
1538 ps (clk_half). Before G13's first synthesis we timed release 1.1's routed
databases of run r15 with G13's constraints, which are release 1.0's with only
the periods and the bounds that equal a period changed. Nothing else was
rebuilt or changed: the lane is ``acq_lane`` (``4_route.odb``, ``4_route.spef``,
its routed netlist and its abstract views), the top is release 1.1's ECO top
(``5_eco.odb``, ``5_eco.spef``, its routed netlist).

``make g13-deficit`` runs ``scripts/g13_deficit.tcl`` in one session per view,
mode and corner, read as the sign-off reads a level (database, parasitics, then
the constraints with the built tree and propagated clocks; the top with the
lane's timing view of the same corner). The flat view reads both routed
netlists as the flat timing does, with the port delays counted from the
register that the top's own session picks. ``scripts/stream_control.tcl``
then times the stream and the control bits of each lane in the flat netlist.
For this run the target was pointed at run r15's build::

  make g13-deficit DEFICIT_LANE_DIR=.../r15/clone/build/acq_lane \
    DEFICIT_ECO_DIR=.../r15/clone/build/acq_top_eco DEFICIT_BUILT= THREADS=4

It took 2 min 22 s and wrote its reports under ``build/g13/deficit``.

Summary
-------

::

  deficit lane func SS setup -35.9 tns -534.2 failing 47 of 5619 hold 21.6 tns 0.0 failing 0 of 5544
  deficit top func SS setup -11.9 tns -120.6 failing 13 of 16163 hold 28.1 tns 0.0 failing 0 of 15768
  deficit flat func SS setup -35.9 tns -1544.1 failing 165 of 58755 hold 28.1 tns 0.0 failing 0 of 57776
  deficit flat func FF setup 54.2 tns 0.0 failing 0 of 58755 hold 8.3 tns 0.0 failing 0 of 57776
  deficit flat shift FF setup 1816.6 tns 0.0 failing 0 of 40828 hold 7.3 tns 0.0 failing 0 of 40828

The deficit is smaller and more spread out than a 128 ps loss on clk_half
would suggest. Every failing path is a clk_smp or clk_adc path of one period,
but for one clk_half path at -5.0 ps and the chains' end latches at
``scan_out``. Hold at FF is the same as release 1.1's (flat +8.3 ps in
functional mode, +7.3 ps in shift), because no hold check moves with the period.

Setup by clock pair
-------------------

Worst slack, TNS (ps) and failing endpoints at SS in functional mode. Shift
mode keeps its 10 ns scan_clk and has at least +1,765 ps at every level.

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Lane
     - Top
     - Flat
   * - clk_smp to clk_smp
     - -35.9, -178.5, 19
     - +45.9
     - -35.9, -1,427.7, 152
   * - clk_adc to clk_adc, ADC inputs
     - -10.6, -10.6, 1
     - -11.9 (clk_adc3), 1 a lane
     - -11.3 (clk_adc2, clk_adc3), 1 a lane
   * - clk_adc to clk_smp
     - +183.6
     - no path
     - +952.6
   * - clk_smp to clk_half
     -
     - +18.1
     - +18.1
   * - clk_half to clk_smp
     -
     - +67.4
     - +66.9
   * - clk_half to clk_half
     -
     - -5.0, -5.0, 1
     - -5.0, -5.0, 1
   * - Results (``toa_*``, ``irq``) on clk_half
     -
     - +57.1
     - +57.1
   * - Stream, tracking and status outputs (``str_*``, ``trk_*``, ``sts_*``)
     - +15.8
     -
     -
   * - clk_smp inputs (``ctl_*``, ``half_phase``, ``scan_en``, ``scan_in``)
     - -30.7, -345.1, 27
     - +44.7
     - +44.2
   * - ``scan_out`` from the clk_half end latches
     -
     - -9.9, -26.6, 4
     - -9.9, -26.6, 4

Setup by class
--------------

The classes are set by start and end point patterns in the script, and the
report prints the table. Each endpoint counts once, in the class of its worst
path, and chains and ``scan_en`` come first.

.. list-table::
   :header-rows: 1

   * - Class
     - Start and end
     - Lane
     - Top
     - Flat
   * - Lane control
     - from ``u_ctrl``
     - -35.9, 3 failing
     -
     - -35.9, 24
   * - Accumulator
     - from or to ``u_accum/u_mem*``, or inside ``u_accum``
     - -18.1, 2
     -
     - -18.1, 16
   * - ADC input
     - from ``adc*`` or to the buffer's write side
     - -10.6, 1
     - -11.9, 8
     - -11.3, 8
   * - Stream
     - lane to ``u_capture``, not ``ctl_*``
     -
     - +64.5
     - +65.5
   * - Control
     - ``u_capture/ctl_*`` to a lane
     -
     - +67.4
     - +66.9
   * - Top clk_half units
     - from or to ``u_energy``, ``u_detect``, ``u_snapshot``, ``u_loop``, ``u_seq``, ``u_regs``
     -
     - -5.0, 1
     - -5.0, 1
   * - Results
     - to ``toa_*``, ``irq``
     -
     - +57.1
     - +57.1
   * - Scan
     - chains, ``scan_en``, end latches
     - -30.7, 27
     - -9.9, 4
     - -9.9, 4
   * - Other logic
     - any other unit
     - -11.9, 14
     - +18.1
     - -12.0, 112

Worst paths
-----------

Lane control. A slot-length register feeds the tracking correlators' chip
tags through about 250 ps of logic at the lane's own level and 437 ps in
``u_track``::

  path lane_control -35.9 arrival 919.4 required 883.5 u_ctrl/half_m1_q[3]$_SDFF_PP0_/QN -> u_track/tag_negative[0]$_DFF_P_/D
    stages u_ctrl 234.8 > glue 247.8 > u_track 436.8
  path lane_control -33.9 ... u_ctrl/half_m1_q[3]$_SDFF_PP0_/QN -> u_track/tag_nonzero[0]$_DFF_P_/D
  path lane_control -4.5 ... u_ctrl/grid_position[4]$_SDFFE_PP0P_/QN -> u_track/tag_negative[2]$_DFF_P_/D

Accumulator. The read, sign and add from the memories has +108.7 ps
(``u_mem7`` to ``u_stream/first_value[4]``) and +109.0 ps (``u_mem6`` to
``u_accum/write_data[431]``). The failing endpoints are the adder's other
inputs, the first-symbol clear and the operand register::

  path accumulator -18.1 arrival 893.4 required 875.3 u_accum/clear[11]$_DFF_P_/QN -> u_accum/write_data[383]$_DFF_P_/D
    stages u_accum 308.6 > glue 94.2 > u_accum 490.6
  path accumulator -1.3 ... u_accum/operand_q[2]$_DFFE_PP_/QN -> u_accum/write_data[507]$_DFF_P_/D

ADC input. The top's port band takes 412.5 ps from ``adc3_data[7]`` to the lane
pin against 400.6 ps required. Inside the lane the same bit reaches its buffer
entry with -10.6 ps. Every lane has exactly one failing bit, which in lanes 2, 3
and 6 (the three worst) is ``adc*_data[7]``::

  path adc -11.9 arrival 412.5 required 400.6 adc3_data[7] (clk_adc3) -> u_lane3/adc_data[7] (clk_adc3)
  path adc -11.3 arrival 871.0 required 859.7 adc3_data[7] -> u_lane3/u_ebuf/entry_data[1][7]$_DFFE_PP_/D (flat)

Top clk_half. One loop filter endpoint fails, and the detector's product
register follows close behind::

  path half_rate -5.0 arrival 1847.2 required 1842.2 u_loop/prompt_magnitude[1]$_DFF_P_/QN -> u_loop/prompt_sum[18]$_DFF_P_/D
    stages u_loop 490.3 > glue 83.2 > u_loop 1273.8
  path half_rate +0.4 ... u_detect/product2[6]$_DFFE_PP_/QN -> u_detect/early_out[5]$_SDFFE_PP0P_/D
  path results +57.1 arrival 1064.2 required 1121.3 u_detect/toa_shift[2]$_SDFFE_PP0P_/QN -> toa_shift[2]

Scan in functional mode. In the lane ``scan_en`` keeps its 450 ps input delay
and reaches ``u_accum/write_data[232]`` SE at -30.7 ps. At the top, the chains'
end latches open on the falling clk_half edge and drive ``scan_out`` against
clk_smp with 250 ps of output delay, so they lose half of 64 ps
(``scan_lockup_7_15`` to ``scan_out[7]``, -9.9 ps, +22.1 ps in release 1.1's
flat timing of run r15).

Other logic. Readout magnitudes in ``u_stream`` (``data_tag[8]`` to
``first_absolute_q[14]``, -11.9 ps) and more adder inputs.

Stream and control
------------------

``scripts/stream_control.tcl`` times, for each lane, the paths from the lane's
outputs into the strip's capture registers (the stream) and from
``u_capture/ctl_*`` into the lane (the control bits). The lead is the clock
arrival at the lane's flop less that at the strip register on the same path,
midway between early and late, over the worst path of every endpoint.

.. list-table::
   :header-rows: 1

   * - Lane
     - Stream setup at SS
     - Stream hold at FF
     - Control setup at SS
     - Control hold at FF
   * - 0
     - +65.5
     - +32.6
     - +66.9
     - +85.8
   * - 1
     - +104.5
     - +30.3
     - +168.0
     - +42.1
   * - 2
     - +249.4
     - +34.2
     - +242.8
     - +41.2
   * - 3
     - +412.3
     - +32.8
     - +367.4
     - +42.4
   * - 4
     - +363.3
     - +32.9
     - +387.1
     - +43.7
   * - 5
     - +244.2
     - +32.3
     - +335.1
     - +44.2
   * - 6
     - +117.1
     - +33.9
     - +192.3
     - +38.8
   * - 7
     - +129.7
     - +33.6
     - +97.7
     - +57.1

::

  group capture lead min 17.5 max 34.3 over 1042 paths     (SS)
  group control lead min 19.2 max 32.3 over 824 paths      (SS)
  group capture lead min 14.5 max 30.8 over 1042 paths     (FF)
  group control lead min 15.7 max 26.7 over 824 paths      (FF)

Release 1.1 has one leaf group for both, so both leads are the same tree. The
per-path capture lead at SS goes down to 17.5 ps, where the clock report,
which counts against the lane's timing view, read 22.3 to 34.9 ps in run r15.
On this layout neither class is near the case of R26 (+55 ps each at
833 ps). The worst stream path is lane 0's ``trk_early[14]`` into
``u_capture/track_early[14]`` and the worst control path is lane 0's
``ctl_err_clear``, both with more than 65 ps at 769 ps. The separate leaf groups remain the
plan for G13, whose own synthesis and placement will move these paths.

What it means
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan's estimate
     - Measured
     - Fix at its cause
   * - Lane, ``u_ctrl`` to ``u_track``
     - about -29
     - -35.9
     - Placement of ``u_track``'s tag logic by ``u_ctrl``, then SLVT and sizing
       on its 250 ps of lane-level logic. The slot length is static during a
       search, so a register stage in ``u_ctrl`` is the RTL fallback.
   * - Accumulator
     - not estimated
     - -18.1 (clear and operand inputs), +108.7 from the memories
     - SLVT and sizing on the clear and operand fan-out into the adder. The
       memory read path has room.
   * - ADC input
     - about -12 (lane 3)
     - -11.9 top, -10.6 lane, one bit a lane
     - Placement of the port band and the entry registers at the pins.
   * - Top clk_half
     - down to -75.8 (R25)
     - -5.0, one endpoint
     - Sizing in ``u_loop``'s prompt sum. None of the other clk_half paths
       fails, so the top does not need RTL work for them.
   * - Results
     - 788 ps budget
     - +57.1 (``toa_shift[2]``)
     - None needed.
   * - Stream and control
     - -9 each with one lead (R26)
     - +65.5 and +66.9
     - Separate leaf groups as planned, with leads chosen from G13's own
       flat timing.
   * - Scan in functional mode
     - not estimated
     - lane ``scan_en`` -30.7, top ``scan_out`` -9.9
     - A repeater tree for ``scan_en`` that fits its 450 ps, and the end
       latches' output placed at the pins.

The lane is the harder level: it misses by 35.9 ps on a control path and by
30.7 ps on ``scan_en``, and carries most of the flat TNS. The top misses only
on the ADC port band, one loop filter endpoint and the scan outputs. Against
R25, the clk_half paths did lose 128 ps each, but the worst one had +123 ps
at 1666 ps (derived as -5.0 + 128), so the -75.8 ps of the review's case
does not occur on this layout.

Constraints
-----------

The G13 constraints read as intended. The lane's port budgets are absolute
figures chosen at 833 ps (500 ps outside for ``ctl_*`` and the stream outputs,
450 ps for ``scan_en`` and ``scan_in``) and now leave the lane 64 ps less
inside, which is where the lane's ``scan_en`` miss comes from. They are not
wrong, but their split between the levels should be derived again for G13.

Not done or not checked
-----------------------

- TT was not timed. Setup counts at SS only and hold at FF only.
- Classes count each endpoint once, under its worst path. A path that is never
  an endpoint's worst does not show in its class. For this reason the flat
  control class has 33 endpoints at SS, while ``scripts/stream_control.tcl``
  times all 824.
- ``scripts/stream_control.tcl`` was seen to fail on a top netlist with the
  ``u_capture/ctl_*`` registers renamed (``FAIL stream and control: no control
  register (u_capture/ctl_*) in the flat netlist``), on a missing lane
  parasitics file and on a missing ``TOP_NETLIST``, each with exit 1. It exits
  with 2 where a slack is negative.
- The make target was run only on run r15's build, with its prerequisites
  switched off. It was not run through ``final-lane``, ``final-eco`` and
  ``abstract-lane`` on a fresh build.
