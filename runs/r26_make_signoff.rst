r26: make signoff from one clean checkout, without RUN
======================================================

``make signoff`` stopped with ``RUN is not set`` once it had built release
1.0's and the ECO's layouts, so a plain ``make signoff`` signed nothing off.
Commit 3a33b7c names the run after the checked-out commit where RUN is not
given, and builds each grade at the thread count of its recorded run (release
1.0, the ECO of release 1.1 and H8 at 8, G13 at 4, the later grades at their
pinned counts). This run is that command, on one clean clone of 3a33b7c with
an empty ``build/`` and the specification's files beside it, with neither RUN
nor THREADS given:

::

  make signoff SIGNOFF_JOBS=14      2026-12-24 17:28:01 to 22:29 UTC, stopped

The run named itself ``3a33b7c`` (its first line, ``run 3a33b7c``). In the
same clone, from 17:31 to 19:16, the later grades' layouts were built ahead of
the step list by their own targets at their own thread counts
(``g13-final-top g13-abstract-lane`` at 4, ``h8-...`` at 8, and
``GRADE-final-top GRADE-abstract-lane`` or ``build-GRADE`` for the later
grades), each started only before the list had reached that grade; the list
then found their stages unchanged. A CI run of 3a33b7c shared the machine
from 17:52 to 18:10.

The whole list is 40 steps: release 1.0's and 1.1's 30, then one a grade for
G13, H8, the three mended grades, their three successors, release 1.4 and G13
release 1.3. It was stopped at 22:29, so that this record could land in the
session's time, and its summary line was not printed. By then it had run 33
steps: release 1.0's and 1.1's 30, G13's, H8's and release 1.2's
(``signoff-r12``), and it had begun H8 release 1.1's.

Verdicts
--------

Each level's figures are those of its ``report.json``. Every figure that
``runs/signoff.csv`` records for these levels came out the same to the file's
rounding (largest difference 3.3 parts in a million, release 1.2's lane cell
area 1,426.595 um2 against 1,426.59), and after the ``--record`` runs the clone's
``runs/signoff.csv`` was unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Verdict
     - Setup / hold (ps)
     - Report written (UTC)
   * - acq_lane
     - release 1.0
     - SIGNOFF PASS, 28 checks
     - +35.0 / +9.6
     - 17:53
   * - acq_top
     - release 1.0
     - SIGNOFF PASS, 29 checks
     - +52.2 / +6.1
     - 18:25
   * - acq_top_eco
     - release 1.1
     - SIGNOFF PASS, 30 checks
     - +52.2 / +6.5
     - 19:01
   * - acq_lane_g13
     - G13 release 1.0
     - SIGNOFF PASS, 28 checks
     - +14.7 / +9.4
     - 19:37
   * - acq_top_g13
     - G13 release 1.0
     - SIGNOFF PASS, 29 checks
     - +38.5 / +9.9
     - 20:05
   * - acq_lane_h8
     - H8 release 1.0
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim
     - +42.3 / +9.4
     - 20:44
   * - acq_top_h8
     - H8 release 1.0
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim, levels
     - +48.9 / +12.0
     - 21:04
   * - acq_lane_r12
     - release 1.2
     - SIGNOFF PASS, 28 checks
     - +28.7 / +9.4
     - 21:35
   * - acq_top_r12
     - release 1.2
     - SIGNOFF PASS, 29 checks
     - +73.0 / +9.6
     - 22:01

H8's levels are open on their pending rows alone, as in run r15: the bench
run ``track_late`` (N = 2) misses its bound with a worst pulse error of 2.08
samples against 2, and coverage, mutants, gate simulation and, at the top, the
levels check stop on it::

  OPEN  bench        16 of 17 items passed, 345 s
          fail run/test=track_late: BENCH FAIL (1 misses), after: tracking: 39 symbols exact,
          1 ambiguous, 6 offset carries, 0 phase carries, worst pulse error 2.08 samples, latency 18

Own steps
---------

No step of release 1.0's and 1.1's 30 failed: the log has no make error line
and every own check printed its pass line, for example::

  SCAN SHIFT PASS: 8 chains
  RESET CHECK PASS (both): 92 outputs known in all 192 samples
  ok   skew across the hierarchy                47.6  (at most 100)
  clock tree report PASS
  negative bench-eco: caught (quiet input in short_slot, late NOISE_MIN writes in ahb)

The grades' steps ended::

  g13: 22 passed, failed: none
  h8: 21 passed, failed: none
  r12: 25 passed, failed: none

The hold reports that the run rewrote (release 1.1's, G13's, H8's and release
1.2's) differ from the committed ones only in the run's name, ``3a33b7c`` for
``r12``, ``r21``, ``r15`` and ``r23``; the committed reports keep their runs' names. The pictures that the
run drew of release 1.0 and 1.1 equal the committed ones byte for byte
(``acq_lane_route.png``, ``acq_top_route.png``, ``acq_top_eco_route.png``,
``acq_top_eco_cells.png``, ``acq_top_strip_cells.png``), and
``pictures/acq_top_r26_route_cells.png`` is the one that had no committed
copy: release 1.0's routed top with its cells.

.. image:: pictures/acq_top_r26_route_cells.png
   :width: 600
   :alt: acq_top of release 1.0 (run r26), routed, cells shown: eight lanes along the south edge

Not reached, and known misses
-----------------------------

Not reached by this run: H8 release 1.1, G13 release 1.1, release 1.3, H8
release 1.2, G13 release 1.2, release 1.4 and G13 release 1.3 (seven steps,
from ``signoff-h8r11``, which it had begun). Their layouts were built in the clone, but their
sign-off did not run here. They were signed off by their own commands: H8
release 1.1 and G13 release 1.1 in run r23, in the working checkout, and
release 1.3, H8 release 1.2 and G13 release 1.2 in run r24 and release 1.4 and
G13 release 1.3 in run r25, each from a clean checkout. At this run's pace, two hours for releases 1.0 and 1.1 and 50
to 70 minutes for each later grade once built, the whole list takes about 13
to 14 hours on this machine.

Two steps of the list are known to fail when it gets to them, from run r24:
release 1.3's and G13 release 1.2's clock tree reports, whose clk_smp port to
the latest lane clock pin takes 289.5 and 300.5 ps at SS against the plan's
280. ``make signoff`` therefore ends with ``failed: signoff-r13
signoff-g13r12`` and exits non-zero even where every other step passes; those
two grades are not signed off, and release 1.4 and G13 release 1.3 replace
them.

The released build targets are unchanged by 3a33b7c: ``make -n`` of 183 build
targets of every grade (each level's stages from synthesis to the views, the
ECO and the routed rounds of the later grades), with the same RUN, is the same
at 7a01069 and 3a33b7c.
