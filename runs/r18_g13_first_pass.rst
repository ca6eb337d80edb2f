r18: first full pass of speed grade G13
=======================================

Both G13 levels went from synthesis (run r17) to GDS once, through the whole
sign-off and every own check, on the flow of commit 1751c2d with the bump map
that commit bcf646e holds. The stages ran through
``make g13-TARGET`` at 8 threads; the lane took about 10 minutes to GDS and
the top about 15. The lane is signed off (SIGNOFF PASS, 27 checks). The top
failed the sign-off's slack check alone, by 21.9 ps on ``scan_en`` in
functional mode, and flat timing with it; the clock report missed the spread
of the lane clock pins at FF by 0.9 ps. Run r19 repairs the first.

.. image:: pictures/acq_lane_g13_route.png
   :width: 300

.. image:: pictures/acq_top_g13_route_cells.png
   :width: 600

Lane
----

Release 1.0's lane scripts ran unchanged with G13's names and constraints. The
lane met at every stage with the 5% target of 38.5 ps to spare:

::

  stage place   clk_smp  769.0   27.0  -38.5  u_stream/first_absolute_q[13]$_DFF_P_/D (met)
  stage cts     clk_smp  769.0   13.2  -38.5  scan_out[5] (met)
  stage route   clk_smp  769.0    9.5  -38.5  u_ctrl/code[22]$_SDFF_PP0_/D (met)
                clk_adc  769.0   61.9  -38.5  u_ebuf/entry_data[1][5]$_DFFE_PP_/D (met)

The routed round (``hold-lane``) read hold at FF +9.6 ps in both modes and
added 14 cells (4 in functional mode, 10 in shift mode, one of them the port
buffer that ``scan_mode`` had lost). The deficit of run r16 on lane control
(-35.9 ps) and on ``scan_en`` (-30.7 ps) did not come back: synthesis at
769 ps put 6.7% of the cells in SLVT and placement kept the paths short.

::

  SIGNOFF PASS acq_lane_g13: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  setup_slack_ns=0.014693 hold_slack_ns=0.009398 power_mw=75.892 synth_cells=8943 die_area_um2=5989.2
  PASS  ir  0.65971 % (at most 1), 4.62 mV at u_accum/u_mem7/g_64x64.u_macro
  PASS  mutants  27 of 30 caught, 19 of 20 caught
  PASS  coverage  420 of 420 lines, 169 of 170 branches (lane_stream.sv:230, as in every grade)

Top
---

::

  stage place  clk_adc0  769.0  -93.3  -38.5  u_lane0/adc_data[5] (missed)
               clk_half 1538.0   83.8  -76.9  u_regs/resp_data[18]$_SDFFE_PP0P_/D (met)
               clk_smp   769.0   43.4  -38.5  scan_out[3] (met)
  stage cts    clk_adc0  769.0   54.6  -38.5  u_lane0/adc_data[5] (met)
               clk_half 1538.0   59.0  -76.9  u_capture/track_prompt_i[105]$_DFF_P_/SI (met)
               clk_smp   769.0   -3.3  -38.5  scan_out[0] (met)
  stage route  clk_adc0  769.0   44.3  -38.5  u_lane0/adc_data[5] (met)
               clk_half 1538.0    5.9  -76.9  u_capture/track_early[65]$_DFF_P_/SE (met)
               clk_smp   769.0   -2.8  -38.5  scan_out[7] (met)

At placement the ADC inputs miss as in release 1.0 (-63.5 ps at 833 ps in run
r15): the lanes' ADC clock pins are ideal there, and the tree's insertion on
``clk_adc*`` gives the capture its time back. The loop filter's 20-adder
ripple path, -111.6 ps in synthesis, was met by placement's repair. The clock
tree built the strip's two leaf groups (R26): 1,042 capture flops asking 30 ps
of lead and 824 control flops asking 50 ps.

The routed round read shift mode at FF at -7.3 ps (``hwdata``/``req_wdata``
and ``req_offset``) and repaired it to +9.3 ps with 106 cells and 82 resized;
functional hold stayed at +9.0 to +9.3 ps. The hold-cell share is 7.34% of
10%, and SLVT 10.38% of cells (the lane 4.09%), of 32%.

::

  SIGNOFF FAIL acq_top_g13 (not signed off): 28 passed; failed: slack
  fail setup/func/SS: -0.021914 ns (at least 0), scan_en to u_lane6/scan_en; 7 of 15755 endpoints miss, by 0.03741 ns in all
  PASS  goals  search_time_ns 12206 (at most 12206), search_work, hyp_per_cycle 16, readout 496, track_latency 17
  PASS  ir  1.7891 % (at most 2), 12.5 mV at u_lane0; VDD 1.6877 %
  PASS  power  631 mW on the run test=workload, mode func, corner TT
  PASS  mutants  27 of 30 caught, 17 of 20 caught
  PASS  coverage  1376 of 1376 lines, 539 of 540 branches

The seven failing endpoints are ``scan_en`` paths in functional mode: into
lanes 6 and 7 and into six strip flops' SE pins (-7.5 to -4.3 ps on clk_half).
The enable's trunk carried two hold cells in series, a BUFx2 and an HB3xp67
(118 ps together), which the shift stage had put there before routing. On the
routed database those paths had +84 ps of hold in functional mode at FF, and
in shift mode ``scan_en`` is a constant, so no path needed them. The layout
tool's own reading at routing did not see the miss (-2.8 ps at ``scan_out``),
because it counts the port delays from another register than the sign-off.

::

  0.4519 v input external delay
  0.5088 v hold19259/Y (BUFx2_ASAP7_75t_R)
  0.5937 v hold17974/Y (HB3xp67_ASAP7_75t_R)
  0.8679 v rebuffer6826/Y (BUFx5_ASAP7_75t_SL)
  0.8694 v u_lane6/scan_en (acq_lane_g13)   required 0.8474   slack -0.0219

Power and IR drop: the lane draws 75.9 mW at the workload with the memories'
scaled power, the top 631 mW in all, and the top's static drop is 1.79%, under
the 1.9% at which the plan would bring the bump rows over the lanes closer.

Own checks
----------

Every own check and negative test passed but two:

- Flat timing, functional mode at SS: setup -21.0 ps, TNS -1,004.9 ps, the
  same ``scan_en`` paths into the lanes' scan flops. TT +36.9, FF +52.9; hold
  +9.3 ps at FF in both modes; shift mode +1,772 ps of setup.
- The clock report at FF: the lane clock pins spread 15.9 ps against the
  plan's 15 ps between branches (11.9 at SS, 13.9 at TT). The tree's step
  from one lane pin buffer to the next weaker one overshoots the latest pin,
  so lanes 1, 2, 4, 6 and 7 kept buffers 3 to 6 ps early at placement, and
  routing spread them further.

The clock report passed everything else: 236.8 ps from clk_smp to the latest
lane pin (280), 393.0 ps (clk_smp) and 389.1 ps (clk_half) at the top's leaves,
69.7 ps of skew across the hierarchy (100), the lane's memory lead 48.8 to
50.9 ps (40 to 60), and the capture flops 26.3 to 42.8 ps ahead of their
lanes' launch flops at SS (20 to 60).

Stream and control (R26)
------------------------

``make g13-stream-control-g13`` in the flat netlist, worst per lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - Stream setup, SS
     - Stream hold, FF
     - Control setup, SS
     - Control hold, FF
   * - 0
     - +149.9
     - +40.7
     - +86.9
     - +89.3
   * - 1
     - +204.0
     - +36.9
     - +202.1
     - +53.6
   * - 2
     - +364.7
     - +33.6
     - +315.8
     - +39.9
   * - 3
     - +417.8
     - +48.3
     - +312.6
     - +45.8
   * - 4
     - +337.3
     - +40.4
     - +330.1
     - +42.6
   * - 5
     - +300.5
     - +45.2
     - +311.7
     - +43.2
   * - 6
     - +204.9
     - +40.8
     - +234.9
     - +72.0
   * - 7
     - +162.9
     - +37.7
     - +101.8
     - +67.8

::

  SS  group capture lead min 22.3 max 40.4 over 1042 paths
  SS  group control lead min 40.2 max 59.7 over 824 paths
  FF  group capture lead min 19.1 max 38.0 over 1042 paths
  FF  group control lead min 27.3 max 50.5 over 824 paths

The two groups are built apart: the control flops lead the lanes' flops by
about 18 ps more than the capture flops. At FF the least capture lead per path
is 19.1 ps, which the clock report, counting against the lane's timing view,
reads as 26.3 ps at SS; the stream's hold at FF keeps at least +33.6 ps.

Not done or not checked
-----------------------

- The top's sign-off failed on slack; its figures went to ``runs/signoff.csv``
  all the same, and run r19 replaces them after the fix.
- The bench's ADC phases at G13's period were run by the sign-off's bench and
  gatesim checks only; no own test sweeps them.
