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
       ``j = 0 .. L-1``. It is formed with the shift in use in cycle
       ``T0 + q + L - 1``, in which the shifter input register holds
       ``x[T0 + q + L - 1]``, and it is registered at the end of that cycle.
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
     - In use from cycle ``v + 1``. The first register loaded with the new value
       is loaded at the second ``clk_smp`` edge after the launching ``clk_half``
       edge.

The lane's part of the tracking loop is therefore at most 4 cycles from ``F`` to
its output register, and 2 cycles from the ``clk_half`` launch of a new shift to
its use. The lane's smoke testbench checks every line of this table. For the
last one it sends a new shift so that its first use is the formation cycle of a
tracking window.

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
``o_t`` in use then, and at the frame's last position if ``o_t`` is out of range.
A tracking start is acted on in the odd cycle ``v + 1``. The first symbol that
the lane tracks is the lowest ``n`` with ``T0 + 31nS + L - 2 >= v + 2``, which
is the first symbol whose early frame is formed after that cycle. A symbol ends
with the late window of slot 30, which is also its last window.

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
edge to the ADC edge. The same entry is written again ``φ`` after the read. So
the buffer detects an extra ADC edge at once (overrun), while the write must
fall four samples behind before a read finds an old lap bit (underrun). A single
missing ADC edge leaves the lane one sample late without an error. An ADC edge
that drifts across a ``clk_smp`` edge towards the earlier side gives one overrun,
after which the restart finds a read point with a full sample of margin.
