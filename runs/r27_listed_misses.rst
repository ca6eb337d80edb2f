r27: make signoff ends open on the listed clock tree misses
===========================================================

Release 1.3's and G13 release 1.2's clock tree reports miss the plan's 280 ps
from the clk_smp port to the latest lane clock pin at SS, so until a4e71db
their step lists, and with them ``make signoff``, ended failed on two known
misses that ``signoff/pending`` did not hold. Commit a4e71db lists both misses
under own keys, lets the clock tree reports judge their failed checks against
those rows, and lets every step list end as the sign-off ends a level: failed
on a failed step, otherwise passed or open.

This run shows it on the two grades, through the same path that a plain ``make
signoff`` takes, in one clean clone of a4e71db with an empty ``build/`` and
``../shared`` beside it. The clone was not brought forward and nothing was
built ahead of the command. No RUN or THREADS was given, and the step list was
narrowed to the two grades' steps:

::

  make signoff 'SIGNOFF_STEPS=signoff-r13 signoff-g13r12' SIGNOFF_JOBS=14
  2026-12-24 23:57:43 to 2026-12-25 03:05:37 UTC, exit 0

The command named the run ``a4e71db``, built release 1.0 and the ECO at 8
threads as the prerequisites of the list, then built and ran each grade's list
of sign-off and own checks at the grade's pinned thread count. A CI run of
a4e71db shared the machine from about 00:03 to 00:19, and a ``make -n``
comparison until about 01:05.

The whole list of 40 steps did not run. At the pace of run r26 it takes about
13 to 14 hours on this machine.

Last lines
----------

::

  r13: 24 passed, open: report-clocks-top-all, failed: none
    report-clocks-top-all: OPEN acq_top_r13/clock_tree_SS/clk_smp_to_the_latest_lane_pin 289.5 (at most 280): ...
  g13r12: 25 passed, open: report-clocks-top-all, failed: none
    report-clocks-top-all: OPEN acq_top_g13_r12/clock_tree_SS/clk_smp_to_the_latest_lane_pin 300.5 (at most 280): ...
  signoff: 0 passed, open: signoff-r13 signoff-g13r12, failed: none
    signoff-r13: OPEN acq_top_r13/clock_tree_SS/clk_smp_to_the_latest_lane_pin 289.5 (at most 280): ...
    signoff-g13r12: OPEN acq_top_g13_r12/clock_tree_SS/clk_smp_to_the_latest_lane_pin 300.5 (at most 280): ...

In run r24 the same two lists ended failed on ``report-clocks-top-all``
(G13 release 1.2's on ``check-scan`` too, whose chain tracer was mended in that
run).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of its whole sign-off (``--record``)
     - Setup / hold (ps)
     - Time
   * - ``acq_lane_r13``
     - SIGNOFF PASS, 28 checks
     - +43.5 / +9.4
     - 13 min
   * - ``acq_top_r13``
     - SIGNOFF PASS, 29 checks
     - +8.2 / +9.8
     - 33 min
   * - ``acq_lane_g13_r12``
     - SIGNOFF PASS, 28 checks
     - +18.1 / +9.3
     - 12 min
   * - ``acq_top_g13_r12``
     - SIGNOFF PASS, 29 checks
     - +23.3 / +10.2
     - 37 min

Every figure that ``runs/signoff.csv`` records for these four levels came out
the same to the file's rounding (largest difference 3.4 parts in a million, G13
release 1.2's lane cell area), and the clone's ``runs/signoff.csv`` was
unchanged after the ``--record`` runs. The rewritten hold report documents
differ from the committed ones only in the run's name. The pictures of both
tops are byte-identical to run r24's.

The clock tree reports, clk_smp port to the latest lane clock pin:

.. list-table::
   :header-rows: 1

   * - Top
     - SS
     - TT
     - FF
   * - Release 1.3
     - 289.5, open (listed)
     - 215.4
     - 175.9
   * - G13 release 1.2
     - 300.5, open (listed)
     - 222.9
     - 181.8

The budget is 280 ps at every corner. Every other check of both reports passed.

.. image:: pictures/acq_top_g13_r12_r27_route_cells.png
   :width: 600
   :alt: acq_top_g13 of G13 release 1.2 (run r27), routed, cells shown

Not run
-------

The other 38 steps of ``make signoff`` did not run here. Release 1.3 and G13
release 1.2 stay not signed off, because their clock tree reports stay open.
The judge and the runner were seen to fail on their bad inputs in ``make
check-pending-negative`` (14 cases), which CI runs.
