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
review run with none. Each window case follows a sample at speed 0, which
stops the lanes, so the case carries nothing over and meets the window it
was aimed at. Without that sample most cases would carry over, because the
phase angle moves only a third of a turn from one case to the next, well
inside the range of d that carries over. The run fails if the model finds
carry-over in any lane and phase of a window case, and it prints how many
of the 288 cases found a slot to aim at (281 in ``test=review`` and 284 in
the run list's ``test=review,order``).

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
   * - ``test=order``, after ``review``
     - carried slots that start above the next slot of their phase or above
       its bound, and changes of modulation index that put edges which the
       timer has taken ahead of the phase angle again, with one, two, five
       and six entries and across the turn of the phase angle, jumps of the
       phase angle back to d = -(T_x + n) and one edge further with two
       entries and with one, the latter on every phase, and a carried slot
       lowered into the freeze window in phases a and b, and angles or
       modulation steps that pass more than n_x edges in one sample, down to
       lists 2n + n_x edges behind j0 and the first d beyond that, all
       through the PWM timer (see Order of a phase's edges, below)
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
   * - ``test=reset_tables``, after ``ctl_reset``, both phases
     - table writes taken at edge W to SRAM 11 word 288, which no sample
       reads, and read back: a control reset from cycle W + 1 for 8 cycles
       with a strobe whose edge 1 lies at W - 2 to W + 4, and one after
       each ``ctl_clk`` edge from the take to the response, with and
       without a strobe at W + 2; ``rst_n`` falling 2 cycles before the
       take to the take, so that the core domain is in reset from edge
       W + 3 to W + 5 on, before port 0 issues the write, and a control
       reset 8 to 15 cycles after ``rst_n`` falls for 4 to 9 cycles,
       released in either order (288 cases, 24 more with the strobe), each
       followed by a register read offered in the first control cycle that
       begins at the write's issue (the first core edge after the core
       reset) or later and out of the control reset, which must be seen in
       that cycle and taken in the next. Where the control reset first
       clears the slave's registers at the issue edge or later, the slave
       waits for port 0's response and the read may come one control cycle
       later (3 of the 312 cases at either ``ctl_clk`` phase). Table writes
       and reads offered in a core reset of 420 cycles, from 9 cycles before
       the end of a reset to 2 after it and from 7 cycles before its start
       to 4 after it, each of which must be taken at the control edge after
       the first one at which the core domain is out of reset for that edge
       and the next two core edges, and register accesses in a core reset,
       which are served as usual, also beside a table write that waits.
       Then table transfers as ``rst_n`` falls and table writes handed over
       both resets (see Resets, below). ``+reset_tables=control``,
       ``both``, ``core``, ``take`` or ``handed`` runs one part alone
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
   * - ``test=power_up``, first in nine entries
     - power-up with the control port's hand-over as the simulator starts
       it, and the first register transfer offered while ``rst_n`` is still
       low or just after it rises (see Resets, below)
   * - ``test=wide_freeze``, after ``carry``
     - K9: the carry run's passes with the angle past the last edge of its
       quarter, taken on to six samples, failing on any list restarted at
       j0, any edge switched twice or dropped and any problem the timer
       finds; a control part of the same passes at F = 820

The sign-off command takes twelve runs at most, so ``+test`` may name
several runs separated by commas, which follow one start-up in that order.
``test=power_up`` makes the start-up itself and must come first.
``make check-wide-freeze`` runs ``test=wide_freeze`` alone.

Assertions in the RTL cover two review findings directly. ``mp3c_solver``
asserts after every iteration that each phase's positions are in order (R1)
for every sample whose nominal list was in order, and ``mp3c_tables`` asserts
that port 0 never operates at an edge where port 1 reads (R3).

Resets
------

The testbench takes a change of ``rst_n`` in cycle p to reach the core
domain at edge p + 4, so that the core registers take their reset values
from edge p + 5. A strobe up to cycle p + 3 is still accepted and then
emptied by the reset, a sample's words run on up to cycle p + 3 (one more
may follow) and stop from p + 5, and after ``rst_n`` rises in cycle r the
first strobe accepted is the one in cycle r + 4. A control edge e sees a
table transfer only where the core domain is out of reset at e, e + 1 and
e + 2, and where it is in reset at all three the slave serves register
transfers whatever the hand-over holds. The scoreboard holds the ready
outputs to these rules at every control edge. The testbench sees the design
at its ports only, so a table access shows in the word read back through the
control port and in the edge at which the slave takes the next transfer,
because while the core domain runs the slave takes nothing new until port 0
has issued the access. That port 0 issues a held access exactly once and at
which edge, and that a leftover from power-up writes no word, are checked by
``make check-handover`` (see Own checks).

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Must show
   * - ``reset_tables``, part ``take`` (22 cases)
     - a table write, then a table read, of SRAM 5 word 289 offered in
       control cycle O, which an idle slave sees at edge O + 2 and takes at
       O + 4, with ``rst_n`` falling in each cycle from O - 2 to O + 8 for
       20 cycles, and a sample whose words leave in the six cycles after
       the pin falls
     - the transfer taken once, at the edge after the first control edge
       from O + 2 on at which the core domain is out of reset at that edge
       and the next two core edges, the sample's words up to the reset, and
       the word read back. A write taken at the edge before the first reset
       edge (``rst_n`` falling in cycle O) is answered after the first core
       edge after the reset, at which port 0 issues it
   * - ``reset_tables``, part ``handed`` (24 cases)
     - a table write to SRAM 11 word 288 offered in the cycle in which
       ``rst_n`` falls, so that it is taken at edge W and the core domain is
       in reset from W + 1, a control reset from cycle W + 1 for 6 cycles,
       ``rst_n`` rising in cycle W + 2, W + 40 or W + 41, and a read of
       ``ID`` or a write of ``FREEZE`` offered in the first control cycle
       out of the control reset or seen from 2 edges before the rise of
       ``rst_n`` to 6 after it, a read of the written word in the first
       control cycle out of the control reset, or no transfer
     - without a transfer, the word read back new. Where the core domain is
       in reset at the edge that sees the register transfer and the next two
       core edges, the transfer taken at the next control edge and the word
       read back old. Otherwise the transfer taken in the control cycle
       after the write's issue (the first core edge after the core reset),
       and the word read back new, also by the read of the written word
   * - ``test=power_up``
     - both pins low from time 0 and the hand-over as the simulator starts
       it. With ``+power_up=write`` or ``read``, ``ctl_rst_n`` rises in
       cycle 10, a write of ``FREEZE`` or a read of ``ID`` is offered in
       the first control cycle out of reset, and ``rst_n`` rises 20 cycles
       after ``FREEZE`` has been read back in the core reset, with a table
       write of SRAM 5 word 289 offered 8 cycles before. With
       ``+power_up=core``, ``rst_n`` rises in cycle 10 or 11, whichever
       starts a control cycle, ``ctl_rst_n`` a cycle later, and a write of
       ``FREEZE`` is offered in the first control cycle out of reset, which
       begins one core edge before the first edge after the core reset
     - write or read: the transfer seen in its cycle and taken in the next,
       whatever the hand-over holds, and the table write taken as in a core
       reset alone, because that transfer dropped the hand-over, and read
       back. Core: from a start of all zeros, the write taken in the control
       cycle after the one that sees it. From any other start, then or one
       control cycle later, after port 0 has issued what the hand-over held

For example, with ``ctl_clk`` rising on odd core edges and the write valids
and ``rst_n`` moving after edge 125, the slave sees the write at edge 127
and takes it at edge 129. The core domain goes into reset at edge 129 and
its registers reset from edge 130, so the write waits in the hand-over. With
``rst_n`` rising after edge 145, port 0 issues it at edge 150, and
``bvalid`` rises after that. Where ``rst_n`` falls one or two cycles
earlier, the slave does not see the write before the reset, and sees it at
the first control edge from r + 5 on for ``rst_n`` rising in cycle r.

The testbench leaves the hand-over as the simulator starts it. The sign-off
build starts every register of the design and of the testbench at 0, at 1 or
at random, as ``+verilator+rand+reset+0``, ``+1`` or ``+2`` with
``+verilator+seed+N`` in a run's plusargs give, and the simulator starts them
unknown. The power-up run reads the start from a word of the testbench that
nothing writes. A start of all zeros leaves the hand-over empty. From all
ones the write of the core order does not wait either, so only a random
start fills the hand-over. Seeds 2, 7 and 10 leave an access there that the
first register transfer of the write and read orders must not wait for, at
both ``ctl_clk`` phases, and seeds 2 and 10 one that the write of the core
order waits for. The run list plays the write and read orders from
those seeds and from zeros and ones, and the core order from seeds 2 and 10
and from zeros. The gate-level runs of the sign-off command add starts of
their own, which override a run's, so from a start that is not all zeros the
core order accepts either edge. Which edge it saw is printed.

Own checks
----------

``make checks`` runs the checks that the sign-off command does not make:
a scan shift through every chain of both levels, a four-state simulation in
which no control output is unknown after reset (run twice, with both resets
released together and with the control reset released 40 core cycles before
the core reset and register transfers in between, while the hand-over to the
core domain is still unknown from power-up), the hand-over from a known
leftover (below), flat timing of the top with its four lanes at both corners
in both modes, flat utilization, the clock spread across the levels, and the
global-route against extracted slack on the 200 worst setup endpoints
together with the slack lost between stages.

``make check-handover`` runs ``tests/checks/handover_tb.sv`` in the
simulator, once for each power-up order below, with ``ctl_clk`` rising on
even core edges. At time 0 it sets the registers ``pending``, ``request``,
``table_write``, ``address``, ``table_write_data`` and ``table_strobes`` of
``u_ctl`` to a leftover that would write 0xA5C30F96 to SRAM 6 word 300, and
it watches the port-0 pins of every SRAM, where an operation that the macro
takes at edge e + 1 was issued at edge e. After the power-up part, each run
hands table writes of SRAM 11 word 288 over resets. A run fails if port 0
issues anything but the leftover's write and the check's own transfers, each
exactly once, and every run must print ``HANDOVER PASS``.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Must show
   * - ``+order=control_access``
     - ``ctl_rst_n`` rising in cycle 10, a read of ``ID`` offered in cycle
       14 and then a write of ``FREEZE``, ``rst_n`` rising in cycle 60
     - the read taken at edge 18, no port-0 operation up to 40 cycles after
       the core reset, and the word not written
   * - ``+order=core``
     - ``rst_n`` rising in cycle 10 and ``ctl_rst_n`` in cycle 11, a write of
       ``FREEZE`` offered in cycle 14
     - the leftover written once, at edge 15, and the write taken at edge 20
   * - ``+order=control_quiet``
     - ``ctl_rst_n`` rising in cycle 10 and ``rst_n`` in cycle 60 with no
       access between, a read of ``ID`` offered in cycle 62, which the slave
       sees while the core domain is in reset at that edge but not at the
       next two
     - the leftover written once, at edge 65, and the read taken at edge 70
   * - handed writes, after each order
     - a table write taken at the edge before the core domain goes into
       reset, held over a core reset alone and over both resets with either
       ending first, and once more with a read of ``ID`` taken in the core
       reset after the control reset
     - the write issued once, at edge r + 5 for ``rst_n`` rising in cycle r,
       and read back. With the read of ``ID``, no port-0 operation up to 40
       cycles after the core reset and the word read back old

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

The carry-over and order runs follow every edge word to the phase outputs
through a model of the PWM timer (``tb/mp3c_tb_timer.sv``), built as the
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
a phase angle that moves the short way between samples, as the lanes count
them. A list carries over when the old one had the same pulse number and
entry count and d = j0 - b lies between -(T_x + n) and c + 2n + n_x, where
c counts the old list's edges that the timer switched or froze. The timer
then holds the block to these rules:

* A list that carries over starts at the first edge that the timer has
  neither switched nor frozen, and slot i holds the edge after that by i.
  Its start lies between j0 - (2n + n_x) and j0 + n_x + T_x + n, no list sends an
  edge at or past j0 + T_x, and every word's level is the level after that edge in the
  pattern. A list that skips an edge shows here, because neighbouring edges
  of a phase never go to the same level.
* Every edge that the old list held and the timer did not freeze is in the
  new list, at or above F on the new scale. An edge that the solver sent
  late must not come back frozen at its nominal instant. The one exception
  is a carried edge lowered to the next edge of its list, or to the bound
  H_x after the last, which may lie below F and must then leave at that
  instant. An old edge at or past the new j0 + T_x is cut and waits for a
  later list. That happens where the phase angle moved back, and the timer
  only counts such edges.
* Each phase switches its edges in order, each exactly once. With the word
  levels above, the phase's sequence of levels is the pattern's. Edges that
  are due at the same time, such as every late edge of a list when it
  arrives, switch in the order in which their words left the lane, so a
  phase whose words leave out of edge order shows here.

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
outside -(T_x + n) to c + 2n + n_x. The old list's waiting edges are then dropped, and the next list
starts at j0. The dense sets stand at two pulse numbers in turn,
so that a jump of the phase angle between their passes falls on a change
of pulse number. The run counts no list of the second kind.

The timer takes a list whole, so it needs samples at least 52 cycles apart
and F of at least 816 units, the time from instant 0 to the last word
(51 cycles, the last word being out 52 cycles after the strobe). The
reset value of F, 820 units, covers it with 4 units to spare. Below that, an edge of the old list can come due before the new list is in,
and the new list holds it again. The timer follows the run up to the
corners, which keep to both, and the corners compare the words alone.

The order rules of the solver (neighbours never cross, a phase's words in
slot order) are checked in every run for every phase. The model is held to
them as well: a phase whose initial positions are out of slot order or above
H_x, or whose neighbours cross in any iteration, fails the run as a fault of
the model. Carried slots would start out of order where the phase angle
moves by more or less than the spacing implies, or where the modulation
index moves the nominal instants, and the lowering of carried slots
(specification, Carry-over) puts them back in order. ``test=carry`` and the
runs that jump the angle from sample to sample meet such starts, and
``test=order`` builds them on purpose.

Order of a phase's edges
~~~~~~~~~~~~~~~~~~~~~~~~

``test=order`` plays 27 directed cases in lane 0, each after a sample with
the lane stopped, so that its first list starts afresh. The estimates are 0,
so the flux reference of the table gives the error, and the registers hold
their reset values (F = 820, step shift 4, penalty shift 8, ``FLUX_SCALE``
256, limit 2048) but for the step shift of 2 and F = 8000 where noted. Modulation index
32 blends rows 1 and 2 at f = 0, so row 2 is loaded as a copy of row 1. Every
case checks the words against the model and every edge through the timer,
where each list starts and whether it carries over, as the timer counts it
and as a copy of the model run on the case's samples gives it, and the
figures below. The first three cases load the words
given with them into rows 0 and 1 of pulse number 1.

.. list-table::
   :header-rows: 1

   * - Case
     - Table and samples (64 cycles apart)
     - Must show
   * - index step
     - phase a with entries 0 to 2 stepping +1, -1 and +1 (SRAM 0 words
       0x15B713E2 and 0x11411039, SRAM 1 0x0000211A and 0x0000131F, SRAM 8
       0x33333040), amplitude 87,414 and phase 24,384, speed 60,204, angles
       4997, 5004 and 5011 at modulation index 0, 31 and 31
     - sample 2 carries edge 1, sent by sample 1 at 166,612, and lowers it
       to edge 2's nominal 278, slot 0 (level 0) leaves no later than slot 1
       (level +1), both switch once in that order and the phase holds +1
   * - slow edge (step shift 2)
     - phase a with entries 0 and 1 stepping +1 and -1 (SRAM 0 words
       0x1F421E49 and 0x156112D3, SRAM 8 0x33333340), amplitude 129,861 and
       phase 56,378, speed 101, angle 7645 at index 0, 31 and 31
     - sample 2's slot 1 holds a passed edge at 0 and its slot 0 (level
       +1) leaves at 0 before it, and sample 3 starts after both, with the
       phase at level 0
   * - taken back
     - phase a with six entries from 4884 two units apart, 21 units on in
       row 1, stepping +1 and -1 in turn (SRAM 0 to 2 words 0x13161314,
       0x131A1318, 0x131E131C and 0x132B1329, 0x132F132D, 0x13331331, SRAM 8
       0x33404040), amplitude 202 and phase 29,242, speed 64,301, twelve
       samples from angle 4843 and 7 units on each, index 0 up to sample 7
       and 31 after it
     - sample 9 finds d = -5, below -T_a = -4, and starts at j0 + 5 with
       both slots cut, and each of edges 0 to 5 switches once
   * - above the bound
     - phase a with entries 5100, 5200 and 5300 in row 0 and 5015, 5016 and
       5017 in row 1, amplitude 100,000 and phase 60,536, speed 65,535,
       angles 5000, 5008 and 5016 at index 0, 32 and 32
     - both slots of sample 2, carried from about 18,000, start at the
       bound 1151 and leave in slot order
   * - above a movable slot
     - phase a with entries 5003, 5040, 5300 and 5310 in row 0 and 5003,
       5017, 5018 and 5019 in row 1, amplitude 20,000 and phase 27,768,
       samples as above
     - slot 0, carried from about 27,600, starts at slot 1's nominal
       instant 1279 and leaves first, where slot 1's upper bound, H_a =
       1407, lies below the pair's midpoint
   * - frozen at 0 after a jump (step shift 2)
     - phase c with entries 5000 and 5150, met in its third quarter,
       amplitude 90,000 and phase 60,184, speed 101, angle 15,823 and then
       16,280 twice
     - sample 2 finds d = 2, its slot 1 holds a passed edge at 0, and slot
       0 (level -1), carried from about 8.4 million, leaves at 0 before it
   * - single entry
     - phase b with one entry at 16,382 (T_b = 2) and no error, speed
       65,535, the phase angle at 16,379, 16,387 and 16,395
     - sample 2 finds d = 2 and carries over from j0 with both slots on the
       next pair of edges, half a turn on
   * - two entries carried from j0 - 2
     - phase c with entries 16,381 and 16,383, samples as above from
       16,380
     - sample 2 finds d = 4 = 2n with c = 2 and carries over at j0 - 2 with
       both slots at 0 (levels +1 and 0), which the timer switches at once,
       and sample 3 carries over at j0
   * - shared entries
     - five shared entries from 4884 two units apart, 21 units on in row 1,
       and the samples of taken back on phase c
     - sample 9 finds d = -5 and starts at j0 + 5 with both slots cut
   * - across the turn
     - phase a with entries from 2 to 12 two units apart, 20 units on in
       row 1, speed 49,152, eleven samples from angle 65,515 and 6 units on
       each, index 0 up to sample 6 and 31 after it
     - every sample carries over across the turn between samples 4 and 5,
       and sample 8 finds d = -5 and starts at j0 + 5 with both slots cut
   * - jump back to the reach (F = 8000)
     - phase a with entries 16,370 and 16,380 and no error, speed 65,535,
       four samples at angle 16,360 and two at 49,150
     - the lists run ahead to j0 + T_a = j0 + 4 from sample 3 on, and
       samples 5 and 6 find d = -(T_a + n) = -6 and carry over at j0 + 6
       with both slots cut
   * - jump back beyond the reach (F = 8000)
     - the same with the last two samples at 49,145
     - sample 5 finds d = -7 and starts afresh at j0 with both slots at
       their nominal instants (383 and 1407), and sample 6 carries over at
       j0 + 2
   * - one entry to the reach (F = 8000)
     - phase a with one entry at 16,380, so T_a = 2n = 2, and the samples of
       jump back to the reach
     - the lists run ahead to j0 + 2, and samples 5 and 6 find
       d = -(T_a + n) = -3 and carry over at j0 + 3 with both slots cut
   * - one entry beyond the reach, phases a, b and c (F = 8000)
     - the same with the last two samples at 49,145, on each phase in turn
       with the angles moved on by the phase's offset
     - sample 5 finds d = -4 and starts afresh at j0 with both slots at
       their nominal instants (383 and 1407), and sample 6 carries over at
       j0 + 2 with both slots cut
   * - index step in phase b
     - the words of index step with phase b's tags (SRAM 8 0x33333151) in
       rows 0 and 1 of pulse number 2, and its angles moved on by 21,845
     - sample 2 carries edge 1, sent by sample 1 at 166,613, and lowers it
       to edge 2's nominal 278, both slots leave at 278 in slot order,
       switch once in that order and phase b holds +1
   * - edges passed at speed
     - phase a with entries 0 to 2 stepping +1, -1 and +1 (SRAM 0 word
       0x138A1388, SRAM 1 0x0000138C, SRAM 8 0x33333040) in rows 0 and 1,
       amplitude 0 and phase 0, speed 65,535, angles 4999, 5006 and 5013 at
       index 0
     - sample 1 sends edges 0 and 1 at 127 and 383 (levels +1 and 0), both
       frozen, and sample 2 finds j0 = 3, c = 2 and d = 3, starts at edge 2
       (o = -1) with slot 0 at 0, which the timer switches at once, so that
       phase a reaches +1
   * - index step behind the angle
     - the same codes with row 0 at 5400 to 5404 (SRAM 0 0x151A1518, SRAM 1
       0x0000151C) and row 1 at 4900 to 4904 (0x13261324, 0x00001328),
       angles 5000 to 5021 7 units apart, index 0 and then 31
     - sample 1 sends edges 0 and 1 at 51,198 and 51,454, and sample 2, whose
       entries blend to 4915 to 4919 behind the angle of 5007, finds c = 0
       and d = 3 and starts at edge 0 (o = -3) with both slots carried and
       lowered to its bound of 0. Sample 3 starts at edge 2, and the timer
       switches edges 0 to 2 once each, at once
   * - three entries carried from j0 - 4
     - phase a with entries 16,381 to 16,383, speed 65,535, four samples
       from angle 16,380 and 8 units on each
     - sample 2 passes all six edges of the end of the first quarter and
       the start of the second (d = 2n = 6) with c = 2 and starts at j0 - 4,
       with its bound at 0, and the next lists start at j0 - 2 and j0
   * - three entries held, carried from j0 - 6
     - the same at speed 8192, five samples from 16,379, so that the timer
       takes neither slot of sample 1
     - sample 2 finds d = 6 with c = 0 and carries both slots over at
       j0 - 6, lowered to the bound 0, and the next lists start at j0 - 4,
       j0 - 2 and j0
   * - two entries held, carried from j0 - 4
     - the entries of two entries carried from j0 - 2 at speed 8192, four
       samples from 16,379
     - sample 2 finds d = 4 with c = 0 and carries both slots over at j0 - 4,
       lowered to the bound 0
   * - index step past the quarter's end
     - phase b with six entries at 16,377 to 16,382 in row 0 and all at
       16,384 in row 1, speed 4096, eight samples from
       angle 16,376 and 8 units on each, index 0 and then 32
     - sample 2 finds d = 2n = 12 with c = 0, two edges short of the reach
       of 2n + n_x, carries both slots over at j0 - 12 and lowers them to
       the bound 0, and the next six lists catch up two edges each
   * - bound at the angle, phases c and b
     - phase c with entries 5400, 5402 and 5404 in row 0 and 4990, 4995 and
       5008 in row 1, and phase b with 5003, 5400, 5402 and 5404 and 4990,
       4992, 4995 and 5008, speed 65,535, angles 5000 to 5024 8 units apart,
       index 0 and then 32
     - sample 2 starts at j0 - 3 (c = 0 and c = 1), its bound edge lies at
       the angle, so H = 0, and its carried slots are lowered to 0. Sample 3
       starts at j0 - 1 and sample 4 at j0
   * - jump ahead to the reach
     - phase a with entries 4000 and 12,000, speed 65,535, angles 3000,
       28,000, 60,000 and then 80,000 and 8 units on for three more
     - samples 2 and 3 start at j0 - 3 and j0 - 5, and sample 4 finds
       d = 8 = c + 2n + n_x and carries over at j0 - 6, with its bound at 0,
       and the lists catch up to j0 by sample 7
   * - jump ahead beyond the reach
     - the same with the fourth angle at 90,000
     - sample 4 finds d = 9 and starts afresh at j0 with both slots at their
       nominal instants, and sample 5 carries over at j0

On the RTL before the lowering and the exact d, each case fails but the
three one-entry cases beyond the reach. In the index step (in both phases),
slow edge, above the bound, above a movable slot and frozen at 0 cases a
phase's words leave out of edge order, so the order check, the
timer and the word comparison fail, and in the index step case the timer
also reports that edge 1 comes back at 318 inside the freeze window. The
taken back, shared and turn cases start the list at j0 again and send taken
edges a second time, which the timer reports as edges at or past j0 + T_x
with the wrong levels. The earlier rule took d modulo 4n into -2n to
2n - 1, so d = 2 with one entry read as -2 and d = 4 with two entries as
-4, and sample 2 came out with both slots cut. The same reduction read
d = -6 as 2 and d = -7 as 1 in the jump cases, and d = -3 with one entry as
1, so sample 5 carried over from edges before the phase angle and sent slot
0 at 0, where the cases at the reach must cut both slots and the case
beyond it must start at j0. It read d = -4 with one entry as 0, which
starts at j0 as well.

On the RTL that carried over only up to d = n_x, the two entries case and
the ten cases after index step in phase b start sample 2 afresh at j0, and
the edges between the old list and j0 never switch. The timer reports
words at the wrong level for the edges that it expects, or edges of the old
list that are dropped and never switch.

The one-entry cases hold the lead limit to 2n where a phase has fewer entries
than slots. Taken as 2n_x, it would give the jump beyond the reach d = -4
within -(T_x + n) = -5, and sample 5 would carry over with both slots cut
instead of starting at j0. The index step in phase b covers the lowering in
that phase, where a slot lowered below F is frozen. No word shows that flag,
because a movable slot at the same position could not move either: its
lower bound is F, and its upper bound, the midpoint with the frozen slot
after it, is the position itself.

``+order=NAME`` runs one case alone, with NAME one of ``step``, ``slow``,
``back``, ``bound``, ``neighbour``, ``jump``, ``single``, ``two``,
``shared``, ``turn``, ``reach``, ``beyond``, ``single_reach``,
``single_beyond_a``, ``single_beyond_b``, ``single_beyond_c``, ``step_b``,
``passed``, ``index_behind``, ``quarter_a``, ``quarter_held_a``,
``quarter_held_c``, ``quarter_step``, ``bound_zero_c``, ``bound_zero_b``,
``ahead_reach`` and ``ahead_beyond``. The run fails if no list carries over
with d below -T_x, none starts past j0 + T_x or none starts more than n_x
edges before j0.
