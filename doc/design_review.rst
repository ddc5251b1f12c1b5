Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it. Each row gives the failing case, its severity, the fix now in
:doc:`specification` or the reason for none, and the test or run that covers
it. Rows R1 to R10, D1 and D2 come from the first review, S1 to S4 from the
second, and P1 onwards were found while the specification was written.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A phase-a pulse rises at 20,000 and falls at 36,400 with e_a = 24,000
       and a step of 1/4. Bounded by each other's old positions, the two
       edges cross in iteration 2 and swap back and forth, leaving the
       phase at +1.
     - high
     - Neighbours are bounded by the midpoint of their previous positions,
       and equal instants leave in slot order. Both edges meet and stay.
     - bench run ``review``; order assertion in ``mp3c_solver`` after every
       iteration
   * - R2
     - A reset that falls just before the edge that loads the shadow
       registers, or during a table write, changes some flops and not
       others.
     - high
     - Each domain's synchronizer asserts and releases its reset at that
       domain's edges. Registers take the synchronized reset synchronously.
     - bench runs ``core_reset`` and ``ctl_reset``
   * - R3
     - With port 0 on ``ctl_clk``, a write latched at the edge where the
       strobe reaches the input register overlaps the read of row m.
     - high
     - Both ports run on ``clk``. Reads are at edges 3 and 4, and the table
       port blocks port 0 at those edges, deciding from registers.
     - bench run ``tables`` on both ``ctl_clk`` phases; port assertion in
       ``mp3c_tables``
   * - R4
     - Equal phase lists allow only 6, 9, 12 and 15 slots. A clustered row
       at 331 degrees left 8 of 12 slots empty.
     - high
     - Phase lists differ by at most one (16 is 6+5+5), and each phase's
       highest slot is bounded by its own first edge without a slot.
     - bench run ``review``; lane synthesis at 6 and 16 slots
   * - R5
     - With one sample in flight, at 15 or 16 slots every other strobe was
       dropped.
     - medium
     - A strobe is dropped only when it would reach the solver while the
       previous sample holds it, so the shortest spacing was 25 cycles
       (30 with carry-over, see S1, and 34 since edge selection takes the
       phases in turn).
     - bench runs ``workload`` (64 cycles a sample) and ``early``
   * - R6
     - Solver cycle B as first ordered needs 10.87 ns with derate, setup and
       uncertainty.
     - high
     - Base and bounds move into cycle A, D_x leaves cycle A in carry-save
       form, and the clip decisions are taken beside the adder. Budgets are
       in the specification.
     - placed timing of the lane (runs/)
   * - R7
     - A lane outline at 60% of its synthesized area ends near 76% and does
       not route on met1 to met4.
     - high
     - The lane outline is its synthesized area at about 50%.
     - lane placement and global route (runs/)
   * - R8
     - Both rows in one cycle put about 400 wires through a read channel,
       and the SRAM stack left no height spare.
     - medium
     - Row m moves while row m+1 is read, readback is multiplexed in each
       channel, and channel heights follow their track demand with at least
       50 um spare.
     - top floorplan and global route (runs/)
   * - R9
     - At pulse number 1 a lane needs the first edge plus one turn, and an
       angle difference that wraps puts it on the first edge.
     - medium
     - Edge numbers carry a turn count.
     - bench run ``review`` at pulse number 1
   * - R10
     - An edge at 1,000 units corrected by 300 moves into the timer's frozen
       window.
     - medium
     - Movable slots are bounded below by the freeze window register.
     - bench run ``review``
   * - D1
     - Proposal to couple the phases so that a phase without room is helped
       by the others.
     - medium
     - Declined at first, then taken up after row S4 showed the failing
       case.
     - see S4
   * - D2
     - Proposal to keep 12 slots whatever the cell count.
     - low
     - Declined. ``EDGE_SLOTS`` is set from the first synthesis within its
       range, which sizes the solver's own function.
     - synthesis record (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Sample k delays an edge from 900 to 2500. Sample k+1, 1024 units
       later, starts from the new angle, where the edge's nominal instant is
       -124, so no slot holds it, although the timer takes it from the new
       list at 1476.
     - high
     - Each lane keeps the list it sent last per phase and starts the next
       list at the first edge that the timer has neither switched nor
       frozen, with carried slots at their old positions less D. The
       shortest strobe spacing went from 25 to 30 cycles, so that the old
       list's count of taken edges is known at edge 10 (34 cycles since
       edge selection takes the phases in turn).
     - bench run ``carry`` (the three cases of the example, a long run and
       dense edges through a PWM timer model, corners word by word) and
       the S1 resets of ``core_reset``; runs/carry-over.rst
   * - S2
     - Phase-tagged entries give three per pulse, so pulse numbers 6 to 16
       need 18 to 48 entries and cannot be loaded.
     - high
     - Code bit 3 marks an entry as serving all three phases, each in its
       own quarter wave.
     - bench run ``review`` at pulse number 16
   * - S3
     - Only the lowest slot was bounded by the freeze window, so the slot
       after a frozen edge could be pulled into the window by midpoint
       steps.
     - medium
     - Every movable slot is bounded below by the later of its midpoint and
       the freeze window.
     - bench run ``review``
   * - S4
     - With e_alpha = e and phase a without room, separate phase residuals
       stop when b and c have corrected -e/2 each, leaving 2e/3 of the
       alpha error.
     - high
     - The gradient of phase x is taken from D_x = 2r_x - r_y - r_z (three
       times the projection on the phase axis), so common mode costs
       nothing. The sum goes into cycle A's carry-save tree.
     - bench run ``review``

Found while specifying
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The solver's one set-up cycle must add 3e_x and the nominal sums of
       all slots, a 14-term sum, about 11 ns at the slow corner.
     - medium
     - Set-up takes two cycles, so the latency was 42 cycles, 8 under the
       limit. It is 46 cycles, 4 under, since edge selection takes the
       phases in turn.
     - bench latency figure
   * - P2
     - The flux error needs a sine, an interpolation, the amplitude product
       and the scale product in series, more than the four cycles beside
       edge selection.
     - medium
     - The top scales the amplitude and the estimates while the rows are
       read, so the lane's flux unit ends with the amplitude product.
     - bench runs (every word compared with the model)
   * - P3
     - An idle slave that raises its ready in the cycle of the valid needs a
       path from a 9.8 ns input to a 9.8 ns output in a 19.53 ns cycle,
       -0.07 ns before any logic.
     - high
     - The ready outputs come from registers, one cycle after the slave
       sees the valids. The interface says so.
     - bench AXI assertions, ``test=registers``
   * - P4
     - A clock gate enabled from ``obs_valid`` must settle before the gate's
       own clock, which the tree put 3.4 ns ahead of the port registers;
       the routed top missed by 0.375 ns.
     - medium
     - The input register takes a load enable instead of a clock gate.
     - top routing (runs/)
   * - P5
     - At the smallest accepted slot count, 6, the four lanes and the top
       synthesize to about 196,000 cells against the planned 90,000, and a
       lane to 43,600 against its planned 19,000.
     - medium
     - None within the requirements' range. The slot count is 6, the value
       nearest the plan, and the cost a slot is recorded.
     - synthesis record (runs/)

Closure
-------

These rows come from the closure of the first full layout (runs S-T2 and
L3). Each gives the failing case as it was measured, the fix, and the run
that shows the result (``runs/closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - K1
     - Row S1 as built: an edge that sample k delays from 900 to 2500 is in
       no slot of sample k+1's list, and the timer never switches it
       (bench, cycle 799 of ``test=carry`` on the RTL before the change).
     - high
     - Each lane keeps every phase's sent edges and instants, and the next
       list starts at the first edge that is neither switched nor frozen.
       The shortest strobe spacing was 30 cycles (34 since c8d9cdd). The
       lane grew from 323,281 to 382,811 um2 at synthesis.
     - bench run ``carry`` with the timer model; sign-off gate-level runs on
       both netlists (S-T4)
   * - K2
     - The top's clock tree was 7.5 to 8.3 ns deep (sign-off latency
       8.69 ns, skew 556 ps), and ``clk`` spread 0.625 ns across the levels.
     - medium
     - A planned trunk, hub and balanced branches, with placement timed at
       the planned insertion and derate. Sign-off's port skew of ``clk``
       is 0.127 ns at ss in S-T9 (0.309 ns when first built).
       The tree's units are balanced again on the global routes and on the
       extracted routes, which took the flat spread from 0.605 to 0.373 ns
       (I2). With the routed correction aimed at the 0.75 quantile of the
       units, for the correlation (row K11), it was 0.447 ns in I3, held by
       the 0.175 ns step of a delay cell and by leaves 0.469 ns apart
       inside the units. Both route stages now also balance the tree's
       leaves, by their sizes and by delay cells kept only where they come
       nearer the aim, and a lane counts the middle of its own tree with
       the late derate: 0.237 ns at ss in I4 and I5, against 0.300 ns.
       A leaf is held to the clock slew on the extracted routes as well,
       since one sized on the global routes broke sign-off's clock slew
       at tt in I4 (run S-T7).
     - runs C2 to C5, O2 to O6 and T1 to T9 (``runs/clock-tree.rst``),
       builds I1 to I5, ``make check-clock-skew``
   * - K3
     - Global-route slack was 0.720 ns (lane) and 1.909 ns (top) from
       extracted slack, with stage losses far over the margins.
     - high
     - RC table fitted to extraction, channels sized from their demand,
       one-corner global-route timing, margins from measured losses, the
       strobe's branches (row K10) and the clock balance on the global
       routes (row K11). Both levels hold in I3: lane 0.191 ns, top
       0.143 ns.
     - builds C7 and I1 to I3, ``make check-correlation``
   * - K4
     - Three met4 nets at SRAM pins broke the antenna ratio at sign-off
       (up to 1,538 against 400).
     - high
     - Every SRAM input except the clocks is driven from a buffer at its own
       pin, so the long wires end on cell gates.
     - sign-off antenna check, S-T3 and S-T4
   * - K5
     - Sixteen pins were over the 0.75 ns slew limit at ss (worst
       2.788 ns), beside diodes that came after the last limit repair.
     - high
     - Limits are repaired in rounds after every step that adds load, on
       the global and on the extracted routes, until a round finds none.
     - sign-off electrical check, S-T3 and S-T4
   * - K6
     - The flow read ``obs_valid`` at -0.023 ns where sign-off passed, and
       the path moved by 0.3 ns with the routing of the rest of the top.
     - medium
     - The input register and its load-enable tree are held in a region of
       the west channel and kept from hold repair, and the shadow
       registers' selects have branches of their own (row K10). On I3 the
       flow reads ``shadow_freeze[10]`` at +1.135 ns and sign-off at
       +1.113 ns, and the worst input register (``sample[124]``) at +0.942
       and +0.912 ns.
     - T7, S-T4, S-T6
   * - K7
     - Sign-off gave 155.3 mW of macro power against 48 mW for twelve SRAMs
       at 4 mW.
     - low
     - The figure adds the SRAM Liberty's internal power, the limits' 4 mW
       for each SRAM on top of it, and the lanes' own power.
     - ``runs/power.rst``
   * - K8
     - No bench run made a list that starts 2n_x edges after the first
       unswitched edge, and lane mutants 0 and 27, which change only such
       lists, survived.
     - medium
     - The carry run builds those lists, from groups of edges that a wide
       freeze window lets the timer take over two samples and from pairs
       that the solver pulls below F + D, and fails unless one is reached.
       Both mutants fail it (lane 28 of 30).
     - bench run ``carry``, ``runs/carry-over.rst``
   * - K9
     - With the freeze window above the sample period and the angle past
       the last edge of its quarter, a fourth sample finds d = -2n_x and
       starts the list at j0 again. The bench run ``wide_freeze``, which
       takes those passes to six samples, counts 21 lists restarted, 42
       edges switched twice and 36 dropped, with every word matching the
       model.
     - medium
     - The specification gives each phase a lead limit T_x = min(2n_x, 2n).
       A list holds no edge at or past j0 + T_x (such slots are cut and
       empty, and the bound edge is j0 + min(o + n_x, T_x)), and carry-over
       holds for d from -T_x to n_x (from -(T_x + n) since row K17). The
       timer can then take no edge past j0 + T_x. The
       ``wide_freeze`` run is in the run list and passes with no list
       restarted. The reference model and edge selection follow the rule.
     - bench run ``wide_freeze``, ``runs/carry-over.rst``
   * - K10
     - The observer sample registers lose up to 2.009 ns from placement to
       the tree, over the 1.35 ns margin. The tree stage's setup repair
       rebuilds the strobe's load-enable tree for the shadow registers and
       leaves the sample registers' branch eight cells deep (1.94 to
       3.89 ns).
     - low
     - The cause was the tree itself: synthesis hung the shadow registers'
       selects on every inverter of the enable tree, so its nets crossed
       the array three times. Placement now gives the shadow selects of
       each polarity a branch buffer of its own, kept from the repairs. The
       largest loss is 0.878 ns in I3, against 1.35 ns. Limiting the
       repair to failing paths (trial I1-f) was tried first and not kept.
     - trial O1, build I3, ``make check-correlation``, ``runs/closure.rst``
   * - K11
     - The route stage balanced the tree's units after the global-route
       tables and hold repair were done, delaying 52 of 53 units by up to
       0.42 ns, so 23 ``u_interp`` endpoints missed the correlation bound
       for the clock's change alone (I2), and with the observer registers
       off the list 46 did (trial O1, 0.636 ns).
     - medium
     - The global-route stage balances the units on its own estimate before
       its tables and repairs, and the route stage sizes clock drivers for
       slew before it reads the units and aims at their 0.75 quantile, so
       it delays 11 units instead of 44. The leaves, balanced on both
       route stages since I4 (row K2), move more clocks after the tables:
       the worst gap is 0.221 ns in I4 and I5, none over the bound, and
       trials T4 to T9 missed it by one to 16 endpoints.
     - trials O2 to O6 and T1 to T9, builds I3 to I5,
       ``make check-correlation``
   * - K12
     - After the lead limit (row K9) changed the lane's view, the top placed
       anew, and 7 of its 200 worst endpoints miss the correlation bound
       (worst 0.931 ns at ``u_interp.local_fraction[0]``), which also loses
       1.445 ns from placement to the tree against 1.35 ns (build I8).
     - medium
     - Fixed in the flow (commit 3e6975d). Two causes: the tree stage's
       setup repair left an inverter of the ``u_obs_in.sample[176]`` branch
       at the array's west edge, fed from 2,027 um east of it and feeding a
       register further east (a turn of 2,041 um out and back); and the
       global router put spans of the observer bus across the array on met1
       (780 um on one net) that the detailed router laid on met3, so the
       estimate read that path 0.85 ns slow. Nets of the top over 800 um
       now keep to met3 and met4 from the tree stage on, and a repeater that
       setup repair leaves over 200 um outside the box of its driver and
       loads moves back into it (49 moved at the tree stage). Worst gap
       0.279 ns with none over, worst loss from placement to the tree
       -0.205 ns (trial T11, then build I9). Trial T10, which moved every
       repeater over 50 um out, left 20 endpoints over and was not kept.
     - build I8, trial T10, trial T11, build I9, ``make check-correlation``
   * - K13
     - After the carry-over the lane synthesized at 402,332 um2 in an
       outline sized for 323,281, and the settings' 62% was missed at
       every level: the lane at 71.2% placed, all levels at 63.6% placed
       and 65.01% routed (build I9). The lane was over the limit before any
       repair.
     - medium
     - Edge selection runs the three phases through one datapath in turn
       (commit c8d9cdd), so three multipliers serve where nine did; the
       latency goes from 42 to 46 cycles and the shortest spacing from 30
       to 34. The lane synthesizes at 294,810 um2 and fills 54.1% placed;
       all levels fill 58.7% placed and 60.19% routed (builds I13 and I14). Lane
       input cells now stand at their pins (antenna at the top, build
       I10), one lane net gets two diodes by ECO (sign-off run L13), and
       the extracted-route repair keeps a 5% slew margin with setup repair
       after it (build I12), and 10% of each capacitance limit (run S-T16). The top's correlation misses again, from the
       clock balance on the extracted routes (row stays open).
     - builds I10 to I14, runs L14 and S-T17, ``make checks``,
       ``runs/utilization.rst``
   * - K14
     - On build I14, 37 of the top's 200 worst endpoints read 0.29 to
       0.44 ns better extracted than on the global routes, 36 of them
       observer inputs, whose budget counts from the register at the mean
       clock arrival. The route stage's global routes read the observer
       leaves 0.19 ns below the median leaf, and its balance on the
       extracted routes then aimed every leaf at one quantile again after
       its table was taken (294 of 471 leaves changed).
     - medium
     - Written in the flow (commit 168be1b), on in the settings since
       commit 97cc438 (``route_balance_to_grt``). The route stage balances the
       units and leaves once more on its own global routes before its
       table, writes the clock that the table sees, and on the extracted
       routes brings each unit and leaf back to it, shifted by the median
       that extraction reads for all. On build I15 one endpoint stays over
       (``u_interp.normalized[2]``, 0.560 ns, a data path whose nets the
       global router lays on met1 where the detailed router uses met3);
       the rest lie within 0.246 ns (p99), and the flat spread of ``clk``
       is 0.265 ns. Holding shorter nets to met3 and met4, or taking met1's
       capacity from the global router, moved other endpoints further
       (trials T15, T16, T18, T19). Sign-off of I15's top failed drc on
       one met3 hole under 0.2 um2 (m3.7, run S-T19): the kit's
       technology LEF gives met3 no minimum hole area, and the run-time
       copy now does (commit a1c9619). On build I16 drc passes (run S-T21),
       and one net read 0.004 ns over the slew limit, which the final
       stage's ECO list sizes up (commit 8453489). Build I17 passes the
       release bars at both levels (runs L16, S-T23), with 14 endpoints
       over: 13 observer registers by at most 0.024 ns, moved by the
       residue of the extracted-route balance against the reference
       register, and ``normalized[2]`` at 0.562 ns. Holding nets over
       250 um to met3 and met4 in the route stage left 432 antenna
       violations (trial T20). On build I18, after the RTL mends, 4 are
       over, bits of ``u_interp.lane_angle`` at the ends of repeater
       chains from the observer, whose long wires the global-route
       estimate reads slower than extraction (worst 0.605 ns). On build
       I20, a new layout after the RTL mends of commit 5679c53, none is
       over (0.200 ns), and ``make release`` passes (runs L21, S-T28); the
       flow's estimate of long repeater chains is unchanged.
     - trials T14 to T20, builds I15 to I18 and I20, runs L15 to L17,
       S-T18 to S-T24, L21 and S-T28, ``make checks``,
       ``runs/correlation.rst``
   * - K15
     - A modulation-index step at constant speed (pulse number 1, entries
       +1, -1, +1 of phase a) carries slot 0 at 318 above slot 1, whose new
       nominal instant 278 lies in the freeze window. The midpoint bound
       only halves the gap in 12 iterations, so slot 1 leaves first and
       phase a holds level 0 instead of +1.
     - high
     - The load cycle lowers a carried slot, from the phase's last slot to
       its first, to the start of the next non-empty slot or to H_x. Every
       phase starts in slot order, which the iterations keep. Both edges
       now leave at 278 in slot order.
     - bench run ``order``, case ``step``; cases ``bound``, ``neighbour``
       and ``jump``
   * - K16
     - With SOLVER = 0x0802, speed 101, slot 0 is carried at 2233 above slot
       1, frozen at 0. The timer switches slot 1 and not slot 0, the next
       sample counts c = 1 as slot 0, resends slot 1's edge and drops slot
       0's.
     - high
     - As K15: slot 0 is lowered to 0 and frozen, both edges leave at 0,
       and c counts by position exactly the slots that the timer switched
       or froze, because every list leaves in slot order.
     - bench run ``order``, case ``slow``
   * - K17
     - Six entries of phase a 2 units apart move forward by 21 when the
       modulation index steps from 0 to 31. At sample 9 the angle has
       passed five fewer edges than the old list's start (d = -5, below
       -T_a = -4), carry-over is dropped and the list restarts at j0, so
       five edges are switched twice.
     - high
     - Edge selection counts turns of each phase angle the short way and
       keeps the last start across turns, so d is exact. With a table that
       keeps the rules, j0 lies between nq and nq + n, so a forward-moving
       angle finds d at least -(T_x + n), and carry-over holds from there
       to n_x. The list starts at edge 5.
     - bench run ``order``, cases ``back``, ``shared``, ``turn``,
       ``single``, ``two``, ``reach`` and ``beyond``
   * - K18
     - A table write to SRAM 11 taken at core edge W, with a strobe whose
       edge 1 is W + 2, and ``ctl_rst_n`` falling after W + 1: the control
       reset clears the request before the table port can issue it, since
       both core edges that see it are the sample's row reads. The word
       reads back old.
     - high
     - The control port's pending access and its request are cleared by
       neither reset, only by the table port's acknowledge, and the slave
       takes no new transfer until port 0 has issued the access.
     - bench run ``reset_tables``, control part: the case, strobes from
       W - 2 to W + 4, a control reset at each control edge
   * - K19
     - A table write taken, ``rst_n`` 0 to 2 cycles later, and ``ctl_rst_n``
       6 to 13 cycles after that for 4 to 9 cycles, released in either
       order: the SRAM is never written.
     - high
     - As K18, and the table port issues a pending access at the first
       core edge after its reset, where nothing holds port 0 off. The
       control port forgets it there, which also makes the hand-over
       known after power-up.
     - bench run ``reset_tables``, both part: 288 cases and 24 with a
       strobe
   * - K20
     - A table write offered ten cycles into a core reset of over 400
       cycles is taken at once, and no response comes until the reset
       ends; every later transfer waits behind it.
     - medium
     - The control port sees a table address only at a control edge that
       ends a core cycle spent out of reset. Register transfers are served
       during a core reset.
     - bench run ``reset_tables``, core part; bench run ``core_reset``
   * - K21
     - Three entries of phase a at 5000, 5002 and 5004 and the angle 7 units
       on in each sample from 4999: sample 2 finds j0 = 3, c = 2 and
       d = 3 > n_a, drops carry-over and starts at edge 3, so edge 2 is in
       no list and phase a holds 0 where the pattern holds +1.
     - high
     - Carry-over holds for d up to c + 2n + n_x, so a list may start up to
       2n + n_x edges before j0. A list that starts more than n_x edges
       before j0 takes its edges from a division of its start by n, its
       bound H_x is 0, and every slot is frozen at 0 and switched at once.
       Sample 2 starts at edge 2 (o = -1), and the timer switches it.
     - bench run ``order``, case ``passed``; cases ``two``, ``quarter_a``,
       ``quarter_held_a``, ``quarter_held_c``, ``bound_zero_b``,
       ``bound_zero_c``, ``ahead_reach`` and ``ahead_beyond``
   * - K22
     - The same entries, row 0 at 5400 and row 1 at 4900, and the
       modulation index stepping from 0 to 31: in sample 2 the blended
       angles lie behind the phase angle, j0 = 3, c = 0, d = 3, and the
       list starts at edge 3, so edges 0 to 2 are never switched.
     - high
     - As K21: the list starts at edge 0 (o = -3), its two slots are
       carried and lowered to H_x = 0, and the timer switches edges 0 to 2.
     - bench run ``order``, case ``index_behind``; case ``quarter_step``
   * - K23
     - After power-up, with both resets low for 8 core cycles and
       ``ctl_rst_n`` rising first, a write to ``FREEZE`` offered in the
       first control cycle out of reset waits until the core reset ends
       where the control port's hand-over flags power up at 1; a system
       that releases the core reset only after configuring the block
       hangs.
     - high
     - The core reset passes two more core registers, so the control port
       knows at each edge whether the core domain is in reset at the next
       two core edges. Where it is in reset at all three, the slave serves
       register transfers whatever the hand-over holds, and the first one
       that it takes clears the hand-over, so a power-up leftover writes
       no word after it.
     - bench run ``power_up`` (write, read and core orders from random,
       all-ones and all-zeros starts); ``make check-handover``; the
       four-state check with the control reset ending first
   * - K24
     - A table write to SRAM 5 seen at the control edge at which the core
       domain's synchronizer asserts its reset is taken at the next
       control edge, inside the core reset, and answered after it.
     - high
     - The slave sees a table transfer only where the core domain is out
       of reset at that control edge and the next two core edges, so it is
       never taken at an edge at which the core domain is in reset; the
       case is taken at edge 129, and the core registers reset from edge
       130, where the longer core reset now reaches them; a reset that
       reaches them earlier keeps the ready outputs low until it ends.
     - bench run ``reset_tables``, take part (a write and a read with
       ``rst_n`` falling from two before to eight after the offer, both
       clock phases); handed part; ``make check-handover``
