Verification
============

The top-level testbench (``tb/karun_mp3c_tb.sv``) drives the sample port and
the AXI4-Lite port of ``karun_mp3c`` and compares every edge word of every
lane, word by word, with the reference model (``model/mp3c_model.sv``). Both
were written from :doc:`specification` and :doc:`interface`, and the
testbench was written without reading the RTL. The lanes are tested where
they stand in the top, so one testbench serves both levels. The sign-off
command builds it in Verilator and runs each entry of its run list.

A run checks, beside the words themselves, the number of words per sample,
the cycle of the first word (46 cycles after the strobe), that ``pwmN_edge``
is 0 while its valid is low, the AXI handshake rules, the responses and the
read data. Every run prints the worst latency it saw, and the workload run
prints the mean cycles per sample.

A lane carries edges that it sent over to its next sample, so each list
depends on the list sent before, and the model keeps that state too. The scoreboard runs the model
on every accepted sample in order, gives it the core cycles since the last
accepted strobe, and clears its lane state for the first sample after a core
reset (also for a sample that the reset emptied in flight). Where a table
write leaves several ways to read a row, every way starts from the same lane
state, and the way that matches the words is the one the next sample carries
over from. Runs that ask the model about a sample before it is sent ask a
copy of it: the residual limit of D1 and the directed carry-over cases with
the lane state that their strobe will meet, and the freeze windows of the
review run with none, because those cases put the phase angle a third of a
turn apart and never carry over.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - samples every 64 cycles with three-level quarter-wave patterns,
       pulse numbers falling as the speed rises, estimates near the
       reference; the sample period and the activity for power
   * - ``test=carry``
     - S1: the three cases of the specification's example, a long run of
       300 samples every 64 cycles in six segments, each with its own pulse
       number, modulation index, speed, freeze window and step shift, and
       flux errors of 3,000 to 9,000 units that push edges past the next
       sample, and three sets of dense edges: the end of a phase's turn,
       clusters where the timer takes both slots of a list, and groups that
       the timer takes over two lists, so that the third starts at the
       lead limit j0 + T_x with its slots cut. All of it through the PWM timer (below). Then the corners
       that the timer cannot follow, compared word by word: F of 0 and below 816, spacings of 34
       to 51 cycles, speeds of 128 to 255, angles that jump between samples
       at shifts of 0 to 2, and a slot that starts at 0 from a negative
       nominal
   * - ``test=review``
     - R1 (narrowing pulse, order after every iteration), R4 (clustered row
       at 331 degrees), R9 (pulse number 1 past one turn), R10 and S3 (the
       freeze window on the first slot and on the slot after a frozen one),
       D1 and S4 (phase a frozen while b and c correct, ``RESIDUALn``), S2
       (pulse number 16 from shared entries), equal instants leaving in slot
       order, register and input extremes
   * - ``test=tables``, both ``ctl_clk`` phases
     - R3: table writes whose SRAM write lands before, around and after the
       reads of a sample, for row m and for row m+1, with readback; register
       writes at a sample's edge 1 and the edge before
   * - ``test=core_reset``
     - R2: core reset alone in mid-burst, with a sample in the pipeline and
       around table writes, and a strobe in the first cycle after it; S1:
       one-cycle resets that meet a sample at each of its edges 5 to 18,
       followed by a sample that must not carry over
   * - ``test=ctl_reset``, both phases
     - R2: control reset alone with a response pending, with a table write
       on its way to the core and with a read pending, while samples are in
       flight, and a transfer in the first cycle after it
   * - ``test=registers,early``
     - register map, reset values, SLVERR, read-only registers, byte
       strobes, both channels offered at once, first and last word of every
       SRAM; then R5: strobes 34, 68, 132 and 196 cycles after a first one,
       which are accepted, and 1, 12, 33, 35, 67, 133 and 134 cycles after
       it, which are dropped, back-to-back strobes, strobes while disabled,
       ``DROPS`` and ``SAMPLES``
   * - ``test=random``, three seeds
     - samples at random gaps of 1 to 33 cycles (dropped), exactly 34, 35
       to 90 or 100 to 200, mixed with table and register traffic,
       held responses, and one reset of either domain
   * - ``test=wide_freeze``, after ``carry``
     - K9: the carry run's passes with the angle past the last edge of its
       quarter, taken on to six samples, failing on any list restarted at
       j0, any edge switched twice or dropped and any problem the timer
       finds; a control part of the same passes at F = 820

The sign-off command takes twelve runs at most, so ``+test`` may name
several runs separated by commas, which follow one start-up in that order.
``make check-wide-freeze`` runs ``test=wide_freeze`` alone.

Assertions in the RTL cover two review findings directly. ``mp3c_solver``
asserts after every iteration that each phase's positions are in order (R1)
for every sample whose nominal list was in order, and ``mp3c_tables`` asserts
that port 0 never operates at an edge where port 1 reads (R3).

Own checks
----------

``make checks`` runs the checks that the sign-off command does not make:
a scan shift through every chain of both levels, a four-state simulation in
which no control output is unknown after reset, flat timing of the top with
its four lanes at both corners in both modes, flat utilization, the clock
spread across the levels, and the global-route against extracted slack on
the 200 worst setup endpoints together with the slack lost between stages.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic. At the frozen RTL the testbench caught 28 of the 30 and 18
of the 20 at the lane. Four additions made the difference: random address,
data and strobes on the AXI inputs whenever their valid is low, rows whose
running level goes to -1 inside the first quarter wave, samples clipped at a
freeze window set a few units from a slot's final position, and core resets
of one and three cycles on every word of a burst.

With carry-over (RTL of 218cf9d, bench of fff1e10) it catches 26 of 30 and
15 of 20 at the lane, and 27 of 30 and 16 of 20 at the top, against bars of
85% and 70%. The top's survivors are a port-0 busy term and a readback
channel flag whose loss only repeats the same SRAM access, which no port
shows, an inverted clock on a lane's reorder capture gate, which moves a
capture by half a cycle with the same data and shows only in timing, the
at-or-after-j0 flag of a bound edge, which differs only for rows that break
the table rules, register enables whose registers hold the same value in
the cycles they add, and one control mutant that only some random seeds
reach. Besides the two below, the lane's survivors are a large negative
step on one slot, a neighbour flag of an empty slot before a non-empty one,
which only rows that break the table rules give, and enables of the same
kind as at the top.

Two lane survivors of that bench changed the place of an edge that only a
list starting 2n_x edges after j0 reaches (o = 2n_x), and ``test=carry``
then made no list with o above n_x. The run then made 63 such lists, and
both survivors failed it. The lead limit has since replaced that logic (see
Lists far ahead of j0, below), and the mutant figures of the lead-limit
RTL (a91f02f) are in :doc:`../runs/carry-over`. One is
a bit of the place of the third list's first slot, which the row with four
passed entries shows. The other is a bit of the remainder of the sixth
edge past the last of the angle's quarter, which only a phase with a single
entry uses, at the bound of the third list, and only the pulled lists
reach it. With these cases (bench of bddee2f) the testbench catches 28 of
30 and 15 of 20 at the lane, and 27 of 30 and 16 of 20 at the top, as
:doc:`../runs/carry-over` records. Under the lead limit (RTL of a91f02f)
the lane's mutant 0 sat on the remainder of m = 4 by k = 4, which only a
phase of at most one entry selects and which no list of such a phase uses,
so no case can catch it; it survived (27 of 30 caught), as
:doc:`../runs/carry-over` records.

With phase-serial edge selection (RTL of c8d9cdd) the testbench catches 28
of 30 and 17 of 20 at the lane, and 27 of 30 and 18 of 20 at the top. Two
survivors lie in the new logic, and neither shows at the ports at six
slots. At the top, the test of a phase's entries in its ``none`` flag is
inverted. A phase without entries has every slot cut, because its lead
limit is 0, and its bound is read only by its own non-empty slots, so the
flag changes nothing that leaves the lane. In the lane, the load enable of
slot 1's below-range flag is stuck at 1, so the flag is taken again in the
second cycle of the phase's stage 2, from the next phase's places. At six
slots an edge lies at most five quarter turns before the phase angle, so
its delta is never below -2^18 and the flag is 0 in both cycles. The other
survivors are of the kinds above: a large negative step on one slot, the
neighbour flag of an empty slot and two solver enables in the lane, and at
the top the port-0 busy term, the readback channel flag, the reorder
capture gate's clock and a load-cycle enable in a lane's solver.

The runs of each reset alone once read rows that they had never written,
so they relied on the SRAMs starting at zero, and failed from random
starts. Every row that a run reads is now loaded first.

PWM timer
---------

The carry-over run follows every edge word to the phase outputs through a
model of the PWM timer (``tb/mp3c_tb_timer.sv``), built as the
specification's section Carry-over of sent edges describes the timer. Per
lane and phase it keeps the edges it has been given. At a sample's instant 0
(the core edge after the strobe cycle) it freezes the waiting edges that lie
below that sample's F on its scale. When the sample's last word is out, 46 +
``EDGE_SLOTS`` cycles after the strobe, it drops the other edges of the old
list and sets every non-empty slot of the new one to switch at its instant,
or at once if that has passed. Each switching sets the phase to the level
that the word gives.

The testbench works out the pattern itself from its own copy of the tables:
the blended angles and the codes of row m, the running levels, and for each
sample the first edge j0 of each phase, with edges counted across turns from
a phase angle that moves forward between samples. The timer then holds the
block to these rules:

* A list that carries over starts at the first edge that the timer has
  neither switched nor frozen, and slot i holds the edge after that by i.
  Its start lies between j0 - n_x and j0 + T_x, no list sends an edge at or
  past j0 + T_x, and every word's level is the level after that edge in the
  pattern. A list that skips an edge shows
  here, because neighbouring edges of a phase never go to the same level.
* Every edge that the old list held and the timer did not freeze is in the
  new list, at or above F on the new scale. An edge that the solver sent
  late must not come back frozen at its nominal instant.
* Each phase switches its edges in order, each exactly once. With the word
  levels above, the phase's sequence of levels is the pattern's.

Example, from the first directed case: sample k sends the rising edge of
nominal 900 at 2500, sample k+1 comes 1024 units later and must list it in
slot 0 at 1476, with a nominal of -129 on its scale, and the timer must
switch it once, at 2500 on sample k's scale. The directed cases are
constructed as follows, all in lane 0 on phase a at F = 820, and check
these words and switchings besides the rules above.

.. list-table::
   :header-rows: 1

   * - Case
     - Speed
     - Nominal in k
     - Sent by k
     - In k+1's list
   * - delayed past the window
     - 65,176
     - 900
     - 2500
     - slot 0 at 1476 (nominal -129)
   * - delayed into the window
     - 65,176
     - 900
     - 1700
     - frozen by the timer at 676, switched at 1700, not listed
   * - sent later
     - 16,777
     - 1500
     - 2000
     - slot 0 at 976, not frozen at its nominal 500

Each case uses a row of its own with a rising edge at angle 4000 and a
falling edge 60 or 30 units after it, and no flux reference, so the
estimates give the flux error directly. The model searches the error that
sends the edge at the wanted instant, and sample k+1 runs with both shifts
at 31 and a large positive error, which holds its slots where they start.
The nominals of the specification's example (-124 after 900, 476 after
1500) are 1024 apart, and no speed gives such a pair: the angle moves in
whole units of at least 128 instant units each, so the cases take the
nearest pairs, -129 after 900 and 500 after 1500.

Lists far ahead of j0
~~~~~~~~~~~~~~~~~~~~~

A list starts more than n_x edges after j0 when the timer has taken whole
lists ahead of a phase angle that passed none of their edges. The lead limit
T_x = min(2n_x, 2n) then cuts its slots at j0 + T_x. The case builds that in
three ways, with only the phase under test holding entries, at a speed of
65,535, where an angle unit is close to 128 instant units and the angle
moves 8 units a sample.

In the first, F is wider than the sample period. The row holds a group of
2n_x edges one unit apart, and F lies just above the nominal instant of
the group's n_x-th edge, so the timer freezes the first list whole at the
next sample, and the second list, which starts n_x on (c = n_x, d = 0), is
frozen whole at the sample after. The third finds c = n_x and d = -n_x and
starts at o = 2n_x = T_x with every slot cut. The fourth still finds the
angle before the group, so d = -T_x and it starts there again, cut. The
fifth puts the angle on the group's first edge, and its list starts
T_x - 1 edges on, with slot 0 on the first edge after the group and slot 1
cut. Here is the first row at six slots (n_x = 2, T_x = 4, F = 2368),
entries at 6000 to 6003 and at 6022, 6030 and 6038, phase a in lane 0:

.. list-table::
   :header-rows: 1

   * - Sample
     - Phase angle
     - c, d, o
     - Slots (edge angle)
     - Instants sent
   * - k
     - 5983
     - none, o = 0
     - 6000, 6001
     - frozen at their nominals 2175 and 2303
   * - k+1
     - 5991
     - 2, 0, 2
     - 6002, 6003
     - frozen at 1407 and 1535
   * - k+2
     - 5999
     - 2, -2, 4
     - both cut (bound 6022)
     - none
   * - k+3
     - angle before the group
     - 0, -4, 4
     - both cut (bound 6022)
     - none
   * - k+4
     - on the group's first edge
     - 0, -3, 3
     - 6022, slot 1 cut (bound 6030)
     - 2815 without error, 2368 (F) when pulled, 3839 (the bound) when
       driven later

The timer must switch the four edges of the group once each, in order, at
their frozen instants, and the first edges after the group once each after
them. The case checks the start of each list in the timer's count and in
the model's, that cut slots are empty, the model's bound against the
nominal instant of edge j0 + T_x, the fifth list's slot against its nominal
instant, F or the bound, as the error asks, and these switchings. The error
is 20,000 flux units on the phase under test, at a step shift of 3. The
same construction runs on every phase in the first and third quarter, with
four entries before the group that the angle has passed, and with the angle
past the last edge of its quarter and the group at the start of the next
one, with 4 to 6 entries in all, so that the slots and bounds fall a
quarter further on.

In the second, the solver pulls the lists in. The phase has a single entry
at angle 2 (n = 1, so T_x = 2), so its edges come in pairs 4 units apart
around each half turn, and both edges of a pair step the same way. The
angle stands 100 units before the end of the first or third quarter, past
the entry's edge and half a turn or more behind the next pair, and moves
32 units between strobes. At a step shift of 0, an error of 12 million
flux units (``FLUX_SCALE`` at 65,535) pulls the first slot of the pair to
F (820) and the second after it by halving, to 1849. With strobes 256
cycles apart (D = 4096) the timer takes the pair whole by the next sample,
so the second list starts at j0 + 2 = j0 + T_x with both slots cut, and the
third starts 1 edge on, with slot 1 cut and slot 0 driven up to its bound,
edge j0 + 2, at 4,194,687. Without the cut that bound would lie half a turn
further on.

In the third, a phase has two entries (n = 2, T_x = 4), at 16,366 and
16,367, and the angle stands on the second, so that no entry of its quarter
lies ahead and the edges from j0 on fall in the next quarters. F = 4544
freezes the first list at its nominals, so the second starts at o = 2, and
an error of 12 million flux units pulls its slot 0 (edge j0 + 2) to F and
drives its slot 1 (j0 + 3) onto the bound edge j0 + 4. The timer takes slot
0 only, so the third list starts at o = 3 with slot 0 on the bound again and
slot 1 cut. The case checks each start, each bound against the nominal
instant of j0 + min(o + n_x, T_x), the slots at F and at the bound exactly,
and the switchings. It is the only case that places an edge four past the
last entry ahead in the quarter with two entries, where the bound of a
list at o of 2 or more lies.

The timer prints how many carried lists start at each offset from j0, and
the run fails if none starts at j0 + T_x or if no list holds a cut slot
beside one that is not cut. At six slots the run gives 5 at -2, 139 at
-1, 4,986 at 0, 1,141 at 1, 182 at 2, 45 at 3 and 78 at 4, 120 of them at
j0 + T_x and 57 found with d = -T_x, and 171 lists with cut slots, 51 of
them beside slots that are not cut.

``test=wide_freeze`` takes the passes with the angle past the last edge of
its quarter to six samples, with the angle 8 units on at each. Before the
lead limit, a fourth sample found d = -2n_x, outside the range then
allowed, started at j0 again and sent the group a second time: the timer
counted 21 such lists, switching 42 edges twice and dropping 36. Now it
counts none, with 63 lists at j0 + T_x, and the control part at F = 820
counts none either.

What the timer leaves out, because the specification gives no carry-over
there, is counted and printed at the end of the run: lists on a new pulse
number, of a stopped lane or after a core reset, and lists whose d lies
outside -T_x to n_x. The old list's waiting edges are then dropped, and the
next list starts at j0. The dense sets stand at two pulse numbers in turn,
so that a jump of the phase angle between their passes falls on a change
of pulse number. The run counts no list of the second kind.

The timer takes a list whole, so it needs samples at least 52 cycles apart
and F of at least 816 units, the time from instant 0 to the last word
(51 cycles, the last word being out 52 cycles after the strobe). The
reset value of F, 820 units, covers it with 4 units to spare. Below that, an edge of the old list can come due before the new list is in,
and the new list holds it again. The timer follows the run up to the
corners, which keep to both, and the corners compare the words alone.

The order rules of the solver (neighbours never cross, a phase's words in
slot order) are checked in every run, except for a phase whose initial
positions are out of order or lie above its bound H_x, where the
specification allows a crossed pair (Solver section). Carry-over starts a
slot at its old position less D, and where the phase angle moves by more or
less than the spacing implies, that can lie past the next slot's nominal
instant or past the bound. The random and reset runs, which jump the angle
from sample to sample, give a few such starts (1 to 39 phases in a run), and
``test=carry`` gives 70 of its 7,212 lists (601 samples of twelve phases),
from the rounding of the angle to whole units and from its jumps. Each run
prints how many phases it left out. The review run's cases on one pulse
number follow each other only where their angles match, so it leaves none
out.

The specification lets such a pair stay crossed, and lets its upper slot be
pulled into the freeze window. A temporary print in the runs ``carry``,
``core_reset`` and ``random`` (three seeds) at commit fff1e10 counted 171
phases left out: 121 were in order from the first iteration on, 22 met
later, 28 ended with a pair still crossed, and 14 with a movable slot below
F. Their words matched the model in every case.
