r22: first pass of the mended grades
====================================

This run laid out the three mended grades for the first time, release 1.2
(release 1.1 with the mends of ``mend/``), H8 release 1.1 and G13 release 1.1,
each with its grade's own flow, and read them with the sign-off's timing,
layout and structure checks (``signoff run ... --only``, own output folders)
before any whole sign-off. It found two conflicts of the new pointer bound and
one refusal of a release script, mended in commit fbf428c. Layout stages ran
at ``THREADS=4``, H8 release 1.1's at 8 from the third attempt on.

The mends themselves are in commit eb9d1a1 (``mend/rtl.patch``), with the
four-state start of the clk_half divider added in the commit after it. On
release 1.1's sources with the mends, the released bench passed all its runs
(25 of 25 items), before any new test was written.

Pointer bound against shift-mode hold
-------------------------------------

The first lane constraints bounded the Gray pointer from ``write_gray`` to both
synchronizers' first stages to 200 ps. In shift mode both ends run on
``scan_clk``, the ADC side through ``u_adc_mux`` and one leaf, the clk_smp side
through five levels, about 80 ps later, so the path needs hold buffers there.
The shift stage put them in, and routing's setup repair took them out again to
meet the 200 ps, which left release 1.2's lane short of hold in shift mode:

::

  fail hold/shift/SS: -0.03674 ns (at least 0), u_ebuf/write_gray[0]$_DFF_P_/QN
       to u_ebuf/u_pointer_sync/stage1[0]$_DFF_P_/D; 3 of 3873 endpoints miss
  fail hold/shift/FF: -0.027019 ns ...

  shift stage:  0 | ... | -39.356 | -138.282 | u_ebuf/u_pointer_sync/stage1\[0\]$_DFF_P_/D
                final | 8 | 18 | ... | 10.034 | 0.000        (18 hold buffers)
  route stage:  0 | 0 | ... | -34.189 | -95.2 | 3 | u_ebuf/u_pointer_sync/stage1\[2\]$_DFF_P_/D
                2b | 11 | ...                                    (11 buffers removed)

With the bound at 300 ps the same happened, because release 1.0's flow repairs
shift-mode hold only before routing. Release 1.2's and H8 release 1.1's lanes
therefore get a hold round on the routed wires, at FF in shift and then in
functional mode, with G13's round script (``flow/mend/lane_setup.tcl``):

::

  hold: shift FF before -27.5 ps at u_ebuf/u_pointer_sync/stage1[2]$_DFF_P_/D
  hold: shift: 21 buffers added, 4 cells resized, 0 removed
  hold: shift FF after 9.5 ps at u_accum/write_data[86]$_DFF_P_/SI

G13's own round puts the buffers in after its setup step. They took the path
to 283 ps at SS, 0.2 ps over the 300 ps bound as the layout tool reads it, so
G13's bound is 400 ps. The clearance that a bound guarantees is ``T - P`` less
the skew inside the lane: 533 ps at 833 ps and 369 ps in G13, against the
quarter period that the read margin check asks.

Release 1.2's top
-----------------

Release 1.2's top, routed by release 1.0's flow, passed every timing item on
the first lane. On the lane with its hold round it missed hold at one AHB input
in shift mode, because the port references follow the lanes' clock pins:

::

  fail hold/shift/FF: -0.003318 ns (at least 0), hwdata[16] to
       u_regs/req_wdata[16]$_DFFE_PP_/D; 1 of 10879 endpoints miss

The top now gets the same round at FF in both modes with G13's 6 ps margin
(``flow/mend/top_setup.tcl``). It added 420 buffers in shift mode, most at
endpoints between 0 and 6 ps, and the top's timing items then all passed (39 of
39).

H8 release 1.1's tree
---------------------

H8's top clock tree stopped in release 1.0's script on the new lane views:

::

  Error: cts.tcl, 4 cts: u_lane2/clk_smp is not on a leaf buffer of its own

The tree had put lanes 2 and 3, and lanes 4 and 5, each pair on one leaf,
11.4 to 11.9 ps and 6.0 to 6.4 ps ahead of the latest lane pin, which the
script can only correct on a leaf of one lane. The same stop came at 4 and at
8 threads. H8 release 1.1's top runs that script with a leaf that drives lane
clock pins alone stepped down like a lane's own (``flow/mend/h8_top_cts.tcl``,
chosen by ``TOP_CTS_SCRIPT``), and its tree then passed.

Read margin
-----------

The lanes' read margin as ``scripts/ebuf_margin.tcl`` measures it on the
routed lanes with the 300 ps bound, in ps (G13 release 1.1's before its bound
moved to 400 ps):

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - Pointer, latest
     - Entries, earliest
     - From the write
     - From the rewrite
   * - Release 1.2
     - SS / FF
     - 190.1 / 84.7
     - 81.5 / 28.0
     - 1,479.0 / 1,568.9
     - 724.5 / 776.3
   * - H8 release 1.1
     - SS / FF
     - 180.8 / 82.4
     - 71.2 / 25.8
     - 1,472.6 / 1,569.6
     - 723.4 / 776.4
   * - G13 release 1.1
     - SS / FF
     - 215.9 / 93.5
     - 98.4 / 31.5
     - 1,321.8 / 1,436.4
     - 651.5 / 707.0

Not done in this run
--------------------

No whole sign-off ran here, and the testbench patches were still being written,
so the power and IR checks, which need the bench, did not run.
