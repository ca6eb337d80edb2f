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

With sample ``k`` read at the fourth ``clk_smp`` edge after its ADC edge, a read
trails the write by ``4T - φ``, where ``φ`` is the time from the last ``clk_smp``
edge to the ADC edge. The same entry is written again ``φ`` after the read. An
extra ADC edge therefore overruns the next read at once and shows as a wrong lap
bit, while the write must fall four samples behind before a read finds an old
lap bit.

A single missing ADC edge is caught by the distance check. The Gray write
pointer goes through two synchronizers, one on each ``clk_smp`` edge, and the
falling-edge copy is retimed into a rising-edge register with no logic between,
a half-cycle path. In the first running cycle the read side records each copy's
distance to its read pointer. By then the rising-edge copy holds a count
sampled one cycle after the one that started the read side, and the
falling-edge copy one sampled half a cycle after it, so both already count the
first write. From the next cycle on, a slip is flagged when both copies differ
from their recorded distances in the same cycle. The flag is registered, and in
the following cycle it sets ``sts_ebuf_error`` and restarts the read side as a
wrong lap bit does. For a missing edge ``sts_ebuf_error`` rises at the fourth
``clk_smp`` edge after the missing ADC edge when ``φ`` is below half a period,
and at the fifth otherwise.

An ADC edge can lie close to one of the two sampling edges only, so in every
cycle at least one copy resolves the same way as at the start. A copy that
resolves at random can differ from its recorded distance in some cycles, but
then the other copy agrees and no error is raised. Such a copy only delays the
detection of a real slip until it next resolves the way that shows the slip.
Assertion ``no_false_error`` in ``lane_ebuf`` checks that the error is never
raised while the lap bit is right and one of the copies kept its distance.

.. list-table:: Registers of the distance check
   :header-rows: 1

   * - Register in ``u_ebuf``
     - Edge
     - Use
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
   * - ``slip``
     - rising
     - Both copies moved in the cycle before

After any restart the read side finds a new read point from the current ADC
phase, which can move the lane's samples by one against ``TIME``, so ALIGN must
be calibrated again.
