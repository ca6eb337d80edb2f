r12: make signoff on a clean checkout, release 1.1
==================================================

``make signoff RUN=r12 THREADS=8 SIGNOFF_JOBS=14`` ran once, as one command, on
a fresh clone of commit 492e53f with an empty ``build/``. It rebuilt release 1.0
from synthesis to GDS, then the ECO of release 1.1 on release 1.0's routed top,
signed off the lane, release 1.0's top and release 1.1's top with
``--record``, and ran every own check, report and negative test on both tops.
It took 101 minutes on 15 cores and ended with ``30 passed, failed: none``.
``runs/signoff.csv``, ``doc/hold_report.rst`` and the pictures come from this
run.

An earlier run of the same files, r11, was made before they were committed
here, on a machine that has since been replaced; its commit did not land, so
commit 492e53f is release 1.1. Run r12 gave every figure that r11 had: the
same rows in ``runs/signoff.csv``, a hold report that differs only in the run's
name, byte-equal pictures, and the same counts at every ECO step. The four
first tries described below were made on the way to r11.

Release 1.0 came out exactly as in run r10: the same slacks, drop and cell
counts in every sign-off figure, the same own-check figures, and byte-equal
routed pictures of both levels. The ECO ran on that database.

.. image:: pictures/acq_top_eco_cells.png
   :width: 600

The picture shows the 720 cells that the ECO added, alone over the blocks. They
sit in the middle of the strip, between the register file and the detection,
where the cones' inputs are.

The ECO
-------

The RTL patch adds 24 registers (``u_regs/noise_min``, ``u_detect/noise_floor``)
and changes the next state of 52 (``u_regs/resp_data[31:20]``,
``u_detect/addend1``, ``u_detect/addend2``). The patched top synthesized to
14,370 cells against release 1.0's 14,249. The cones of the 76 registers, down
to register outputs, came to 462 cells and, with the registers, 486 cells. Most
of them are the read multiplexer of ``resp_data[31:20]``, which synthesis
builds again for each bit. On release 1.0's routed top the stage then removed
141 cells of the old data inputs, and repair added 199 buffers and hold cells
on the new nets, and the shift round 35 more.

Four first tries decided the stage's form:

- Repair on global routes, as release 1.0's route stage runs it, resized 1,028
  cells and added 994 all over the top, since every net was estimated anew.
  Every cell of release 1.0 and every net that meets no new cell is now held
  (``setDoNotTouch``) while repair runs, and repair then resizes nothing.
- Repair moves neighbours, held ones too, to make room for its buffers: 6 and
  then 7 cells of release 1.0 moved by up to 0.4 um. The stage now puts them
  back and places the new cells around them, and reports every moved cell after
  each step (0 in this run).
- The taps are locked in the database, and unlocking after a placement step had
  set them to PLACED, so the frozen check saw 9,957 taps changed. Each cell
  gets its own status back now.
- Twelve new registers on the nearest clock leaf made clk_half 11 ps later at
  its latest leaf (423.6 ps at SS). At most three a leaf, the 24 registers use
  eight leaves and clk_half is 416.4 ps.

The new registers went onto scan chain 6, after their nearest clk_half
registers, which made it 620 flops long against 596 to 597. The incremental
detailed routes ended with no violation.

Verdicts
--------

.. code-block:: text

   acq_lane     SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   acq_top      SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   acq_top_eco  PASS  frozen       7 of 7 items passed, 234 s
                        note: placement: frozen.except allows 141 changes
                        note: clock_tree: frozen.except allows 24 changes
                PASS  equiv        6 of 6 items passed, 237 s
                PASS  goals        11 of 11 items passed, 0 s
                figures: synth_cells=14370 die_area_um2=96908 cell_area_um2=3909.4 wire_length_um=3.0677e+05
                         power_mw=583.56 setup_slack_ns=0.052232 hold_slack_ns=0.006488 timed_endpoints=26871
                SIGNOFF PASS acq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.0 against release 1.1, from the sign-off of each top in this run
(slacks in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     - 
     - 720, 141, 0, 0 (goals 850, 486, 0, 0)
   * - Nets routed again
     - 
     - 1,353 (goal 1,700)
   * - Setup, func, SS / TT / FF
     - +52.2 / +93.2 / +103.8
     - +52.2 / +93.0 / +103.7
   * - Hold, func, SS / TT / FF
     - +27.1 / +13.9 / +7.8
     - +27.1 / +13.9 / +7.8
   * - Setup, shift, SS / TT / FF
     - +1,807.7 / +1,828.7 / +1,837.7
     - +1,813.3 / +1,829.0 / +1,837.9
   * - Hold, shift, SS / TT / FF
     - +27.1 / +13.9 / +6.1
     - +27.1 / +13.9 / +6.5
   * - Hold buffers and delay cells
     - 5.36% of cell area
     - 5.46%
   * - Static IR drop, VDD / VSS
     - 1.57% / 1.67%
     - 1.57% / 1.67%
   * - DRC
     - pass, 0 beyond the stock rules
     - pass, 0 beyond the stock rules
   * - Cell area
     - 3,863.7 um2
     - 3,909.4 um2
   * - Power in the workload (TT)
     - 583.53 mW
     - 583.56 mW

The shift figures of this table are the sign-off's per-corner figures, which
include the output paths; the worst register path in shift mode has +4,595 ps
at SS in both releases. Mutants of the patched design: 27 of 30 and 17 of 20 in
control logic, the same six survivors as release 1.0, none in the new logic.
Coverage: 100% of lines and 539 of 540 branches.

Own checks of release 1.1's top
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Frozen table
     - ``make check-eco-frozen``: the committed table lists what this ECO
       removed (141 cells) and added (two register groups)
   * - Floorplan and scan
     - outline 540.5 x 179.3 um (3.02:1), 57.3% after the ECO, keep-outs, pin
       sides and channels as release 1.0, 4,793 flops on 8 chains with
       lockup latches
   * - Scan shift, routed netlist
     - 8 chains, pass (chain 6 is 2,204 bits through the lanes)
   * - Reset, four-state, patched RTL
     - pass (both resets and each alone)
   * - Flat timing, func (setup / hold)
     - SS +21.0 / +27.1 ps, TT +57.7 / +14.9 ps, FF +74.7 / +8.3 ps, no
       unconstrained endpoint
   * - Flat timing, shift (setup / hold)
     - SS +1,775.0 / +28.3 ps, TT +1,807.7 / +14.9 ps, FF +1,825.6 / +6.9 ps
   * - Top clocks at SS
     - latest lane pin 254.7 ps, lane pins 4.5 ps apart, 413.0 ps clk_smp and
       416.4 ps clk_half at the strip, 427.1 ps at the lanes' leaves, skew
       across the hierarchy 47.5 ps, capture lead 22.3 to 34.9 ps
   * - Hold buffers and delay cells
     - 5.46% of cell area (10%)
   * - SLVT share of cells
     - 5.03% (32%)
   * - Hold report (release 1.1)
     - worst at FF: lane +9.6 (both modes), top +7.8 (func) and +6.7
       (shift, ``hwdata[28]``, against the sign-off's +6.5), the lanes' stream
       +27.7 ps flat
   * - Hand-off views and their check
     - 21 OpenSTA sessions, no unconstrained endpoint; the top's shift views
       read as a block: hold +50.0, +25.2 and +5.8 ps at SS, TT and FF
   * - Negative tests
     - floorplan and scan (four), report scripts (nine), flat timing (two),
       hold report (seven), hand-off check (twelve), release 1.1's bench on
       release 1.0's RTL (quiet input and a late NOISE_MIN write caught)

The flat setup at FF fell from +79.6 to +74.7 ps on the same path, from the
lockup latch of chain 1 to ``scan_out[1]``, with the same arrival to 0.01 ps.
Its output delay counts from the register clock pin nearest the mean arrival of
clk_smp. The ECO moved clock arrivals slightly (24 new clock pins on eight
clk_half leaves), and the pin nearest the mean is now
``u_lane7/u_stream/held[21]`` in place of a pin in ``u_lane2``, with 5 ps less
common-path credit. The
hold report now takes the sign-off's reference pin and its extraction, so
``hwdata[28]`` in shift mode at FF reads +6.7 ps there and +6.5 ps in the
sign-off (release 1.0: +6.4 and +6.1, where r10 had +1.5 in the hold report).

Release bars
------------

``make release THREADS=8 SIGNOFF_JOBS=14`` ran next on the same build and
record: the lane, release 1.0's top and release 1.1's top under ``--release``,
in 62 minutes. All three passed, with every figure within its recorded
tolerance and no open item:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS acq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed
   SIGNOFF PASS acq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

CI (``bash .ci/run`` with an empty home folder) on a clean checkout of commit
32a651d, which adds this record, passed its 18 steps in 17.1 minutes alone on
the machine, the ECO's patched bench and early sign-off among them.

Thin margins and what was not checked
-------------------------------------

The thinnest margin of both releases is still the top's shift-mode hold at FF on
``hwdata[28]``, +6.1 ps in release 1.0 and +6.5 ps in release 1.1. The tester
holds the bus inputs steady while shifting.

Scan capture is not exercised, the reset check runs on the RTL, and the
memories' timing and power are the kit's abstract views, so every figure that
rests on them is an estimate. The ECO's incremental global routes report no
overflow figure, so the run table leaves that cell open. The ECO's cones are
copied whole from the patched synthesis, with no reuse of release 1.0's logic,
which is why the read multiplexer of twelve bits accounts for most of its 720
cells.
