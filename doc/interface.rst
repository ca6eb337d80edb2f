Thionville-ACQ interface
========================

This document defines what is seen at the ports of ``acq_top`` and ``acq_lane``
and in the register map. The testbench and the reference model are written from
it, so every number that they need is given here once. The derivation of the
sizes and budgets is in the plan.

This is the interface of releases 1.3 and 1.4. Release 1.2 is release 1.1
with the mends of the elastic buffer's read and slip check, of the start after
a stopped ADC clock, of the clk_half reset and of the abort, and release 1.3 is
release 1.2 with the slip check's falling-edge rule mended, as this document
now states them. Release 1.4 is release 1.3 with a new clock tree in the top's
layout, which changes nothing at the ports. Release 1.1 differs from release 1.0 only in the detection
floor ``NOISE_MIN`` (sections Detection and Register map), which was added by
an ECO on the routed top. The ports, registers and cycle counts are the same in
all five. H8 release 1.2 and G13 release 1.2 carry the same mends over H8 and
G13, as H8 release 1.1 and G13 release 1.1 carry release 1.2's, and G13
release 1.3 is G13 release 1.2 with the same new top clock tree.

It is also the interface of H8, the grade built at 8 hypotheses per cycle, whose
top and lane are ``acq_top_h8`` and ``acq_lane_h8``. H8 has release 1.1's
ports, registers, clocks, modes and results. It differs only in how long a
search takes (section Search), in what SEARCH_CYCLES reads, in how far its
tracking can follow a drifting pulse after a search (section Tracking), and in
its ID (section Register map).

G13 is the speed grade for ADCs that sample at 1.3 GS/s, with top and lane
``acq_top_g13`` and ``acq_lane_g13``. It is release 1.1's design, with the same
ports, registers, modes, cycle counts and latencies, run at a faster
``clk_smp``. Only what is counted in time changes, and its ID:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 and 1.1
     - G13
   * - ``clk_smp`` and ``clk_adc0`` .. ``clk_adc7``
     - 1.2 GHz (833 ps)
     - 1.3 GHz (769 ps)
   * - ``clk_half``
     - 600 MHz (1666 ps)
     - 650 MHz (1538 ps)
   * - Full search of 8 symbols (15,872 clk_smp cycles)
     - 13.2 us
     - 12.2 us
   * - Readout at S = 64 (496 clk_half cycles)
     - 0.83 us
     - 0.76 us
   * - Results (``toa_*``, ``irq``) valid after the clk_half edge
     - 916 ps (0.75 ns left to the receiver)
     - 788 ps (0.75 ns left to the receiver)
   * - ID
     - 0x54414351 ("TACQ")
     - 0x54413133 ("TA13")

``hclk`` (200 MHz), ``scan_clk`` (100 MHz), the ADC input window of 40 to
375 ps against each forwarded clock and the AHB timing are the same in every
grade.

Notation
--------

``S`` is the slot length in samples (even, 4 to 64), ``L`` the window length (2,
3 or 4 samples), ``N`` the number of symbols integrated in a search (1 to 32) and
``d`` a shift (0 to 7 samples). A hypothesis is a pair (phase ``p``, offset
``o``) with ``p`` in 0..30 and ``o`` in 0..S/2-1. Its index on the time axis is
``h = (S/2)*p + o``, and there are ``M = 31*S/2`` indices (992 at S = 64).
Index arithmetic is modulo ``M``. One step of the index is two samples.

A chip of the code takes the values +1, -1 and 0. ``code[j]`` is chip ``j``,
``j`` in 0..30.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``clk_smp``
     - 1.2 GHz
     - Main clock. Lanes and the top's sample-rate logic.
   * - ``clk_half``
     - 600 MHz
     - Internal, divided by two from ``clk_smp`` in ``top_clocks``. Top
       datapath, registers and macros.
   * - ``clk_adc0`` .. ``clk_adc7``
     - 1.2 GHz
     - Forwarded by each ADC with its data, unknown phase.
   * - ``hclk``
     - 200 MHz
     - AHB-Lite.
   * - ``scan_clk``
     - 100 MHz
     - Shift mode only.

A rising edge of ``clk_half`` coincides with every second rising edge of
``clk_smp``. ``clk_half`` is made by a clock gate on ``clk_smp`` whose enable
toggles every cycle, so it is high for the first half of every second clk_smp
cycle (a 25% duty cycle), and every rising edge of it is a rising edge of
``clk_smp`` in simulation as in silicon. The first clk_smp cycle of a clk_half cycle is called the *even*
cycle and the second the *odd* cycle.

``rst_smp_n`` (active low) resets the clk_smp, clk_half and ADC-side logic.
``hresetn`` (active low) resets the AHB protocol logic. Each is asserted
asynchronously and released through a synchronizer in each domain that it
resets, except that the AHB protocol registers use ``hresetn`` directly as a
synchronous reset, because AHB-Lite releases it synchronously to ``hclk``.

While ``rst_smp_n`` is active:

- the elastic buffers take no samples and the lanes' read sides stop,
- every register returns to its reset value. ``clk_half`` keeps running, so
  the clk_half registers (``toa_valid`` and ``irq`` among them) are reset
  within six clk_smp cycles of the assertion, or of the first clk_smp edge
  at power-up,
- every AHB access that reaches the data phase ends with an ERROR response, and
  an access that is waiting for the clk_half side when ``rst_smp_n`` asserts
  also ends with ERROR.

An access whose address phase ends within four ``hclk`` cycles after
``rst_smp_n`` rises can still end with ERROR. Later accesses are accepted.

The write side of a lane is reset in its ADC clock domain by a synchronizer
that clears at once with the sample reset and releases two ``clk_adc`` edges
after the sample reset ends. The lane's read side waits for that release before it starts. An
ADC clock that stops during the reset therefore leaves its write side in reset
until the clock runs again. That lane's read side waits with its EBUF_RUN bit
at 0, and starts as after a reset once the clock has given two edges and the
first sample. The lane then keeps the four-edge rule of section Samples and
the time base, and reports no buffer error for the stop, whatever value its
write pointer stopped at.

While ``hresetn`` is active (from the first ``hclk`` edge at which it is low),
``hreadyout`` is 1 and ``hresp`` is OKAY, no transfer is accepted, and the datapath keeps its configuration and finishes its current
operation. A transfer whose address phase is in the first ``hclk`` cycle after
``hresetn`` rises is accepted, and the slave inserts wait states until the
clk_half side of the handshake is out of reset. The handshake between hclk and
clk_half is cleared at both ends while either reset is active.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_smp``
     - in
     - 1
     -
     - Sample clock, south centre.
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - Reset of the sample and half-rate domains.
   * - ``clk_adc<n>``
     - in
     - 1
     -
     - Forwarded ADC clock of lane ``n``.
   * - ``adc<n>_data``
     - in
     - 8
     - ``clk_adc<n>``
     - I in bits 7:4, Q in bits 3:0, each 4-bit two's complement.
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB clock and reset.
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``haddr[12:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs.
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs.
   * - ``toa_valid``
     - out
     - 1
     - ``clk_half``
     - One clk_half cycle at each detection and at each tracking update.
   * - ``toa_index``
     - out
     - 10
     - ``clk_half``
     - Acquired or tracked index ``h``.
   * - ``toa_energy``, ``toa_early``, ``toa_late``
     - out
     - 32 each
     - ``clk_half``
     - See "Results".
   * - ``toa_shift``
     - out
     - 3
     - ``clk_half``
     - Shift in use with ``toa_index``.
   * - ``toa_phase``
     - out
     - 1
     - ``clk_half``
     - Inverts at every rising edge of ``clk_half``.
   * - ``irq``
     - out
     - 1
     - ``clk_half``
     - OR of ``IRQ_STATUS & IRQ_ENABLE``, registered.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - Test. ``scan_mode`` is 0 in functional mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - 8
     - ``scan_clk``
     - Eight scan chains. ``scan_out`` is 0 in the RTL.

Lane ports
----------

The lane is hardened once and placed eight times. Every input is registered in
the lane on ``clk_smp`` (``adc_data`` on ``clk_adc``), and every output comes from
a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_smp``
     - in
     - 1
     - Sample clock (already switched to ``scan_clk`` in shift mode by the top).
   * - ``clk_adc``, ``adc_data[7:0]``
     - in
     - 1, 8
     - ADC clock and data.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     -
     - Test. The lane switches ``clk_adc`` to ``scan_clk`` when ``scan_mode`` is 1. The top
       drives ``scan_clk`` from the same clock branch as ``clk_smp``.
   * - ``rst_smp_n``
     - in
     - 1
     - Synchronous to ``clk_smp``, from the top's clk_smp reset synchronizer.
       The lane synchronizes it again into ``clk_adc``.
   * - ``half_phase``
     - in
     - 1
     - 1 during every even clk_smp cycle.
   * - ``ctl_mode[1:0]``
     - in
     - 2
     - 0 idle, 1 search, 2 readout, 3 track.
   * - ``ctl_start``
     - in
     - 1
     - Strobe: start the operation of ``ctl_mode``.
   * - ``ctl_half_m1[4:0]``
     - in
     - 5
     - S/2 - 1.
   * - ``ctl_window_m2[1:0]``
     - in
     - 2
     - L - 2 (3 is taken as 2).
   * - ``ctl_symbols_m1[4:0]``
     - in
     - 5
     - N - 1.
   * - ``ctl_code[61:0]``
     - in
     - 62
     - Chip ``j`` in bits ``2j+1:2j``: ``01`` is +1, ``11`` is -1, ``00`` and ``10`` are 0.
   * - ``ctl_align``
     - in
     - 1
     - Delay this lane's samples by one sample.
   * - ``ctl_shift[2:0]``
     - in
     - 3
     - Shift ``d`` in use.
   * - ``ctl_track_phase[4:0]``, ``ctl_track_offset[4:0]``
     - in
     - 5, 5
     - Tracked position.
   * - ``ctl_tap_valid``, ``ctl_tap_phase[4:0]``, ``ctl_tap_offset[4:0]``
     - in
     - 1, 5, 5
     - Strobe and address of a single tap read for the snapshot.
   * - ``ctl_err_clear``
     - in
     - 1
     - Strobe: clear the sticky buffer error.
   * - ``str_data[95:0]``, ``str_valid``
     - out
     - 96, 1
     - Stream word. See "Lane stream".
   * - ``trk_valid``, ``trk_early[15:0]``, ``trk_late[15:0]``,
       ``trk_prompt_i[15:0]``, ``trk_prompt_q[15:0]``
     - out
     -
     - Tracking result of a symbol.
   * - ``sts_ebuf_run``, ``sts_ebuf_error``
     - out
     - 1, 1
     - The buffer's read side is running; sticky overrun or underrun.

The top launches every ``ctl_*`` signal from ``clk_half`` registers, so each value
holds for a whole clk_half cycle and is captured by the lane at the end of the
even cycle. A strobe is acted on once, in the odd cycle. The lane loads
``str_*`` and ``trk_*`` only at the end of an odd cycle (the clk_smp edge that
coincides with a rising edge of ``clk_half``), so each holds for a whole clk_half
cycle, and the top captures it at the next rising edge of ``clk_half``.

Samples and the time base
-------------------------

Sample ``k`` of lane ``n`` is ``x_n[k] = I + jQ`` from ``adc<n>_data``, counted from
the first clk_adc edge at which the lane's write side is out of reset (``k = 0``).

The elastic buffer has four entries. The write side writes every ``clk_adc`` edge
and has no full check. The read side starts once the write side is out of reset
and the first entry is visible through the two-flop Gray pointer synchronizer.
It then reads one entry every ``clk_smp`` cycle, at least two periods after the
entry was written and about one period before it is written again (*Lane
timing*, section Elastic buffer). Each entry carries the lap bit of the write
pointer, and a read that finds the wrong lap bit (an overrun or an underrun)
sets ``sts_ebuf_error``, stops the read side and starts it again as after reset.

A single missing or extra ADC edge moves the write pointer by one against the
read pointer, which the lap bits need not show. The read side therefore also
watches the distance between the write pointer and its own pointer. The Gray
write pointer is synchronized twice, on the rising and on the falling edge of
``clk_smp``, and each copy's distance to the read pointer is recorded when the
read side starts. The rising-edge copy's distance is the one that counts,
because a drift of the ADC phase across the ``clk_smp`` rising edge changes
which clk_smp interval holds each ADC edge, as a missing or extra edge does.
The falling-edge copy is used while the phase sits near the rising edge, where
the rising-edge copy can resolve either way. A slip is flagged when:

- the rising-edge copy is off its recorded distance while the falling-edge copy
  is off its tracked distance, or
- the rising-edge copy has stayed off its distance for 63 consecutive cycles
  (outside scan mode).

The tracked distance is the falling-edge copy's recorded distance until a drift
across the falling edge moves it. It takes the falling-edge copy's new distance
once the rising-edge copy has kept its own for 63 cycles. A drift across the
falling edge therefore raises no error, and after it a rising-edge copy that
resolves either way, or moves for fewer than 63 cycles, raises none either. A
single missing or extra edge is flagged whatever way the phase has moved across
either edge since the start. It is flagged one cycle after both copies moved,
or once a lone move of the rising-edge copy has lasted 63 cycles (for example,
after a clock that pauses for a period and comes back at another phase). A
drift of a whole period is flagged as the slip that it amounts to. The flag is
registered, and in the next cycle it sets ``sts_ebuf_error`` and restarts the
read side, as a wrong lap bit does. The error stays set until
``ctl_err_clear``.

Sample ``k`` is in the lane's shifter input register from the fourth rising edge
of ``clk_smp`` after the ``clk_adc`` edge that presented it, when that edge lies
strictly between two ``clk_smp`` edges. All lanes that leave reset within the
same clk_smp period therefore see sample ``k`` in the same cycle. Lanes whose
ADC edges fall on either side of a ``clk_smp`` edge leave reset in different
clk_smp periods and see sample ``k`` one cycle apart, at ordinary phases as well as
near the edge. The ALIGN register delays the early lanes by one sample to
match. Calibration sets ALIGN, and must be repeated after every reset and every
buffer restart.

``TIME`` is a 32-bit sample count kept in the top on ``clk_smp``. It equals ``k`` in
the cycle in which sample ``k`` of lane 0 is in lane 0's shifter input register,
and counts on every cycle after. A lane whose ALIGN bit is set has sample
``k - 1`` there instead.

The shifter delays the stream by ``d``: ``y[t] = x[t - d]``. A window sum over ``L``
samples starting at sample ``t`` of the shifted stream is

``W(t) = sum over j = 0 .. L-1 of y[t + j]``

taken over I and Q separately. All samples of one window use the same shift,
the one in use in the cycle in which its first sample leaves the shifter
(``TIME = t``).

Search
------

A search starts with ``ctl_start`` in search mode. Its first sample is
``T0 = SEARCH_T0``, and position ``q`` of the search is sample ``T0 + q`` of the
shifted stream. The cycle in which ``TIME`` equals ``T0`` is an odd cycle. Symbol ``n`` (0 to N-1) is 31 slots, and slot ``c`` of it begins
at position ``(31n + c)*S``. The window at offset ``o`` of that slot begins at
position ``(31n + c)*S + 2o``. The correlation of hypothesis (p, o) is

``A(p, o) = sum over n = 0..N-1, c = 0..30 of code[(c - p) mod 31] * W(T0 + (31n + c)*S + 2o)``

with the search shift ``d`` = ``CONFIG.SHIFT`` held constant. The sum holds as
written in releases 1.0 and 1.1, at 16 hypotheses per cycle. In H8, at 8
hypotheses per cycle, the search runs twice as long: phases 0 to 15 are taken
from grid symbols 0 to N-1 and phases 16 to 30 from grid symbols N to 2N-1, each
with symbol numbers counted from the start of its own half in the sum above. A
pulse train that starts with chip 0 in slot ``p`` at offset ``o`` therefore
peaks at (p, o). I and Q are accumulated as 16-bit two's complement words, which
cannot overflow for N up to 32.

.. list-table::
   :header-rows: 1

   * - Grade
     - Search (clk_smp cycles)
     - Full search of 8 symbols (N = 8, S = 64)
   * - Releases 1.0 and 1.1
     - ``N*31*S``
     - 15,872 cycles (13.2 us)
   * - H8
     - ``2*N*31*S``
     - 31,744 cycles (26.5 us)
   * - G13
     - ``N*31*S``
     - 15,872 cycles (12.2 us at 1.3 GHz)

The magnitude of a hypothesis is ``|I| + |Q|`` saturated to 65535, with
``|-32768| = 32768``. The energy of index ``h`` is the sum of the eight lanes'
magnitudes of its hypothesis.

Lane stream
-----------

A stream word holds two hypotheses: hypothesis A in bits 47:0 and B in bits
95:48, each as I in bits 15:0, Q in bits 31:16 and magnitude in bits 47:32.

Readout starts with ``ctl_start`` in readout mode, after a search has ended. The
lane then sends one word with ``str_valid`` in each clk_half cycle, in this
order, with no gap:

1. For each phase pair (2k, 2k+1), k = 0..14, and each offset o = 0..S/2-1:
   A = (2k, o), B = (2k+1, o).
2. For phase 30, for each j = 0..ceil(S/4)-1: A = (30, 2j), B = (30, 2j+1). When
   S/2 is odd, B of the last word is all zeros.

That is ``15*S/2 + ceil(S/4)`` words, 496 at S = 64 in both grades, and every
word at S = 64 carries two valid hypotheses.

A tap read (``ctl_tap_valid``) returns hypothesis (``ctl_tap_phase``,
``ctl_tap_offset``) as A of one stream word, with B all zeros. Tap reads may be
issued in every clk_half cycle and return in order with a fixed latency. Taps
and readout do not overlap. A tap of a phase or offset outside the range returns
zeros.

Tracking
--------

After a detection the lanes track the hypothesis (``p_t``, ``o_t``) with shift
``d_t``, starting from the peak's phase and offset and ``d_t = CONFIG.SHIFT``. The search's slot grid keeps running after the search, so slot ``c`` of
grid symbol ``n`` still begins at position ``(31n + c)*S``. Tracking starts with
``ctl_start`` in track mode, at the next grid symbol. In each slot ``c`` the lane
forms one early, one prompt and one late window, beginning at positions
``b - 1``, ``b`` and ``b + 1`` with ``b = (31n + c)*S + 2*o_t``, each with the shift in
use when its first sample leaves the shifter, and adds each to its own complex accumulator signed by
``code[(c - p_t) mod 31]``. At the end of the grid symbol the lane sends
``trk_early`` and ``trk_late`` (magnitudes of the early and late sums) and
``trk_prompt_i`` and ``trk_prompt_q`` with ``trk_valid`` for one clk_half cycle.

A new shift, offset and phase are used from the cycle in which they arrive. A
position change affects only windows not yet formed in the current slot, and
each slot still forms exactly one window of each kind.

The top's loop works on clk_half once per symbol:

1. ``e = sum over lanes of (trk_late - trk_early)``.
2. ``s = sign(e)`` (+1, 0 or -1).
3. ``freq = freq + KI*s``, then ``pos = pos + KP*s + freq`` with that new
   ``freq``, each saturated once. ``freq`` and ``pos`` are signed 16-bit in units
   of 1/4096 sample, and both are 0 when tracking starts.
4. If ``pos >= 2048``, the step is +1 (the pulse is late) and ``pos = pos - 4096``.
   If ``pos < -2048``, the step is -1 and ``pos = pos + 4096``. Otherwise 0.
5. A step of +1 lowers ``d`` by one, and a step of -1 raises it by one. Where ``d``
   would leave 0..7, it moves by one the other way and the offset moves one
   index instead: ``d = 0`` with step +1 gives ``d = 1`` and ``o + 1``, and ``d = 7``
   with step -1 gives ``d = 6`` and ``o - 1``. An offset that passes S/2 - 1 or 0
   carries into the phase modulo 31.

The sample position ``2*o_t - d_t`` (plus ``p_t*S``) thus moves by exactly the step.

In H8 a search of ``N`` symbols spans ``2N`` grid symbols, so the first update
comes ``N`` grid symbols later than at 16, and a drifting pulse is that much
further from the peak's position when tracking starts. The loop then winds its
frequency term further and can overshoot. Take the bench's drifting pulse: a
rectangular pulse four samples wide in each slot, signed by the chip of the
slot, with (I, Q) amplitudes of (5, 2), (-4, 5), (6, -3), (3, -6), (-5, 4),
(4, -2), (7, 1) and (-6, 5) in lanes 0 to 7 and noise of -1 to +1 on every
sample (*Thionville-ACQ verification*, section Stimulus). At ``T0`` the pulse
of chip 0 starts at position 272, the start of slot 17 (index 136), and each
pulse comes 26/4096 sample later in its slot than the one before (0.197 samples
a symbol, or 397 ppm of the sample clock). With ``S = 16``, ``L = 3``,
``KP = KI = 255`` and ``N = 2``, H8's track reaches 2.08 samples from the
pulse, past the two-sample bound, where release 1.1 holds 1.67. In the
same case H8 holds the bound for drifts up to 0.174 samples a symbol (351 ppm)
at ``N = 2``, and up to 0.204 samples a symbol (412 ppm) at ``N = 1``, where it
follows release 1.1's track at ``N = 2`` update for update. The bound at one
drift depends on where the pulse lies within its two-sample offset at the first
update, so no search length holds it at every drift (*Thionville-ACQ plan*,
section Tracking at 8).

Tracking latency is counted from the cycle in which the symbol's last sample
leaves the shifter to the first cycle in which every lane uses the new shift,
and is at most 24 clk_smp cycles. The last sample of grid symbol ``n`` is the last
sample of its last late window, at position ``(31n + 30)*S + 2*o_t + L`` of the
shifted stream, and it leaves the shifter in the cycle in which ``TIME`` equals
``T0`` plus that position. The new position leaves the top with
``toa_valid``: the lanes use it from the second ``clk_smp`` edge after the
``clk_half`` edge at which ``toa_valid`` rises.

At each symbol end, loss of signal is counted when the sum over the lanes of
``|trk_prompt_i| + |trk_prompt_q|`` is below ``LOSS_LEVEL``. ``LOSS_COUNT``
consecutive losses (``LOSS_COUNT = 0`` counts as 1) end tracking with the LOST
interrupt. The symbol that ends tracking still gives its update and its
``toa_valid``. The sequencer then searches again when ``AUTO_RESTART`` is set,
or goes idle.

Detection
---------

During readout the top writes each energy into the profile, adds it to a 32-bit
sum and keeps the largest energy and its index (the lowest index on a tie).
Then:

1. ``noise = floor(sum / M)``.
2. ``n = max(noise, NOISE_MIN)``.
3. ``thr1 = (T1 * n) >> 4`` and ``thr2 = (T2 * n) >> 4``.
4. The peak ``h`` is the largest energy. It is a candidate if ``E[h] > thr1``.
5. The neighbours are ``E[h-1]`` and ``E[h+1]``, modulo ``M``.
6. A candidate is detected if ``E[h-1] + E[h] + E[h+1] > thr2``.

``NOISE_MIN`` (THRESH bits 31:20) is a floor under the noise, added in release
1.1. Release 1.0 used ``n = noise``, so a search whose profile sum stayed below
``M`` (992 at S = 64) had a noise of 0 and both thresholds at 0, and a single
hypothesis with ``E = 1`` was detected. A quiet input, such as an ADC that
steps its LSB now and then, then raised DETECT, took a snapshot and started
tracking on nothing. Take an input that is 0 except for single-LSB steps so
sparse that the windows of any one hypothesis hold at most one step in I and
one in Q in each lane. Every hypothesis then has ``|I| + |Q| <= 2`` in each
lane and ``E <= 16`` over the eight lanes. The reset value of ``NOISE_MIN`` is
16, so such an input is never a candidate at any ``T1`` of 1.0 (0x10) or more.
``NOISE_MIN = 0`` gives the rule of release 1.0 exactly. The NOISE register
keeps the measured ``noise``, not ``n``.

The detection takes ``NOISE_MIN`` once per search, at the clk_half edge at which
STATE changes from 2 (readout) to 3 (detect). A write that is applied before
that edge counts for this search, so a write during the search or the readout
sets this search's thresholds, and a later write counts from the next search.

On a detection the top sets ``PEAK``, ``PEAK_ENERGY``, ``PEAK_LEFT``,
``PEAK_RIGHT``, raises DETECT and gives one ``toa_valid`` with ``toa_index = h``,
``toa_energy = E[h]``, ``toa_early = E[h-1]``, ``toa_late = E[h+1]`` and
``toa_shift = CONFIG.SHIFT``. It then takes the snapshot and starts tracking if
``TRACK_EN`` is set. After a detection without ``TRACK_EN`` the sequencer goes
idle once the snapshot is taken or skipped, whatever ``AUTO_RESTART``. Without
a detection it raises DONE and searches again when ``AUTO_RESTART`` is set.

Snapshot
--------

The snapshot holds 64 taps of every lane around the peak: tap ``t`` (0 to 63) is
index ``h - 31 + t`` modulo ``M``. Each tap of the eight lanes is one 256-bit word,
lane ``n`` in bits ``32n+31:32n`` as Q in the upper and I in the lower half. The
snapshot is taken only while it is not held. Once written, it is held (STATUS
``SNAP_HELD``, interrupt SNAP_READY) until firmware writes ``CTRL.SNAP_RELEASE``. A
detection while it is held leaves it unchanged and raises SNAP_SKIPPED.

Results
-------

``toa_valid`` is 1 for one clk_half cycle. At a detection the result ports carry
the acquired peak, as above. During tracking ``toa_valid`` comes once per symbol
with the tracked position: ``toa_index = (S/2)*p_t + o_t``, ``toa_shift = d_t``,
``toa_energy`` the sum over lanes of the prompt magnitudes, and ``toa_early`` and
``toa_late`` the sums of ``trk_early`` and ``trk_late``. The ports hold their values
between pulses. The acquired peak stays in ``PEAK``.

Register map
------------

The AHB-Lite slave decodes ``haddr[12:0]``. Only 32-bit, word-aligned accesses are
accepted. Every access waits for the clk_half side, so ``hreadyout`` is low for
several cycles of each data phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Window
     - Access
   * - 0x0000 to 0x0FFF
     - Energy profile: ``E`` of (p, o) at ``128*p + 4*o``
     - Read. Entries with ``p = 31`` or ``o >= S/2`` read 0, with S from
       CONFIG when the read is served. Read the profile before CONFIG
       changes.
   * - 0x1000 to 0x17FF
     - Snapshot: tap ``t`` of lane ``n`` at ``0x1000 + 32*t + 4*n``, ``{Q, I}``
     - Read.
   * - 0x1800 to 0x185F
     - Registers
     - As below.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1800
     - ID
     - RO
     - 0x54414351 (H8: 0x54414338, G13: 0x54413133)
     - ASCII "TACQ" (H8: "TAC8", G13: "TA13")
   * - 0x1804
     - CTRL
     - RW
     - 0
     - 0 START, 1 STOP, 2 SNAP_RELEASE (write 1, read 0); 8 AUTO_RESTART, 9 TRACK_EN
   * - 0x1808
     - CONFIG
     - RW, idle only
     - 0x0407021F
     - 4:0 HALF_M1 (S/2 - 1, 0 taken as 1), 9:8 WINDOW_M2 (L - 2, 3 taken as
       2), 20:16 SYMBOLS_M1, 26:24 SHIFT. Reads return the fields as
       written.
   * - 0x180C
     - CODE0
     - RW, idle only
     - 0
     - chips 0 to 15, two bits each
   * - 0x1810
     - CODE1
     - RW, idle only
     - 0
     - chips 16 to 30 in bits 29:0
   * - 0x1814
     - THRESH
     - RW
     - 0x01048030
     - 7:0 T1, 15:8 T2 (both unsigned, 4 fraction bits), 19:16 LOSS_COUNT,
       31:20 NOISE_MIN (release 1.1, reset 16; 0 in release 1.0, where
       the field reads 0 and ignores writes)
   * - 0x1818
     - LOOP
     - RW
     - 0x00000440
     - 7:0 KP, 15:8 KI
   * - 0x181C
     - LOSS_LEVEL
     - RW
     - 0
     - 19:0
   * - 0x1820
     - ALIGN
     - RW, idle only
     - 0
     - 7:0, one bit per lane
   * - 0x1824
     - STATUS
     - RO
     - 0
     - 2:0 STATE (0 idle, 1 search, 2 readout, 3 detect, 4 snapshot, 5 track),
       4 DETECTED (set at a detection, cleared by START), 5 SNAP_HELD,
       15:8 EBUF_RUN of lanes 0 to 7 (live, so 0xFF once the ADC clocks run)
   * - 0x1828
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 DONE, 1 DETECT, 2 LOST, 3 EBUF_ERROR (when a bit of EBUF_ERROR is
       set), 4 SNAP_SKIPPED, 5 SNAP_READY
   * - 0x182C
     - IRQ_ENABLE
     - RW
     - 0
     - 5:0
   * - 0x1830
     - EBUF_ERROR
     - RW1C
     - 0
     - 7:0, sticky buffer error of lanes 0 to 7
   * - 0x1834
     - NOISE
     - RO
     - 0
     - measured ``noise`` of the last search, before the floor ``NOISE_MIN``
   * - 0x1838
     - PEAK
     - RO
     - 0
     - 9:0 index, 20:16 phase, 28:24 offset
   * - 0x183C
     - PEAK_ENERGY
     - RO
     - 0
     - ``E[h]``
   * - 0x1840
     - PEAK_LEFT
     - RO
     - 0
     - ``E[h-1]``
   * - 0x1844
     - PEAK_RIGHT
     - RO
     - 0
     - ``E[h+1]``
   * - 0x1848
     - SEARCH_T0
     - RO
     - 0
     - ``T0`` of the running or last search, loaded when it starts
   * - 0x184C
     - TRACK
     - RO
     - 0
     - 9:0 index, 14:12 shift, 20:16 phase, 28:24 offset. Loaded when
       tracking starts and at each update.
   * - 0x1850
     - TIME
     - RO
     - 0
     - ``TIME`` when the read is served
   * - 0x1854
     - LOOP_STATE
     - RO
     - 0
     - 15:0 pos, 31:16 freq. Loaded when tracking starts and at each
       update.
   * - 0x1858
     - SEARCH_CYCLES
     - RO
     - 0
     - clk_smp cycles that the last search kept the lanes accumulating, from
       grid position 0 to the end of the last slot of its last symbol
       (``N*31*S`` in releases 1.0 and 1.1, ``2*N*31*S`` in H8, section
       Search), counted in the sequencer's search state. It restarts from 0
       when a search starts, so during a search it reads the cycles so
       far.
   * - 0x185C
     - READOUT_CYCLES
     - RO
     - 0
     - clk_half cycles of the last readout, from the first stream word to the
       last one, both counted

START in any state aborts the current operation and starts a search with the
settings in the registers. STOP returns to idle. An aborted search writes no
further profile word and gives no detection. A write of CONFIG, CODE0,
CODE1 or ALIGN outside the idle state ends with ERROR and changes nothing, so
the settings always equal the values in use. THRESH, LOOP, LOSS_LEVEL and
IRQ_ENABLE take effect at once, except that the detection takes ``NOISE_MIN``
at its start (section Detection). When START and STOP are written together, STOP
wins. START or STOP during the snapshot leaves the partial snapshot unheld.
SNAP_RELEASE has no effect when no snapshot is held.

AHB responses
-------------

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Word read or write of a mapped address
     - OKAY after the wait states
   * - ``hsize`` other than word, or ``haddr[1:0]`` not 0
     - ERROR
   * - Write to a memory window, or to a read-only register
     - ERROR
   * - Address 0x1860 to 0x1FFF
     - ERROR
   * - Any access while ``rst_smp_n`` is active
     - ERROR
   * - IDLE or BUSY transfer, or ``hsel`` low
     - OKAY with no wait state

An ERROR response takes two cycles, as AHB-Lite requires. The slave registers
the address phase before it decodes it, so a refused transfer first gets one
wait state, except while ``rst_smp_n`` is active, when ERROR starts at once. Each accepted transfer
makes exactly one access on the clk_half side.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Profile macros
     - AHB read during readout or detection
     - The engine wins. The read waits until detection ends and returns the
       new profile.
   * - Snapshot macro
     - AHB read while the snapshot is written
     - The engine wins. The read waits until the whole snapshot is written and
       returns the new word.
   * - Lane memories
     - Readout and tap reads
     - Never together: the sequencer runs one at a time.
   * - CTRL
     - START and STOP in one write
     - STOP wins.
   * - CTRL
     - START and SNAP_RELEASE in one write
     - Both act (the snapshot is released and a search starts).
   * - THRESH.NOISE_MIN
     - A write and the start of detection in the same clk_half cycle
     - The detection takes the old value. The new one counts from the next
       search.
   * - THRESH.T1 and T2
     - A write during detection, between STATE 3 and the result
     - The multiply reads one bit of ``T1`` and of ``T2`` per clk_half
       cycle, most significant first, so that detection's thresholds may take
       the upper bits from the old value and the lower bits from the new one.
       Firmware writes T1 and T2 outside detection. This is so in both
       releases.
   * - IRQ_STATUS
     - A write of 1 and a new event in the same clk_half cycle
     - The event wins and the bit stays set.
   * - EBUF_ERROR
     - A write of 1 and a new lane error in the same cycle
     - The error wins.
   * - Tracking position
     - A new position while a window is being summed
     - The window keeps the shift that was in use at its first sample.
