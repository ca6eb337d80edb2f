r19: G13's top after two fixes in the routed round
==================================================

Run r18 left G13's top with one sign-off miss, ``scan_en`` at -21.9 ps in
functional mode at SS, and one own check missed, the lane clock pins spread
15.9 ps at FF against 15. Both come from stages before routing that decide on
estimates: the shift stage's hold repair, which sees no functional setup, and
the tree's balancing of the lane pins on placement wires. Both are now mended
at the start of G13's round after routing (``flow/g13/hold.tcl``), on the
routed parasitics read as the sign-off reads them. The lane is unchanged from
run r18 (same DEF, GDS and views), so its sign-off there stands.

The top was rebuilt at commit 36d4261 with ``make g13-final-top`` at 8 threads;
the stages up to routing gave run r18's results again, and only the round
differs. The pictures of run r18 show this layout: the round changed four
cells in place and added 105 hold cells.

Lane clock pins
---------------

The tree steps a lane pin's leaf buffer down while the pin is more than 5 ps
ahead of the latest, on placement estimates. From BUFx6f the next step,
BUFx4, overshot, so the step was taken back and lanes 1, 2, 4, 6 and 7 kept
their buffers 3.2 to 6.4 ps early. Routing took lane 2 to 12 ps ahead at SS
and 16 ps at FF. Timed on the routed wires, the choice of leaf buffer moves a
pin differently: BUFx8 puts lane 2 later than BUFx6f does. The round now tries
each buffer of a list on every lane pin that is more than 5 ps ahead and keeps
the one that leaves the pins least spread at SS:

::

  hold: lane clock pins spread 11.9 ps at SS before
  hold: u_lane2/clk_smp 11.9 ps ahead of the latest lane pin, driver BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, spread now 8.1 ps
  hold: u_lane6/clk_smp 8.1 ps ahead of the latest lane pin, driver BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, spread now 7.1 ps
  hold: u_lane7/clk_smp 7.1 ps ahead of the latest lane pin, driver BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, spread now 6.2 ps

.. list-table::
   :header-rows: 1

   * - Spread of the lane clock pins (ps, at most 15)
     - SS
     - TT
     - FF
   * - Run r18
     - 11.9
     - 13.9
     - 15.9
   * - Run r19
     - 6.2
     - 9.4
     - 12.1

Setup on ``scan_en``
--------------------

The round's first run now repairs setup at SS in functional mode before any
hold repair. After the lane pins moved, ``scan_en`` into lane 6 stood at
-15.4 ps, and the repair took the HB3xp67 on the enable's trunk down to an
HB1xp67, which had +84 ps of hold to give:

::

  hold: setup SS setup before -15.4 ps at u_lane6/scan_en
  hold: setup SS setup after 8.4 ps at scan_out[0]
  hold: setup: 0 buffers added, 4 cells resized, 0 removed
  resized hold17974 HB3xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R

The hold runs that follow gave the same figures as in run r18: 16 cells added
and 26 resized in functional mode, 89 added and 56 resized in shift mode,
where FF went from -7.1 to +9.3 ps. After the round, read as the sign-off
reads it:

::

  check: after func SS setup 8.4 ps (scan_out[0]) hold 29.2 ps
  check: after func FF setup 53.2 ps (scan_out[7]) hold 9.3 ps (u_detect/energy_out[2]$_SDFFE_PP0P_/SI)
  check: after shift FF setup 1821.2 ps (scan_out[0]) hold 9.3 ps (u_detect/energy_out[2]$_SDFFE_PP0P_/SI)

Sign-off
--------

``make g13-signoff-top`` (the sign-off at 10 jobs, 36 minutes on a machine
shared with the own checks) on this build:

::

  SIGNOFF PASS acq_top_g13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup_slack_ns=0.035133 hold_slack_ns=0.009167 power_mw=630.99 synth_cells=14622 die_area_um2=97200
  PASS  slack  0.035133 ns (at least 0), scan_en to u_lane6/scan_en
  PASS  ir  1.7891 % (at most 2), 12.5 mV at u_lane0; VDD 1.6877 %
  PASS  goals  search_time_ns 12206 (at most 12206), search_work 253952, readout 496, track_latency 17
  PASS  mutants  27 of 30 caught, 17 of 20 caught
  PASS  coverage  1376 of 1376 lines, 539 of 540 branches
  PASS  drc, lvs, equiv, gatesim, crossings, levels, electrical, routing

The sign-off reads ``scan_en`` into lane 6 at +35.1 ps, where the round's own
reading gave +8.4 ps at ``scan_out[0]``: the layout tool times an output delay
against its reference pin's early arrival, which makes its output figures 10
to 46 ps stricter than the sign-off's (the notes on the tools in ``tools/``, section Timing reports).
Its figures replace run r18's in ``runs/signoff.csv``; the lane's rows there
are run r18's.

Own checks
----------

Every own check and negative test of G13 passed on this build (``make
g13-TARGET`` for each step of ``signoff-g13`` but the two sign-off runs):

::

  flat func SS setup 8.3 tns 0.0 hold 29.2 tns 0.0
  flat func FF setup 52.9 tns 0.0 hold 9.3 tns 0.0
  flat shift FF setup 1819.9 tns 0.0 hold 9.3 tns 0.0
  ok   clk_smp to the latest lane pin          236.8  (at most 280)
  ok   skew across the hierarchy                69.7  (at most 100)
  ok   capture lead, least                      31.0  (at least 20)
  ok   capture lead, most                       43.2  (at most 60)
  ok   hold share 7.33%, under 10.0% (top); 3.49%, under 8.0% (lane)
  ok   SLVT share 10.38% of cells (top), 4.09% (lane), at most 32.0%

Stream and control per lane in the flat netlist (R26). Lanes 2, 6 and 7,
whose pins moved, changed by a few ps; the others are as in run r18:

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
     - +358.8
     - +37.4
     - +321.3
     - +35.7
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
     - +199.6
     - +44.6
     - +239.9
     - +68.0
   * - 7
     - +157.7
     - +41.4
     - +106.8
     - +63.8

::

  SS  group capture lead min 27.1 max 40.4 over 1042 paths
  SS  group control lead min 45.8 max 59.7 over 824 paths
  FF  group capture lead min 23.1 max 40.3 over 1042 paths
  FF  group control lead min 31.3 max 50.5 over 824 paths

Releases 1.0, 1.1 and H8
------------------------

Releases 1.0 and 1.1 and H8 release 1.0 build exactly as before. In two clean
clones, of commit b0f7756 (H8 release 1.0) and of commit 3f0c0ec, ``make -n``
printed the same commands for all 67 targets of the releases (as listed in
run r15) and for all 47 of H8 (``sources-h8``, every ``h8-`` stage, check and
report, ``signoff-h8`` and ``release-h8``):

::

  make -n release: 67 of 67 targets print the same commands; differ: none
  make -n h8: 47 of 47 targets print the same commands; differ: none

A first comparison showed every stage of both changed, because G13's
constraints stood beside theirs as ``constraints/acq_lane_g13_*`` and matched
the ``constraints/acq_lane_*`` that their stages hash. They moved to
``constraints/g13`` (commit 3f0c0ec), with the same content, so G13's stamps
did not change.

Between b0f7756 and this commit, the files that the releases' and H8's builds
read and that differ are ``Makefile`` (``LANE_ROUTED_*``, whose defaults are
the names that were fixed before, and G13's CI steps), ``mk/ci.mk`` (CI's
groups), the new ``mk/g13.mk`` and ``mk/g13_deficit.mk`` (G13's targets, and
``signoff-g13`` among the steps of ``make signoff``), and ``runs/signoff.csv``,
where H8's rows are those that run r15 recorded after b0f7756 and this job
added G13's rows only. ``git diff b0f7756`` is empty over
``rtl``, ``eco``, ``h8``, ``tb``, ``models``, ``tests``, their constraints,
flows, design descriptions, sign-off configurations and limits, the other
make includes and every script that b0f7756 had. Every other new file is
G13's own.

The whole of G13's part
-----------------------

``make signoff-g13`` then ran as one command on this build, at commit 910af19
with 8 threads and 10 sign-off jobs, in 54 minutes. It signed off both levels
again and ran every own check and negative test, and wrote the same figures
to ``runs/signoff.csv``:

::

  SIGNOFF PASS acq_lane_g13: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS acq_top_g13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  g13: 17 passed, failed: none

Not done or not checked
-----------------------

- ``make signoff-g13`` ran in the working tree on the build that the stages
  above made, not from a clean checkout, and ``make signoff`` for every grade
  was not run in this job.
- The lane pin step chooses by the spread at SS alone; TT and FF were read
  after it by the clock report, not by the step.
- The die-area goals of run r17 are not in the locked limits yet, so the
  ``goals`` check holds the top's bench goals and the search time, not the
  die.
