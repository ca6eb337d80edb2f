r01: first synthesis and the sizing parameter
=============================================

Both levels were synthesized at SS with the full RTL and ``HYP_PER_CYCLE = 16``
(``make synth-lane synth-top``). The synthesis estimate, which includes a layout
estimate of the wires, meets 833 ps on the lane with 6 fs to spare; the plain
report with ideal clocks and fan-out wires shows -46 ps on the lane and -126 ps
on the top, which placement then removed (r02, r03).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - LVT / RVT / SLVT
   * - acq_lane
     - 9,047
     - 1,591
     - 33.5% / 63.3% / 3.2%
   * - acq_top (own cells, lanes as blocks)
     - 14,252
     - 4,775
     - 41.1% / 58.7% / 0.2%

The worst lane path in the estimate is the accumulator update, from the code
sign register through the 16-bit add into ``u_accum/write_data``::

    Path from u_code/chip_negative[9]$_DFF_P_/QN to u_accum/write_data[297]$_DFF_P_/D:
      starts at 0.000, arrives at 789.055, is needed at 789.061, slack 0.006

Sizing
------

The parameter is set to the value whose total comes nearest the planned
173,000 cells. At 16 hypotheses per cycle the total is 8 x 9,047 + 14,252 =
86,628 cells. At 8, an earlier synthesis of the lane gave 6,423 cells, so the
total would be about 65,600. The parameter stays at 16, the planned value, and
the design is 86,372 cells (50%) short of the plan's estimate. The function is
complete, so nothing was added to reach the count. The lane's share is the
reason: the plan expected 20,000 cells a lane, and the accumulator, the
tracking correlators and the stream come to about 9,000 with its eight macros
outside the count.

Consequences that follow from the smaller lane:

- The lane's outline at 56% is 46.9 x 128.2 um, not the plan's 64 x 126 um.
- The top, whose width is set by the row of eight lanes, comes out 448 x 217 um
  (2.07:1) where the requirement asks for about 3:1 (r03). This stays open in
  signoff/pending.

Not checked here: any timing with a clock tree, hold, power.
