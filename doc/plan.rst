Thionville-ACQ plan
===================

Thionville-ACQ is the complete receive baseband of our low-power UWB ranging and
presence-sensing radio. The radio has an eight-element antenna array for angle
of arrival, and each element has a receiver and a 4-bit I/Q ADC sampling at 1.2
GS/s. The block takes the eight sample streams and searches them for the
preamble. When it finds it, it reports the time of arrival with the energy on
both sides of the peak, keeps a short window of each antenna's correlation for
the angle-of-arrival firmware, and then follows the timing with a tracking loop.
It is built in ASAP7 and runs at 1.2 GHz.

The block has two levels. The lane (``acq_lane``) is hardened once and placed
eight times as ``u_lane0`` to ``u_lane7``. It has 8,886 cells and eight 64x64
1R1W macros. The top (``acq_top``) holds everything else, 14,212 cells of its
own with four 256x32 and one 64x256 single-port macros. That makes about 85,000
cells and 69 macros in all. These are the counts that synthesis of the frozen
RTL gave (run r08), about half of the first estimate, and section First
estimates says why.

The same RTL is also built at 8 hypotheses per cycle as a second grade, H8,
with levels ``acq_lane_h8`` and ``acq_top_h8``. Section Derivative H8 describes
it. A third grade, G13 (``acq_lane_g13`` and ``acq_top_g13``), runs release
1.1's design at 1.3 GHz, and section Speed grade G13 describes it. Everywhere
else this plan describes the grade at 16 and 1.2 GHz, which releases 1.0 and
1.1 are.

What is seen at the ports and in the registers, and the exact arithmetic, is
specified in *Thionville-ACQ interface*. This plan explains how the design gets
there and derives its sizes and budgets. Sizes marked as first estimates are
replaced by measured figures as the runs come in, and those figures are recorded
in ``runs/``.

Algorithms
----------

The signal processing follows two published receivers. From "A Processor for
Pulsed Ultra-Wideband Signals" (section Digital Back-end) we take the
correlation with a rectangular pulse template, which is a plain sum of
consecutive samples, the code weights of +1, -1 and 0 applied by selection
rather than multiplication, and a coarse acquisition that computes many timing
hypotheses in parallel and then looks at the largest one together with its two
neighbours. From the same section we take the fine tracking: an early and a late
correlation drive a delay-locked loop whose correction moves the sample stream
by whole samples, and a loss of signal sends the receiver back to acquisition.
From "Analog-Digital Partitioning for Low-Power UWB Impulse Radios under CMOS
Scaling" (section 2, digital baseband) we take the noise estimate from the
correlations themselves, the two-step comparison against it, and the selection
of the global maximum over all code phases and delay offsets.

Our signal is complex. Each hypothesis has an I and a Q sum, and its energy is
taken as ``|I| + |Q|``. Because the carrier phase differs from antenna to
antenna, the eight lanes are combined by adding their magnitudes, not their
complex sums. The complex values of the snapshot keep the phase for the
angle-of-arrival firmware.

Search
------

Notation follows the interface specification (section Notation). A pulse slot is
``S`` samples long and a symbol is 31 slots, one per chip of the code. A
hypothesis is a code phase ``p`` and an offset ``o`` within the slot, and
offsets are two samples apart, which gives ``S/2`` offsets per slot. A full
search has ``S = 64``, which gives 32 offsets by 31 phases, or 992 hypotheses.

Each lane keeps its hypotheses in eight 64x64 macros. A 64-bit word holds two
complex hypotheses of 16 bits per part, and one address across the eight macros
holds 16 hypotheses. Address ``2*o + g`` holds phases ``16*g`` to ``16*g + 15``
of offset ``o``, with macro ``m`` holding phases ``16*g + 2*m`` and
``16*g + 2*m + 1``. Phase 31 does not exist, and its slot (the second hypothesis
of macro 7 at ``g = 1``) is never written. In each clk_smp cycle the lane reads
one address in all eight macros, adds the current window sum, signed by the chip
of each hypothesis, to the 16 hypotheses and writes them back. The memory is
swept once per slot, and a search of ``N`` symbols takes ``N * 31 * S`` cycles,
which is 13.2 us for a full search of eight symbols. The readout then streams
two hypotheses per clk_half cycle and takes 0.83 us.

A pulse one slot later is the same hypothesis one code phase on. The hypotheses
therefore form one cyclic time axis with the index ``h = (S/2)*p + o``, in steps
of two samples. A peak's neighbours and the snapshot's taps are taken along this
axis, modulo its length.

Worked example
~~~~~~~~~~~~~~

Take a full search of eight symbols and a transmitter whose chip-0 pulse lands
24 samples into slot 5 of the search's symbol grid. Its hypothesis is phase 5,
offset 12, and its index is 32*5 + 12 = 172. The lane meets it at address 24
(``g = 0``) in macro 2, as the second hypothesis of the word. In each symbol it
collects 31 window sums for it, each signed by ``code[(c - 5) mod 31]``, and
only at this phase do the signs of the pulses and of the code agree. If each
pulse gives a window sum of 20 + 12j, with the sign of its chip, and the code
has 20 nonzero chips, the hypothesis ends the search at 8 * 20 * (20 + 12j) =
3200 + 1920j, with a magnitude of 5120.

After the readout, the peak's neighbours are indices 171 and 173 and the
snapshot holds indices 141 to 204. A peak near the start of the axis wraps
round: for ``h = 10`` the snapshot runs from index 971 (phase 30, offset 11) to
991 and on from 0 to 42.

Word widths
~~~~~~~~~~~

A window sum of four 4-bit samples lies between -32 and 28, and one signed
contribution is at most 32. A symbol has at most 31 nonzero chips and a search
at most 32 symbols. An accumulator therefore stays within 32 * 31 * 32 = 31,744,
and 16 bits cannot overflow. A magnitude is then at most 63,488, and the energy
of eight lanes stays below 2^19. The 32-bit noise sum over at most 992 energies
stays below 2^29. None of the top's sums needs a saturation in practice.

Short slots
~~~~~~~~~~~

A slot shorter than 64 samples has only ``S/2`` offsets, and the rest of the
memory is masked off. The time axis then has ``M = 31*S/2`` indices and runs
through the enabled offsets only: after ``(p, S/2 - 1)`` comes ``(p + 1, 0)``.
Neighbours, snapshot taps and the tracking carries all use this axis, and the
readout streams only the enabled offsets. For example, at ``S = 16`` there are
248 hypotheses and the readout takes 124 words. At ``S = 6`` there are 93, and
the last of the 47 words carries one hypothesis and a zero.

This matters because the plain index ``32*p + o`` leaves gaps at short slots. At
``S = 16`` the true right neighbour of ``(3, 7)`` is ``(4, 0)``, while
``32*p + o + 1`` would name the disabled ``(3, 8)``, which holds nothing.
Likewise, profile entries of disabled offsets read 0 over the register port and
never enter the noise mean or the peak search. A mean taken over all 992 words
would include 744 zeros at ``S = 16`` and set both thresholds at a quarter of
their intended level.

Sizing parameter
~~~~~~~~~~~~~~~~

``HYP_PER_CYCLE`` in ``acq_pkg`` sets how many hypotheses a lane updates per
cycle. We plan for 16, and 8 is accepted. At 8 each lane has four 128x64 macros,
an address across them holds 8 hypotheses, and a search runs in two passes
(phases 0 to 15, then 16 to 30) on fresh symbols and takes twice as long. Stream
words, readout order and the result are the same at both values. The parameter
was set once, from the first synthesis, to the value whose total came nearest
the requirements' estimate. That synthesis gave 86,628 cells in all at 16 and
about 65,600 at 8 (run r01), so the parameter is 16, the top of the accepted
range. H8 builds the same RTL at 8, the low end of the range (section
Derivative H8).

Lane
----

The lane runs on clk_smp, except for the write side of its elastic buffer, which
runs on the lane's forwarded ADC clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lane_ebuf``
     - Four-entry elastic buffer from clk_adc to clk_smp, with a Gray-coded
       write pointer, a lap bit per entry and a fixed read distance. One more
       register stage when ALIGN is set.
   * - ``lane_shift``
     - Delays the stream by 0 to 7 samples.
   * - ``lane_window``
     - Sums 2, 3 or 4 consecutive samples, I and Q apart.
   * - ``lane_code``
     - Holds the code and gives the 16 chips of the current address and the
       tracking chip.
   * - ``lane_accum``
     - Read, sign, add and masked write of the accumulator macros.
   * - ``lane_track``
     - Early, prompt and late correlators over one symbol.
   * - ``lane_stream``
     - Readout with magnitudes, two hypotheses per clk_half cycle, and single
       tap reads for the snapshot.
   * - ``lane_ctrl``
     - Slot, chip and symbol counters, mode, and the registered control inputs.

Elastic buffer and lane alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ADC forwards a clock derived from the radio's PLL. Its frequency equals
clk_smp and its phase is unknown. The buffer's write side writes on each clk_adc
edge and has no full check, because at equal rates its synchronized view of the
read pointer always trails by the synchronizer's delay and a full check would
fire on every write. Instead each entry carries the lap bit of the write
pointer, and the read side checks it. A wrong lap bit means an overrun or an
underrun. A single ADC clock edge lost or gained need not show in the lap bits,
so the read side also checks the write pointer's distance to its own pointer
for a slip. Either sets the sticky error and restarts the buffer (*Lane
timing*, section Elastic buffer, gives the slip check and the read margin).

The read side waits until the write side is out of its own reset, then starts
once the first entry is visible through the two-flop synchronizer, and reads in
each cycle at a fixed distance behind the writes. Each entry goes into a read
register one clk_smp edge before the shifter takes it, which puts the read
about one period clear of the entry's next write. A sample therefore reaches
the shifter a fixed number of clk_smp edges after the ADC edge that presented
it, as the interface specification states in section Samples and the time
base.

That does not put the lanes in step. Two ADCs that sample the same instant
present it at edges that can lie on either side of a clk_smp edge, at quite
ordinary clock phases, and the two lanes then see it one cycle apart. A lane
whose ADC edge lies within the synchronizer's window at start can also come out
one cycle early or late, and can differ again after the next reset or buffer
restart.

The ALIGN register corrects this. Its bit for a lane delays that lane's samples
by one. It is set by the radio's calibration, which compares the lanes against a
common reference, and it is written while the engine is idle. The calibration
must be repeated after each reset and after a buffer error, because either can
move a lane by one sample. We assume that the ADC clock paths are matched well
enough that no two lanes are more than one sample apart before correction.

Accumulator
~~~~~~~~~~~

The accumulator is the hardest unit and is written first. A word read at edge 0
is summed and registered at edge 1 and written at edge 2. At the shortest slot
(``S = 4``) the sweep covers four addresses. The same word is then read again at
edge 4 and must have been written by then. Keeping the read, the sign and the
add in one cycle meets this with no bypass and saves a 512-bit register stage
per lane.

The chip and the window sum are both registered a cycle ahead, and the signed
operand (the sum inverted or forced to zero, with the sign as carry-in) is ready
before the read data arrives. The path from the macro's read clock is then the
access time and a 16-bit add into a flop:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 833
   * - Setup uncertainty
     - -25
   * - Macro clock ahead of the register leaves (least, at SS)
     - +40
   * - Macro read access, 218 in its view, plus 10% for a typical-only view
     - -240
   * - Flop setup at SS
     - -30
   * - Left for the 16-bit add and its wires, before the 5% derate
     - 578

At SS a 16-bit prefix adder is about ten gate levels of 30 to 40 ps, and the
path should close with lower-threshold cells on the adder. The figure is a first
estimate until the lane's first placement, whose record in ``runs/`` gives the
measured slack.

Readout
~~~~~~~

The readout goes through the phase pairs of a word (0 and 1 up to 28 and 29),
and within a pair through the offsets, one stream word per offset. Phase 30
shares its word with the unused slot, and its offsets go two to a stream word,
with macro 7 read on both clk_smp edges of a clk_half cycle. Each stream word of
a full search then carries two valid hypotheses. The exact order is in the
interface specification (section Lane stream).

The lane loads its stream and tracking outputs only on the clk_smp edge that
coincides with a rising edge of clk_half. Each word is then stable for a whole
clk_half cycle at the top.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``top_clocks``
     - clk_smp
     - Scan clock multiplexers, the divide-by-2 for clk_half, ``half_phase``,
       reset synchronizers and the ``TIME`` counter.
   * - ``top_capture``
     - clk_half
     - One stream and tracking capture register and one control stage per
       lane, each placed above its lane.
   * - ``top_energy``
     - clk_half
     - Two pipelined adder trees over the eight magnitudes, and the profile
       writes.
   * - ``top_detect``
     - clk_half
     - Noise mean, first threshold, peak, neighbour fetch, second threshold.
   * - ``top_snapshot``
     - clk_half
     - Tap reads from the lanes and writes into the 64x256 macro.
   * - ``top_loop``
     - clk_half
     - Early-late discriminator, loop filter, shift, offset and phase carries.
   * - ``top_seq``
     - clk_half
     - Sequencer: search, readout, detection, snapshot, tracking, restart.
   * - ``top_regs``
     - hclk, clk_half
     - AHB-Lite slave. Only the protocol state and one request-acknowledge
       handshake are on hclk. The registers and both memory windows are on
       clk_half.

The sequencer and the loop filter run on clk_half, not on the fabric clock,
because a loop through two synchronizers into hclk and back could not meet the
tracking latency (20 ns is only four hclk cycles). With all registers on
clk_half there is one copy of each setting.

Energy profile
~~~~~~~~~~~~~~

The top adds the eight lanes' magnitudes of A and of B in two trees, which join
the lanes in pairs above them and meet at the centre of the strip. The two
energies of a stream word always differ in the lowest bit of the phase (a phase
pair) or of the offset (phase 30). The profile is banked on those two bits, with
bank ``{p[0], o[0]}`` and address ``{p[4:1], o[4:1]}`` in each 256x32 macro, and
both energies are written in the same clk_half cycle.

Detection
~~~~~~~~~

During the readout the top writes the profile, adds each energy into the noise
sum and keeps the largest energy and its index. The noise is the mean over the
``M`` enabled indices. The first threshold qualifies the peak as a candidate,
and the second is applied to the sum of the peak and its two neighbours, which
are read back from the profile. With a noise of 400 and ``T1`` of 2.5, for
example, the first threshold is 1000. The exact formulas and their rounding are
in the interface specification (section Detection).

Release 1.1 puts a floor under the noise. Both thresholds are taken from the
larger of the measured noise and ``NOISE_MIN`` (THRESH bits 31:20, 16 after
reset). In release 1.0 a quiet input, whose profile sum stays below ``M``, had a
noise of 0 and thresholds of 0, so a single hypothesis with an energy of 1 was
detected. Section Release 1.1 describes how the change was made.

Snapshot
~~~~~~~~

After a detection the top reads the 64 taps around the peak from all lanes
again, one tap per clk_half cycle, and writes each tap of the eight lanes as one
256-bit word. The firmware then reads 512 words over AHB, at several hclk cycles
each, which takes about as long as a full search and far longer than a short
one. A snapshot is therefore taken only while none is held. Once written, it is
held until the firmware releases it, and a detection in the meantime leaves it
unchanged and raises SNAP_SKIPPED. Without the hold, an automatic restart could
overwrite the snapshot while the firmware is half way through it.

The profile and snapshot macros are single-port. The engine has priority on
both, and an AHB read that meets an engine access waits. A profile read during
the readout and detection can wait about 500 clk_half cycles. The firmware
should therefore read the profile after the DONE or DETECT interrupt.

Tracking loop and results
~~~~~~~~~~~~~~~~~~~~~~~~~

In tracking each lane forms an early, a prompt and a late window in each slot,
one sample apart around the tracked position, and sends the early and late
magnitudes and the prompt value at each symbol end. The top sums
``late - early`` over the lanes and uses only its sign, which makes the loop
gain independent of the signal level and needs no division. A second-order
filter turns the sign into steps of one sample. A step moves the shift, and
where the shift would leave 0 to 7 it moves two the other way and the offset
moves one index, with the offset carrying into the phase. The tracked sample
position is ``2*h - d``, and a drift of any length stays in lock. At 40 ppm, for
example, the pulse moves 0.08 samples per symbol of 1,984 samples, one sample
every 13 symbols. Once the shift has reached its end, each second step is a
carry into the offset.

During tracking ``toa_index`` carries the tracked index and ``toa_shift`` its
shift. Both change in the same clk_half cycle, because after a carry either one
alone is two samples off. The acquired peak stays in the PEAK register, where
the firmware can still compare it with the tracked position.

Register port
~~~~~~~~~~~~~

The AHB side passes each accepted transfer to clk_half through one
request-acknowledge handshake and holds ``hreadyout`` low until the answer comes
back. The map, the responses and the outcome of requests that meet are in the
interface specification (sections Register map, AHB responses and Where requests
meet).

Fixed latencies
---------------

The accumulator writes a word two edges after its read, within the four cycles
that the shortest slot allows (section Accumulator).

Tracking latency is counted from the cycle in which the last sample of a symbol
leaves the shifter to the first cycle in which all lanes use the new shift. The
limit is 24 clk_smp cycles at any slot length, which holds because a new shift
is used from the cycle it arrives and does not wait for a slot boundary. The
budget is:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_smp cycles
   * - Window and correlator pipeline
     - 4
   * - Lane output register and capture in the top
     - 2
   * - Discriminator and loop filter (4 clk_half cycles)
     - 8
   * - Control stage for each lane
     - 2
   * - Lane input register and apply
     - 2
   * - Total
     - 18

The first step includes the wait for the clk_half edge at the lane's output, and
the 6 cycles left are margin. The lane's exact latencies are given in *Lane
timing*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup and hold
   * - clk_smp
     - port ``clk_smp``, south centre
     - 833 ps
     - 25 and 10 ps
   * - clk_half
     - clock gate in ``top_clocks``
     - 1666 ps
     - 50 and 10 ps
   * - clk_adc0 to clk_adc7
     - ports, south edge below each lane
     - 833 ps
     - 25 and 10 ps
   * - hclk
     - port ``hclk``, north edge
     - 5 ns
     - 150 and 10 ps
   * - scan_clk
     - port ``scan_clk``, north edge
     - 10 ns
     - 0 and 10 ps

clk_half is synchronous with clk_smp and is timed against it in both directions.
The ADC clocks come from the same PLL but with unknown phase, and hclk comes
from the fabric. All of them are asynchronous to clk_smp and to each other.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The insertion delay from the block's port is at most 595 ps for clk_smp and 714
ps for clk_half, at all corners, with the port's driving cell counted. We split
the clk_smp budget between the levels as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Port to the latest lane clock pin, driving cell included
     - 280 ps
   * - Spread of the eight lane clock pins
     - 15 ps
   * - Lane clock pin to its latest leaf
     - 300 ps
   * - Left for the lane's latency in place
     - 15 ps

The 280 ps already counts the latest branch, and a late far branch cannot push
the sum past 595 ps. The 15 ps left covers the difference between the lane's
latency in its own run and in place, where its pin sees the slew of the top's
branch. clk_half starts at its clock gate near the clock root and only has to
reach the strip. Its larger budget leaves room for the gate.

clk_half is made by a clock gate on clk_smp whose enable is a divider flop that
toggles every cycle, and the generated clock is defined on the gate's output
(``-edges {1 2 5}`` of clk_smp). A flop-divided clock would have
been simpler for the tree, but in zero-delay simulation its registers take the
new value of a clk_smp register launched at the same edge, so simulation would
capture the lane stream one clk_half cycle earlier than silicon. The gate keeps
every clk_half edge a clk_smp edge in both. The price is a 25% duty cycle, which
no clk_half register or memory minds.

Within a lane the register leaves lie within 20 ps of each other, and the
macros' clock pins are taken from taps 40 to 60 ps ahead of them at SS (about 25
to 35 ps at FF). The lane's spread is then at most 80 ps at SS and about 55 ps
at FF, inside the 80 ps that the lane allows. The early macro clock gives hold
margin on the 142 inputs of each macro, whose view asks for 50 ps of hold, and
gives the read path its 40 ps.

Across the hierarchy, counting back from the latest lane register leaf, the
lanes' register leaves spread over 35 ps (15 between branches and 20 within a
lane), and the clk_half capture flops sit 20 to 60 ps ahead of their lane's
launch flops. Everything lies within 95 ps, inside the 100 ps allowed between
clk_smp and clk_half.

From release 1.4 and G13 release 1.3 on, the top's tree is built so that these
budgets follow from its settings rather than from the placement. Its leaves
drive clusters of 40 sinks, since a leaf size left to the tree builder's slew
aim gave 23 to 50 sinks a leaf and 11 to 16 levels on placements of the same
netlist, and each level moved the lane pins, which are balanced against the
deepest leaves. Each lane clock pin has a leaf of its own, and that leaf is
chosen so that the latest capture flop of the lane leads the lane's launch
by the 30 ps that the tree's capture group asks for, 10 ps above the lower
limit; no lane pin moves more than 20 ps past the latest one as built, which
keeps the 280 ps. In G13 the chains' last latches, which drive the scan outputs in half
a period, take their clock one buffer above the leaves.

Lane-to-top stream
~~~~~~~~~~~~~~~~~~

The 768-bit stream (and the 520 tracking bits) are launched on eight clk_smp
branches and captured on clk_half. A lane loads its stream register only on the
clk_smp edge that coincides with a clk_half rising edge. Setup then has a whole
clk_half cycle in practice, but hold at that common edge is real and binds at
FF. We let clk_half reach the capture flops 20 to 60 ps before clk_smp reaches
the launch flops at SS, which shrinks to about 12 to 36 ps at FF as the taps
scale. With a clock-to-output of about 37 ps and a hold requirement of about 5
ps at FF, the stream then has about 30 ps of hold slack before any wire, and
needs no delay cells.

The control bits from the top to the lanes (103 per lane) have the skew against
them and take the delay cells instead. The lane's constraints let these inputs
change just before its own clock edge, so the lane repairs them at its input
registers, at about one HB1xp67 per bit (about 6 um² per lane). No timing
exception is written in either direction.

Resets
------

There are two reset ports, ``rst_smp_n`` for clk_smp, clk_half and the ADC write
sides, and ``hresetn`` for hclk. Each is asserted asynchronously and released
through a synchronizer in each domain that it resets. Functional flops use the
synchronized reset as a synchronous reset, because ASAP7 scan flops have no
asynchronous clear. The flops of the synchronizers keep theirs and stay off the
scan chains. The lane receives the clk_smp reset already synchronized, registers
it once (a flop that clears at once and releases on the next clk_smp edge, so
that nothing in the lane acts on its power-up state before the reset arrives),
and takes it again into its ADC clock. The buffer's read side waits for the
release of that ADC clock reset, taken back into clk_smp through a two-flop
synchronizer that the sample reset clears. An ADC clock that stops during the
reset then holds its lane's read side until it runs again, and the lane starts
as after any reset.

The gate's divider keeps running while ``rst_smp_n`` is held. It waits at 0
only while the two newest bits of the release chain are unknown or still hold a
release, so it leaves any power-up state by the third clk_smp edge, and every
clk_half register takes its reset on two clk_half edges within six clk_smp
cycles of the assertion, the power-up reset included. At
the release the divider holds clk_half low for three clk_smp cycles
(``half_phase`` is 0 meanwhile), and clk_half restarts from a known phase. The
clk_half reset is released two clk_half edges after the restart.

The AHB protocol flops take ``hresetn`` directly as a synchronous reset.
AHB-Lite releases ``hresetn`` synchronously to ``hclk``, and a master may start
a transfer in the first cycle after release. A synchronizer on this path would
drop that transfer. The request-acknowledge handshake is cleared at both ends
while either reset is active, each reset being taken into the other domain for
this alone. After ``hresetn`` rises the slave therefore accepts a transfer at
once and holds ``hreadyout`` low until the clk_half end is out of reset too.

What each reset does alone is given in the interface specification (section
Clocks and resets). In short, while ``rst_smp_n`` is active each AHB access ends
with ERROR, and while ``hresetn`` is active the datapath keeps its configuration
and finishes its current operation.

Modes and scan
--------------

There are two modes, ``func`` and ``shift``. In shift mode ``scan_mode`` selects
``scan_clk`` at the clk_smp root, and everything else is clocked from that root
through the functional trees: the lanes' clk_smp pins, their ADC sides through
their ``scan_clk`` pins (each tied to the lane's own clk_smp branch), clk_half
through its clock gate, whose test enable ``scan_mode`` holds open, and hclk
through its multiplexer. ``scan_en`` is held at 1. The first routed runs had
``scan_clk`` at every root of its own, which gave the shift clock up to 570 ps of
skew across the block (flat timing, run r05); one root keeps every branch at its
functional insertion.

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after a first global placement. There are eight chains. Each runs west
to east through ``u_lane0`` to ``u_lane7`` (in at the lane's west edge, out at
its east edge, through the channels) and then through the top. A lockup latch
sits at each lane's scan outputs and wherever a chain changes clock domain or
tree branch, because in shift mode the branches keep their functional skew.
ASAP7 scan flops have only an inverted output. The chains therefore invert, and
the shift test expects it. Only rising-edge flops are on the chains. A
falling-edge flop behind a rising-edge one takes its data half a cycle later,
so its chain would shift one bit short of its length, and a lockup latch that
keeps the full cycle opens on the edge at which that flop captures, which
missed hold by 48 ps (run r05). The lane's few falling-edge synchronizer flops
therefore stay off the chains, and the lane's scan inputs need no longer arrive
before the falling edge.

Floorplan
---------

The outline is about 3:1. The eight lanes stand in one row along the south edge
with 10 um channels between them, and the top's logic and macros fill a strip to
the north. The lanes route on M1 to M6, the top on M1 to M7, and M8 and M9 carry
power only.

The first pass (run r08) derived the lane's height from its macros, stacked four
high in two columns (112 um). That made the lane 46.8 x 128.5 um and the top
447 x 218 um, only 2.05:1. Nothing about 56% rules 3:1 out, so the outline is now
derived the other way round: the top's area and the 3:1 ratio give the width of
the row, the row gives the lane's width, and the lane's area gives its height.

Top outline
~~~~~~~~~~~

The top's utilization is read as sign-off reads it, with the lanes as blocks:
its cells after scan, its macros and the eight lane outlines over its core. The
frozen netlists give 2,636 um² of top cells after scan, 2,961 um² of top macros
and 47,790 um² of lanes, so the core is 95,330 um² at 56%, and about 96,900 um²
with the core margins. At 3:1 that is 540 x 180 um.

This is the only reading in which 56%, 3:1 and the 46.8 um height of the 64x256
macro fit together. Taken over the strip alone, 56% would make the strip about
10 um high, lower than the macro. The cell density of the strip alone is
reported beside it and is low (about 9% after routing), which leaves room for
the delay cells and the clock tree.

Lane outline
~~~~~~~~~~~~

Eight lanes and seven channels of 10 um, with the core margins of 1.08 um and
the 0.192 um grid on which the lanes are placed, fill 540 um when a lane is
58.4 um wide. The lane's core is then 1,041 sites (56.2 um) wide. Its cells
after scan (1,280 um²) and its eight macros (1,873 um²) need 5,629 um² at 56%,
which is 371 rows (100.2 um). The lane is 58.37 x 102.33 um, or 5,973 um², and
the top that these lanes give is 540.5 x 179.3 um (3.02:1, 96,910 um²), with
channels of 10.17 um and a strip of 70.3 um above the lanes.

Four macros of 28 um no longer fit in one column of 100 um, and the kit's
macros cannot be rotated by 90 degrees, so the eight stand in four columns of
two, each 56.1 um tall and centred in the height. A column whose pins faced the
back of another macro would have to cross it on M6 alone, with its 206 signal
pins taking about half of the M6 tracks over it, so every pin edge faces logic:

.. code-block:: text

   | A (mirrored) | logic | B | C (mirrored) | logic | D |
     u_mem0, 1            u_mem2, 3  u_mem4, 5          u_mem6, 7

Each add is per hypothesis, so the west strip (11.3 um) serves u_mem0 to u_mem3
and the east strip u_mem4 to u_mem7. Only the window sum, the code chips and the
addresses go to both strips. A 3 um band of low placement density runs along
each pin edge for the hold buffers that the macros' inputs need. The 22 um bands
above and below the columns hold the rest of the lane.

Data flows from south to north. The ADC pins and the elastic buffer are at the
south edge. The stream, tracking and control pins (about 270) are on the north
edge, with ``clk_smp`` at its centre. Scan input is on the west edge and scan
output on the east, so the chains pass through the channels.

Strip
~~~~~

In the strip each lane's capture register and control stage sit right above that
lane. The energy, detection, snapshot, loop, sequencer and register units and
their five macros are in the middle, the macros against the north edge, with the
AHB and result pins above them. ``clk_smp`` enters at the south centre, runs up
the channel between lanes 3 and 4 to the clock root at the strip's south centre,
and branches from there to the north-edge centre of each lane. A band of rows
along the south edge, under the lanes, holds the top's buffers for the ADC
ports.

Power
-----

The lane's grid has M1 rails (doubled on M2) with M5 and M6 straps, which also
cross the macros' M4 supply pins, and the lane's supply pins are its 23 M6
straps of each net. The top adds M7 straps, which cross every lane pin, and the
M8 and M9 grid. The supply arrives through flip-chip bumps on the top's M9
straps. The specification gives no bump plan, so the block states its own, and
*Thionville-ACQ integration notes* give it to the package as a requirement.

Because the drops of the two levels add, the 3% static IR-drop limit is split
into 1% inside a lane, measured from its M6 pins, and 2% at the top, measured
from the bumps to the top's cells and the lanes' pins. At the typical supply of
0.7 V the top's share is 14 mV on each rail.

Current
~~~~~~~

The specification assumes 1.5 mW per 64x64 macro, 1.0 mW per 256x32 and 2.5 mW
for the 64x256. The sign-off adds these figures to each macro's own Liberty
power (about 6.6 mW for a 64x64 in the workload), so a lane counts 70.2 mW (run
r09), of which 64.8 mW are its macros, and draws about 100 mA. Over a lane and
its channel (68.5 x 102.3 um) that is a current density J of 1.43e-5 A/um². The
grid is built for this count, which is above the specification's assumption.
The strip adds about 20 mW spread thinly over 38,000 um².

Grid
~~~~

The sign-off takes M7 to M9 at 0.40 ohm a square, V6 and V7 at 8.2 ohm a cut and
V8 at 6.3. M8 and M9 carry nothing but power, and over the lanes the top routes
no signal on M7, so all three take most of their tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (um)
     - Pitch of a VDD and VSS pair (um)
     - Share of the area per net
     - Sheet resistance per net (ohm)
   * - M7, vertical
     - 0.544
     - 1.28
     - 42%
     - 0.94
   * - M8, horizontal
     - 1.6
     - 5.2
     - 31%
     - 1.30
   * - M9, vertical
     - 1.6
     - 5.2
     - 31%
     - 1.30

M7 and M9 together give about 0.55 ohm a square north and south, and M8 1.3
ohm east and west. M7 is the widest strap that the layer allows (0.544 um), and
M8 and M9 keep to 1.6 um with the 1 um spacing that the kit asks beside wide
wires, since wider wires need wider spacing and gain nothing. Each lane's 23 M6
pins of a net are crossed by 45 M7 straps of that net, which gives about 1,000
via arrays a net and lane, so the cuts into a lane add well under 1 mV.

Bumps
~~~~~

For a uniform load fed from parallel rows of bumps the sideways drop midway
between two rows is J R L² / 8. With J = 1.43e-5 A/um² and R = 0.55 ohm, 7 mV,
half the share, allows rows at most 84 um apart, so feed rows must cross the
lanes and not only the strip. The rest of the share goes to the crowding of
current round each bump and into the lanes' pins.

The bumps stand in a checkerboard of VDD and VSS over the whole die: 16 columns
at 34.27 um, half the lane pitch, and 5 rows at 35.86 um, 40 bumps of each net.
Each lane's centre lies midway between a VDD and a VSS column, so every lane
sees both rails alike. A bump's pad is taken as 12 um wide, and the IR analysis
feeds each bump at points one strap width apart along the M9 straps of its net
under the pad, never over a whole strap. The map is written by a script from the
routed top (*Thionville-ACQ integration notes*, section Supply).

A model of the grid as two resistive sheets with these bumps gave 5.5 mV. The
sign-off, which also counts the vias and the lanes' pins, measures 1.57% on VDD
and 1.67% on VSS (11.0 and 11.7 mV, run r09). A first map of 14 x 5 bumps at
38.6 um, whose columns did not follow the lanes, gave 1.66% and 1.70%.

The first pass (run r08) had 1.6 um M8 and M9 straps at 21.6 um and 0.544 um M7
straps at 10.8 um, fed at 10 VDD and 8 VSS points of 1.6 um, and dropped 27.7%
on VDD and 46.0% on VSS. Both nets had the same straps and the same via cuts
within 3%, but not the same feed: four VSS columns against five VDD ones, the
nearest VSS point 65 um from the east end of the row where VDD had one at 1 um.
The same two-sheet model with those points gives the same ratio (1.64 against
the measured 1.66), so the feed, not the grid, made VSS worse.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Measured by
   * - Setup, SS 0.63 V 100 C with 5% OCV
     - all clocks, both modes
     - sign-off
   * - Hold, SS, TT and FF
     - all clocks, both modes
     - sign-off, and the hold report split into crossing, macro and scan paths
   * - Hold buffers and delay cells
     - 8% of cell area in a lane, 10% at the top
     - project script
   * - SLVT cells
     - 32% of cells at each level
     - project script
   * - Utilization
     - 56% at start, read as in section Floorplan
     - project script
   * - Channels between lanes
     - 12 um at most (10 planned)
     - project script
   * - Insertion and skew
     - as in section Clocks
     - project scripts on flat timing
   * - Static IR drop
     - 1% in a lane, 2% at the top
     - sign-off
   * - Search and readout
     - as in section Search, twice the search time at 8 hypotheses per cycle
     - bench figures from the workload run
   * - Tracking latency
     - 24 clk_smp cycles
     - bench figure and lane assertion

Release 1.1
-----------

Release 1.1 adds the detection floor ``NOISE_MIN`` as an ECO on the routed top
of release 1.0, so that release 1.0's RTL and scripts stay as they are and
``make`` still builds it. The lanes, the ports, the clocks and the floorplan
do not change.

The RTL change is a patch of three files of the top (``eco/rtl.patch``). The
register file holds ``NOISE_MIN`` in the free bits 31:20 of THRESH and returns
it on a read. The detection takes it into a 12-bit register when it starts, and
its multiply by ``T1`` and ``T2`` takes the larger of the noise and that
register. Taking it once keeps a write during the nine cycles of the multiply
from mixing two floors into one threshold. The patch adds 24 registers and
changes the next state of 52 others: the read data bits 31:20 for THRESH, and
the two 20-bit addends of the multiply. The testbench patch
(``eco/tb.patch``) adds the quiet input of section Detection, the release 1.0
rule with ``NOISE_MIN = 0``, the threshold boundaries and the update rule.

``make`` applies both patches to a copy of the sources under ``build/`` and
synthesizes the patched top as release 1.0's was synthesized. The ECO then
takes from that netlist the fan-in cones of the changed and the new registers,
down to register outputs, ports and block pins, which the routed top has under
the same names. The changed registers are listed in the ECO's settings
(``flow/acq_top_eco/setup.tcl``), and the new ones are found by name. No other
register may change, and the sign-off's equivalence check proves it, because it
compares the whole final netlist with the patched synthesis.

On release 1.0's routed database the stage removes the fillers, adds the cones'
cells and moves each changed register's data input to its new cone. The old
logic that nothing reads any more is removed. Each new cell starts at the mean
place of the cells it connects to and is legalized with every other cell
locked. A new register takes the clock leaf and scan enable of the nearest
clk_half register of release 1.0, at most three to a leaf, and follows it on
its scan chain, so the chain keeps one clock domain between its lockup latches.
Timing repair may then size and buffer only the new cells and the nets that
meet them, and every other cell and net of release 1.0 is held as it is. Only
the nets that meet a new cell are routed again, on top of the old wires. A
second round repairs hold in shift mode, as release 1.0's flow does in a
session of its own. Fillers close the rows again at the end of each round.

The sign-off configuration of the ECO's top (``signoff/acq_top_eco.toml``) has
the same locked limits and a frozen table against release 1.0's routed top.
Ports, pins, their order, the outline, the place of every cell that the ECO did
not add, and the clock tree must be unchanged, except for the new registers'
connections to the tree and the cells of the old logic, which are listed by
name. The table is generated from the ECO stage's reports
(``scripts/eco_frozen.py``), and ``make check-eco-frozen`` fails when the
committed table is not the ECO's. Its goals bound the change by its size:
the patch brings 486 cells, repair may add up to 75% more on the new nets, no
cell of release 1.0 is resized or moved, and each added cell may take two
nets into the routing. The figures of the ECO are in the run record of release
1.1.

Derivative H8
-------------

H8 is the design at ``HYP_PER_CYCLE = 8``, the low end of the range that the
specification accepts. It is meant for products that can wait twice as long for
a search. It has release 1.1's function, detection floor included, and the same
ports, registers, clocks, modes, constraints and targets. Each lane has four
128x64 1R1W macros instead of eight 64x64. H8 needs new base layers, so it is a
full implementation from synthesis and not an ECO. It has its own sign-off and
its own release, and it stands beside releases 1.0 and 1.1, which keep building
exactly as they were recorded.

H8 is not a second design, a sweep or a comparison. The repository holds one
RTL, and the two grades are two values of its sizing parameter. The documents
give the figures of each grade without ranking them.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 and 1.1
     - H8
   * - ``HYP_PER_CYCLE``
     - 16
     - 8
   * - Lane and top
     - ``acq_lane``, ``acq_top``
     - ``acq_lane_h8``, ``acq_top_h8``
   * - Lane memories
     - eight 64x64
     - four 128x64
   * - Macros in all
     - 69
     - 37
   * - Full search of 8 symbols (clk_smp cycles)
     - 15,872 (13.2 us)
     - 31,744 (26.5 us)
   * - Readout (clk_half cycles)
     - 496 (0.83 us)
     - 496 (0.83 us)

The H8 sources are made by ``make sources-h8``. It copies release 1.0's RTL and
bench to ``build/h8/src`` and applies release 1.1's patches from ``eco/`` and
then the derivative's from ``h8/``. The derivative's RTL patch sets
``HYP_PER_CYCLE`` to 8 and renames the lane and the top, so that the views of
both grades can stand in one library. Its bench patch lets the released bench
expect two passes and gives it longer waits where a search is waited on.
``rtl/``, ``eco/`` and ``tb/`` are never changed for H8. The instance names are
those of release 1.0. The lanes are ``u_lane0`` to ``u_lane7``, and a lane's
memories are ``u_accum/u_mem0`` to ``u_mem3`` (``g_128x64.u_macro``), while
``u_mem4`` to ``u_mem7`` stay empty. The limits of the H8 levels are release
1.0's with the 128x64's assumed power (section H8 power), a ceiling of 13,000
cells for the lane and 8 hypotheses per cycle as the top's goal.

Memory map at 8
~~~~~~~~~~~~~~~

An address across the four macros holds 8 hypotheses, so the 31 phases of an
offset take four groups. Address ``4*o + g`` holds phases ``8*g`` to
``8*g + 7`` of offset ``o``, and macro ``m`` holds phases ``8*g + 2*m`` (bits
31:0) and ``8*g + 2*m + 1`` (bits 63:32). The unused phase 31 is the upper half
of macro 3 at ``g = 3``, and it is never written.

.. list-table::
   :header-rows: 1

   * - Group
     - Address
     - Phases
     - Pass
   * - 0
     - ``4*o``
     - 0 to 7
     - first
   * - 1
     - ``4*o + 1``
     - 8 to 15
     - first
   * - 2
     - ``4*o + 2``
     - 16 to 23
     - second
   * - 3
     - ``4*o + 3``
     - 24 to 30
     - second

As at 16, the lane reads one address in all its macros in each clk_smp cycle,
adds the signed window sum and writes the word back. In pass ``k`` the slot
positions ``2*o`` and ``2*o + 1`` take addresses ``4*o + 2*k`` and
``4*o + 2*k + 1``, and both use the window sum of offset ``o``. A pass therefore
sweeps half the memory once per slot. At the shortest slot (``S = 4``) a pass
sweeps four addresses, so a word is read again four cycles after its last read,
as at 16. The kit's view gives the 128x64 the same timing as the 64x64, and the
accumulator's one-cycle read, sign and add is unchanged.

Two-pass search
~~~~~~~~~~~~~~~

A search runs two passes of ``N`` symbols each on the same slot grid. The first
pass accumulates phases 0 to 15 from grid symbols 0 to ``N - 1``, and the second
accumulates phases 16 to 30 from grid symbols ``N`` to ``2N - 1``. Each pass
clears its own words in slot 0 of its first symbol, where the read data is
masked to zero. The code ring turns at every slot through both passes, so the
chip of phase ``p`` in slot ``c`` is ``code[(c - p) mod 31]`` in either pass.
Every hypothesis still integrates ``N`` symbols.

A search takes ``2 * N * 31 * S`` clk_smp cycles. A full search of eight symbols
takes 31,744 cycles (26.5 us), and SEARCH_CYCLES reads that count. Note that
the transmitter's preamble must last ``2N`` symbols from ``T0`` for the phases
of the second pass to see ``N`` of them.

The readout is the same stream as at 16 and takes 496 clk_half cycles. Phase
pair ``j`` (phases ``2*j`` and ``2*j + 1``) is read from macro ``j mod 4`` at
group ``floor(j/4)``, and phase 30 from macro 3 at ``g = 3`` on both clk_smp
edges of a clk_half cycle. Tap reads use the same map.

Worked example at 8
~~~~~~~~~~~~~~~~~~~

Take the transmitter of section Worked example, whose pulse gives hypothesis
phase 5, offset 12 (index 172). In H8 the lane meets it at address 48
(``g = 0``) in macro 2, as the second hypothesis of the word, and accumulates it
in the first pass from grid symbols 0 to 7. It ends the search at
3200 + 1920j, with a magnitude of 5120, as at 16.

A pulse that lands in slot 21 at offset 12 has phase 21 and index
32*21 + 12 = 684. The lane meets it at address 50 (``g = 2``) in macro 2, again
as the second hypothesis, and accumulates it in the second pass from grid
symbols 8 to 15. Phase 30 at the same offset is the lower half of macro 3 at
address 51, whose upper half is the unused phase 31.

Tracking at 8
~~~~~~~~~~~~~

Tracking starts at the grid symbol after the readout and detection, as at 16,
but a search of ``N`` symbols now spans ``2N`` grid symbols, so the first
update comes ``N`` symbols later. A drifting pulse is then further from the
peak's position. The loop adds ``KI`` to its frequency term for as long as the
sign of late minus early holds, so a larger start error winds the frequency
further, and the track overshoots by more once it crosses the pulse.

The bench's ``track_late`` run shows it (``S = 16``, ``N = 2``, ``L = 3``, the
pulse 26/4096 sample later every slot, which is 0.197 samples a symbol, and
``KP = KI = 255``). Its pulse is the rectangular pulse, four samples wide, of
the interface specification (section Tracking), with its amplitude in each
lane given there, and at ``T0`` the pulse of chip 0 starts at position 272, the
start of slot 17. The peak is index 136 in both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16, ``N = 2``
     - 8, ``N = 1``
     - 8, ``N = 2``
   * - Grid symbols searched
     - 2
     - 2
     - 4
   * - First update at grid symbol
     - 4
     - 4
     - 6
   * - Pulse ahead of the prompt window at the first update (samples)
     - 0.97
     - 0.97
     - 1.37
   * - Largest frequency term (1/4096 sample a symbol)
     - 2040
     - 2040
     - 2550
   * - Worst error after eight updates (samples)
     - 1.67 (update 12)
     - 1.67 (update 12)
     - 2.08 (update 13)

The design follows the loop model at every update. The bound of two samples
then depends on where the pulse lies in its two-sample offset at the first
update, which both the drift and ``N`` move. Run with the same stimulus at other
drift rates, H8 holds the bound at ``N = 2`` up to 23/4096 sample a slot (0.174
samples a symbol, 351 ppm) and again from 27 on, and at ``N = 1`` up to 27
(0.204 samples a symbol, 412 ppm), which is release 1.1's own margin at
``N = 2``. No search length holds the bound at every drift. We found no design
change that keeps release 1.1's search sequence and loop: the two extra symbols
are the second pass, and starting the loop earlier or from an estimate would
change the specified function. H8 is released with ``track_late`` at ``N = 2``
open, and its bench also runs the same drift at ``N = 1``.

H8 outline
~~~~~~~~~~

The outline is derived from H8's own first synthesis (run r13), as release
1.0's was, but both levels are solved together and the core margins are
counted. Flops are counted at the area of their scan twins, because scan
replaces them after the floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area after scan (um²)
     - Memories (um²)
   * - ``acq_lane_h8``
     - 6,659
     - 990.6
     - 1,123.6 (four 128x64)
   * - ``acq_top_h8``, own
     - 14,408
     - 2,654.7
     - 2,960.6 (four 256x32, one 64x256)

That is 67,680 cells in all (8 x 6,659 + 14,408) and 37 macros. Synthesized
again with the lane's timing view, as the layout takes it, the top has 14,284
cells and 2,653.8 um² after scan, which gives the same outline.

The lane's width is the free variable. For a given width the lane's height
follows from its cells and memories at 56% inside its core margins of 1.08 um.
The top's height then follows from its cells, its five memories and the eight
lane outlines at 56%, with the lanes in one row and channels of 10 um. The lane
pitch is rounded up to the 0.192 um grid on which the lanes are placed.
``scripts/h8_outline.tcl`` steps the width by 0.1 um and keeps the one that
brings the top nearest 3:1.

A width of 47.9 um gives a lane core of 847 sites (45.738 um). The lane's
2,114.2 um² of cells and memories need 3,775.4 um² at 56%, which is 306 rows
(82.62 um), so the lane is 47.898 x 84.780 um. Its pitch is 57.984 um, and the
channels are 10.09 um. The top's 5,615.3 um² of cells and memories and the
32,486.3 um² of lanes need 556 rows of a 454.032 um core, so the top is
456.192 x 152.280 um (3.00:1). The top's floorplan places the lanes above a
4.32 um band of rows for the ADC port buffers, as in release 1.0, and this
leaves a strip of 60.9 um above the lanes, which holds the 46.8 um 64x256
macro.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um²)
     - Die-area goal (um²)
   * - ``acq_lane_h8``
     - 47.898 x 84.780
     - 4,060.8
     - 4,142
   * - ``acq_top_h8``
     - 456.192 x 152.280
     - 69,468.9
     - 70,858

The goals are computed as at release 1.0's RTL freeze, from the synthesis at
56% plus 2% for rounding to rows and sites, and not from what a placement
measures. They join the H8 limits when these are locked, before closure. The
floorplan check holds both levels to 56% from the first placement.

H8 lane floorplan
~~~~~~~~~~~~~~~~~

The four macros stand in two columns of two against the west and east core
edges. A 128x64 is 8.36 x 33.6 um with its pins on the west edge, so the west
column is mirrored and both pin edges face one central strip of about 29 um,
which holds the accumulator. The west column holds ``u_mem0`` (south) and
``u_mem1``, so phases ``8*g`` to ``8*g + 3`` of every group, and the east column
holds ``u_mem2`` and ``u_mem3`` with the other four.

.. code-block:: text

              north: stream, tracking and control pins, clk_smp at the centre
            +--------+--------------------------------+--------+
   scan in  | u_mem1 |                                | u_mem3 |  scan out
            |        |  central strip, about 29 um    |        |
            | u_mem0 |  accumulator                   | u_mem2 |
            +--------+--------------------------------+--------+
               MY     south: ADC pins, elastic buffer     R0

The columns are 67.28 um tall (two macros and the 0.08 um gap that keeps their
M4 edge shapes apart) in a core of 82.62 um, so the bands above and below them
are about 7.7 um high. As at 16, data flows from south to north. The ADC pins
and the elastic buffer are at the south edge, and the stream, tracking and
control pins are on the north edge, with ``clk_smp`` at its centre. Scan input
is on the west edge and scan output on the east. Each pin edge has the row halo
(1.08 um) and a 3 um band of low placement density for the hold buffers that
the macros' inputs need.

The east column stands half an M5 pitch (0.024 um) off the 0.048 um grid on
which macros are placed. On the grid the router's access vias to its pins fell
in the end-of-line keep-out of the macro's M4 supply bars, which end 0.024 um
from its pins. The first routing of the lane in run r13 had 602 violations
along that edge and none after the shift.

A row of four columns, in the manner of release 1.0's lane, was dropped. It
would leave two logic strips of about 5 um, and each would face two pin edges
whose halos and hold-buffer bands take about 8 um.

In run r13 the lane was placed with a setup slack of +35.6 ps on clk_smp at SS
before clock trees. Routed, it has +26.5 ps on clk_smp and +46.4 ps on clk_adc
at SS, with no routing violations, and the sign-off reads +42.3 ps.

H8 top floorplan
~~~~~~~~~~~~~~~~

The top is laid out as release 1.0's (section Strip). The eight H8 lanes stand
in one row along the south edge, each lane's capture and control stage above
it, and the five macros in the middle of the strip against the north edge.
``clk_smp`` enters at the south centre and runs up the channel between lanes 3
and 4.

H8 hold round
~~~~~~~~~~~~~

H8's top ends with a stage of its own, ``hold-top``, after routing. It reads
the routed database with its extracted parasitics, the shift constraints and
the FF corner alone, in that order, as the sign-off does, repairs hold with the
flow's margin of 10 ps, and places and routes only its new cells on top of the
old wires. Its port delays count from the register that the layout tool's own
helper picks, which can lie a few ps from the sign-off's, and the margin
covers that. Functional and shift timing are then read at SS, TT and FF, one
corner a session, and the stage fails if either mode misses. ``final-top``
exports this database.

The stage exists because the shift stage before routing judges shift hold in
a way the sign-off does not. It loads SS and FF together and reads the
constraints ahead of any parasitics, so the port delays count from another
register (about 8 ps later at FF on the AHB inputs in run r13). It also prices
the wires from placement. In run r13 the AHB input ``hwdata[11]`` met with
+14.2 ps in that stage, +6.2 ps read as the sign-off reads it at placement, and
-4.5 ps once routed: its port buffer stands 17 um east of its pin, and a
repeater drives 52 um of wire back west to the hold buffer in front of
``u_regs``, which placement priced 3.5 ps slower with a 26 ps edge where the
routed wire gives 16 ps. With the sharper edge the hold buffer was 3.2 ps
faster too. Release 1.0's same path has its port buffer 5 um from the pin and
its hold buffer after the register's input gate, right at the flop, and moved
by less than 1 ps from placement to routing. Run r15 records the round's
figures.

Identity and shared scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ID reads 0x54414338 ("TAC8") in H8, so that firmware can tell the grades
apart without timing a search. It is a one-line change in ``h8/rtl.patch``.

H8's lane floorplan and its top's hold round are its own scripts. Every other
stage runs release 1.0's script, read as text with the level names replaced
(``flow/h8/release_stage.tcl``). A change to a release script therefore
changes both grades: a rebuild of H8 runs the changed script, and its stamps
see the change because H8's stages hash the release's scripts among their
inputs. A change in an H8 script leaves the releases alone. Each replaced name
is logged with its line and the word around it, and a name that stands inside
a longer one is marked, so the stage logs show what was mapped. A release
script that no longer names its level stops the H8 stage.

H8 power
~~~~~~~~

The specification gives no figure for the 128x64. We assume 3.0 mW for each,
twice the 64x64's 1.5 mW, because it holds twice the words and is read and
written every cycle as the 64x64 is. A lane's memories then keep the assumed
12 mW. The grid has release 1.0's layers and straps, and the bump map is
derived as release 1.0's was, with its columns following the H8 lane pitch:
16 x 5 bumps at 28.99 x 30.46 um, whose table ``make h8-bump-map-h8`` writes to
``doc/bump_map_h8.rst`` with the feed points of the sign-off's IR analysis.
The IR-drop split is the same, 1% in a lane and 2% at the top.

H8 in CI
~~~~~~~~

CI runs H8's lock, design and bench checks at both levels, and takes the H8
lane through placement with its placed checks, its early sign-off and
equivalence. These steps run in groups beside the releases' steps, each group
on its own share of the cores, and on a clean checkout of commit c3c60f9 the
whole took 8 min 20 s, set by the releases' top mutants check. H8's bench
checks pass there with the ``track_late`` miss open, as ``signoff/pending``
lists it. H8's mutants and
coverage run in ``make signoff``. The README gives the exact schedule.

Speed grade G13
---------------

G13 is release 1.1's design for radios whose ADCs sample at 1.3 GS/s. It has
release 1.1's function at 16 hypotheses a cycle, with the same ports,
registers, modes, memories, cycle counts and latencies, and every clock of the
sample path runs 1.3/1.2 times faster. A search still takes 15,872 clk_smp
cycles, now 12.2 us, and the readout 496 clk_half cycles, 0.76 us. G13 needs
new base layers, so it is a full implementation from synthesis, with its own
sign-off and release, beside releases 1.0 and 1.1 and H8, which keep building
exactly as they were recorded.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1
     - G13
     - Setup / hold uncertainty
   * - ``clk_smp``, ``clk_adc0`` to ``clk_adc7``
     - 833 ps
     - 769 ps
     - 25 / 10 ps
   * - ``clk_half``
     - 1666 ps
     - 1538 ps
     - 50 / 10 ps
   * - ``hclk``
     - 5 ns
     - 5 ns
     - 150 / 10 ps
   * - ``scan_clk`` (shift)
     - 10 ns
     - 10 ns
     - 0 / 10 ps

The G13 sources are made by ``make sources-g13``, which applies release 1.1's
patches from ``eco/`` and then ``g13/rtl.patch`` to a copy under
``build/g13/src``. The patch only renames the lane and the top
(``acq_lane_g13``, ``acq_top_g13``) and sets the ID to 0x54413133 ("TA13").
The bench is the released one with release 1.1's patch; ``g13/tb.patch``
changes only the top's module name and the expected ID, and the sign-off hands
the bench G13's clk_smp period. The constraints (``constraints/g13/acq_lane_g13_*``
and ``constraints/g13/acq_top_g13_*``) are release 1.0's with the periods, and the
crossing bounds that equal a period, changed; nothing else in them moves.

Budgets at 769 ps
~~~~~~~~~~~~~~~~~

Every other figure of the specification stands in its own unit, so it takes a
larger share of the cycle than at 833 ps. The ADC window of 40 to 375 ps now
leaves 394 ps of the period to the capture, against 458. The results' 0.75 ns
output delay leaves 788 ps of clk_half's 1538, against 916. The AHB budgets are
on the unchanged hclk. Insertion (595 ps clk_smp, 714 ps clk_half, 300 ps in a
lane and 280 ps to the latest lane pin), skew (80 ps in a lane, 100 ps across
the hierarchy), the memory clock lead of 40 to 60 ps and the capture lead of
20 to 60 ps are absolute, and so are the hold-buffer shares of 8% and 10%, the
32% SLVT ceiling, 56% starting utilization, channels of at most 12 um and the
3:1 outline. The four-cycle accumulator and the 24-cycle tracking latency
(release 1.1 uses 17) are counted in cycles and do not change. A register
stage added on the tracking loop would cost two of the seven spare cycles.

The lanes' port budgets (500 ps outside the lane for the control inputs and
the stream outputs, 450 ps for ``scan_en`` and ``scan_in``) are the split
between the two levels that release 1.0 chose, and G13 keeps them, so the
lane has 64 ps less inside for those paths.

Deficit by clock pair and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before G13's synthesis we timed release 1.1's routed lane, top and flat
netlist with G13's constraints and nothing else changed (run r16, design
review R25). A path of one clk_smp or clk_adc period loses 64 ps, and a path
from clk_half to clk_half 128 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup at SS (ps)
     - Where
   * - Lane control
     - -35.9
     - ``u_ctrl`` slot length to ``u_track``'s chip tags
   * - Accumulator read, sign and add
     - -18.1 (the clear and operand inputs); +108.7 from the memories
     - ``u_accum``
   * - ADC input
     - -11.9 at the top, -10.6 in the lane, one bit a lane
     - the port band into ``u_lane*/adc_data[7]``
   * - Lane-to-top stream
     - +65.5
     - lane 0 ``trk_early`` into ``u_capture``
   * - Top-to-lane control bits
     - +66.9
     - ``u_capture/ctl_err_clear`` into lane 0
   * - Top clk_half paths
     - -5.0, one endpoint
     - ``u_loop`` prompt sum
   * - Results on clk_half
     - +57.1
     - ``toa_shift[2]``
   * - Scan in functional mode
     - -30.7 in the lane (``scan_en``), -9.9 at the top (``scan_out``)
     - the enable's repeaters, the chains' end latches

By clock pair the worst were clk_smp to clk_smp -35.9 (lane and flat),
clk_adc -11.9, clk_smp to clk_half +18.1, clk_half to clk_smp +67.4,
clk_half to clk_half -5.0 and the results +57.1. The review's case of a
clk_half path at -75.8 ps does not occur on this layout: those paths did lose
128 ps, but the worst of them had about +123 ps at 1666 ps.

Fixes by class
~~~~~~~~~~~~~~

Each class is fixed at its cause, in this order: placement from the data flow,
SLVT on the paths that need it within 32% of cells, sizing, useful skew within
the budgets above, and last the RTL as a G13 patch with the report that calls
for it. No exception is added unless it is a true multicycle path whose enable
is proved and asserted in the bench, and no budget, uncertainty, derate or
corner is eased.

G13's own synthesis and layout closed most classes by the first two steps.
Synthesis at 769 ps put 6.7% of the lane's cells in SLVT (3.3% at 833 ps), and
the lane routed with +14.7 ps of setup at SS in the sign-off without any
change to release 1.0's lane scripts: lane control, the accumulator and the
lane's ADC and ``scan_en`` paths all met (run r18). The top's placement repair
took the loop filter's 20-adder ripple path, -111.6 ps in synthesis, to met.
The ADC input met at the top with +44 ps once the trees were built, as in
release 1.0, where it also missed at placement. No class called for an RTL
change, so ``g13/rtl.patch`` holds only the names and the ID.

The top's first routing missed on ``scan_en`` alone, by 21.9 ps into lane 6
and a few ps into strip flops (run r18). The shift stage's hold repair, which
sees only the shift constraints, had left two hold cells (118 ps) on the
enable's trunk, which by then had +84 ps of hold in functional mode and no
hold path in shift mode. G13's round after routing therefore repairs setup
first, at SS in functional mode on the routed parasitics, and then hold in
both modes at FF. In run r19 the setup repair took the HB3xp67 down to an
HB1xp67 and ``scan_en`` from -15.4 ps (after the lane pins below moved) to
+8.4 ps.

The same pass left the lane clock pins spread 15.9 ps at FF, against the 15 ps
that section Insertion and skew allows between branches. The tree steps a lane
pin's leaf buffer down on placement estimates, and from BUFx6f the next step
overshot the latest pin, so lane 2 kept its buffer 6.4 ps early and routing
took it to 12 ps at SS and 16 ps at FF. The round now first gives each lane
pin more than 5 ps ahead of the latest the leaf buffer that leaves the pins
least spread on the routed wires (three lanes changed in run r19), which took
the spread to 6.2, 9.4 and 12.1 ps at SS, TT and FF.

Strip leaf groups
~~~~~~~~~~~~~~~~~

The stream is timed at one clk_smp period less the capture lead, and the
control bits launched from the same strip stage at one period plus their
launch lead, so one lead for both only moves slack from one class to the
other (design review R26). In G13's top the strip's capture registers and its
control launch registers (``u_capture/ctl_*``) are separate leaf groups
(``flow/acq_top_g13/cts.tcl``). The capture group asks for 30 ps, as release
1.0's capture flops do, for the 20 to 60 ps that hold on the stream wants. The
control group asks for 50 ps. The lanes' port budget lets a control bit change
up to 25 ps before a lane's mean clock edge, which a built lead of up to 60 ps
keeps, and the longer lead goes to the control bits' setup.

``make g13-stream-control-g13`` reads each lane's stream and control paths in
the flat netlist at SS and FF against the measured lead of each group
(``scripts/stream_control.tcl``).

Outline
~~~~~~~

The outline is derived as H8's was, from G13's first synthesis after scan at
56% with both levels solved together (run r17, design review R27). It came to
8,943 lane cells (1,283.7 um2 after scan) and 14,622 top cells (2,674.8 um2),
86,166 cells in all with 69 macros. The lane width setting stays release
1.0's 58.4 um, and the lane comes to 58.374 x 102.600 um, one row taller than
release 1.0's, and the top to 540.540 x 179.820 um at 3.01:1 with channels of
10.17 um. The die-area goals at 56% plus 2% are 6,109 and 99,144 um2, to be
locked before closure. Until then the floorplan check holds 56% and the cell
ceilings (18,000 and 26,000) hold the size. The floorplan is release 1.0's:
the lane's memories in four columns of two, registers on port paths at their
pins, and each lane's capture and control stage in the strip right above it.

G13 power
~~~~~~~~~

The memories are read and written every cycle, so their assumed power is
scaled with the clock: 1.625 mW per 64x64, 1.083 mW per 256x32 and 2.708 mW for
the 64x256. That is stricter than the specification's figures at 1.2 GHz.
Release 1.1's lane draws 70.2 mW at the workload, so G13's was expected at
about 76 mW plus its SLVT leakage; the sign-off read 75.9 mW (run r18). The
grid and the bump rows are release 1.0's, and ``make g13-bump-map-g13`` writes
the feed points for G13's die into its sign-off configuration.

G13 hold round
~~~~~~~~~~~~~~

Faster cells and SLVT also shorten hold paths, so hold at FF is repaired on
the routed parasitics in both modes from the first routing, at both levels,
in the way of H8's top (``flow/g13/hold.tcl``). The round has three runs: at
the top, the lane pins and setup at SS in functional mode (section Fixes by
class), then hold at FF in functional mode, then hold at FF in shift mode,
each on the result of the one before. Each run reads the parasitics first and
one corner, repairs, and places and routes only its new and resized cells and
the nets whose pins changed, over the old wires. Both modes are timed at SS, TT and FF before and after, and the stage
fails if hold misses afterwards. Its margin is 3 ps, sized from the measured
difference between the round's reading and the sign-off's (0.3 ps on H8's top
in run r15), not from what placement estimates need. H8's round added 945
cells at 10 ps to fix two ports at -5.4 ps; G13's first round added 14 cells to
the lane and 106 to the top, where shift mode at FF went from -7.3 to +9.3 ps.

G13 in CI
~~~~~~~~~

CI runs G13's lock, design and bench checks of both levels, and its lane
through placement with the placed checks, equivalence, scan shift and its
early sign-off, in two groups beside the other grades' steps. With G13 added
CI took 8 min 26 s on a clean checkout of commit 910af19, and up to 12 min
19 s while layout work shared the machine, against its 20-minute limit. The
releases' top mutants check sets that time. ``make signoff-g13`` runs G13's
whole sign-off and own checks, and ``make signoff`` runs it after releases
1.0 and 1.1, at G13's thread count of 4, and before H8 and the later grades.

First estimates
---------------

The requirements estimated 20,000 cells a lane and 13,000 at the top, 173,000
in all, and our first outlines were derived from those counts. The estimate was
a rough guess, not a count of the units. Synthesis of the frozen RTL gave 8,886
cells a lane and 14,212 at the top (run r08), about 85,000 in all at 16
hypotheses per cycle, the top of the accepted range, with the function
complete. The lane keeps almost all of its state in the macros (32,768 bits
against about 1,600 registers), and its logic is the set of units in section
Lane. Per cycle it updates 16 hypotheses with one 16-bit add each for I and
for Q, in which the code weight is a selection and the sign a carry-in, and the
buffer, shifter, window, tracking correlators and stream are around them. The
top came out close to its estimate. Nothing was added to reach the first count,
and the outlines are derived from the measured counts.

The adder's slack (section Accumulator) and the delay-cell count (section
Lane-to-top stream) are first estimates, and the measured figures are recorded
in ``runs/`` as each run lands. The macros' timing rests on typical-only views
and their power on the figures in section Power, so every figure derived from
them is an estimate too.
