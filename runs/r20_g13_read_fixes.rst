r20: G13 after the read of its first pass
=========================================

The first full pass of G13 (runs r18 and r19) signed off both levels but
left three weak spots in how the layout decides. The lane clock pins' leaf
buffers were chosen by their spread at SS alone, placement timed the ADC
inputs against clocks that reached the lanes 132 ps early, and the routed
round's hold margin was taken from H8's top. Each is now fixed at its cause
(commit 5649d47), and this run rebuilt G13 on that commit in the working tree
with ``make g13-final-top THREADS=4``. The lane's databases, views and GDS came
out byte for byte as in run r18, since nothing in its stages changed but the
margin's comment, so only the top is new.

Lane clock pins over three corners
----------------------------------

The routed round now has a step of its own ahead of the setup step. It reads
the routed parasitics once for each of SS, TT and FF in one session, which
gives the lane pins exactly the arrivals of three single-corner sessions
(checked on run r19's top: 224.0, 165.0 and 132.2 ps at ``u_lane2/clk_smp``
either way). A pin more than 5 ps ahead of the latest at any corner tries
each buffer of the list, and the one that leaves the largest spread over the
three corners smallest is kept:

::

  hold: lane clock pins spread before: 12.8 ps at SS, 12.5 ps at TT, 12.8 ps at FF
  hold: u_lane6/clk_smp up to 12.8 ps ahead of the latest lane pin, driver BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L, largest spread now 8.7 ps
  hold: lane clock pins spread after: 8.6 ps at SS, 7.6 ps at TT, 8.7 ps at FF
  hold: lane clock pins spread routed again: 8.6 ps at SS, 7.1 ps at TT, 8.1 ps at FF

Lanes 1 to 5 and 7 were 5.5 to 8.6 ps ahead at some corner, and no buffer of
the list made the largest spread smaller, so they kept theirs. The clock report
(``make g13-report-clocks-top-all``) reads the same spread:

.. list-table::
   :header-rows: 1

   * - Spread of the lane clock pins (ps, at most 15)
     - SS
     - TT
     - FF
   * - Run r18 (no step)
     - 11.9
     - 13.9
     - 15.9
   * - Run r19 (chosen at SS)
     - 6.2
     - 9.4
     - 12.1
   * - Run r20, before the step
     - 12.8
     - 12.5
     - 12.8
   * - Run r20, after it
     - 8.6
     - 7.1
     - 8.1

ADC inputs at placement
-----------------------

Before the trees, the timer puts an ideal clock at a lane's ``clk_adc`` pin
its view's insertion early (-132.3 ps at SS), as if the top's tree were to
balance the lane's registers against the top's own. The ADC clocks have no
other sinks, so the tree only buffers each from its port to its lane (22.0 to
26.4 ps in run r19). G13's placement now reads the constraints and then gives
each of the eight pins the latency that puts its clock at 20 ps in its setup
checks, and checks that it does:

::

  place: u_lane0/clk_adc ideal arrival -132.3:7.8 ps, latency 152.3 ps, capture clock in setup -132.3 ps before and 20.0 ps after

The clock tree stage reads the constraints afresh, so the latency is gone from
there on. The release stages and H8's are unchanged. With the latency halved
on purpose, the stage stops:

::

  Error: pt_bad.tcl, 64 place: u_lane0/clk_adc is captured at -56.170 ps in setup, not at 20 ps

.. list-table::
   :header-rows: 1

   * - ADC inputs, worst setup at SS (ps)
     - Placed
     - Clock tree
     - Routed
   * - Run r19
     - -93.3
     - +54.6
     - +44.3
   * - Run r20
     - +58.0 to +58.1
     - +55.7 to +58.0
     - +38.0 to +44.6

The placed figure is now 13.4 to 20.0 ps above the routed one, within the
38.5 ps (5% of the period) that the issue allows. Placement no longer upsizes
the ADC input buffers for a miss that the tree would have cured.

The hold margin from G13's own levels
-------------------------------------

The round's check now writes every endpoint's hold slack. On run r19's routed
levels at FF it was compared endpoint by endpoint with the sign-off's own
timing of the same levels (``timing/<mode>/FF`` of the sign-off run). The
counts agree (15,770 and 10,998 endpoints at the top, 5,544 and 4,012 in the
lane). Far from zero the two readings can differ by up to 14 ps, but near it
they are close:

.. list-table::
   :header-rows: 1

   * - Most the layout tool reads above the sign-off (ps)
     - below 10 ps
     - below 15 ps
     - below 20 ps
   * - Top, run r19, func and shift
     - 0.43
     - 1.30
     - 5.54
   * - Lane, run r18, func and shift
     - 0.53
     - 1.20
     - 2.28
   * - Top, run r20, func and shift
     - none below 10
     - 2.12
     - 3.43

The round now repairs the top to 6 ps and the lane to 3 ps, the whole ps at
or above each level's largest difference below 20 ps. At 6 ps the layout tool
also pads 519 endpoints at the top that meet hold narrowly (RSZ-9495), so the
round added 260 hold cells in functional mode and 259 in shift mode, against
105 in run r19. The hold-cell share is 7.23% of the top's cell area, under the
limit of 10% and the goal of 8%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Top (ps)
     - Run r19
     - Run r20
   * - Setup at SS, layout tool after the round
     - +8.4
     - +2.3
   * - Setup, sign-off (``--only slack,clocks,electrical``)
     - +35.1
     - +38.5
   * - Hold, sign-off
     - +9.2
     - +9.9
   * - Flat timing, func SS setup / FF hold
     - +8.3 / +9.3
     - +1.7 / +9.6
   * - ``clk_smp`` to the latest lane pin at SS (at most 280)
     - 267.0
     - 270.9
   * - Capture lead at SS (20 to 60)
     - 27.1 to 40.4
     - 27.2 to 39.6

The sign-off's quick run passed all three groups (39 slack items, 16 clock
items, 13 electrical items). The tightest own figure is flat setup at SS,
+1.66 ps at ``scan_out[0]`` in functional mode, from the lockup latch that
ends the top's first chain. The sign-off reads the same port at +40.8 ps. Both
count the port's delay from a ``clk_smp`` register at the tree's mean arrival,
but they pick different registers on this layout: flat timing
``u_clocks/time_low[3]`` (its reference file), the sign-off
``u_clocks/time_high[4]`` (its effective constraints). The choice of
reference register thus moves this port by 39 ps. This is listed as a weakness
of the flat check's port delays, not mended here. The round's setup step found
nothing to repair, as its margin is 0.

A whole sign-off of this build was not run. Run r21, from a clean checkout,
is the one that counts.
