r05: first clock trees, routing and GDS
=======================================

Both levels went through the new stages for the first time: clock tree
(``cts.tcl``), routing with fillers and extraction (``route.tcl``) and the GDS
merge (``scripts/merge_gds.py``), with ``make final-top`` at 8 threads. The lane
took about three minutes from floorplan to GDS and the top about four. The
lane then had a whole sign-off run, and the flat timing ran across both levels.

Layout faults and their fixes
-----------------------------

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - Lane: 6 M4 spacing markers left by the router, one at each joint of the
       stacked memories (``u_mem0`` against ``u_mem1`` and so on)
     - Snapping each memory's corner to the 0.048 um grid left the 28 um high
       memories 0.032 um apart, below the M4 spacing of their edge shapes
     - The memories stand 0.08 um apart (``memory_stack_gap``); 0 markers since
   * - Top: 20 markers on M6 (16 spacing beside ``u_lane2``, 2 shorts and 2
       end-of-line markers at ``u_lane5``'s scan outputs), and extraction refused
       the two shorted nets
     - The core grid's M6 straps ran along the lanes' edges, over the lanes'
       side pins
     - The lanes' macro grid keeps the core straps 1 um away in x and 0.5 um in
       y; 0 markers since
   * - Lane sign-off, lvs: 204 n-wells reach no tap
     - The hold strips beside the memories are partial placement blockages,
       and the fillers left them empty, so the rows' n-wells broke there
     - The blockages are removed before the fillers
   * - Top GDS merge stopped on ``VIA_VIA56`` and later on a standard cell
     - The merge's own clash check compared shapes keyed by layer names, which
       the DEF reader sets and the GDS reader does not
     - Shapes are compared by layer and datatype in a common unit; a block's
       local cell that really differs is renamed after the block

Timing
------

Worst slacks at SS with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Level, check
     - r05
     - Worst path
   * - acq_lane, setup func
     - +20.9 ps (sign-off)
     - ``u_ebuf/u_pointer_sync_fall/stage1[1]/SE``
   * - acq_lane, hold shift
     - -48.5 ps SS, -37.5 TT, -31.3 FF (sign-off, 4 endpoints)
     - ``scan_lockup_1_2/Q`` to ``u_ebuf/u_pointer_sync_fall/stage1[1]/SI``
   * - acq_top, setup func
     - -4.3 ps
     - ``scan_en`` to ``u_lane7/scan_en``
   * - flat, func
     - setup +1.5 ps, hold +10.6 ps at SS; hold +0.4 ps at FF
     -
   * - flat, shift
     - hold -570.9 ps at SS, -320.3 ps at FF
     - across the scan clock's roots

Everything else in the lane's sign-off passed (the failures listed were the
pending rows that had nothing left under them).

Diagnosis
---------

The lane's shift-mode miss came from the lockup latch at the change from the
ADC side to the sample side. It was a low-open latch (right after a rising-edge
flop) that fed a falling-edge synchronizer flop, and both act on the falling
edge of the scan clock. The stitching now picks the latch by the capturing
flop's edge.

The flat shift-mode miss came from the scan clock's distribution at the top.
``scan_clk`` reached the clk_smp root, the clk_half multiplexer, the hclk
multiplexer and each lane's ``scan_clk`` pin as a data net buffered for its
load. In shift mode the lanes' ``scan_clk`` pins saw it between 72 and 791 ps
and the clk_smp root 440 ps late, so the branches were hundreds of
picoseconds apart. This asked for an RTL change (r06): one shift root.

The top's ``scan_en`` input miss comes from the 190 ps of repeaters across the
row of lanes, which the 100 ps budget at the top's port did not leave room for.
The budget is now 60 ps.

Not run in r05: the top's sign-off, the scan shift simulation of the routed
netlists, the own clock and hold reports of the routed top.
