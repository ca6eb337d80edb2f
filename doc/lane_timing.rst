Lane timing
===========

This note gives the cycle-exact latencies of ``acq_lane`` that the top needs to
place ``TIME``, ``SEARCH_T0`` and the tracking loop. Cycles are ``clk_smp``
cycles unless a line says otherwise. A cycle is named by the ``TIME`` value that
the top holds in it, and "the end of cycle t" is the ``clk_smp`` edge between
``t`` and ``t + 1``. Even and odd cycles are as in "Thionville-ACQ interface",
section "Clocks and resets". Every ``ctl_*`` value is launched at a ``clk_half``
edge, which starts an even cycle, and the lane registers it at the end of that
cycle. A strobe is acted on in the odd cycle that follows.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Latency
   * - ``ctl_start`` in search mode, launched in the even cycle ``v``
     - grid position 0
     - ``T0 = v + 1``, the odd cycle in which the strobe is acted on.
   * - grid position ``q`` (search or tracking)
     - its window
     - The window of position ``q`` holds ``x[T0 + q - d + j]`` for
       ``j = 0 .. L-1``, where ``d`` is the shift in use in cycle ``T0 + q``,
       in which its first sample leaves the shifter. The offset and phase
       that choose a tracking window are taken from that cycle too. The
       window is formed in cycle ``T0 + q + L - 1``, in which the shifter
       input register holds ``x[T0 + q + L - 1]``, and it is registered at the
       end of that cycle.
   * - end of a grid symbol in tracking, cycle ``F = T0 + (31n+30)S + 2o_t + L``
     - ``trk_valid`` and the results at the lane's pins
     - Loaded at the end of ``F + 2`` when that cycle is odd, else at the end
       of ``F + 3``. They hold for one ``clk_half`` cycle.
   * - ``ctl_start`` in readout mode, launched at ``clk_half`` edge ``H``
     - first stream word
     - ``str_valid`` and word 0 are loaded at ``clk_half`` edge ``H + 3``, and
       the top captures them at ``H + 4``. Word ``u`` follows at ``H + 3 + u``,
       with no gap.
   * - ``ctl_tap_valid`` launched at ``clk_half`` edge ``H``
     - its stream word
     - 3 ``clk_half`` cycles, as for a readout: loaded at ``H + 3``. A tap can
       be launched at every ``clk_half`` edge.
   * - sample 0 in the shifter input register (``ALIGN`` clear)
     - ``sts_ebuf_run`` rises
     - 0, both at the same ``clk_smp`` edge. ``sts_ebuf_run`` and
       ``sts_ebuf_error`` are updated at every ``clk_smp`` edge.
   * - ``ctl_shift``, ``ctl_track_offset`` or ``ctl_track_phase`` launched in the even cycle ``v``
     - in use
     - In use from cycle ``v + 2``, which begins at the second ``clk_smp`` edge
       after the launching ``clk_half`` edge. Every window whose first sample
       leaves the shifter in or after that cycle takes the new value, and the
       first of them is registered at the end of cycle ``v + L + 1``. A value
       sent together with ``ctl_start`` is taken by every window formed from
       cycle ``v + 2`` on, so a search shift sent with its strobe holds from
       ``T0``.

The lane's part of the tracking loop is therefore at most 4 cycles from ``F`` to
its output register, and 2 cycles from the ``clk_half`` launch of a new position
to its use. The assertion ``tracking_latency`` in ``acq_lane`` checks that the
position in use changes no later than 24 cycles after ``F``. The lane's smoke
testbench checks every line of this table. For the last one it sends a new
position that comes into use after the first sample of a tracking window and no
later than its last, at ``L`` = 2, 3 and 4, so that a lane taking the position
at the window's last sample, or one cycle early, sums that window differently.

Search and grid
---------------

The lane's grid counter runs in formation time: in the cycle in which the
window of position ``q`` is formed, the counter holds ``q``. After a search
strobe it waits ``L - 2`` cycles, so that ``T0`` does not depend on ``L``. The
search command of a position is registered together with its window.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - ``T0 + q + L - 1``
     - The window is formed and the read address is registered.
   * - ``T0 + q + L``
     - The macros read at the end of the cycle (edge 0). The window of an even
       slot position is copied into the operand register, and the 16 chips are
       registered.
   * - ``T0 + q + L + 1``
     - Read data, code sign and 16-bit add, registered at edge 1.
   * - ``T0 + q + L + 2``
     - Masked write at edge 2.

A word is read again one slot later, which is edge 4 at ``S = 4``. At its first
visit of a search (slot 0 of the first symbol of a pass) the read data is ANDed
with zero, so the word starts from the window alone. The write mask leaves out
the half-word of phase 31. The grid keeps counting after the search, so a later
tracking start finds the same slots.

A ``ctl_start`` in any mode stops the operation that runs. A tap read while a
search runs returns zeros, and a tap in the same cycle as a readout strobe, or
during a readout, is dropped.

Tracking
--------

Each kind of window has its own frame of ``S`` window starts in every slot. The
early frame of slot ``c`` starts one position before the slot, the prompt frame
at the slot start and the late frame one position after it. In its frame a kind
forms exactly one window, at the first position at or after ``2*o_t`` with the
``o_t`` in use at that position's first sample, and at the frame's last
position if ``o_t`` is out of range. The control unit keeps the position in use
and its last two values, and registers the one of cycle ``t - L + 2`` for the
window formed in cycle ``t + 1``, so the frame logic works in formation time
and still sees the position of each window's first sample.

A tracking start is acted on in the odd cycle ``v + 1``. The first symbol that
the lane tracks is the lowest ``n`` with ``T0 + 31nS + L - 2 >= v + 2``, which
is the first symbol whose early frame is formed after that cycle. A symbol ends
with the late window of slot 30, which is also its last window.

When a new offset moves the target back behind the position whose first sample
comes with it, the window starts at that position. For example, with ``S = 4``
and ``o_t`` going from 1 to 0 in use from the first sample of the prompt frame's
position 1, the prompt window of that slot starts at position 1, with the new
shift and phase. Position 0 has passed under the old target of 2, and position
2 is no longer the target.

Memory map
----------

At ``HYP_PER_CYCLE = 16`` the eight macros hold code phase ``16g + 2m + h`` of
offset ``o`` at address ``2o + g`` of macro ``m``, I in bits ``32h + 15 : 32h``
and Q in bits ``32h + 31 : 32h + 16``. A stream pair word is therefore one macro
word. At ``HYP_PER_CYCLE = 8`` there are four 128x64 macros, phase
``8g + 2m + h`` is at address ``4o + g``, and a search makes two passes of ``N``
symbols: grid symbols 0 to ``N - 1`` for phases 0 to 15, and ``N`` to ``2N - 1``
for phases 16 to 30.

.. list-table::
   :header-rows: 1

   * - Hypotheses a cycle
     - Macro instances in ``acq_lane``
   * - 16
     - ``u_accum/u_mem0/g_64x64.u_macro`` to ``u_accum/u_mem7/g_64x64.u_macro``
   * - 8
     - ``u_accum/u_mem0/g_128x64.u_macro`` to ``u_accum/u_mem3/g_128x64.u_macro``

Both clock pins of every macro are on ``clk_smp``. In the behavioural models a
read and a write of one address at the same edge return the old word. The lane
never does this, because a slot is at least four cycles long.

Readout and taps
----------------

A stream word takes one ``clk_half`` cycle and two read slots, the even and the
odd ``clk_smp`` cycle. A pair word is read in the odd slot. A phase 30 word
reads macro 7 in both slots, offset ``2j`` in the even one and ``2j + 1`` in
the odd one. A tap is read in the even slot. The read data is selected and
registered in the next cycle, together with ``|Q|``, and the magnitude is added
in the cycle after that. The odd slot's result goes straight into the stream
register, and the even slot's result waits one cycle in a holding register.

Elastic buffer
--------------

Let ``T`` be the ``clk_smp`` period and ``φ`` the time from the last
``clk_smp`` edge to an ADC edge. The write side writes entry ``k`` at that ADC
edge. The first stage of the rising-edge synchronizer takes the new Gray pointer
at the next ``clk_smp`` edge and the second stage at the one after. In the
cycle that follows, the read side takes the entry into its read register, at
the third ``clk_smp`` edge after the ADC edge, and the shifter input register
takes the sample from there at the fourth. The read thus trails the write by
``3T - φ``, at least two periods, and the entry is written again by sample
``k + 4`` at ``T + φ`` after the read.

When the ADC edge comes ``δ`` before a ``clk_smp`` edge, with ``δ`` below the
pointer path plus setup, the first stage can miss that edge and take the
pointer one edge later. The entry is then read at the fourth edge after its ADC
edge, ``3T + δ`` after its write, and rewritten ``T - δ`` after the read. The
sample reaches the shifter at the fifth edge, so the lane sees its samples one
cycle later than a lane whose edge was caught, which ALIGN corrects.

The lane's constraints bound the pointer path (``write_gray`` to the first
stage of both synchronizers) to ``P`` = 300 ps (400 ps in G13, where the hold
buffers that the routed hold round puts on the path for shift mode took it to
283 ps at SS), and every other path from
``clk_adc`` to ``clk_smp`` to one period, so only an ADC edge less than ``P``
before a ``clk_smp`` edge can be missed. Every read then comes at least
``T - P`` before the rewrite of its entry, less the clock skew between the
synchronizer and the read register, which is 533 ps at 833 ps (369 ps in G13),
and at least ``2T`` after its write. Sign-off times both bounds at every
corner. The hold report measures the two clearances on the routed lane at SS
and FF, from the arrivals of the pointer and the entries with their clock
latencies: the clearance from the rewrite is ``T`` less the pointer's latest
arrival at its first stage (with setup) plus the entries' earliest arrival at
the read register (less hold).

A single missing or extra ADC edge can leave every lap bit right, and the slip
check catches it. The Gray write pointer goes through two synchronizers, one on
each ``clk_smp`` edge, and the falling-edge copy is retimed into a rising-edge
register with no logic between, a half-cycle path. In the first reading cycle
the read side records each copy's distance to its read pointer, and the
falling-edge copy's tracked distance starts at the same value. By then both
copies count the first write. From the next cycle on, a slip is flagged when
the rising-edge copy is off its recorded distance while the falling-edge copy
is off its tracked distance, or when the rising-edge copy has been off its
distance for 63 consecutive cycles. The 63 cycles are counted only outside scan
mode, where the rising-edge copy can see a ``scan_clk`` edge one step late. The
tracked distance takes the falling-edge copy's new distance once the
rising-edge copy has kept its own for 63 cycles, which follows a drift across
the falling edge without an error. The falling-edge copy then counts as moved
only when it leaves the distance that it holds now.

The flag is registered, and in the following cycle it sets ``sts_ebuf_error``
and restarts the read side as a wrong lap bit does. With the ADC phase where it
was at the start, a missing edge sets ``sts_ebuf_error`` at the fourth
``clk_smp`` edge after the missing ADC edge when ``φ`` is below half a period,
and at the fifth otherwise. A lone move of the rising-edge copy, such as a
drift across the rising edge or a clock that pauses for a period and comes back
at another phase, sets it at the 66th ``clk_smp`` edge after the move, counting
the edge that ends the first cycle in which the copy is off as the first: 63
cycles of the count, then the flag and the error.

An ADC edge can lie close to one of the two sampling edges only. Near the
falling edge the rising-edge copy holds its distance, so a falling-edge copy
that resolves at random raises no error. Near the rising edge the falling-edge
copy holds its tracked distance, and a rising-edge copy that resolves at random
starts its 63-cycle count again at each change, so it raises no error either,
whichever way the phase has crossed the falling edge before. It only
delays the detection of a real slip until it next resolves the way that shows
the slip. Assertion ``no_false_error`` in ``lane_ebuf`` checks that the error is
never raised while the read's lap bit is right and neither slip condition held
in the cycle before.

For example, at ``T = 833`` ps, an ADC phase that drifts from 426 to 399 ps
crosses the falling edge and moves only the falling-edge copy, one above its
recorded distance. The rising-edge copy has held its distance all along, so the
tracked distance takes the new value at once, and no error is raised. A missing
edge after that moves the rising-edge copy off its distance and brings the
falling-edge copy back to its recorded distance, off the tracked one, so the
slip is flagged in the next cycle. If the phase instead drifts on to 7 ps after
the rising edge and its edges then come now 7 ps before and now 7 ps after it,
only the rising-edge copy moves. The falling-edge copy holds its tracked
distance, so no error is raised unless the rising-edge copy stays off for 63
cycles.

.. list-table:: Registers of the read side
   :header-rows: 1

   * - Register in ``u_ebuf``
     - Edge
     - Use
   * - ``ready_stage1``, ``write_ready``
     - rising
     - Release of the write side's reset (``u_adc_reset``), taken into
       ``clk_smp``. ``write_ready`` is cleared by the sample reset.
   * - ``read_data``, ``read_lap_good``
     - rising
     - Read register: the entry and whether its lap bit was right
   * - ``u_pointer_sync.stage1``, ``u_pointer_sync.stage2``
     - rising
     - Rising-edge copy of ``write_gray``
   * - ``u_pointer_sync_fall.stage1``, ``u_pointer_sync_fall.stage2``
     - falling
     - Falling-edge copy of ``write_gray``
   * - ``fall_gray_retimed``
     - rising
     - Falling-edge copy on the rising edge
   * - ``rise_recorded``, ``fall_recorded``, ``distance_known``
     - rising
     - Distances recorded at the start
   * - ``fall_tracked``
     - rising
     - Falling-edge copy's distance after a drift across the falling edge
   * - ``rise_moved_before``, ``rise_steady``
     - rising
     - Cycles for which the rising-edge copy has kept its state, up to 63
   * - ``slip``
     - rising
     - A slip seen in the cycle before

After any restart the read side finds a new read point from the current ADC
phase, which can move the lane's samples by one against ``TIME``, so ALIGN must
be calibrated again.
