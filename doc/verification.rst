Thionville-ACQ verification
===========================

The top-level testbench ``acq_tb`` drives ``acq_top`` through its ports only,
and checks every result against a reference model written from *Thionville-ACQ
interface*. It does not look inside the design and does not depend on how the
RTL is built, so it runs unchanged on the RTL and on the netlists. Each run is
started with ``+test=NAME`` from the repository root, and the sign-off command
adds ``+period_ns=0.833``. A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and
every failed check prints a ``MISS`` line with the time and the clk_smp cycle.
A run stops after twelve misses, and a watchdog ends it if it hangs.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/acq_tb.sv``
     - The bench module: the design instance ``dut``, the interfaces and the
       list of runs.
   * - ``tb/acq_bench_pkg.sv``
     - Class ``acq_bench``: resets, port monitors, register access, the checks
       and the runs.
   * - ``tb/acq_model_pkg.sv``
     - The reference model: ADC signal, search, energy profile, detection,
       snapshot, tracking sums and the loop filter.
   * - ``tb/acq_driver_pkg.sv``
     - The AHB-Lite master and the ADC drivers.
   * - ``tb/acq_top_if.sv``, ``tb/acq_ahb_if.sv``, ``tb/acq_adc_if.sv``
     - Interfaces between the classes and the ports. ``acq_top_if`` also
       generates clk_smp and scan_clk, and ``acq_ahb_if`` generates hclk.

The bench check of the sign-off command builds the bench with Verilator and
runs all twelve runs, which take about 20 seconds of simulation together (21 to
23 with the checks of release 1.1). A run
can be repeated by hand with the RTL files of ``designs/acq_top.json``, then the
bench files in the order given there, and ``+test=NAME +period_ns=0.833``. The
simulators that the team uses are listed in ``tools/README.rst``.

The procedures live in classes rather than in the module because Verilator
inlines every module task at each call, which made the bench take over twenty
minutes to compile. Loop bounds in the model are class members for the same
reason, since Verilator unrolls loops with constant bounds.

Stimulus
--------

Each ADC sends a train of rectangular pulses four samples wide, one per slot,
signed by the length-31 ternary code ``-0000+0-0+++0+-000+-+++00-+0-00``. This
code has 16 nonzero chips and zero periodic autocorrelation away from the peak,
so a clean pulse train gives a profile that is zero except at the peak and its
two neighbours. The zero chips are written alternately as ``00`` and ``10``.
Each lane has its own complex amplitude (between 1 and 7 in I and Q), a delay in
steps of 1/4096 sample and a uniform noise of -1 to +1 per sample from a hash of
the lane and the sample number. Pulse edges that fall inside a sample give it the
covered fraction of the amplitude, and the sum is saturated to 4 bits. Tracking
runs add a steady drift of the pulse position. The signal is a list of segments
in time, so a run can switch the pulses off, move them or bring them back, and
the model still knows every sample. The window is four samples long (``L = 4``)
unless the table of runs gives another length.

The bench numbers clk_smp cycles from the first edge. An ADC edge that lies
strictly inside cycle ``c`` carries sample ``g = c + 4``, the sample that the
specification puts in the shifter input register in cycle ``g``. The model only
needs ``G0``, the cycle in which ``TIME`` is 0. After each ``rst_smp_n`` the
bench reads ``TIME``, which bounds ``G0`` to the cycles between the acceptance of
that read and the end of its data phase. At the first detection it models the
search for every ``G0`` in that window and keeps the one that reproduces NOISE,
PEAK, PEAK_ENERGY, PEAK_LEFT and PEAK_RIGHT exactly. With noise on every sample
only one value fits. From then on ``G0`` is fixed, and every later search,
tracking update, ``TIME`` read and latency of the run is checked against it with
no freedom left.

Two more rules tie ``G0`` and SEARCH_T0 to the clocks. A synchronizer needs at
least two edges of its clock, so after ``rst_smp_n`` rises the top's clk_smp
reset synchronizer releases at the second clk_smp edge, the lane registers that
release at the third, and the lane's own synchronizer lets the write side out
of reset two clk_adc edges later. Lane 0's sample 0 therefore comes no earlier
than its third clk_adc edge after the third clk_smp edge, and ``G0`` is at least
four cycles after that edge. The bench works this bound out at every release
and fails a ``G0`` below it (the RTL meets it exactly). Then, the lanes act on a
start strobe in the odd cycle, and a search takes its first sample in the cycle
in which it starts, so ``TIME`` equals SEARCH_T0 in an odd cycle. The bench
learns the phase of clk_half from ``toa_phase`` and checks this for every
search whose ``G0`` is known.

Runs that need a peak at a given hypothesis start the search, read SEARCH_T0
while it runs, and only then switch on a pulse train placed for that search.
The first slots of such a search see noise alone, which the model includes.

The clocks are clk_smp at 0.833 ns, hclk at 5 ns and eight ADC clocks at the
clk_smp period. ``workload`` and ``ebuf`` give each lane its own ADC phase.
The other runs put lanes 0 to 3 at 230 ps and lanes 4 to 7 at 560 ps after the
clk_smp edge, because each distinct phase costs Verilator a time step in every
cycle and the runs must stay within 40 seconds together. ``scan_clk`` runs
only in ``ebuf``, at 10 ns, and only when the run is given
``+scan_period_ns=10`` (see Scan mode).

``ebuf`` also moves ADC edges by 14 ps across a clk_smp edge and back, with
the sample sequence going on as a small phase wander would leave it. The
rising-edge copy of the lane's write pointer then sees a write one cycle later
or earlier, while the falling-edge copy, half a period away, sees no change.
In the same way it lets lane 0's edges drift a whole period later, from 1 ps in
steps of about 200 ps. The falling-edge copy moves at the step from 410 to
600 ps and the rising-edge copy at the step from 826 to 840 ps, so the buffer
sees a slip that its lap bits cannot see.

clk_smp, scan_clk and hclk are generated by processes in their interfaces,
which the class only starts. When the class drove clk_smp itself, Verilator
evaluated the clock gate of clk_half only after the clk_smp registers had taken
their new values, so clk_half registers captured data launched at the same
edge. TIME and
SEARCH_T0 then read one higher and every tracking update came one clk_half cycle
early. The four-state simulator, like silicon, gives a clk_half register the
value from before the shared edge, and with the clocks in the interfaces both
simulators give the same result in every run. The ADC drivers still drive
their clocks from the class. That is safe because every register on an ADC
clock is behind the same clock multiplexer, and no data launched at an ADC edge
is captured at that same instant.

Scan mode
---------

The specification defines nothing at the ports in scan mode beyond the clock
selection. With ``scan_mode`` at 1 every register runs from ``scan_clk``: the
clk_smp root, the lanes' ADC sides, hclk through its multiplexer and clk_half
through its gate, which is then held open. The end of ``ebuf`` checks this with
``scan_en`` at 0 in three steps.

#. ``scan_mode`` rises while clk_smp, every clk_adc and scan_clk are low, so
   that no multiplexer output rises. For 101 clk_smp cycles scan_clk stays
   stopped while clk_smp, hclk and the ADC clocks run on. No output may change,
   and a LOSS_LEVEL write offered on hclk must end at once with OKAY.
#. scan_clk runs at 10 ns, with its edges away from those of hclk. ``toa_phase``
   must invert at every scan_clk edge and change only while scan_clk is high,
   and the result outputs and ``irq`` must hold. Reads clocked by scan_clk
   return the LOSS_LEVEL from before the write, no buffer error and every
   EBUF_RUN bit. Three TIME reads, an odd and an even number of edges apart,
   must differ by exactly those numbers and lie within the count that clk_smp
   left plus the scan_clk edges since.
#. scan_clk stops, and ``scan_mode`` falls while the clocks are low again. Each
   clock has then lost the same number of edges, so no buffer reports an error,
   LOSS_LEVEL still holds the old value, and TIME goes on from the scan_clk
   count, which the bench adds to ``G0``.

``scan_en`` stays at 0, because the stitched netlists, on which the same bench
runs, would shift their chains with it at 1. The sign-off command holds every
run to the clock periods of the level's design description, so the second step
runs only where ``ebuf`` is given ``+scan_period_ns=10`` and the description
gives ``scan_clk`` its 10 ns period, as both levels' descriptions do. At the
lane level the bench watches the lane's pins alone, whose ``scan_clk`` is the
top's clk_smp branch.

Reference model
---------------

The model follows the specification's formulas and is tested alone by
``+test=model``, which is not one of the sign-off runs:

- a planted pulse train at phase 5, offset 20 of an ``S = 64`` search peaks
  there with exactly ``64·N·Σ(|a_I| + |a_Q|)``, each neighbour has half of it and
  every other hypothesis is zero,
- a search shift of 2 moves the peak one offset on, and ALIGN moves a lane's
  window contents by one sample,
- early and late sums at the planted position are 3/4 of the prompt sum,
- a peak at phase 30 wraps the snapshot to index 0,
- position steps carry from shift to offset and from offset to phase in both
  directions,
- the loop filter with KP 64 and KI 4 takes its first step after 20 late
  symbols.

For each search the model computes all lanes' accumulators (16-bit), the
magnitudes (``|I| + |Q|`` saturated to 65535), the energy profile, the noise
``floor(sum / M)``, the floor ``n = max(noise, NOISE_MIN)`` and both thresholds
from it, the peak with the lowest index on a tie,
its neighbours modulo ``M``, the snapshot words and SEARCH_CYCLES and
READOUT_CYCLES. When SEARCH_CYCLES reads ``2·N·31·S`` after the first search,
the model switches to the two-pass search of 8 hypotheses per cycle.

For tracking the model sums the early, prompt and late windows of each grid
symbol. A window takes the position and shift in use in the cycle in which its
first sample leaves the shifter, and a new position is in use from the second
clk_smp edge after the clk_half edge at which ``toa_valid`` rises. When a change
moves a window's start back behind the cycle in which it arrives (a carry into
the previous offset in the middle of a slot), the specification does not say
where that window starts. The model then marks the symbol as ambiguous and does
not compare its sums exactly.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``toa_phase``
     - Inverts at every second clk_smp edge once ``rst_smp_n`` has been
       released for 40 cycles.
   * - ``TIME``
     - ``G0`` is not before the earliest cycle that the reset release allows.
       Once ``G0`` is fixed, every ``TIME`` read lies in its window.
   * - Result outputs
     - Change only at clk_half edges, are never unknown after reset, and
       ``toa_valid`` is high for exactly two clk_smp cycles.
   * - ERROR responses
     - Two cycles, the first with ``hreadyout`` low.
   * - ``hresetn`` active
     - ``hreadyout`` is 1 and ``hresp`` is OKAY from the first hclk edge at
       which ``hresetn`` is low.
   * - Read data
     - Never unknown.
   * - Each search
     - NOISE, PEAK, PEAK_ENERGY, PEAK_LEFT, PEAK_RIGHT, SEARCH_CYCLES and
       READOUT_CYCLES equal the model, DETECTED, DETECT and DONE agree with the
       model's decision, and the detection's ``toa_index``, ``toa_energy``,
       ``toa_early``, ``toa_late`` and ``toa_shift`` equal the peak, its energy,
       its neighbours and CONFIG.SHIFT. The detection may not come before
       ``G0 + T0 + SEARCH_CYCLES + 2·READOUT_CYCLES``. ``TIME`` equals
       SEARCH_T0 in an odd cycle.
   * - Each tracking update
     - Latency at most 24 clk_smp cycles and one update for every grid symbol.
       ``toa_index`` and ``toa_shift`` follow the loop filter exactly, fed
       with ``toa_late - toa_early`` from the same update. ``toa_early``,
       ``toa_late`` and ``toa_energy`` equal the model's sums unless the symbol
       is ambiguous. The new position is within one sample of the model's.
       After eight updates in the drift runs, the pulse lies within two samples
       of the tracked prompt window.

The tracking latency of an update is counted as the specification defines it.
The symbol's last sample leaves the shifter in cycle
``G0 + T0 + (31n + 30)·S + 2·o_t + L``, and the new position is in use from
cycle ``E + 2``, where ``E`` is the clk_smp edge at which ``toa_valid`` rose.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Stimulus
     - Checks beyond the common ones
   * - ``workload``
     - Full search, ``S = 64``, ``N = 8``, shift 3, on eight lanes at ADC phases
       110 to 670 ps and pulse delays 0.375 samples apart. Tracking follows,
       while the whole profile and snapshot are read, then STOP.
     - All 992 profile words (and five of the missing phase 31) and all 512
       snapshot words against the model. DETECT and SNAP_READY raised,
       ``irq`` set and cleared, TRACK and LOOP_STATE after the last update, no
       result after STOP, and a ``TIME`` read after it has passed 65,536.
       Prints the figures below.
   * - ``track_late``
     - ``S = 16``, ``N = 2``, ``L = 3``, shift 0, KP = KI = 255, the pulse
       drifting 0.2 samples later every symbol. 40 updates.
     - At least three offset carries, no LOST, TRACK and LOOP_STATE.
   * - ``track_early``
     - ``S = 8``, ``N = 4``, shift 7, drift 0.2 samples earlier every symbol.
       56 updates.
     - At least three offset carries and one carry through offset 0 into the
       previous phase, no LOST.
   * - ``short_slot``
     - A short search fixes ``G0``. Then ``S = 64`` with the peak placed at
       (5, 20), and ``S = 32`` with the peak placed at (5, 15).
     - The ``S = 32`` search reports (5, 15), index 95, with (6, 0) as its
       right neighbour. Disabled offsets, including the old peak's (5, 20),
       read 0, and NOISE shows that they stayed out of the mean. Then the
       floor checks of release 1.1 (see below).
   * - ``snapshot``
     - ``S = 64``, ``N = 1`` searches with peaks placed at (30, 10), (12, 0)
       twice, (20, 31) and (7, 9).
     - All 512 words for the peaks at phase 30, offset 0 and offset 31. A
       detection while the snapshot is held raises SNAP_SKIPPED and leaves 16
       sampled words unchanged. After SNAP_RELEASE, two words read right after
       the detection, while the snapshot is written, return the new values.
       STOP during the snapshot leaves it unheld.
   * - ``reset_smp``
     - ``rst_smp_n`` asserted during an ``S = 64`` search while a STATUS read
       waits for the clk_half side, released in the middle of an hclk cycle
       with a LOOP write and a THRESH read in its first cycles.
     - The waiting read, and reads and writes while the reset is active (START
       among them), end with ERROR. The write and the read just after the
       release may end with ERROR or OKAY, as the specification allows. An
       ERROR write changes nothing, and an OKAY write takes effect. All
       registers return to their reset values, no search starts again,
       ``irq`` is 0, and an ``S = 16`` search after it, with
       ``WINDOW_M2 = 3`` (taken as 2), matches the model.
   * - ``reset_ahb``
     - ``hresetn`` asserted during an ``S = 16``, ``L = 2`` search while an
       IRQ_ENABLE write waits, with a STOP write offered while it is active,
       then released with a LOSS_LEVEL write in the same hclk cycle.
     - The write in the first cycle is accepted and reads back. The offered STOP
       is not taken, the search ends as started (same SEARCH_T0, detection
       against the model), CONFIG and the code are kept, and IRQ_ENABLE holds
       the old or the new value.
   * - ``ahb``
     - Register accesses while idle, an ``S = 4`` search without a pulse, the
       same again under AUTO_RESTART, a short search that fixes ``G0`` and two
       ``S = 64`` searches.
     - Reset values, read and write of every RW register, refused writes to RO
       registers, byte and halfword sizes, unaligned addresses, 0x1860 to
       0x1FFF, writes to both memory windows, IDLE, BUSY and unselected
       transfers with no wait state and no effect, pipelined transfers, START
       with STOP, TIME counting, DONE and its W1C, two searches started by
       AUTO_RESTART after searches without a detection (SEARCH_T0 moves on by
       at least a search and DONE is raised each time), idle-only writes refused
       during a search, THRESH taking effect during a search, ``irq`` masked by
       IRQ_ENABLE, a profile read during the readout that ends after the
       detection with the new value, and a snapshot read right after it that
       returns the new snapshot word. In release 1.1 also NOISE_MIN written
       around the start of detection (see below).
   * - ``ebuf``
     - Lanes at eight phases 104 ps apart (52 to 780 ps), then after a reset at
       1 to 625 ps and 832 ps. Lane 0's edges drift a whole period later. One
       missing edge on lane 2, one extra edge on lane 5. Then every lane at
       826 ps, with each lane's edges moved to 7 ps after the clk_smp edge and
       back on a pattern of its own during an ``S = 16`` search, then a
       missing edge on lanes 0, 1, 3, 4 and 6 and
       an extra edge on lane 7, all at 826 ps. Then lane 6 one sample late
       with ALIGN set on the others. Last, scan mode.
     - No buffer error at any set of phases, nor while the edges move, and
       each search checked against the model. Lane 0's drift raises no error
       while only the falling-edge copy has moved, and a slip once the
       rising-edge copy has moved too. Each slip sets the lane's EBUF_ERROR
       bit, the EBUF_ERROR interrupt and ``irq``, and W1C clears
       them. At 826 ps the rising-edge copy sees each slip a cycle before the
       falling-edge copy. The restarted lanes match the model again. With
       ALIGN, the snapshot words of lanes 5 to 7 match. Scan mode as described
       above.
   * - ``loss``
     - ``S = 16`` with TRACK_EN and AUTO_RESTART, LOSS_LEVEL 1500, LOSS_COUNT
       3. Four tracked symbols, then no pulses, then the pulses back.
     - Losses counted from ``toa_energy``: after the third, no more tracking
       updates, LOST and ``irq`` raised, STATE is search, and the new search
       detects against the model.
   * - ``slot4``
     - ``S = 4``, ``N = 4``, KP = KI = 255, with tracking while the profile and
       snapshot are read, then ``HALF_M1 = 0`` and an ``S = 6`` search.
     - Profile and all 512 snapshot words (the taps wrap over ``M = 62``),
       tracking sums at ``S = 4`` across the thirty or so shift steps that
       the noise causes at this gain, ``HALF_M1 = 0`` taken as ``S = 4``,
       and the ``S = 6`` profile, whose last readout word carries one
       hypothesis.
   * - ``track_wrap``
     - ``S = 4``, ``N = 4``, KP = KI = 255, LOSS_COUNT 0, LOSS_LEVEL 700,
       TRACK_EN without AUTO_RESTART. A search with the peak placed at
       (30, 1), index ``M - 1``, and shift 0 is tracked while the bench
       moves the pulse train after every update, so that it starts two
       samples after the prompt window. Then the pulses stop. Last, a search
       with the peak at (0, 0) and shift 7 is tracked with the pulse train
       two samples before the prompt window.
     - PEAK_RIGHT and ``toa_late`` of the first search are the energy of
       index 0. Every symbol gives the loop the same sign, so ``pos`` and
       later ``freq`` saturate, at 32767 in the first run of tracking and at
       -32768 in the second. The common checks hold every update to the
       filter with its saturation, and LOOP_STATE shows ``freq`` at its
       limit. The first step of each run carries across the end of the time
       axis (index ``M - 1`` to 0, then 0 to ``M - 1``), and each run goes
       once round the axis, with at least 31 phase carries. The first symbol
       below LOSS_LEVEL raises LOST and ends tracking, STATE returns to idle,
       and no update follows.
   * - ``ebuf_drift``
     - Lane 4's ADC edges start 426 ps after the clk_smp edge and come 1 ps
       earlier every period until they sit at 399 ps, across the falling
       edge, and 20 to 60 cycles later one edge is missing. The same from 420
       to 414 ps. Then a clock that gives an edge at 537 ps, none in the next
       period, and edges at 110 ps from then on.
     - No buffer error during either drift. The missing edges and the pause
       each set the lane's EBUF_ERROR bit and restart the lane, which then
       keeps the four-edge rule: a search after ALIGN is set again matches the
       model. ``irq`` rises within 14 clk_smp edges of each missing edge (the
       fifth edge for the error and six for the top's registers, with three to
       spare), and 61 to 80 edges after the pause (the 63-cycle rule). One case
       first nudges the phase across the rising edge and back for 40 cycles,
       with no error, before its drift.
   * - ``ebuf_drift_nudge``
     - Lane 4's edges drift 1 ps a period from 10 ps after the clk_smp falling
       edge to 17 ps before it and on to 7 ps after the rising edge, holding
       100 cycles at each end. Then, for 200 periods, about one edge in five
       comes 7 ps before the rising edge (a fixed pattern), or all edges come
       7 ps before it for 40 periods and return. After each case one edge is
       missing, and after a third pass one extra edge comes.
     - No buffer error, no IRQ_STATUS.EBUF_ERROR and EBUF_RUN set through the
       drifts and the moves of the rising-edge copy. The missing and the extra
       edge each set the lane's EBUF_ERROR bit within the same 14-edge ``irq``
       bound, and the lane restarts on the four-edge rule.
   * - ``ebuf_stop``
     - Lane 7's ADC clock stops low 2 to 6 clk_smp cycles before ``rst_smp_n``
       asserts, with its write pointer at each of 0 to 3. ``rst_smp_n`` is
       low for 6 to 30 cycles with the other clocks running, and
       ``clk_adc7`` comes back at its old phase 10 to 100 cycles after the
       release.
     - Lane 7's EBUF_RUN bit is 0 until its clock has come back and 1 after
       it, and no buffer error is raised. A search after that matches the
       model with lane 7 on the four-edge rule.
   * - ``abort_readout``
     - ``S = 16``, ``N = 1``, a pulse train that detects, TRACK_EN clear. A
       START, and in a second case a STOP, written so that it reaches the
       clk_half side in the last clk_half cycles of the readout, from the
       last stream words to the cycle before STATE turns to 3.
     - No ``toa_valid`` of the aborted search. PEAK, PEAK_ENERGY, PEAK_LEFT,
       PEAK_RIGHT and NOISE keep their values, DETECTED is 0 after START,
       and the search that START begins matches the model.
   * - ``reset_ahb_edge``
     - A LOSS_LEVEL write, then 80 clk_smp cycles later ``hresetn`` low on
       exactly one rising edge of ``hclk``, once with the bus idle and once
       with a transfer in its data phase.
     - No assertion of the design fails. The cut write lands at most once,
       the transfer in the first cycle after the release is accepted, and
       reads return the register addressed.

The last five runs are the mended grades' (release 1.2, H8 release 1.1 and
G13 release 1.1, and from ``ebuf_drift_nudge`` on release 1.3, H8 release 1.2
and G13 release 1.2), in their testbench patches. They share entries with older
runs, ``reset_smp+ebuf_stop``, ``reset_ahb+reset_ahb_edge``,
``ahb+abort_readout`` and ``ebuf+ebuf_drift`` (``ebuf+ebuf_drift+ebuf_drift_nudge``
from release 1.3 on), so that each grade keeps twelve entries, which take 24 to
31 seconds of simulation together. Each of them fails on the RTL of the grade
before it: ``ebuf_drift_nudge`` on release 1.2, H8 release 1.1 and G13 release
1.1, whose slip check flags a lone move of the rising-edge copy after a drift
across the falling edge. The power-up reset and the read point of the
elastic buffer can't be reached from the ports, so their tests are the reset
check's scenario ``power`` and the read margin check (section Own checks
beside the bench).

Figures
-------

``workload`` prints these lines, which sign-off takes as the bench figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Source
     - Expected
   * - ``search_cycles``
     - SEARCH_CYCLES, after the model has confirmed it and the detection time
     - 15,872
   * - ``hyp_per_cycle``
     - ``32 · (S/2) · 31 · N / search_cycles``, the hypothesis slots of the
       memory updated per cycle
     - 16
   * - ``readout_cycles``
     - READOUT_CYCLES, confirmed against ``15·S/2 + ceil(S/4)``
     - 496
   * - ``track_latency``
     - Largest latency over the tracking updates
     - at most 24
   * - ``search_to_detection_cycles``
     - Cycles from the search's first sample to the detection's ``toa_valid``,
       a bound on search, readout and detection together
     -

Review findings and special cases
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Covered by
   * - R1, tracking latency
     - ``workload`` (``S = 64``), ``track_late`` (16), ``track_early`` (8) and
       ``slot4`` (4): every update within 24 cycles, ``FIGURE track_latency``.
   * - R2, readout of 496 words
     - READOUT_CYCLES in every search, ``FIGURE readout_cycles``.
   * - R3, elastic buffer
     - ``ebuf``: seventeen phases with no error, edges moved across a clk_smp
       edge during a search, a drift of a whole period on lane 0, and a
       missing or extra edge on every lane.
   * - R4, snapshot on the time axis
     - ``snapshot``: all 512 words at phase 30, offset 0 and offset 31.
       ``slot4``: taps wrapping over ``M = 62``.
   * - R5, address map
     - ``workload`` (whole profile and snapshot), ``ahb`` (decode).
   * - R6, resets of one domain
     - ``reset_smp`` and ``reset_ahb``.
   * - R7, carries
     - ``track_late`` and ``track_early``.
   * - R8, R9, clock insertion and skew
     - Not a bench matter.
   * - R10, lanes in step
     - ``workload`` and ``ebuf``: eight ADC phases with every lane's snapshot
       words exact.
   * - Searches with ``S < 64`` and disabled offsets
     - ``short_slot``, ``slot4``.
   * - First AHB access after ``hresetn``
     - ``reset_ahb``.
   * - New acquisition overwriting the snapshot while it is read
     - ``snapshot``.
   * - Lanes a sample apart at ordinary ADC phases (ALIGN)
     - ``ebuf``.
   * - ``toa_index`` following the tracked position
     - ``workload``, ``track_late``, ``track_early``, ``slot4``, ``loss``,
       ``track_wrap``.
   * - Neighbours and tracking across index ``M - 1`` and 0
     - ``track_wrap``.
   * - Saturation of the loop filter, LOSS_COUNT = 0, LOST without
       AUTO_RESTART
     - ``track_wrap``.

Release 1.1 checks
------------------

Release 1.1 adds the detection floor ``NOISE_MIN`` (THRESH bits 31:20, reset
16). The released ``tb/`` stays as it is, and the bench of release 1.1 is
``eco/tb.patch``, which ``make eco-sources`` applies with the RTL patch to the
copy in ``build/acq_top_eco/src``. The ECO's sign-off builds the bench from that
copy. The twelve runs keep their names, and the new checks sit in
``short_slot`` and ``ahb``, which now take 36 and 26 us of simulated time
instead of 10 and 14.

The model takes ``n = max(noise, NOISE_MIN)`` for both thresholds and still
compares NOISE with the measured noise. The bench gives it the NOISE_MIN of the
last THRESH write, or of the reset value 0x01048030, which every run now
expects after reset. The runs that never write THRESH therefore search with a
floor of 16, and those that write bits 31:20 as 0 (``loss``, ``track_wrap`` and
two searches of ``ahb``) use the rule of release 1.0.

Two inputs are new. The *quiet input* is the one that the specification
describes. It has no pulses and no noise, and every lane steps its LSB once in
I and once in Q, all at one sample of the search, which is placed once
SEARCH_T0 is known. The two windows that hold that sample give ``|I| + |Q| = 2``
in each lane, so 32 hypotheses reach ``E = 16``, the most such an input allows,
and the peak's neighbour sum is 32. The energy sum is 512, a noise of 0 at
``S = 64``, 2 at ``S = 16`` and 8 at ``S = 4`` with ``N = 8``. The *held ADC*
gives +7 in I and Q on every sample. The code's chips sum to 4, so at ``S = 4``
and ``N = 32`` every hypothesis has ``E = 8·2·7·4·4·32 = 57,344``, and so has
the noise, well beyond the 12 bits of NOISE_MIN.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Check
     - Run
     - Rule
     - Release 1.0
   * - THRESH
     - ``ahb``, ``reset_smp``, ``short_slot``
     - Reads 0x01048030 after reset, also after ``rst_smp_n`` from
       0xA5A36028, and all 32 bits read back as written.
     - Reads 0x00048030, and bits 31:20 read 0.
   * - Quiet input at the reset THRESH
     - ``short_slot``
     - ``S = 64``, ``N = 1``. No ``toa_valid``, DONE raised, DETECT and
       DETECTED clear, NOISE 0.
     - Detected: ``toa_valid``, DETECT and DETECTED, no DONE.
   * - NOISE_MIN = 0
     - ``short_slot``
     - The same input with THRESH 0x00048030 is detected, with the peak of
       ``E = 16`` at the lowest index, its neighbours and the ``toa_*`` ports
       as the model gives them.
     - Passes, as it should.
   * - Floor against thr1
     - ``short_slot``
     - ``S = 16``, T1 = 1.0. NOISE_MIN 15 gives thr1 15 and a detection,
       16 gives thr1 = E = 16 and none.
     - Detects at 16.
   * - Floor against thr2
     - ``short_slot``
     - T1 = 1.0, T2 = 0x23. NOISE_MIN 14 gives thr2 30 and a detection, 15
       gives thr2 32, the neighbour sum, and none.
     - Detects at 15.
   * - Noise above the floor
     - ``short_slot``
     - Quiet input at ``S = 4``, NOISE 8, NOISE_MIN 7. T1 = 1.875 detects
       (thr1 15), T1 = 2.0 does not (thr1 16). Held ADC at NOISE_MIN 16:
       T1 = 0.9375 detects, T1 = 1.0 gives thr1 = E and does not.
     - Passes, since release 1.0 uses the noise too. A floor that replaces
       the noise fails both, and a noise compared on 12 bits fails the held
       ADC.
   * - Large floors
     - ``short_slot``
     - A noise-free pulse train at ``S = 8`` (NOISE 70). A first search gives
       E and the sum of three, and the floors follow from them. At
       T1 = T2 = 0x13, NOISE_MIN 2748 gives thr1 = E - 1 and a detection, 2749
       gives thr1 = E and none. At T1 = 0.25 and T2 = 0x1E, 4061 gives
       thr2 = sum - 2 and a detection, 4062 gives thr2 = sum and none.
     - Detects at 2749 and 4062.
   * - NOISE_MIN written during a search
     - ``ahb``
     - Ten ``S = 16`` searches of the quiet input at T1 = T2 = 1.0 and
       NOISE_MIN 16, each with NOISE_MIN 15 written between two STATUS reads.
       A write counts or not as described below, and each search matches the
       model for the floor that it took. One more search after the last write
       takes 15.
     - Detects after each of the five writes that came after the start of
       detection.

The write check relies on the order of accesses. Every accepted transfer makes
exactly one access on the clk_half side, in turn, so the write was applied after
the first STATUS read and before the second. If the second read still shows
STATE 1 or 2, the write came before the change from readout to detect and must
count. If the first already shows 3 or later, it came after that change and must
not. If the two reads straddle the change, either outcome passes, and the
search must then match the model for the floor that its outcome implies. The
first read is issued from 450 clk_smp cycles before the end of the readout to
110 after it. In the last runs two writes counted (one in the search, one in
the readout), three straddled the change, and five came after it. Two of these
had STATE 3 on both sides, so they fell inside the detection, and fail a design
that reads NOISE_MIN during the detection rather than at its start.

With release 1.0's RTL the patched bench fails ``short_slot``, ``ahb`` and
``reset_smp`` and passes the other nine runs. ``make bench-eco-negative`` runs
it and requires the quiet input's miss in ``short_slot`` and a late write's
miss in ``ahb``:

.. code-block:: text

   fail run/test=short_slot: BENCH FAIL (12 misses)
   fail run/test=reset_smp: BENCH FAIL (1 misses)
   fail run/test=ahb: BENCH FAIL (10 misses)
   MISS at 15782845 ps, cycle 18935: quiet input at the reset THRESH: a detection was reported
   MISS at 17512845 ps, cycle 21012: NOISE_MIN write 5: the design       detected, the model does not

The mutant check of the ECO caught 27 of 30 and 17 of 20 in control logic, with
the six survivors listed under Mutants. None of its draws fell in the floor's
logic, so the floor was also mutated by hand in a copy of the patched RTL: the
larger of noise and floor turned into the smaller, the floor in place of the
noise, the noise alone in thr1, the noise compared on 12 bits, bit 0 or bit 11
of the floor stuck, and the floor read during the detection instead of taken
at its start. ``short_slot`` or ``ahb`` failed each of them, the last only
through the two writes inside the detection. Coverage of the ECO's RTL is 100%
of lines (1,376) and 99.8% of branches (539 of 540), with the same branch
unreached as before.

Mutants
-------

The mutant check of the sign-off command runs the twelve runs once for each
mutant, at both levels. At the lane level the mutants go into ``u_lane0``
alone. Most mutants change a sum, a count or a state that the checks above see
at once. These parts of the runs are there for the others:

- The edge moves in ``ebuf`` make a lane whose falling-edge pointer copy, or
  the distance recorded for it, is wrong report a slip that is not there.
- The slips at 826 ps fail a rising-edge distance that is recorded again in
  every cycle, because its move no longer counts by the time the falling-edge
  copy moves. Most of them are missing edges, which the lap bit cannot see,
  so they also fail a lane whose slip check is stuck.
- The lower bound on ``G0`` fails a lane 0 whose write side leaves reset one
  clk_adc edge early.
- The odd-cycle rule for SEARCH_T0 fails a clk_half that runs one clk_smp
  cycle off the ``half_phase`` that the lanes receive.
- ``L = 3`` in ``track_late`` puts the end of each symbol in the other half of
  a clk_half cycle.
- ``ahb`` has searches restarted by AUTO_RESTART.
- Lane 0's drift in ``ebuf`` fails a falling-edge distance that is recorded
  again in every cycle, because there the falling-edge copy moves first.
- Scan mode at the end of ``ebuf`` fails a clock multiplexer that lets its
  functional clock through while ``scan_mode`` is 1. Where scan_clk runs, it
  also fails a multiplexer that does not pass scan_clk, a clk_half gate that
  is not held open and a TIME count that is wrong in every other cycle.

At the top level a survivor that shows only with ``scan_mode`` at 1 is set
aside by the sign-off command without a proof, because ``scan_mode`` is the
test input of clk_half's gate. The last runs caught 27 of 30 mutants and 19
of 20 in control logic at the lane level, and 27 of 30 and 17 of 20 at the
top, where ``ebuf`` now runs scan_clk and kills ``time_next[9]``. These
survived, and none of them shows at the ports in a way that the specification
defines:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - ``top_loop``: bit 12 of the position sum stuck at 0 in its compare
       with 32767
     - A sum above 32767 keeps bit 15 or a higher bit set, so the compare
       never changes.
   * - ``acq_reset_sync``: the second stage of a lane's clk_adc reset
       synchronizer never reset
     - It clears at the first clk_adc edge in the reset, before the write
       side acts on it, so it differs only where a clk_adc stops through the
       reset, which none of these runs did.
   * - ``lane_track``: ``trk_valid``, or a bit of ``trk_early``, inverted on
       its hold path, and ``trk_prompt_i`` loaded in the even cycle too
     - Each of these outputs can differ only during the even cycle, and the
       top samples them only at clk_half edges, at the end of the odd cycle.
   * - ``lane_stream``: ``start_any`` stuck at 0 in a lane's readout word
     - An aborted readout goes on in that lane until the next readout starts
       it again. The top takes no stream word outside a readout, and the tap
       reads that it would hold off only come after a new readout.
   * - ``top_regs``: ``smp_release`` stuck at 1
     - The bus side leaves the sample reset one hclk cycle earlier. The
       specification lets an access whose address phase ends within four
       hclk cycles after ``rst_smp_n`` rises end with ERROR or be accepted.
   * - ``lane_prefix_add``: bit 3 of the prompt Q sum inverted
     - The correlator register flips the bit in every cycle, and the flips
       cancel over the even number of cycles between two windows. Only a
       window moved back behind the current cycle sees an odd count, and the
       bench does not compare such a symbol exactly.
   * - ``lane_accum``: the window operand loaded outside a search, and
       ``write_enable`` without its reset
     - No output uses the operand outside a search, and the one extra write
       during a reset lands in a word that the next search overwrites before
       any readout.

Coverage
--------

The coverage check of the sign-off command counts the RTL lines and branches
that the twelve runs reach together. At the lane level it counts ``u_lane0``
alone. The sign-off configurations exclude two pieces of code that no input
can reach, each with its reason. The first is the saturation of a lane's
magnitude, because an accumulator word stays within 31,744 in I and in Q. The
second is the top's count of losses held at 15, because the fifteenth loss in
a row ends tracking for every LOSS_COUNT.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Not reached
   * - ``acq_lane``
     - 100% (420 of 420)
     - 99.4% (169 of 170)
     - A tap read that returns the zero word
   * - ``acq_top``
     - 100% (1,370 of 1,370)
     - 99.8% (535 of 536)
     - The same branch in the lanes

These figures come from the sign-off of both levels in run r15, and
``signoff run signoff/acq_lane.toml --only coverage`` gives the lane's again
on the same RTL.

The lane returns a zero word for a tap of phase 31, of an offset beyond
``S/2 - 1`` or during a search, as its interface defines. The top asks only
for taps around a peak, and its last tap request reaches the lanes a clk_half
cycle before the start of a new search, so no run of this bench can make such
a request.

Derivative H8
-------------

H8 is the same RTL at ``HYP_PER_CYCLE = 8``, and it runs the bench of release
1.1 with a patch of its own. ``make sources-h8`` applies release 1.1's patches
and then ``h8/rtl.patch`` and ``h8/tb.patch`` to a copy under
``build/h8/src``, and ``signoff/acq_lane_h8.toml`` and
``signoff/acq_top_h8.toml`` run it in twelve entries. At 8 a search makes
two passes and takes twice as long, which the bench as released does not
allow for everywhere, and H8 reads an ID of its own. The patch changes these
places, and its header gives the reason for each:

- ID reads 0x54414338 ("TAC8") in H8 and 0x54414351 in releases 1.0 and 1.1,
  so that firmware can tell the grades apart. The released bench already
  checks the ID, in ``reset_smp`` among the reset values, and in ``ahb`` among
  the reset values, after IDLE and BUSY transfers and twice in pipelined
  transfers. In H8 these five checks expect H8's value, and an RTL that reads
  release 1.1's value fails ``reset_smp`` with one miss and ``ahb`` with four.
- The bench expects two passes from reset on, and fails a first search that
  shows one, so the H8 bench fails release 1.1's RTL. It cannot learn the
  count from SEARCH_CYCLES first, because ``reset_smp`` and others wait on a
  search before any has finished.
- Every wait that was sized for one pass of a search takes the number of
  passes.
- The quiet input of the floor checks steps in both halves of the search, so
  that phases 16 to 30 see it too. Every floor check then gives the figures of
  release 1.1 (NOISE 8 at ``S = 4``, floors 2748 and 4061).
- ``track_late`` keeps the released search with ``N = 2``, which misses its
  bound at 8 (see below). ``+track_symbols=1`` runs the same drift with
  ``N = 1``, whose search spans two grid symbols as ``N = 2`` does at 16. That
  run follows release 1.1's track update for update, with a worst error of
  1.67 samples.
- The sign-off allows twelve entries, so ``+test=`` can join runs with ``+``.
  Joined runs follow one another in one simulation, each from its own
  bring-up, and the watchdog and the tracking figures start again for each.
  The ``N = 1`` run shares the entry
  ``+test=track_early+track_late +track_symbols=1`` with ``track_early``, and
  both give the same results there as when they run alone.
- ``short_slot`` takes 54 us, so its watchdog is 90 us.

The other runs keep their settings, so ``workload`` and ``track_early`` search
in two passes over 8 and 4 symbols, and ``reset_smp`` and ``reset_ahb`` assert
their resets in the middle of a two-pass search.

The released ``track_late`` is the one run that fails at 8, and it stays in
the bench as an open item of both levels. Its search spans four grid symbols
instead of two, so the first tracking update comes two symbols later (grid
symbol 6 instead of 4). The peak is at index 136 in both grades, and the
pulse, drifting 0.197 samples a symbol, is now 1.37 samples ahead of the
prompt window at that update instead of 0.97. The sign of late minus early
then holds for two more updates, and the loop's frequency term winds up to
2550 instead of 2040, against the 807 that the drift needs. The tracked
position runs past the pulse and reaches -2.08 samples at update 13, which is
0.08 past the bound. Through update 7 both tracks take the same steps, 0.39
samples apart. The design follows the loop model at every update in both
settings, so the miss comes from the specified search and loop at two passes,
not from the RTL. We found no design change that avoids it and keeps release
1.1's function, because the two extra symbols are the second pass, and the
loop and its start are specified.

The bound depends on where the pulse lies in its two-sample offset at the
first update, which both the drift and ``N`` move. The released stimulus was
run at other drift rates, in 1/4096 sample a slot (26 as released), from 0 to
40 in steps of 2 and from 17 to 31 in steps of 1:

.. list-table::
   :header-rows: 1

   * - Search
     - Bound held
     - Bound missed
   * - ``N = 1`` at 8, and ``N = 2`` at 16
     - 0 to 27, 30 to 32, 36
     - 28 and 29 (2.20 samples at 28), 34, 38, 40
   * - ``N = 2`` at 8
     - 0 to 23, 27 to 40
     - 24 to 26 (2.38 samples at 24)

From 28 on, the ``N = 2`` search at 8 already sees the pulse in the next
offset, so tracking starts behind it. ``N = 3`` and ``N = 4`` hold at the
released drift for the same reason, but ``N = 4`` misses at 12 and 40.

A failing run stops the coverage and mutant checks, which need every run to
pass with no mutant on. The bench, coverage and mutants checks of both H8
levels therefore fail on this one run:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Report
   * - ``bench``
     - ``run/test=track_late``
     - ``BENCH FAIL (1 misses)``, worst pulse error 2.08 samples
   * - ``coverage``
     - ``run``
     - run ``test=track_late`` does not pass
   * - ``mutants``
     - ``run``
     - with no mutant on, run ``test=track_late`` does not pass

These come from ``signoff run signoff/acq_lane_h8.toml --only
lock,design,bench,coverage,mutants`` and the same for ``acq_top_h8`` (the
checks of ``make h8-bench-lane`` and ``make h8-bench-top``), where lock and
design pass and every other entry passes. The coverage and mutant figures
below were measured with the same configurations and the released
``track_late`` entry left out, which is the only difference. The twelve
entries took 27.5 to 28.7 s of simulation together (418 us simulated).
``workload`` prints:

.. list-table::
   :header-rows: 1

   * - Figure
     - H8
   * - ``search_cycles``
     - 31,744
   * - ``hyp_per_cycle``
     - 8
   * - ``readout_cycles``
     - 496
   * - ``track_latency``
     - 17
   * - ``search_to_detection_cycles``
     - 32,845

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught (all, control)
   * - ``acq_lane_h8``
     - 100% (420 of 420)
     - 99.4% (169 of 170)
     - 27 of 30, 19 of 20
   * - ``acq_top_h8``
     - 100% (1,376 of 1,376)
     - 99.8% (539 of 540)
     - 27 of 30, 16 of 20

The branch not reached is the zero tap word, as at 16. The lane's four
survivors and six of the top's seven are those listed under Mutants, for the
same reasons. The seventh is new:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - ``top_seq``: bit 2 of ``slots_left`` inverted in every cycle of a slot
       but its last
     - A slot of ``S/2`` clk_half cycles flips the bit ``S/2 - 1`` times.
       Where that is even the flips cancel. Where it is odd the count steps
       down from a flipped value at the end of each slot, and it still
       reaches 0 in the right slot whenever it starts from an odd value. At 8
       it starts from ``62·N - 1``, which is always odd, so no search changes
       length and the mutant changes no output. The proof gives up on it after
       its minute. At 16 an odd ``N`` starts the count from an even value, and
       ``ebuf`` kills it.

Speed grade G13
---------------

G13 runs the released bench with release 1.1's patch at G13's periods: the
sign-off hands the bench clk_smp's period of 769 ps, and the bench derives
the ADC clocks and clk_half from it, with hclk at 5 ns and the scan clock at
10 ns as before. ``g13/tb.patch`` changes only the top's module name
(``acq_top_g13``) and the expected ID, 0x54413133 ("TA13"), in the same ID
checks as H8's. The twelve entries are release 1.1's, unchanged.

Every entry passes at both levels, and ``workload`` prints the same figures as
at 1.2 GHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - G13
   * - ``search_cycles``
     - 15,872 (12,205.6 ns at 769 ps)
   * - ``hyp_per_cycle``
     - 16
   * - ``readout_cycles``
     - 496
   * - ``track_latency``
     - 17
   * - ``search_to_detection_cycles``
     - 16,973

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught (all, control)
   * - ``acq_lane_g13``
     - 100% (420 of 420)
     - 99.4% (169 of 170)
     - 27 of 30, 19 of 20
   * - ``acq_top_g13``
     - 100% (1,376 of 1,376)
     - 99.8% (539 of 540)
     - 27 of 30, 17 of 20

These come from the sign-off of run r18 and from ``signoff run --only
lock,design,bench,mutants,coverage`` on both G13 levels, which gave the same
figures. The survivors are those listed under Mutants for releases 1.0 and
1.1, so no new test was needed. The branch not reached is the zero tap word,
as in every grade.

The lane counts the same 420 lines and 170 branches in every grade. Release
1.1's RTL patch changes only ``acq_top``, ``top_detect`` and ``top_regs``. The
lane hunks of G13's and H8's patches rename the module, and H8's also sets
``HYP_PER_CYCLE`` in ``acq_pkg``, which adds no line or branch. The coverage
points of release 1.0's lane in run r15 and of G13's lane in run r19 are the
same set, line for line.

Release 1.0's table used to give 417 lines and 168 branches for the lane, and
1,367 and 534 for the top. Those figures were measured when ``track_wrap`` was
added (commit 137b19e), before the lane's registered sample reset was made to
assert at once (commit d68c283, after RTL freeze and part of release 1.0).
That change replaced this block of ``acq_lane.sv``, whose two lines (55 and 56
then) formed one line point:

::

    always_ff @(posedge clk_smp) begin
      rst_n <= rst_smp_n;
    end

with an asynchronous clear. Its block at line 58 and its ``if`` and ``else``
arms (lines 59 to 60 and 61 to 62) now count five lines and two branches,
which is three lines and two branches more. The top counts the lane module
once, so it gained the same, from 1,367 and 534 to 1,370 and 536. Verilating
the lane's sources with line coverage on either side of that commit, with the
sign-off's exclusion, gives exactly 417 and 168 before it and 420 and 170
after it.

The G13 and H8 tops count six lines and four branches more than release 1.0's
top, and all of them come from release 1.1's patch. In ``top_detect`` the
floor comparison that gives ``noise_used`` adds a line and two branches, and
the register that takes ``noise_min`` when detection starts adds three lines
and two branches. In ``top_regs`` the reset value and the bus write of
``noise_min`` add a line each.

RTL freeze
----------

The RTL was frozen after the first routed runs (r05 to r07), whose only RTL
change was the clocking of shift mode from one root. From the freeze on, the
coverage check runs in CI beside the bench and the mutants, and an RTL change
needs a reason from a sign-off report, a review finding or a failing test,
named in its commit.

Own checks beside the bench
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Negative test
   * - Scan shift (``tests/scan``)
     - Traces every chain of the stitched lane or top netlist against the
       stitching report, and shifts a pattern through it from X in the
       four-state simulator with the kit's cell models.
     - A broken link and two swapped links fail (``make check-scan-negative``).
   * - Reset (``tests/reset``)
     - Runs the top's RTL from X through both resets, then each alone, and
       checks that no control output of the top or of a lane is unknown. The
       mended grades add scenario ``power`` (``RESET_SCENARIOS``): the clocks
       start with both resets low and every register unknown, and
       ``toa_valid``, ``irq`` and every other output must hold their reset
       values from the sixth clk_smp cycle of the reset on, with
       ``toa_phase`` at 0 at the release.
     - A control register without its reset fails (``make check-reset-negative``).
       Scenario ``power`` fails on the released RTL, whose clk_half does not
       run during a reset that starts from a stopped divider.
   * - Read margin of the elastic buffer (``tests/unit/ebuf``)
     - Runs ``lane_ebuf`` alone at 32 ADC phases across the clk_smp period, once
       with the pointer synchronizer taking each pointer at the first edge and
       once a cycle late for ADC edges less than T/8 before a clk_smp edge, and
       checks that every read of an entry lies at least T/4 after its write
       and T/4 before its rewrite (``make GRADE-check-ebuf-read`` for a mended
       grade). The read point is inside the lane, which the bench may not
       reach, so this check stands for issue 30's item 6 beside the timed
       margin of the hold report.
     - It fails on the released buffer, whose read at small ADC phases meets
       the rewrite (``make GRADE-check-ebuf-read-negative``).

Limits
------

- Random synchronizer resolution is not modelled. In a zero-delay simulation an
  ADC edge is never inside a synchronizer's window, so the cases in which a lane
  comes out a cycle early or late are not reached. ``ebuf`` stands in for it on
  the rising-edge copy of the write pointer by moving edges across the clk_smp
  edge, and on the falling-edge copy in lane 0's drift and in the drifts of
  ``ebuf_drift``. No edge is dropped or added while an edge moves.
- The same-cycle meetings of a W1C write with a new interrupt or buffer error
  cannot be timed from the ports and are not tested.
- Tracking symbols in which a carry moves a window's start back behind the
  current cycle are compared to within one sample of the model only.
- The two-pass model of 8 hypotheses per cycle meets an RTL built that way
  only in H8 (see Derivative H8).
- At 8, ``track_late`` with the released ``N = 2`` overshoots to 2.08 samples,
  past the two-sample bound, because its search spans four grid symbols and
  tracking starts further from the drifting pulse. The run stays in H8's bench
  and fails, and it keeps H8's coverage and mutant checks from running. The
  bound is shown at 8 for ``N = 1``. The design followed the loop model
  exactly in both settings.
- Scan shift is not exercised by this bench, whose scan mode keeps ``scan_en``
  at 0, and the scan shift check covers shifting only, without a capture
  cycle.
- ``TIME`` is checked against a lower bound only, since the specification does
  not give the depth of the reset synchronizers. The RTL meets the bound
  exactly, and a design that released the write sides later would pass.
- A NOISE_MIN write in the same clk_half cycle as the start of detection cannot
  be placed from the ports. The writes that straddle that start are held to
  either outcome, and the few cycles around it are not pinned down.
