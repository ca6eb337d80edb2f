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
     - Class ``acq_bench``: clocks, resets, port monitors, register access, the
       checks and the runs.
   * - ``tb/acq_model_pkg.sv``
     - The reference model: ADC signal, search, energy profile, detection,
       snapshot, tracking sums and the loop filter.
   * - ``tb/acq_driver_pkg.sv``
     - The AHB-Lite master and the ADC drivers.
   * - ``tb/acq_top_if.sv``, ``tb/acq_ahb_if.sv``, ``tb/acq_adc_if.sv``
     - Interfaces between the classes and the ports.

The bench check of the sign-off command builds the bench with Verilator and
runs all eleven runs, which take about 16 seconds of simulation together. A run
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
the model still knows every sample.

The bench numbers clk_smp cycles from the first edge. An ADC edge that lies
strictly inside cycle ``c`` carries sample ``g = c + 4``, the sample that the
specification puts in the shifter input register in cycle ``g``. The bench never
needs to know when a lane's write side left reset. It only needs ``G0``, the
cycle in which ``TIME`` is 0. After each ``rst_smp_n`` the bench reads ``TIME``,
which bounds ``G0`` to the cycles between the acceptance of that read and the end
of its data phase. At the first detection it models the search for every ``G0``
in that window and keeps the one that reproduces NOISE, PEAK, PEAK_ENERGY,
PEAK_LEFT and PEAK_RIGHT exactly. With noise on every sample only one value fits.
From then on ``G0`` is fixed, and every later search, tracking update and
latency of the run is checked against it with no freedom left.

Runs that need a peak at a given hypothesis start the search, read SEARCH_T0
while it runs, and only then switch on a pulse train placed for that search.
The first slots of such a search see noise alone, which the model includes.

The clocks are clk_smp at 0.833 ns, hclk at 5 ns and eight ADC clocks at the
clk_smp period. ``workload`` and ``ebuf`` give each lane its own ADC phase.
The other runs put lanes 0 to 3 at 230 ps and lanes 4 to 7 at 560 ps after the
clk_smp edge, because each distinct phase costs Verilator a time step in every
cycle and the runs must stay within 40 seconds together. ``scan_clk`` is not
toggled.

Reference model
---------------

The model follows the specification's formulas and is tested alone by
``+test=model``, which is not one of the sign-off runs:

- a planted pulse train at phase 5, offset 20 of an ``S = 64`` search peaks
  there with exactly 64·N·Σ(|a_I| + |a_Q|), each neighbour has half of it and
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
``floor(sum / M)``, both thresholds, the peak with the lowest index on a tie,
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
       ``G0 + T0 + SEARCH_CYCLES + 2·READOUT_CYCLES``.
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
       result after STOP. Prints the figures below.
   * - ``track_late``
     - ``S = 16``, ``N = 2``, shift 0, KP = KI = 255, the pulse drifting 0.2
       samples later every symbol. 40 updates.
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
       read 0, and NOISE shows that they stayed out of the mean.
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
       among them), end with ERROR. All registers return to their reset
       values, no search starts again, ``irq`` is 0, and an ``S = 16`` search
       after it matches the model.
   * - ``reset_ahb``
     - ``hresetn`` asserted during an ``S = 16`` search while an IRQ_ENABLE
       write waits, with a STOP write offered while it is active, then released
       with a LOSS_LEVEL write in the same hclk cycle.
     - The write in the first cycle is accepted and reads back. The offered STOP
       is not taken, the search ends as started (same SEARCH_T0, detection
       against the model), CONFIG and the code are kept, and IRQ_ENABLE holds
       the old or the new value.
   * - ``ahb``
     - Register accesses while idle, an ``S = 4`` search without a pulse, a
       short search that fixes ``G0`` and two ``S = 64`` searches.
     - Reset values, read and write of every RW register, refused writes to RO
       registers, byte and halfword sizes, unaligned addresses, 0x1860 to
       0x1FFF, writes to both memory windows, IDLE, BUSY and unselected
       transfers with no wait state and no effect, pipelined transfers, START
       with STOP, TIME counting, DONE and its W1C, idle-only writes refused
       during a search, THRESH taking effect during a search, ``irq`` masked by
       IRQ_ENABLE, a profile read during the readout that ends after the
       detection with the new value, and a snapshot read right after it that
       returns the new snapshot word.
   * - ``ebuf``
     - Lanes at eight phases 104 ps apart (52 to 780 ps), then after a reset at
       1 to 625 ps and 832 ps. One missing edge on lane 2, one extra edge on
       lane 5, then lane 6 one sample late with ALIGN set on the others.
     - No buffer error at either set of phases and a search checked against
       the model after each. Each slip sets the lane's EBUF_ERROR bit, the
       EBUF_ERROR interrupt and ``irq``, and W1C clears them. The restarted
       lane matches the model again. With ALIGN, the snapshot words of lanes
       5 to 7 match.
   * - ``loss``
     - ``S = 16`` with TRACK_EN and AUTO_RESTART, LOSS_LEVEL 1500, LOSS_COUNT
       3. Four tracked symbols, then no pulses, then the pulses back.
     - Losses counted from ``toa_energy``: after the third, no more tracking
       updates, LOST and ``irq`` raised, STATE is search, and the new search
       detects against the model.
   * - ``slot4``
     - ``S = 4``, ``N = 4`` with tracking while the profile and snapshot are
       read, then ``HALF_M1 = 0`` and an ``S = 6`` search.
     - Profile and all 512 snapshot words (the taps wrap over ``M = 62``),
       tracking sums at ``S = 4``, ``HALF_M1 = 0`` taken as ``S = 4``, and
       the ``S = 6`` profile, whose last readout word carries one hypothesis.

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
     - ``ebuf``: sixteen phases with no error, one missing and one extra edge.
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
     - ``workload``, ``track_late``, ``track_early``, ``slot4``, ``loss``.

Limits
------

- Random synchronizer resolution is not modelled. In a zero-delay simulation an
  ADC edge is never inside a synchronizer's window, so the cases in which a lane
  comes out a cycle early or late are not reached.
- The outcome of an access in the first hclk cycle after ``rst_smp_n`` rises is
  not given by the specification. The bench accepts ERROR or OKAY, and checks
  that an ERROR write changed nothing and an OKAY write took effect.
- The same-cycle meetings of a W1C write with a new interrupt or buffer error
  cannot be timed from the ports and are not tested.
- Tracking symbols in which a carry moves a window's start back behind the
  current cycle are compared to within one sample of the model only.
- ``LOSS_COUNT = 0`` and ``WINDOW_M2 = 3`` are not exercised.
- The two-pass model of 8 hypotheses per cycle has not yet met an RTL built
  that way, since ``HYP_PER_CYCLE`` is 16.
- Scan is not exercised by this bench.
