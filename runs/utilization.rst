Utilization and phase-serial edge selection
===========================================

After the carry-over of sent edges the lane synthesized at 402,332 um2 in an
outline sized for 323,281, and the flow settings' limit of 62% was missed
at every level: the lane filled 71.2% of its core at placement, and all
levels with the SRAMs filled 63.6% of the top's core at placement and
65.01% after routing (build I9). The area ledger of I7 showed that the lane
was over the limit before any repair, so no setting of the later stages
could bring it back.

Edge selection did the same work three times side by side, once per phase,
and the latency limit of 50 cycles still left 8. Synthesis of edge
selection alone, at the lane's clock without port budgets, gave 126,381 um2
with 1,166 registers, and the same module cut to one phase 43,439 um2 with
404 registers. Synthesis of the whole lane at clock periods of 12 and 15 ns
gave 350,948 and 323,582 um2, so easing the timing alone could not have
found the area either.

Change
------

Commit c8d9cdd runs the three phases through one datapath in turn, two
cycles each (specification, section Phase-serial edge selection). Each
phase keeps its own carry-over state and output registers, and each edge's
multiplier takes the low half of the reciprocal in a phase's first cycle
and the high half in its second, so three multipliers serve where nine did.
The latency goes from 42 to 46 cycles and the shortest strobe spacing from
30 to 34. The testbench's timing figures follow the specification (latency,
spacing cases, the carry corners' spacings and freeze windows, and the
reset cases over edge selection's cycles), and all 16 runs pass on the new
RTL.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells
     - Registers
     - Synthesis (um2)
     - Placed
     - Routed
   * - I9 (61f1ab7)
     - 51,399
     - 3,445
     - 402,332
     - 71.2%
     - 74.5%
   * - I13 (phase-serial)
     - 37,952
     - 2,869
     - 294,810
     - 54.1%
     - 57.7%

Antenna at the lane pins
------------------------

The first build of the new RTL (I10) routed the top with three antenna
misses at lane input pins, ratios of 590 to 608 against 400 on met3::

    Net: net5919
      Pin:   u_lane2/amplitude[13] (mp3c_lane)
        Layer: met3
          Partial area ratio:  589.88
          Required ratio:  400.00 (Side area) (VIOLATED)

The lane's LEF carried up to 394 um2 of met3 side area behind an input pin,
because the placer had left port buffers up to 65 um from their pins, and
the top's router reached the pin through a met4 jumper, which cut the pin's
met3 off from the diode. Lane placement now moves each input's first cell
to its pin and keeps the pin's net from later repairs (commit 0c6fa75,
builds I11 and I12: repair had rebuffered 31 pin nets with a new inverter
250 um in). The largest met3 side area behind a lane input is now 90 um2,
and the top routes with no antenna miss.

Sign-off of the lane (run L13) then found one internal net of the lane over
its ratio, which the router's check passes::

    fail nets: 1 nets break an antenna rule: _21624_ on met4 at _57559_/B_N
    (ratio 2982.22, at most 2952.08)

The router's checker reads 670 for the same net: sign-off takes the gate
area of the B_N pin of ``nor2b_1`` 4.45 times smaller. The final stage
now adds two diodes at the gate of each net in ``flow/eco/mp3c_lane_diodes.tcl``
and routes them, and sign-off's antenna check passes on the result.

Repair on the extracted routes
------------------------------

On build I12 the top's setup fell from +0.654 ns to +0.112 ns in the
route stage's first round on the extracted routes. With the 15% slew
margin of the estimates, that round found 61 slews to repair where 18 pins
were over the limit, and buffered 114 nets with chains of ``buf_2`` and
``buf_4``. One of them (``u_obs_in.sample[157]`` to
``u_interp.lane_angle[61]``) lost 2.13 ns against its global-route slack,
and no setup repair followed, since the slack stayed positive. The rounds on
the extracted routes now repair slew to a 5% margin, which covers the
difference from sign-off's extraction, and repair setup whenever the limit
repair leaves it under the routed margin. Trial T12 on I12's database and
build I13 keep +0.652 ns.

Sign-off
--------

The lane passes ``signoff run --release`` on I13 (run L14, 28 checks,
setup +1.03 ns, hold +0.127 ns, 9.31 mW). The top's first run on I13
(S-T16) passed 30 checks and failed electrical on one SRAM pin::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst
    u_tables.u_sram0.u_macro/dout0[20] 28.84 fF (at most 27.56)

The flow's extraction reads the same net at 27.0 fF. With the 15% slew
margin of I12 the rounds on the extracted routes had buffered such nets
along with the rest; with 5% they did not. The rounds on the extracted
routes now keep 10% of each capacitance limit in hand as well (build I14).
On I14 the top passes ``signoff run --release`` (run S-T17, 31 checks)
with setup +0.869 ns, hold +0.041 ns, 177.54 mW and IR drop 0.356%, and
the testbench catches 27 of 30 mutants and 18 of 20 in control logic.
A pin within that margin is repaired only when a round runs for a pin over
a limit or for setup, as on I13 and I14, where the first round always had
pins over.

Results of build I14
--------------------

Build I14 (commit ccd56c4) redid both levels with the capacitance margin.
The lane's final DEF and GDS are I13's byte for byte, and the top's setup
is +0.653 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - I9
     - I14
   * - Lane placed utilization
     - 62%
     - 71.2%
     - 54.1%
   * - Top placed utilization, all levels and SRAMs
     - 62%
     - 63.6%
     - 58.7%
   * - Flat utilization after routing
     - 62%
     - 65.01%
     - 60.19%
   * - Flat spread of ``clk``, ss and ff
     - 0.300 ns
     - 0.231, 0.153 ns
     - 0.272, 0.154 ns
   * - Flat timing, setup and hold
     - 0
     - +0.414, +0.090 ns
     - +0.653, +0.088 ns
   * - Lane, global route against extraction
     - 290 ps
     - 0.191 ns
     - 0.195 ns, none over
   * - Top, global route against extraction
     - 290 ps
     - 0.279 ns, none over
     - 0.441 ns, 37 over
   * - Stage losses, placement to tree and tree to global route
     - settings' margins
     - within
     - within at both levels

.. image:: congestion_i14.png

I14, overflow of the route stage's last global route over the SRAMs and
lanes, on the scale of :doc:`correlation` (``make congestion-map``: 7
gcells over their adjusted capacity by 7 tracks, beside the lanes' west
pins; 232 gcells by 243 tracks on I9; the detailed route ends with no
violation).

The top's correlation misses
----------------------------

The 37 endpoints over the bound on I14 (36 on I13) all read better after extraction than on
the global routes (``u_interp.normalized``, ``u_interp.lane_angle``,
``u_tables.port0_write_data``, by 0.29 to 0.44 ns). A run of the route
stage on I12's database that wrote the endpoint slacks at three points
(D1) shows where they come from:

.. list-table::
   :header-rows: 1

   * - Point in the route stage
     - Over 290 ps
     - Mean, global route less extraction
   * - after detailed routing
     - 1
     - -0.067 ns
   * - after the leaf balance on the extracted routes
     - 40
     - -0.168 ns
   * - after the repair rounds
     - 41
     - -0.164 ns

The global route's estimate matches extraction. The leaf balance of the
route stage moves the clock leaves after the global route's tables are
taken: the global-route stage leaves its leaves between 5.829 and 6.036 ns
on its estimate, extraction reads every leaf 0.135 ns earlier (standard
deviation 0.039 ns), and the route stage then aims again at the 0.9
quantile of the extracted leaves and moves 294 of 471 of them by up to
0.2 ns. The spread of the leaves hardly changes (0.281 ns before, 0.265 ns
before its last round), so the balance reorders the leaves more than it
tightens them.

Trial T13 ran I12's route stage again without the leaf balance. It leaves
20 endpoints over the bound with a mean gap of -0.176 ns, and the top's
hold at the fast corner falls from +0.062 to +0.033 ns, so the balance of
the tree's units on the extracted routes moves them as well, and taking the
leaf balance out does not close the check. It was not kept. The miss stays
open in ``signoff/pending``. A fix would balance the clock on the global
routes to what extraction will read (every leaf about 0.135 ns earlier, with
little spread) before the tables are taken, so that the route stage's
balance has little left to move.

Continuous integration
----------------------

CI (``.ci/run``) on a clean clone of commit 55582c9 with an empty home
folder passed in 25 minutes on this machine, with the hand-off running
beside it for part of the time, and rebuilt both final DEFs byte for byte
as I14's. Later commits change documents only.
