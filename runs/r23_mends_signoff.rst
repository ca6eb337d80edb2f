r23: sign-off of release 1.2, H8 release 1.1 and G13 release 1.1
=================================================================

This run signed off the three mended grades after the fixes of run r22, in the
working checkout at the commits named below, with the layouts of run r22's last
pass (release 1.2 at 4 threads, H8 release 1.1 and G13 release 1.1 rebuilt at 8
from empty level folders). Each level got one whole sign-off with
``--record`` (``make GRADE-signoff-lane`` and ``GRADE-signoff-top``,
``SIGNOFF_JOBS`` 12 or 14), one at a time, and each grade's own checks ran
step by step as ``make signoff-GRADE`` lists them, beside the sign-off runs.
The release bars (``make release-GRADE``) did not run: they would have taken
another whole sign-off of each level, which did not fit in the session. No
clean checkout was built whole, and ``make signoff`` of every grade has not
run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of its whole sign-off (``--record``)
     - Time
   * - ``acq_lane_r12``
     - SIGNOFF PASS, 28 checks; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - 17 min
   * - ``acq_top_r12``
     - SIGNOFF PASS, 29 checks; not applicable: frozen, antenna, rebuilt, faults, record
     - 40 min
   * - ``acq_lane_g13_r11``
     - SIGNOFF PASS, 28 checks
     - 10 min
   * - ``acq_top_g13_r11``
     - SIGNOFF OPEN, 28 checks passed, ``slack`` open (pending row)
     - 22 min
   * - ``acq_lane_h8_r11``
     - SIGNOFF OPEN, 24 checks passed; open: bench, coverage, mutants, gatesim (H8's ``track_late``)
     - 10 min
   * - ``acq_top_h8_r11``
     - SIGNOFF OPEN, 24 checks passed; open: bench, coverage, mutants, gatesim (``track_late``) and levels (its lane is open)
     - 16 min

The only item open in G13 release 1.1's top:

::

  fail setup/func/SS: -0.02313 ns (at least 0), u_lane7/scan_out[3] to
       u_clocks/time_low[14]$_SDFF_PP0_/SI; 1 of 15752 endpoints miss

Lane 7 is the last lane of the chains, whose lockup latch opens at the falling
edge, so its link into the top's part of chain 3 has half a period. The top's
stitching begins chain 3 at ``time_low[14]``, 120 um west and 105 um north of
the lane's pin, and the link takes 252 ps in 12 SLVT buffers. The routed
round's setup step changed nothing (``hold: setup: 0 buffers added, 0 cells
resized``). The same link was read at -27.2 ps by the layout tool and at
-25.5 ps by flat timing. It stands in ``signoff/pending``; the G13 release 1.0
top had +38.5 ps, and a new start of that chain or a lane order that ends the
chains nearer the top's first flops would mend it.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r12)
     - Release 1.2 (r23)
     - G13 release 1.0 (r21)
     - G13 release 1.1 (r23)
   * - Setup slack SS, lane / top (ps)
     - +35.0 / +52.2
     - +28.7 / +73.0
     - +14.7 / +38.5
     - +19.6 / -23.1
   * - Hold slack, worst (ps)
     - +9.6 / +6.5
     - +9.4 / +9.6
     - +9.4 / +9.9
     - +9.0 / +10.0
   * - Static IR drop (%)
     - 0.61 / 1.67
     - 0.61 / 1.68
     - 0.66 / 1.79
     - 0.66 / 1.79
   * - Power (mW)
     - 70.3 / 583.6
     - 70.3 / 583.6
     - 75.9 / 630.9
     - 76.0 / 631.3
   * - Die area (um2)
     - 5,973.4 / 96,908
     - 6,004.9 / 97,491.8
     - 5,989.2 / 97,199.9
     - 6,020.7 / 97,637.7
   * - Read clearance from the rewrite, SS / FF (ps)
     - not measured (about the ADC phase, and below 0 when the pointer misses an edge)
     - 724.5 / 776.3
     - not measured
     - 639.6 / 703.5

Mutants
-------

Each lane leaves three survivors of 30 (the bar is 26): ``lane_prefix_add.sv:41``
and ``lane_accum.sv:71``, which the releases' lanes leave too, and
``lane_ebuf.sv:192``, ``rise_moved`` stuck at 1 in the update of
``rise_moved_before``. That one keeps the falling-edge copy's tracked distance
from following a drift once the rising-edge copy has moved a single time, so a
slip after such a drift comes 63 cycles late. The latency check that this run's
first commit added catches the two other ebuf mutants of the first pass
(``fall_moved`` stuck at 0, ``!rise_moved`` stuck at 0), but not this one,
because no run moves the rising-edge copy before the drift. A sharper case is
in ``ebuf_drift`` (commit after this run's records): the read side starts
7 ps before the rising edge, the phase is nudged across it for 40 cycles and
back, and then drifts across the falling edge before a dropped edge. With the
mutant applied by hand the interrupt comes at edge 72, beyond the bound of 14,
in all three grades; the mended design gives edge 10. The sign-off's mutant
check of release 1.2's and G13 release 1.1's lanes was run again with it
(``--only lock,design,bench,mutants``): both give 28 of 30 and 19 of 20, with
``lane_ebuf.sv:192`` caught; the two survivors left are the releases' own
(``lane_prefix_add.sv:41``, ``lane_accum.sv:71``), and the control draw's one
is ``lane_track.sv:247``. The bench passed all 17 items in both.

::

  PASS  mutants      2 of 2 items passed, 271 s      (release 1.2's lane)
  PASS  mutants      2 of 2 items passed, 280 s      (G13 release 1.1's lane)

Own checks
----------

Release 1.2: all 23 steps of ``mk/mend.mk``'s list besides the two sign-offs
passed, two of them after fixes in this run (scan check's reports named from the
grade's folders, commit 66f296b; the hold report's negative cases read the lane
after its round, commit ee92a1a). Flat timing +21.7 ps setup at SS, +9.5 ps
hold at FF. H8 release 1.1: all 23 passed. G13 release 1.1: 23 of 24, flat
timing failing on the scan link above (-25.5 ps); its hold report was written
after the sign-off runs, which it reads.

Read margin check of the elastic buffer (``tests/unit/ebuf``), release 1.2:

::

  prompt synchronizer: least margin 1679 ps after the write, 846 ps before the rewrite (limit 208 ps), 0 of 32 phases short
  negative: caught (MARGIN phase 13 ps: entry 0 written again 13 ps after its read)

CI on a clean checkout of 7133972 with an empty home folder passed 53 of 53
steps in 15 min 11 s, with sign-off runs on the machine, and on e95c7ea, with
the machine to itself, in 10 min 25 s.

The released grades build as before: in clean clones of 75b0f83 (G13 release
1.0's records) and of this run's records, ``make -n`` printed the same
commands for all 111 targets of the releases', H8's and G13's lists compared
(their sign-off, CI, release and own-check targets). ``make signoff``, which
now also runs the mended grades, was not compared.


Open
----

- G13 release 1.1's top: the scan link above, pending, and its flat timing check
  failing on it.
- H8 release 1.1: H8's ``track_late`` miss, pending at both levels as in H8
  release 1.0.
- The release bars of the three grades, and a build from one clean checkout.
- The whole sign-off runs were made before the test of the slip check's third
  mutant was added; the bench and mutant checks were run again after it, not
  the whole sign-off.

Pictures
--------

.. image:: pictures/acq_top_r12_r23_route_cells.png
   :width: 600
   :alt: acq_top of release 1.2, routed, cells shown

.. image:: pictures/acq_top_g13_r23_route_cells.png
   :width: 600
   :alt: acq_top_g13 of G13 release 1.1, routed, cells shown

.. image:: pictures/acq_top_h8_r23_route_cells.png
   :width: 600
   :alt: acq_top_h8 of H8 release 1.1, routed, cells shown
