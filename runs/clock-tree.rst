Clock tree of the top and the lanes
===================================

Run C2 replaces the tree builder's tree of ``clk`` at the top with a planned
one, and times placement with the latency that the plan brings. It was built
on commit 3d3896a with the changes of this record (flow/cts.tcl, the clock
settings of both levels, the latency block of flow/place.tcl and the
spread check), lane first, with ``FLOW_THREADS=4``. Run C1 is the same but
for the aim of ``ctl_clk``. The figures before are those of the layout of
T6 and S-T2 at 3d3896a.

The tree as it was
------------------

At the top the tree builder put 899 buffers on ``clk``, 13 to 28 deep, with
131,793 um of wire, and every register came 7.9 to 8.1 ns after the pin.
Three things made it that deep. The lanes' own tree (2.54 ns in their view)
made the builder clock the lane pins at about 5.25 ns and then delay every
other load to the pin plus 2.54 ns. Its root was a row of four
``clkbuf_16``, three of them driving about 1 mm of wire at 0.5 ns each,
before any branch. Its local trees split in two at every level, so that a
clock gate of 32 registers got a tree six cells deep, and the clock reached
the top's 30 clock gates up to 2.7 ns before the last register. The SRAM clock pins sat at
7.92 to 8.08 ns. ``ctl_clk`` was delayed by 35 ``clkbuf_2`` at its port, the
last of which drove the 600 um to its tree's root.

The lane's tree had 298 buffers, 6 to 7 deep, and 2.59 to 2.65 ns. Its six
clock gates sat where their enable logic had pulled them, so that the input
register's gate drove 501 registers up to 540 um away and needed four levels
below it, 1.9 ns. Every other register was delayed to match.

The planned tree
----------------

At the slow corner a ``clkbuf_16`` takes about 0.5 ns to drive 1 mm of clock
wire and the next buffer, so the plan repeats every 1,000 um and counts its
insertion in stages. The root stands at the pin. A trunk runs down the strip
to a hub level with the write channel, between the array and the lanes. From
the hub every region has a branch of its own: each SRAM column has a region
in each of its five channels, which holds the column's SRAM clock pins, its
capture and readback registers and their gates, the strip has four bands,
and each lane has a tap at its clock pin. A branch runs along the strip to
its channel and then west along it. At the end of a branch a node drives a
tap, under which the region's registers and SRAM pins hang on leaves of up
to 16 pins in 80 um squares, and the region's clock gates, each moved to the
middle of its registers and given leaves of its own. Four gates whose
registers spread over more than 1 mm keep the tree builder's tree, which is
balanced by wire, and have their own branch.

The farthest loads are the gated registers of the south-west and north-west
channels, about 4.9 mm of wire from the pin by way of the hub. Their way
counts 11 cells, 1.5 ns of them shared by every load (root, trunk repeater,
hub), so the estimate was 5.5 ns, of which 4.0 ns is not shared between two
regions. Placement is timed with that latency, 5.5 ns with 5% of the
unshared 4.0 ns added for late and taken off for early, and the placement
tables of the tree stage are timed the same way. The lane's estimate is
2.4 ns, 0.8 ns of it shared.

The plan has 53 units: taps, gates and lane pins. After the tree is built and
legalized, each unit is delayed at its input until its loads come within
half a delay cell of the latest unit (``clkdlybuf4s25_2`` in steps of about
0.47 ns, then ``clkbuf_2`` in steps of 0.2 ns); a lane counts its own tree
from its view at the slew that reaches its pin. ``ctl_clk`` keeps the tree
builder's tree and is delayed by a chain of the same cells right ahead of its
root. In C1 it aimed at the mean of ``clk``'s registers, and came out 0.10
to 0.16 ns early once routed, because routing adds about 0.17 ns on average
to the planned units of ``clk`` (0.08 to 0.32 ns in C2) and nothing to its
own chain and short tree. In C2 it aims 0.17 ns later.

Two traps cost a build each. Nets inserted into a clock come out as signal
nets, which the estimate prices on the signal layers (met2 and met3), so the
branches read about 12% slower per mm than extracted and the units came
0.63 ns apart once routed. Every net of a clock tree is now marked a clock net.
Leaves cut as slices of a region reached 0.27 ns of slew at the slow
corner and broke the 150 ps limit at the typical corner on 42 pins. Square
leaves cured that.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Top
     - T6, S-T2 (3d3896a)
     - C2
   * - clk insertion after the tree, mean (min to max), ns
     - 7.966 (7.889 to 8.085)
     - 5.096 (4.935 to 5.207)
   * - clk insertion extracted, ns
     - 8.045 (7.637 to 8.294)
     - 5.269 (5.055 to 5.451)
   * - ctl_clk insertion extracted, mean, ns
     - 9.146
     - 5.291
   * - sign-off clock latency, skew, port skew, slew
     - 8.69 ns, 556 ps, 234 ps, 101 ps
     - 5.12 ns, 406 ps, 200 ps, 96 ps
   * - flat spread of clk with ctl_clk at ss and ff, ns
     - 0.625 at ss (clk)
     - 0.377 and 0.177 (C1: 0.415 and 0.248)
   * - setup and hold after the tree (flow), ns
     - +0.573, +0.102
     - +0.567, +0.095
   * - setup and hold extracted (flow), ns
     - -0.023, +0.090
     - +0.692, +0.066
   * - setup and hold at sign-off, ns
     - +0.086, +0.087
     - +0.756, +0.075
   * - worst loss from placement to the tree, 200 worst endpoints
     - 1.934 ns, 115 over 0.150 ns
     - -0.045 ns, none over
   * - hold cells at the tree and at global route
     - 861 and 1,758
     - 404 and 2,060
   * - cells of the clk tree
     - 899 clock buffers
     - 497 ``clkbuf_16`` of the plan, 173 delay cells, 238 buffers in the
       wide gates' trees
   * - ctl_clk delay
     - 35 ``clkbuf_2`` at the port
     - 8 cells ahead of its root
   * - pins over the slew limit at ss (sign-off)
     - 16
     - 1

.. list-table::
   :header-rows: 1

   * - Lane
     - T6, L3 (3d3896a)
     - C2
   * - insertion after the tree, ns
     - 2.734 (2.710 to 2.781), 298 buffers, 6 to 7 deep
     - 2.654 (2.634 to 2.686), 277 buffers, 6 deep
   * - insertion extracted, ns
     - 2.911 (2.845 to 2.996)
     - 2.771 (2.704 to 2.850)
   * - setup and hold after the tree, ns
     - +0.487, +0.112
     - +0.387, +0.116
   * - setup and hold extracted, ns
     - +0.383, +0.102
     - +0.543, +0.106
   * - hold cells at the tree and at global route
     - 0 and 4
     - 0 and 0

Placement with the latency estimate reads -1.454 ns at the top and -0.271 ns
at the lane, where it read -0.059 and -0.178 ns with ideal clocks. The
``report_clock_skew`` figures of both levels (3.30 ns at the top, 2.05 ns at
the lane) pair a register with a clock gate's CLK pin, which sits earlier by
the gate and its tree, so the register arrivals above are the ones to read.

Sign-off's clocks and timing checks on C2 (``--only clocks,timing``)::

    PASS  slack        36 of 36 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew16328/A 1.001 ns (at most 0.75)
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.7557 hold_slack_ns=0.075161
    SIGNOFF PARTIAL karun_mp3c

What is open
------------

The flat spread of ``clk`` at the slow corner is 0.377 ns, over the 0.300 ns
bound, and ``ctl_clk`` now lies within it. The units are balanced within 0.16 ns
on the tree stage's estimates, but routing moves them by +0.08 to +0.32 ns,
a different amount for each branch. A fit of that drift on the length of
each unit's way and its number of delay cells (on an earlier build) left its
spread at 0.24 of 0.26 ns. Lanes fed from the root down
the edge of the lane column came out 0.3 ns apart for that reason and now
branch from the hub. The tree builder's tree under the broadcast gate (705
registers over 1.3 by 2 mm) spans 0.23 ns by itself. Giving the plan's 86 nets over 300 um twice the spacing on met3 and met4
brought the spread at ss to 0.349 ns, with the broadcast gate's registers
still the earliest, but the router's own checks then found 3 antenna nets
and 17 pins over a limit (1 and 4 in C2), so C2 keeps the normal rule.
Closing the spread needs the units balanced again on the routed and
extracted tree, in the routing stage. The fast corner is within the bound.

The check's spread now takes ``ctl_clk`` with ``clk`` as one clock, as
``cts_balance`` pairs them. It was seen to fail on a bad input: with the
157 ``ctl_clk`` pins of C1's fast-corner table moved 0.12 ns earlier, it
read 0.368 ns at that corner and failed, where the check as it was passed
both clocks there (0.164 and 0.059 ns).

The top's routed setup moves with the routing of the rest of the top. The
flow's extraction read +0.224, -0.025 and +0.692 ns in the last three
builds, which differed only in details of the tree, and sign-off read
+0.297 ns on the first (whose clock slew failed), +0.050 ns on C1 and
+0.756 ns on C2. The router's own antenna check finds one net on C2, at the
input ``penalty_shift[2]`` of lane 3, and sign-off's antenna check was not
run.

Balance on the extracted routes
-------------------------------

Runs C3 to C5 take I1's database before routing (its ``6_hold.odb``) and
run only the route and final stages of the new commits, at eight threads
but C4 at six. Build I2 is the clean build of dc49211 and gives C5's layout
again, byte for byte.

On I1's routed top, the tree stage's units of ``clk`` had moved apart by
routing as follows (flow extraction, slow corner, mean of each unit's
sinks with a lane's own tree from its view):

.. list-table::
   :header-rows: 1

   * - Units
     - Balanced at the tree (ns)
     - Routed (ns)
     - Added by routing (ns)
   * - the four lanes
     - 5.27 to 5.41
     - 5.62 to 5.74
     - 0.28 to 0.35
   * - the other 47 regions and gates, SRAM columns and strip
     - 5.27 to 5.42
     - 5.69 to 5.96
     - 0.40 to 0.61
   * - ``u_interp`` broadcast and row gates, trees of the tree builder
     - 5.36 and 5.40
     - 5.99 and 6.09
     - 0.63 and 0.69

The route stage therefore balances the units again after the first
detailed route. Each round extracts the slow corner, finds every unit's
mean, and delays each unit that is early against the latest one by
``clkbuf_2`` cells at its input, then routes the changed nets and repairs
antennas. ``ctl_clk`` is aimed at the mean of ``clk`` after that.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Units after (ns)
     - Registers of clk, flow (ns)
     - Flat spread at ss (ns)
     - Setup, hold at ff (ns)
   * - I1
     - none
     - 5.62 to 6.09
     - 5.564 to 6.199
     - 0.605
     - +0.433, +0.121
   * - C3
     - aim raised to each round's latest unit, two rounds
     - not extracted after round 2
     - 6.040 to 6.365
     - 0.336
     - +0.391, +0.070
   * - C4
     - aim fixed at the first round's latest, three rounds
     - 5.995 to 6.194
     - 5.899 to 6.292
     - not run
     - +0.403, +0.073
   * - C5, I2
     - as C4, a routed cell taken at 0.175 ns, and the unit's own cell a
       size down where that comes closer
     - 6.014 to 6.201
     - 5.899 to 6.292
     - 0.373
     - +0.433, +0.066

C3's rule chased its own overshoot: a unit 0.101 ns early got one cell and
came out 0.102 ns late, which raised the aim of the next round. Its lower
figure is partly luck of where the quantized units fell, and the rule was
not kept. In C4, the routed ``clkbuf_2`` added 0.16 to 0.21 ns (0.175 on
average) where the tree stage's estimate gives it 0.2 ns, so C5 takes the
measured value, and it sized five clock gates of ``u_tables`` and
``u_interp`` one size down in its first round.

What remains is the size of a delay cell and the spread inside the units.
A unit can only be delayed in steps of about 0.175 ns, so the units end
within about that step of one another (6.014 to 6.201 ns). The large strip
regions (94 to 260 sinks) and the broadcast gate span 0.18 to 0.23 ns among
their own registers after routing, and the lanes' registers span 0.278 ns
across the four lanes, of which 0.193 ns is the lane's own tree
(2.829 to 3.022 ns in its final report). The flat spread is therefore
0.373 ns at ss against the 0.300 ns bound, and 0.19 ns at ff. The
balance cost nothing in setup on I2, and took hold at the fast corner from
+0.121 to +0.066 ns.

Balance on the global routes
----------------------------

With the routed balance of I2, the global-route tables were written on a
clock that routing and the balance then moved: 52 of 53 units got routed
delay cells of up to 0.42 ns after the tables, and 23 ``u_interp``
registers ended over the correlation bound for that reason (see
:doc:`closure`). Trials O2 to O6 rerun the top from its global-route stage
(O5 and O6 from O4's database after hold repair) at eight threads, on O1's
placement and tree. The count of routed cells is of unit and clock pins
delayed in the first round. The global-route stage now balances the units on its
own estimate before its tables and repairs, as the route stage does on the
extracted routes, and the route stage corrects what detailed routing moves.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Units, global route (ns)
     - Units, routed, first round (ns)
     - Routed cells
     - Flat spread at ss (ns)
     - Worst gap (ns), over
   * - O1
     - routed balance alone, as I2
     - not balanced
     - not read
     - not read
     - not run
     - 0.636, 46
   * - O2
     - balance on the global routes, aim at the latest unit
     - 5.809 to 6.698, then 6.606 to 6.802
     - 6.284 to 6.704
     - 44 pins
     - 0.711
     - 0.360, 11
   * - O3
     - clock drivers over the slew limit sized up before the routed balance
     - as O2
     - 5.889 to 6.704
     - 44 pins
     - 0.385
     - 0.360, 13
   * - O4
     - hold repair of ``obs_data`` on the global routes
     - as O2
     - 5.938 to 6.725
     - 44 pins
     - not run
     - 0.408, 13
   * - O5
     - routed aim at the 0.75 quantile of the units
     - as O2
     - 5.938 to 6.725
     - 11 pins
     - 0.447
     - 0.143, 0
   * - O6
     - O5, and late units sized one step up (not kept)
     - as O2
     - 5.938 to 6.725
     - 11 pins
     - 0.447
     - 0.156, 0

Against extraction, the global-route estimate read the balanced units
0.160 ns late on average, with a standard deviation of 0.065 ns over 53
units (O2), so detailed routing leaves them 0.42 ns apart again. In O2 the
route stage's limit repair then sized the gate of ``g_channel[2]`` up for
slew after the balance, which took its registers 0.5 ns early and the flat
spread to 0.711 ns. The route stage now sizes such drivers before it reads
the units (O3). Aimed at the latest unit, the routed balance delayed 44 of
53 units after the global-route tables were written, and 13 endpoints
stayed over the correlation bound (O4, 0.408 ns). Aimed at the 0.75
quantile of the units, it delayed 11 and the worst gap fell to 0.143 ns,
but the units end 0.24 ns apart instead of 0.17 ns and the flat spread rose
from 0.385 to 0.447 ns. O6 also sized late units one step up, which moved
no extreme (the latest, ``g_channel[2]`` and ``clock_plan_13620291``, have
no larger size), so it was not kept.

The spread is now set as much inside the units as between them. On O6's
extracted routes the units' own sinks span up to 0.288 ns (a strip tap of
276 registers), 0.285 ns (an observer column tap of 67) and 0.268 ns (the
32 registers of ``g_channel[2]``), and the units' means lie 0.24 ns apart.
Closing 0.300 ns needs both the local trees of the large regions and the
unit means brought within about 0.1 ns, which the 0.175 ns delay cell
cannot do. The fast corner is within the bound (0.177 ns).

Balance of the leaves (trials T1 to T3, build I4)
-------------------------------------------------

On I3's extracted routes the 619 leaves of ``clk`` (the buffers that drive
registers, SRAM clock pins and lanes, 461 of them ``clkbuf_16``) each kept
their own sinks within 0.008 ns, but their means lay 0.469 ns apart
(6.377 to 6.846 ns, late arrival at ss). The spread was therefore set
between leaves, inside the units as much as between them. Read on the
tree stage's database (placement estimate) the leaves were already 0.437 ns
apart, and on the global routes 0.517 ns. Against the extracted routes the
global-route leaf means moved by 0.060 ns (sd), and the tree stage's by
0.066 ns, so a balance of the leaves must be made on routes, and again
after detailed routing. Sizing five leaves of I3 down from ``clkbuf_16``,
as far as the 0.24 ns clock slew allows, delayed them by 0.03 to 0.09 ns,
the more the more registers they drive.

The global-route and route stages now balance the leaves after the units
(``balance_leaves`` in ``flow/stage.tcl``): sizes of the leaf and of the
single-way drivers above it, then delay cells at its input where they come
nearer the aim, all judged on the timing of the loaded parasitics. A lane
is counted at the middle of its view's shortest and longest clock path
(0.184 ns apart) instead of the longest, with the SDC's late derate, since
the view's paths are nominal and the flat arrivals are judged halfway
between early and late. The three trials rerun I3's top from the tree
stage, at 8 threads, in work trees of their own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaves routed, first round (ns)
     - Flat spread at ss / ff (ns)
     - Lowest and highest sinks at ss (ns)
     - Worst gap (ns), over
     - Setup, hold (ns)
   * - T1
     - leaves balanced at the 0.9 quantile, tolerance 0.02 ns; a lane at the
       middle of its tree, without the derate
     - 6.548 to 6.868, aim 6.760
     - 0.330 / 0.174
     - top 6.354, lanes 6.684
     - 0.250, 0
     - +0.405, +0.111
   * - T2
     - T1, the lane's middle with the late derate, single-way drivers sized
       too, a late leaf may lose an earlier delay cell
     - 6.540 to 6.831, aim 6.764
     - 0.277 / 0.158
     - lanes 6.268, ``ctl_clk`` 6.545
     - 0.229, 0
     - +0.452, +0.120
   * - T3
     - T2, the leaves of ``ctl_clk`` with those of ``clk``, the aim no
       earlier than the latest lane, a delay cell tried from twice the
       tolerance, the partner clock's delay rounded down
     - 6.529 to 6.852, aim 6.755
     - 0.237 / 0.129
     - lanes 6.281, top 6.518
     - 0.221, 0
     - +0.423, +0.116

Setup and hold are the flow's final figures (flat timing gave +0.423 and
+0.113 ns for T3). In T1 the lanes came out 0.09 ns late against the top's
registers in the flat arrivals (means 6.538 and 6.446 ns): adding the
view's nominal tree to a derated late arrival weighs the top's part 5%
more than the lane's. T2 corrected that, and the lanes ended 0.04 ns early
on average; ``ctl_clk`` then stood 0.10 ns after the top's registers of
``clk``, because the route stage's unit balance gave it a whole delay cell
for a gap of 0.097 ns. In T3 its delay is rounded down and its leaves are
brought to the aim with the others. T3's extracted routes hold 298 leaf
delay cells from the global-route stage and 289 from the route stage
(mostly ``clkbuf_2``), and the top's cells came to 461,722 um2 against
I3's 467,199, since the global-route hold repair put in fewer buffers.
The correlation gap grew from 0.143 (I3) to 0.221 ns, all within the
0.290 ns bound, because the route stage moves the leaves that detailed
routing moved. Build I4 is T3's flow built from a clean build directory.

Clock slew at the leaves (run S-T7, trials T4 to T9)
----------------------------------------------------

Sign-off of I4 (run S-T7) failed the clock slew at tt: 25 register clock
pins over 150 ps, the worst 157.62 ps at ``u_interp.lane_angle[1]``. The
global-route stage had sized its leaf (``clkbuf_leaf_66__00788_``, eight
registers) down to ``clkbuf_4`` within the 0.24 ns clock slew on its
estimate, and the extracted routes read 0.272 ns there; the route stage
left the leaf alone because its latency lay within the tolerance. The
leaf balance now holds the clock slew as an absolute limit (a lane's pin
keeps the slew it has, about 0.28 ns, which sign-off's electrical check
passes), and the route stage resizes a leaf whose loads are over it
although its latency is within the tolerance.

The trials on the way rerun I4's top at 8 threads in work trees of their
own, T4 from the tree stage and the others from the global-route or the
route stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against I4
     - Flat spread at ss (ns)
     - Worst register clock slew at ss (ns)
     - Worst gap (ns), over
   * - T4
     - leaves held to 0.21 ns of slew at both route stages
     - 0.236
     - 0.212
     - 0.333, 2 (``amplitude[16]``)
   * - T5
     - T4, route stage's leaf tolerance 0.04 ns
     - 0.243
     - not read
     - 1.379, 4 (``row_angles[217]``)
   * - T6
     - T4, route stage's aim at the 0.75 quantile
     - 0.236
     - not read
     - 0.422, 16
   * - T7
     - T4, clock nets over 0.75 ns of slew on the global routes sized up
       first
     - 0.200
     - 0.209
     - 0.452, 3 (``travel_alpha[13]``)
   * - T8
     - T7, route stage's leaf tolerance 0.06 ns
     - 0.213
     - not read
     - 0.450, 3
   * - T9
     - T7, no leaf balance on the extracted routes but for slew
     - 0.290
     - not read
     - 0.451, 1

Every trial kept the flat spread within 0.300 ns and failed the
correlation bound, where I4 had held it (0.221 ns). The misses are of two
kinds. In T4 the route stage delayed the launching leaf of
``amplitude[16]`` by a delay cell (0.174 ns), since the global-route
stage had left it 0.075 ns early, between a size step and a cell, and
extraction took it another 0.08 ns early; with its capturing leaf 0.06 ns
earlier the endpoint lost 0.333 ns after the table. In T5 the worst
endpoint, ``row_angles[217]``, lost 1.38 ns after the table; its paths
were not read before the work tree was removed. In T1, T4 and T5 the
route stage sized the gate of ``g_channel[2]`` up for the library's
1.5 ns slew limit (1.108 ns on the global routes) and then delayed its
registers by two cells. T7 sizes such nets on the global routes instead,
which took the latest unit from 6.698 to 6.278 ns and the spread to
0.200 ns, but its global-route table read ``travel_alpha[13]`` at
1.107 ns against 1.558 ns extracted, in T7 to T9 alike, with or without a
leaf balance on the extracted routes. Reread on the database after hold
repair, the global routes gave that endpoint 1.425 ns, with the data
arriving 0.25 ns later than extracted along the long wires from the
observer registers. The gap depends on the global-route result as much as
on the balance, so build I5 keeps I4's stages and changes only the slew
rule, which alters few leaves.

I5 held the correlation (0.221 ns) and the spread (0.237 ns), with no
register clock pin over 0.24 ns at ss, but its sign-off (run S-T8) still
read 6 pins over 150 ps at tt, the worst 152.61 ps at
``u_tables.g_readback[11].captured[1]``, which reads 0.233 ns at ss
behind a ``clkbuf_2`` leaf of seven pins. The ratio of ss to tt slew there
is 1.53, against 1.72 at ``lane_angle[1]``, so 0.24 ns at ss does not keep
150 ps at tt. Build I6 holds the leaves and the resized units of the route
stage's balance to 0.22 ns at ss (173 register clock pins of I5 were over
it), and leaves the global-route stage as in I4 and I5. On I6 the top's
register clock pins read at most 0.2192 ns at ss, the spread is 0.237 ns
at ss and 0.129 ns at ff, and the worst gap 0.222 ns.
