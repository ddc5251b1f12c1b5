Release notes
=============

After release 1.3
-----------------

The route stage can balance the top's clock once more on its own global
routes before its table of the worst endpoints, write the clock that the
table sees, and bring each unit and leaf back to it on the extracted
routes (commit 168be1b, ``route_balance_to_grt`` in the top's settings).
Build I15 with it on: the top's correlation gap 0.560 ns with 1 of 200
endpoints over (I14: 0.441 ns, 37 over), flat spread 0.265 ns at ss, setup
+0.723 ns and hold +0.053 ns in the flow; the lane, unchanged, passes the
release bars again (run L15). The top's release run S-T19 fails drc on one
met3 hole under 0.2 um2 (m3.7), so the setting is off (commit 6c5d1e1),
the settings build I14, and release 1.3 stands (runs/correlation.rst).

The kit's technology LEF gives met3 and met4 no minimum hole area, though
the kit's sign-off deck asks for 0.2 um2 (m3.7, m4.7); the run-time copy
that the set-up writes now adds it, so the detailed router sees such a
hole (commit a1c9619), and ``route_balance_to_grt`` is on again (commit
97cc438). On build I16 the top's release run S-T21 passes drc and fails
electrical on one net, read at 0.754 ns of slew at ss by sign-off's
extraction (8.7% more wire capacitance than the flow's) against 0.75. The
final stage now sizes cells up from a list in ``flow/eco`` by ECO on the
routed database (commit 8453489); build I17 sizes that net's driver up.
On I17 the lane passes the release bars (run L16, its layout I13's) and
the top too (run S-T23): setup +0.901 ns, hold +0.027 ns, 178.04 mW.
The top's correlation gap is 0.562 ns with 14 of 200 endpoints over (I14:
0.441 ns, 37 over), the flat spread of ``clk`` 0.281 ns at ss, and flat
utilization 60.20%. The hold slack at sign-off is 0.014 ns below I14's.
CI on a clean clone of commit 430ad5d rebuilt I17's final DEFs byte for
byte, and ``make handoff`` on I17 passes its views check at all three
corners and writes the 24 files with the manifest.

Commit 23092b1 mends four defects of the RTL (review rows K15 to K20).
A carried slot is lowered to the next non-empty slot's start or to H_x,
so every phase's edges leave in edge order; the carry-over test counts
turns of the phase angle, so d is exact, and holds from -(T_x + n) to
n_x, the range that a forward-moving angle meets with any table that
keeps the rules; a table access taken by the control port survives either
reset and both; and table transfers are not taken while the core domain
is in reset. The bench runs ``order`` and ``reset_tables`` hold the cases.
The latency stays 46 cycles and the shortest spacing 34; the lane
synthesizes at 38,722 cells (+770) and the top at 24,987 (+443). Build
I18 is a new layout at both levels and needs no ECO; the ECO lists of
I17 lie in ``flow/eco/i17``. ``make signoff`` and ``make release`` now run
the project's own checks after the sign-off command and fail when one of
them fails. On I18 the sign-off command passes the release bars at both
levels, and ``make release`` fails on the correlation check alone, so the
block is not signed off (runs L19, S-T26). CI on a clean clone of commit
8fd01c6 rebuilt I18's final DEFs byte for byte, and ``make handoff`` on I18
passes its views check at all three corners.

Commit 5679c53 mends three defects of the RTL (review rows K21 to K24).
Carry-over holds while the new list starts at most 2n + n_x edges before
j0, so edges that the angle passes in one sample, or that a step of the
modulation index moves behind it, are switched at once instead of never;
the core reset passes two more core registers after its synchronizer,
so the control port knows at each edge whether the core domain is in
reset at the next two core edges; the slave then takes no table transfer at an edge at which the core domain
is in reset, and serves register transfers through a core reset whatever
the hand-over holds, the first one clearing it. The latency stays 46
cycles and the shortest spacing 34; the lane synthesizes at 37,023 cells
and the top at 24,866. Build I20 is a new layout at both levels and needs
no ECO. On I20 ``make release`` passes: the sign-off command with the
release bars at both levels (runs L21 and S-T28) and every project check,
the top's global-route against extracted slack at 0.200 ns with none of
200 endpoints over, so the block is signed off and ``signoff/pending`` is
empty.

Known weaknesses after release 1.3, beside those of release 1.3:

- The flat spread of ``clk`` is 0.260 ns at ss on I20, 40 ps inside its
  bound.
- Sign-off's extraction reads one net in a hundred 11 to 14% heavier than
  the flow's, beyond the 5% slew margin of the repair on the extracted
  routes; a net that lands over a limit at sign-off needs an entry in the
  ECO list.
- The top's setup slack at sign-off moves by up to 0.4 ns between
  layouts of nearly the same RTL: +0.901 ns on I17, +0.499 ns on I18 and
  +0.746 ns on I20.
- Which endpoints land over the correlation bound changes from layout to
  layout: observer registers on I16 and I17, four bits of
  ``u_interp.lane_angle`` on I18, none on I20, and a build of a one-line
  change of the control port (I19) had 9 over and a tree-to-global-route
  loss of 1.336 ns, so that change was not kept.
- Where a control reset first clears the slave at the control edge that
  sees the core domain leave reset, a handed table access is issued twice
  on port 0 (same address and data) and the next transfer is taken one
  control cycle later, as the interface states.
- A table read handed to the core domain also survives a control reset:
  it is issued and its response dropped, and while the core domain runs
  transfers wait until then.
- With both resets, an access handed to the core domain is dropped where
  the control reset ends first and the slave takes a register transfer
  before the core reset ends. A power-up leftover leaves the same state
  in the control port, and it must write no word after the first access
  that software makes, so the two cannot be told apart. The dropped
  access is one whose response the control reset abandoned.
- After power-up, where the control reset ends first, a leftover access
  of power-up may still be issued once the core reset ends if software
  makes no access before; it writes one word of unknown address and data
  before the first transfer. The bench's power-up runs at the ports rely
  on the sign-off simulator's random start values with seeds 2, 7 and 10
  to leave an access held, which a change of the RTL or of the simulator
  can move without a failure; ``make check-handover`` sets the hand-over
  itself and watches port 0.
- The core reset now takes four core edges from the pin to the core
  domain, two more than the control reset, so ``clk`` must run for four
  cycles of a reset.
- Lane mutant ``candidate_frozen`` of phase b's lowered slot survives and
  cannot be caught: a lowered slot below F stays at the next slot's
  position whether frozen or not.
- The load enable of a slot's below-range flag in edge selection, stuck at
  1, survives at both levels: at six slots an edge lies well within four
  turns of the phase angle, also in a list that starts 2n + n_x edges
  before j0, so the flag is 0 in both cycles.
- The top's correlation lies within its bound on I20 (0.200 ns), but its
  cause on I18, long repeater chains whose wires the global-route
  estimate reads slower than extraction, is not mended in the flow, and a
  later layout can miss the bound again.

Release 1.3
-----------

Release 1.3 brings utilization within the flow settings' 62% at every
level (review row K13). After the carry-over the lane synthesized at
402,332 um2 in an outline sized for 323,281, and the lane filled 71.2% of
its core at placement, all levels 63.6% of the top's core at placement and
65.01% after routing. Edge selection now runs the three phases through one
datapath in turn, two cycles each (specification, section Phase-serial
edge selection), so three multipliers serve where nine did and the lane
synthesizes at 294,810 um2. This costs four cycles: the latency goes from
42 to 46 cycles, and the shortest strobe spacing from 30 to 34, so an
observer must keep strobes at least 34 cycles apart. The testbench's
timing cases follow the specification.

Three flow changes came with the new layout. Lane placement moves each
input's first cell to its pin and keeps the pin's net from later repairs,
which cleared three antenna misses at lane pins in the top. The final stage
adds diodes by ECO to the nets listed in ``flow/eco`` (one lane net that
sign-off's antenna check failed and the router's passed). Repair on the
extracted routes keeps a 5% slew margin and repairs setup after it, where
a 15% margin had cost the top 0.54 ns of setup, and keeps 10% of each
capacitance limit, since sign-off read one SRAM output 6.8% above the
flow's extraction (run S-T16 failed electrical on it).

Build I14 (commit ccd56c4) redid both levels at ``FLOW_THREADS=8``; the
lane's layout is I13's byte for byte. The release bars pass on it: the
lane in run L14 (on I13), the top in run S-T17.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off, release bars
     - SIGNOFF PASS at both levels
     - lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 31 checks
     - L14, S-T17
   * - Core clock, top
     - 9.766 ns at ss
     - setup +0.869 ns, hold +0.041 ns
     - S-T17
   * - Core clock, lane
     - 9.766 ns at ss
     - setup +1.03 ns, hold +0.127 ns
     - L14
   * - Latency, sample period
     - 50 cycles, 64 cycles
     - 46, 64
     - S-T17 (bench)
   * - Utilization, placed
     - 62%
     - lane 54.1%, top with all levels 58.7%
     - I14
   * - Utilization after routing, all levels
     - 62%
     - 60.19%
     - I14
   * - Static IR drop
     - 2% top, 1% lane
     - top 0.356%, lane 0.012%
     - S-T17, L14
   * - Power, workload
     -
     - 177.54 mW (SRAMs and lanes estimated)
     - S-T17
   * - Global route against extraction, 200 worst endpoints
     - 290 ps
     - lane 0.195 ns, none over; top 0.441 ns, 37 over
     - I14
   * - Slack lost by stage, 200 worst endpoints
     - settings' margins
     - within them at both levels
     - I14
   * - Clock spread of ``clk`` across the levels
     - 0.300 ns
     - 0.272 ns at ss, 0.154 ns at ff
     - I14
   * - Mutants caught
     - 85% all, 70% control
     - lane 28 of 30 and 17 of 20; top 27 of 30, 18 of 20
     - L14, S-T17

Open item of release 1.3, in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Global route against extraction at the top
     - 0.441 ns, 37 of 200 endpoints over 290 ps, all reading better
       after extraction
     - the route stage's clock balance on the extracted routes moves 294
       of 471 leaves by up to 0.2 ns after the global-route tables are
       taken (run D1); without the leaf balance 20 stay over (trial T13)

Known weaknesses of release 1.3:

- The flat spread of ``clk`` is 0.272 ns at ss, 28 ps inside its bound.
- A pin within the 10% capacitance margin is repaired on the extracted
  routes only when a round runs for another reason (a pin over a limit or
  setup), as it did on I14.
- Two new mutant survivors lie in edge selection, and neither shows at the
  ports at six slots: the inverted entry test of a phase's ``none`` flag at
  the top, and a stuck load enable of slot 1's below-range flag in the
  lane (verification document, section Mutants).
- Sign-off's antenna check and the router's disagree on some gate pins, so
  a net that only sign-off fails is fixed by a listed ECO, not by the
  router's repair.
- With the latency at 46 cycles, the reset value of F (820 units) covers
  the time from instant 0 to a whole list only up to six slots; each slot
  more adds 16 units, so at 12 slots F must be set to at least 912 for the
  PWM timer to take every list whole (at 42 cycles the reset value covered
  up to ten). The testbench at 7 and 9 slots, run once outside the
  repository's flow, matched the model word for word in every run on the
  new RTL; its failures there were the review case R9, which is written
  for six slots and fails on the old RTL too, and timer and directed
  carry cases at F = 820, which pass at 9 slots once F is 900.

The hand-off's views check passes on I14 at all three corners, the least
margin being 19 ps at the fast corner (34 ps at typ, where I9 had 3 ps),
and ``make handoff`` writes all 24 files with the manifest (commit
55582c9). Record the lane's figures before the top's and never run both levels'
sign-off at once.

Release 1.2
-----------

Release 1.2 closes the top's flow checks of the requirements (review row
K12). After the lead limit changed the lane's view, the top placed anew
(build I8), and its global-route slack lay up to 0.931 ns from extracted
slack on its 200 worst endpoints (7 over 290 ps), with one endpoint losing
1.445 ns from placement to the tree against 1.35 ns. Two causes were
found: the global router put spans of the observer bus across the array on
met1 (780 um on one net), which the detailed router laid on met3, so the
estimate read those paths slow; and the tree stage's setup repair left one
inverter 2,027 um beyond its driver and load. The top's flow now holds
every signal net over 800 um to met3 and met4 from the tree stage on, and
moves a repeater that setup repair leaves over 200 um outside the box of
its driver and loads back into it. The RTL, bench, constraints and the
lane's layout are release 1.1's.

Build I9 redid every stage of both levels at ``FLOW_THREADS=8`` (commit
3e6975d); it gave trial T11's final DEFs byte for byte, and the lane's
final DEF is I8's. The release bars pass on it: the lane in run L12, the
top in run S-T14.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off, release bars
     - SIGNOFF PASS at both levels
     - lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 31 checks
     - L12, S-T14
   * - Core clock, top
     - 9.766 ns at ss
     - setup +0.546 ns, hold +0.049 ns
     - S-T14
   * - Core clock, lane
     - 9.766 ns at ss
     - setup +0.909 ns, hold +0.143 ns
     - L12
   * - Latency, sample period
     - 50 cycles, 64 cycles
     - 42, 64
     - S-T14 (bench)
   * - Static IR drop
     - 2% top, 1% lane
     - top 0.361%, lane 0.012%
     - S-T14, L12
   * - Power, workload
     -
     - 189.31 mW (SRAMs and lanes estimated)
     - S-T14
   * - Global route against extraction, 200 worst endpoints
     - 290 ps
     - lane 0.191 ns; top 0.279 ns; none over
     - I9
   * - Slack lost by stage, 200 worst endpoints
     - settings' margins
     - within them at both levels
     - I9
   * - Clock spread of ``clk`` across the levels
     - 0.300 ns
     - 0.231 ns at ss, 0.153 ns at ff
     - I9
   * - Mutants caught
     - 85% all, 70% control
     - lane 27 of 30 and 15 of 20; top 28 of 30 and 17 of 20
     - L12, S-T14

Open items of release 1.2, each in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Placed utilization of the top and the lane, flat utilization
     - 63.6%, 71.2% and 65.01% against the flow settings' 62%
     - as in release 1.0 below: the carry-over's area within the outline
       frozen before it

Known weaknesses of release 1.2:

- The top's worst global-route gap, 0.279 ns at ``u_interp.angles[203]``,
  lies 11 ps inside the bound, and the views check's margin at the typical
  corner is 3 ps (-0.316 ns against -0.318 ns allowed). Both follow the
  layout: a change that places the top anew can move them past their
  bounds, as the lead limit's change did in I8.
- The top's setup and hold at sign-off are 72 ps and 38 ps below release
  1.1's; the worst hold path is the observer input ``obs_data[129]`` at
  the fast corner (+0.049 ns).
- Lane mutant 0 survives (27 of 30 caught). It has been matched in the
  mutated netlist to the remainder of m = 4 by k = 4, which only a phase of
  at most one entry selects, and under the lead limit no list of such a
  phase reaches it, so no bench can catch it (run record Carry-over of sent
  edges, section Mutants after the lead limit).

The hand-off's views check passes on I9 at all three corners, and ``make
handoff`` writes all 24 files with the manifest (commit ddeb9ab). As
before, record the lane's figures before the top's and never run both
levels at once.

Release 1.1
-----------

Release 1.1 adds the lead limit of carry-over (review row K9). With a
freeze window wider than the sample period, or a solver that pulls edges
below F + D for two samples, the PWM timer could take whole lists ahead of
a phase angle that passed none of their edges. A later sample then found d
out of range, started its list at j0 again and switched taken edges a
second time (21 lists, 42 edges switched twice and 36 dropped in the bench
run ``wide_freeze``). Each phase now has a lead limit T_x = min(2n_x, 2n):
a list holds no edge at or past j0 + T_x, and carry-over holds for d from
-T_x to n_x, so the next sample always carries over. The specification,
the reference model, edge selection and the testbench follow the rule, and
``wide_freeze`` runs in both bench lists. The latency stays at 42 cycles.
The flow is release 1.0's.

Build I8 redid every stage of both levels at ``FLOW_THREADS=8`` (commit
c9067bb), and a clean clone rebuilt both final DEFs byte for byte. The
release bars pass on it: the lane in run L10, the top in run S-T12.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off, release bars
     - SIGNOFF PASS at both levels
     - lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 31 checks
     - L10, S-T12
   * - Core clock, top
     - 9.766 ns at ss
     - setup +0.618 ns, hold +0.087 ns
     - S-T12
   * - Core clock, lane
     - 9.766 ns at ss
     - setup +0.909 ns, hold +0.143 ns
     - L10
   * - Latency, sample period
     - 50 cycles, 64 cycles
     - 42, 64
     - S-T12 (bench)
   * - Static IR drop
     - 2% top, 1% lane
     - top 0.361%, lane 0.012%
     - S-T12, L10
   * - Power, workload
     -
     - 189.42 mW (SRAMs and lanes estimated)
     - S-T12
   * - Global route against extraction, 200 worst endpoints
     - 290 ps
     - lane 0.191 ns; top 0.931 ns, 7 endpoints over
     - I8
   * - Slack lost by stage, 200 worst endpoints
     - settings' margins
     - lane within; top 1.445 ns from placement to the tree at one
       endpoint, against 1.35 ns
     - I8
   * - Clock spread of ``clk`` across the levels
     - 0.300 ns
     - 0.216 ns at ss, 0.171 ns at ff
     - I8
   * - Mutants caught
     - 85% all, 70% control
     - lane 27 of 30 and 15 of 20; top 28 of 30 and 17 of 20
     - L10, S-T12

Open items of release 1.1, each in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Correlation of the top (``correlation``, review row K12)
     - global-route slack up to 0.931 ns from extracted slack, 7 of the
       200 worst endpoints over 290 ps
     - The lane's new view placed the top anew. The tree stage's setup
       repair left the branch of ``u_obs_in.sample[176]`` to
       ``u_interp.local_fraction[0]`` running 2,041 um out and back, and
       the estimate reads that span's repeaters 0.93 ns slow. Moving such
       repeaters back (trial T10) left 20 readback endpoints over instead
       and was not kept. Release 1.0's layout met the bound.
   * - Stage margin of the top (``stage_margins``)
     - 1.445 ns lost from placement to the tree at
       ``u_interp.local_fraction[0]``, against 1.35 ns
     - the same branch; the tree itself costs the endpoint 0.14 ns
   * - Placed utilization of the top and the lane, flat utilization
     - 63.6%, 71.2% and 65.14% against the flow settings' 62%
     - as in release 1.0 below
   * - Lane mutant 0 (a weakness of the bench, not listed in
       ``signoff/pending`` since the mutant check passes)
     - survives the bench of bca6b1b (run L11), 27 of 30 caught
     - It changes the place of an edge four or more past the last entry
       ahead in the quarter, on one multiplexer of the remainder chain
       that no case reaches. The two-entry case of bca6b1b catches the
       same change at m = 4 with two entries, but not this one.

The hand-off views check passes on I8 at all three corners (slow -0.539 ns
against -0.571 ns allowed), so ``make handoff`` writes the whole hand-off
with its manifest. Its margin follows the layout: I7's missed by 0.029 ns.

After a change that moves the recorded figures, ``make release`` fails
``record``. Write the figures first in runs of their own, the lane before
the top (``signoff run signoff/NAME.toml --only ... --record``), since each
lane counts at the top with the power of its own run, and never run the
two levels at once, since a run empties its folder first.

Release 1.0
-----------

Release 1.0 is the hardened block ``karun_mp3c`` with its four
``mp3c_lane`` solver lanes and twelve SRAMs, on sky130 at 102.4 MHz, and the
flow that builds it. Both levels pass the sign-off command's release bars
from a clean build at ``FLOW_THREADS=8``: runs L8 and S-T10, at commit
8a970b0, judged build I7, which was made from an empty build folder at
commit 52a9420. No input of the layout changed after 62e5b1c, and the
final DEF of each level of I7 is the same, byte for byte, as that of build
I6, on which runs L7 and S-T9 gave SIGNOFF PASS.
The project's own checks that still miss are listed below with their
figures and reasons; none of them is a sign-off check.

The design
~~~~~~~~~~

Every sample from the flux observer, one every 64 core cycles, the block
reads two rows of an optimized pulse pattern from twelve 512x32 SRAMs,
blends them, turns the coming edges of each phase into switching instants,
and lets one solver lane per winding system shift its edges over 12
projected-gradient iterations against the flux error of its system. Edges
that an earlier sample delayed past the next strobe are carried over (review
row S1). The four lanes send their edges to the PWM timer in time order, 42
core cycles after the sample strobe. The Specification document gives the
function, the Interface document the ports and registers, and the
Integration document what the chip top must give the block.

Measured figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off, release bars
     - SIGNOFF PASS at both levels
     - lane SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 31 checks
     - L8, S-T10
   * - Core clock, top
     - 9.766 ns at ss
     - setup +0.553 ns, hold +0.106 ns
     - S-T10
   * - Core clock, lane
     - 9.766 ns at ss
     - setup +0.961 ns, hold +0.138 ns
     - L8
   * - Sample period
     - 64 cycles
     - 64
     - S-T10 (bench)
   * - Latency, strobe to first edge
     - 50 cycles
     - 42
     - S-T10 (bench)
   * - Die area
     - 9,038,670 um2
     - 9,038,670 um2, 3,797.76 by 2,380.00 um
     - S-T10
   * - Static IR drop
     - 2% top, 1% lane
     - top 0.363%, lane 0.012%
     - S-T10, L8
   * - Power, workload
     -
     - 192.49 mW (SRAMs and lanes estimated)
     - S-T10
   * - Global route against extraction, 200 worst endpoints
     - 290 ps
     - lane 0.191 ns, top 0.222 ns
     - I6, I7
   * - Clock spread of ``clk`` across the levels
     - 0.300 ns
     - 0.237 ns at ss, 0.129 ns at ff
     - I6, I7
   * - Mutants caught
     - 85% all, 70% control
     - lane 28 of 30 and 15 of 20; top 27 of 30 and 16 of 20
     - L8, S-T10

The runs table (runs/README.rst) and the closure record give the runs behind
these figures, and the README keeps the whole table of targets.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Placed utilization of the top (``karun_mp3c_placed_utilization``)
     - 63.5% against the flow settings' 62%
     - The carry-over of sent edges (review row S1) took each lane from
       323,281 to 382,811 um2 at synthesis, after the outline was frozen.
       The layout routes with no violation and signs off.
   * - Placed utilization of the lane (``mp3c_lane_placed_utilization``)
     - 70.8% against 62%
     - as above; the lane's outline was sized for 323,281 um2 of cells
   * - Flat utilization (``flat_utilization``)
     - 65.38% against 62%
     - as above, with the top's clock balance and hold cells
   * - Carry-over with a freeze window wider than the sample period
       (``carryover_wide_freeze``, review row K9)
     - 21 lists restarted, 42 edges switched twice and 36 dropped in
       ``make check-wide-freeze``
     - The specification's carry-over rule reaches back at most n_x edges,
       and a freeze window wider than the sample period lets the timer hold
       two lists ahead. The run's control part, at the reset value of 820
       units, passes. Software that widens the freeze window past the
       sample period meets this case.
   * - Hand-off views at the slow corner (``handoff_views``)
     - the model reads ``s_axi_rvalid`` 0.672 ns worse than the layout,
       against 0.643 ns allowed (1 of 902 port checks)
     - 0.626 ns is common clock path that a timing model can't credit and
       0.046 ns is the model writer's linear reading between load points.
       The model errs on the side of safety. ``make handoff`` stops at the
       check, so the hand-off has no manifest.

Known weaknesses
~~~~~~~~~~~~~~~~

- The correlation gap of the top stands 0.07 ns inside its bound and moves
  with the global-route result: trials T4 to T9 missed it by 1 to 16
  endpoints.
- The correlation check orders its tables by file time, so a partial
  rebuild that leaves an unchanged final table fails it until that stage
  is run again.
- Repairs at the global-route stage can take up to about 1.3 ns of slack
  within the stage, on an estimate that reads long data wires pessimistic.
- Mutants: the lane's bench catches 28 of 30 and 15 of 20 control
  mutants, the top's 27 of 30 and 16 of 20; the Verification document
  says what each survivor changes.

Limits found misstated
~~~~~~~~~~~~~~~~~~~~~~

The limits are kept as they stand.

- The plan's "about 90,000 cells" and the lane's planned size do not hold
  for the specified function: the levels synthesize to 219,928 cells
  (4 x 48,975 + 24,028).
- The 4 mW a SRAM of the power limits is counted on top of the SRAM
  Liberty's own power, so the macro power reads 155.3 mW, not 48 mW.
- The outline was frozen before the carry-over (review row S1); at the
  lanes' new size it cannot hold the flow's 62% utilization.

How to rebuild
~~~~~~~~~~~~~~

From a clean checkout with ``build/`` empty or absent::

    make gds views FLOW_THREADS=8    # both levels, synthesis to GDS
    make release FLOW_THREADS=8      # the release bars, lane then top, then the project's own checks
    make handoff FLOW_THREADS=8      # the block's hand-off, see Hand-off

Layouts repeat exactly at one thread count; I6 and I7 were built at 8, as
CI builds. The Flow hand-off document is the guide for the chip's next
blocks.
