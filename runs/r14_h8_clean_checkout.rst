r14: H8 from a clean checkout
=============================

``make signoff-h8 RUN=r14 THREADS=8 SIGNOFF_JOBS=14`` ran once, as one command,
on a fresh clone of commit 88655a7 with an empty ``build/``. It made H8's
sources from the patches, built both H8 levels from synthesis to GDS, ran the
whole sign-off of both with ``--record``, and then every own check of H8. It
took 42 minutes on 15 cores and ended with ``h8: 15 passed, failed:
report-hold-top``.

Every figure is run r13's. The sign-off wrote the same rows to
``runs/signoff.csv``, the pictures are byte-equal to those committed with r13,
and flat timing gave the same six lines. So the H8 layout and its figures
rebuild from the committed files alone.

After this run H8's settings files were rewritten for a while to run release
1.0's with only their differences set. Both levels rebuilt from them to
byte-identical databases, but the floorplan check reads a level's sizes from
its own settings file as plain assignments, and CI on that commit (91f12d7)
failed ``h8-check-floorplan-lane`` with 9 faults ("sets no utilisation", "has
no halo"). The settings files are back as they were in this run.

::

  SIGNOFF PASS acq_lane_h8: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  OPEN  slack        38 of 39 items passed, 172 s
        fail hold/shift/FF: -0.005449 ns (at least 0), hwdata[11] to u_regs/req_wdata[11]$_DFFE_PP_/D; 2 of 10879 endpoints miss, by 0.007208 ns in all [open: ...]
  SIGNOFF OPEN acq_top_h8 (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL other hold slack -4.5, at least 0 wanted (-5.5 ps total)
  h8: 15 passed, failed: report-hold-top

With the chain-6 crossing listed since r13, the top's only open item is the
hold miss in shift mode at FF, which ``signoff/pending`` holds. The top's own
hold report misses on the same paths. Every other own check and negative test
passed.

Two of the new checks were seen to fail on a bad input by hand:
``flow/h8/release_stage.tcl`` stops on a name that the release's script does
not hold, and ``make sources-h8`` stops when ``h8/rtl.patch`` meets a
``HYP_PER_CYCLE`` other than 16. ``scripts/bump_map.py`` stops on H8's settings
file read alone, which lacks the bump array.

Releases 1.0 and 1.1 were not rebuilt in this run. That their builds did not
change rests on run r13's evidence: the same inputs and the same ``make -n``
commands, with every stage of run r12's build up to date. CI on a clean clone
of 88655a7 passed 29 of 29 steps in 8 min 21 s.
