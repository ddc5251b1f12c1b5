Carry-over of sent edges
========================

Row S1 of the design review found that an edge which the solver delays past
the next sample is in no slot of the next list, so the PWM timer drops it.
The specification now has the lane carry such edges over (section
Carry-over of sent edges), and the testbench run ``test=carry`` checks it
through a model of the PWM timer, as the Verification document describes
in its section PWM timer. This record gives the run on the RTL before the
change and on the RTL with it.

Before
------

The new testbench was built, with the sign-off command's Verilator options,
on the RTL and model of commit ca35d66, the model given the new spacing
argument and a lane state reset that it ignores. The words then match the
RTL, and only the timer and the directed cases fail. The first directed case
shows the dropped edge: sample k+1 starts its list at the edge after it,
whose level is 00.

::

    ERROR cycle 799: timer: lane 0 phase a: slot 0 of sample 1 goes to level 00, but its edge 0 goes to 01
    ERROR cycle 984: case S1 delayed past the window: sample k+1 sends slot 0 as instant 7592 phase 0 level 00 slot 0, not the carried edge at 1476
    ERROR cycle 984: case S1 delayed past the window: edge 0 never switches, not once at 2500
    ERROR cycle 1437: timer: lane 0 phase a: edge 16, sent by sample 4 at 2000, comes back from sample 5 at 500, inside the freeze window 820
    ERROR cycle 1590: case S1 sent later: sample k+1 sends slot 0 as instant 500 phase 0 level 01 slot 0, not the carried edge at 976
    ERROR cycle 1590: case S1 sent later: edge 16 switches at 1776, not once at 2000
    ERROR cycle 2193: timer: lane 0 phase a: slot 0 of sample 7 goes to level 01, but its edge 193 goes to 00
    BENCH FAIL test=carry seed=3: 20 errors (stopped at the error limit)

The third case is the other half of the defect. Sample k sent an edge of
nominal 1500 at 2000, and sample k+1, 1024 units later, freezes it at its
nominal 500, so the timer switches it at once when that list arrives, at
1776 on sample k's scale instead of 2000. The long run fails the same way
from its second sample on. The second case, an edge that the timer freezes
itself, passes before and after.

With the model of the change in its place, on the same RTL, the word
comparison fails as well, from the first directed case on:

::

    ERROR cycle 794: sample 1 (strobe 752, S1 delayed past the window k+1) lane 0 word 0: expected instant 1476 phase 0 level 01 slot 0, seen instant 7592 phase 0 level 00 slot 0

With the model of ca35d66, the other eleven runs pass on that RTL, so the
bench changes that every run shares (the model's lane state, ``registers``
and ``early`` in one run) leave the earlier results as they were.

First carry-over
----------------

The lane RTL of commit fa11da7 and the model of a9fe8b8 carried edges over
as the specification then read, and the bench of 828a408 passed on them,
all twelve runs. Its timer counted what it left out, and one kind stood
out: lists without carry-over because the old list started past the new
sample's first edge j0.

::

    timer: 3351 lists carried over, 77 of them starting before their first edge and 198 after it
    timer: 120 lists on a new pulse number or after a stop, dropping 140 edges
    timer: 189 lists without carry-over because the old list started after their first edge, switching 189 edges twice and dropping 189

This happens after the timer froze an edge that lies ahead of the phase
angle, when the angle has not reached that edge by the next sample. Then
d = (j0 - b) mod 4n wraps to nearly 4n, carry-over is refused, and the new
list starts at j0 again, so the timer switches that edge a second time and
the old list's next edge loses its instant. The specification now takes d
as a signed count between -n_x and n_x (commit 645489e). With that rule the
bench of b453ae3 fails on the same RTL, where a list starts one edge early:

::

    ERROR cycle 2257: timer: lane 0 phase a: slot 0 of sample 8 goes to level 01, but its edge 193 goes to 00

After
-----

The RTL of the signed count was not committed when this record was
written. On the working tree between 08:15 and 08:32 UTC, with its RTL
unchanged over that time, on top of 030b8ba (the model of the signed count), with the bench of b453ae3 and the shortest spacing raised to
30 cycles in the lane and in the bench's acceptance rule, the sign-off
command's bench passed all twelve runs at both levels. The carry run:

::

    case S1 delayed past the window: nominal 900, sent at 2500, next list's slot 0 instant 1476 phase 0 level 01 slot 0 with nominal -129, switched once at 2500
    case S1 delayed into the window: nominal 900, sent at 1700, next list's slot 0 instant 6798 phase 0 level 00 slot 0 with nominal 7593, switched once at 1700
    case S1 sent later: nominal 1500, sent at 2000, next list's slot 0 instant 976 phase 0 level 01 slot 0 with nominal 500, switched once at 2000
    timer: 370 edges switched, 266 frozen at an instant 0, 11058 held over into a new list
    timer: 5700 lists carried over, 165 of them starting before their first edge and 723 after it
    timer: 0 lists without carry-over because d lies outside -n_x to n_x, switching 0 edges twice and dropping 0

.. list-table::
   :header-rows: 1

   * - RTL and model
     - Bench
     - ``test=carry``
     - Edges switched twice
   * - ca35d66, no carry-over
     - b453ae3
     - fails: edge dropped, edge frozen at its nominal
     - not reached
   * - fa11da7 and a9fe8b8, d unsigned
     - 828a408
     - passes
     - 189 (seed 1)
   * - fa11da7 and a9fe8b8, d unsigned
     - b453ae3
     - fails: list starts on an edge already switched
     - not reached
   * - working tree on 030b8ba, d signed
     - b453ae3
     - passes, 601 samples, 432 us simulated, 1.1 s
     - 0 (seed 3)

The mutant checks on that working tree: lane 26 of 30 and 15 of 20, top
27 of 30 and 15 of 20, against bars of 26 and 14. The lane's survivors in
the new logic were a bit of the edge number's rest within a turn, a large
downward move of slot 3, the previous-slot flag, and pipeline valids of
edge selection and the solver's load cycle.

Reworked for area
-----------------

Commit 218cf9d rebuilt the carry-over for area. The shortest strobe spacing
went from 25 to 30 cycles, so edge selection counts c at edge 10 from the
solver's position registers instead of the solver counting it in its load
cycle. Edge selection then picks the n_x + 1 edges of each phase in the
angle domain, ahead of the multipliers, instead of scaling 2n_x + 1
candidates, and the solver keeps a set-up pass over the nominal instants in
its load cycle instead of 13-term trees. The bench of that commit passed
16 of 16 runs at both levels (``make test``), latency 42 cycles and 64
cycles a sample.

Synthesis of the lane at six slots (``make build/mp3c_lane/synth.v
FLOW_THREADS=4``):

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - Cells
     - Registers
     - Area (um2)
   * - 2d99710, first synthesis, no carry-over
     - 42,000
     - 3,364
     - 323,281
   * - 2c72484, first carry-over
     - 67,474
     - 3,970
     - 509,534
   * - 218cf9d, reworked
     - 50,206
     - 3,487
     - 382,811

Against the first synthesis, carry-over now costs 8,206 cells (20%), 123
registers and 59,530 um2 (18%). The rework saves 17,268 cells (26%) and 25%
of area against the first carry-over. The lane fills 59% of the lane core
frozen with the RTL (0.647 mm2), against 50% at the first synthesis and 79%
with the first carry-over. Synthesis estimates the clock met on every
register-to-register path (worst 0.006 ns of slack, an edge-selection
product) and missed by 0.147 ns on the output port path.

In cycles, carry-over costs no latency and no iteration: the latency stays
at 42 and the solver runs 12 iterations from edge 16 to 39. What it costs
is the shortest spacing, 30 cycles instead of 25, because the old list's
final positions (edge 39) must be in place for the new sample's edge 10.
That still leaves 34 cycles under the sample period of 64. In the solver's
cycles the set-up pass runs in the load cycle beside the position loads,
and the trees of cycle A take 9 terms at six slots, where the first
carry-over took 13.

Coverage and mutants
--------------------

Run one after the other on commit fff1e10 (RTL of 218cf9d, with the bench's
S1 resets):

::

    signoff run signoff/karun_mp3c.toml --only coverage,mutants --out build/so_top_mut2
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 294 s
    lines 99.477 % (at least 90), 761 of 765 covered
    branches 98.084 % (at least 90), 256 of 261 covered
    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

    signoff run signoff/mp3c_lane.toml --only coverage,mutants --out build/so_lane_mut2
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 101 s
    lines 100 % (at least 90), 464 of 464 covered
    branches 99.32 % (at least 90), 146 of 147 covered; not rtl/mp3c_lane.sv:98 (else)
    all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

On 218cf9d itself the top caught 15 of 20 control mutants. Its survivor 103
kept edge selection's stage valids over a core reset, so a sample that the
reset met in edge selection set the lane's carry-over state afterwards, and
the next sample carried over from the lists before the reset. Commit
fff1e10 adds one-cycle core resets that meet a sample at each of its edges
5 to 14, each followed by a sample that would carry over, and
``test=core_reset`` now catches it. The lane figures did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All
     - Control
   * - top
     - 218cf9d
     - 27 of 30
     - 15 of 20
   * - top
     - fff1e10
     - 27 of 30
     - 16 of 20
   * - lane
     - 218cf9d
     - 26 of 30
     - 15 of 20
   * - lane
     - fff1e10
     - 26 of 30
     - 15 of 20

Two lane survivors remain a hole. Both change the place of an edge that
only a list starting 2n_x edges after j0 reaches (o = 2n_x: the timer took
all of an old list that started n_x edges after j0), and the carry run
makes no list with o above n_x. Such a list needs the phase angle to stay
behind a dense group of edges that the solver pulls below F + D for two
samples running, or to step back by n_x edges, and no run builds either. The
only branch not covered is the spacing counter at its limit of 2^20 - 1.

Not checked: the gate-level runs, which need netlists of the new RTL, and
D at its limit of 2^20 - 1, which needs strobes 65,536 cycles apart, past
the testbench's watchdog.

Lists at o = 2n_x
-----------------

The carry run now makes lists that start 2n_x edges after j0. In most of
its passes a freeze window wider than the sample period lets the timer take
two whole lists ahead of a phase angle that passes none of their edges, so
the third list finds c = n_x and d = -n_x. The group of 2n_x edges stands
at the start of the angle's quarter, behind four entries that the angle has
passed, and at the start of the next quarter with the angle past the last
edge of its own. In the last passes, on a phase with a single entry, a large
error pulls each pair of edges below F + D at strobes 256 cycles apart. The
Verification document gives the construction and the expected instants.
The carry run now ends near cycle 71,100, so the testbench's watchdog went
from 60,000 to 80,000 cycles, and the twelve runs took 6.9 s of simulation
in the sign-off bench. The carry run of bddee2f, from ``make test`` (bench
16 of 16 runs):

::

    case S1 two lists taken, phase a, 7 entries, angle 5983, error -20000: lists start 0, 2 and 4 edges after j0, the group switched once each where frozen, list 3 at 2368 and 4991
    case S1 two lists pulled, phase a, angle 16284: lists start 0, 2 and 4 edges after j0, the pairs pulled to 820, 1849, 820, 3895, list 3's last slot at the bound 14683967
    timer: carried lists by their start less j0: 5 at -2, 160 at -1, 5211 at 0, 750 at 1, 87 at 2, 63 at 4; 63 of them at 2n_x
    timer: 0 lists without carry-over because d lies outside -n_x to n_x, switching 0 edges twice and dropping 0

Every pass matches the model and the timer on the RTL, so no design defect
showed. The first version of the case (f297f87) had the group at the start
of the quarter only. It reached o = 2n_x 18 times and both lane survivors
stayed. Their lines in the RTL, read after the case was written, showed
why. Mutant 27 forces bit 2 of the place of the third list's first slot,
which was 4 in every pass, and the row with four passed entries puts it at
8. Mutant 0 inverts bit 2 of a remainder that only a phase with a single
entry uses, for the bound of a list at o = 2n_x whose angle has passed the
last edge of its quarter. With one entry the two lists ahead lie half a
turn away, beyond any freeze window, so only the solver's pull reaches it.

The new checks were seen failing. With F = 820 on every row and the
pulled strobes 64 cycles apart, in a copy of the bench, the first case
fails with ``list 2 starts 0 edges after j0 (model 0), not 2``, and with
the case's own checks taken out as well the run fails at its end with
``no list started 2n_x edges after its first edge`` (offsets then reach 3,
not 4). The lane's mutated netlist of ``build/so_lane_mut``, run in the
simulator on the bench of 09628dd, fails with mutant 27 (20 errors, the
first ``expected instant 2943 ... slot 0, seen instant 3967 ... slot 1`` in
the row with four passed entries) and with mutant 0 (8 errors, the first in
the third pulled list, ``expected instant 14681919, seen instant
14682175``), and passes with no mutant on.

With the angle past the last edge of its quarter, each pass ends with the
third list. A fourth sample, 8 units on, still finds j0 before the group,
so d = -2n_x and the list starts at j0 again. This is the specification's
rule where the timer holds edges further ahead of the angle than a sample
period, and it is left open.

We keep that restart as a bench run of its own, ``test=wide_freeze``, run
by ``make check-wide-freeze`` in the simulator in about 4 s. It takes the
21 passes of the carry run with the angle past its quarter's last edge,
with their rows, angles and errors, on to six samples, and fails with
``$error`` if the timer sees a list without carry-over switch an edge twice
or drop one. A control part runs the same passes with F = 820, below the
sample period of 1,024 units, so that the group is never frozen. Only the
words, the timer's own checks and its counts judge the control, because the
lists at o = 2n_x need the wide window. ``WIDE_FREEZE=control`` or
``WIDE_FREEZE=wide`` runs one part alone. The run is in no bench list of
sign-off, and no target of ``make test``, ``make checks`` or ``make ci``
depends on it, because the design fails it (row ``carryover_wide_freeze`` of
``signoff/pending``). On the RTL with the bench of a834a23:

::

    wide freeze, control part: 0 lists without carry-over because d lies outside -n_x to n_x, 0 edges switched twice, 0 dropped
    timer: carried lists by their start less j0: 336 at 0, 42 at 2, 21 at 4; 21 of them at 2n_x
    timer: 21 lists without carry-over because d lies outside -n_x to n_x, switching 42 edges twice and dropping 36
    wide freeze, wide part: 21 lists without carry-over because d lies outside -n_x to n_x, 42 edges switched twice, 36 dropped
    ERROR: tb/mp3c_tb_runs.sv:1105: wide freeze, wide part: 42 edges switched twice and 36 dropped
    samples 252 accepted, 252 completed, 6048 words compared, 0 with undecided table words
    BENCH FAIL test=wide_freeze seed=1: 1 errors

.. list-table::
   :header-rows: 1

   * - Part
     - F
     - Samples
     - Lists restarted
     - Switched twice
     - Dropped
     - Outcome
   * - control
     - 820
     - 126
     - 0
     - 0
     - 0
     - passes (``BENCH PASS``, exit 0)
   * - wide
     - 4,544, the rows' own
     - 126
     - 21
     - 42
     - 36
     - fails (``$error``, make exits 2)

The figures are those of the earlier copy of the bench, and the wide part's
only error is its count. The sign-off bench's Verilator build of the same
commit, run by hand with ``+test=wide_freeze``, gives the same counts and
exits 1 at the ``$error``, which Verilator takes as a stop, and passes with
``+wide_freeze=control``. The carry run's check that no waiting edge of the
third list is lost now leaves out a pass whose later list started again at
j0, because the timer counts those edges. Its own passes never do that, and
its output is the same line for line as before the change.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Run folder
     - All
     - Control
     - Mutants 0 and 27
   * - lane
     - fff1e10
     - Coverage and mutants, above
     - 26 of 30
     - 15 of 20
     - both survive
   * - lane
     - f297f87
     - ``build/so_lane_mut``
     - 26 of 30
     - 15 of 20
     - both survive
   * - lane
     - ca29453
     - ``build/so_lane_mut2``
     - 27 of 30
     - 15 of 20
     - 27 caught
   * - lane
     - bddee2f
     - ``build/so_lane_mut3``
     - 28 of 30
     - 15 of 20
     - both caught
   * - top
     - fff1e10
     - Coverage and mutants, above
     - 27 of 30
     - 16 of 20
     -
   * - top
     - ca29453
     - ``build/so_top_mut``
     - 27 of 30
     - 16 of 20
     -
   * - top
     - bddee2f
     - ``build/so_top_mut2``
     - 27 of 30
     - 16 of 20
     -

At bddee2f the lane's survivors are a large downward move of slot 3 (15),
the previous-slot flag (16) and five enables of edge selection and the
solver (92, 93, 94, 96 and 100), as at f297f87 less mutants 0 and 27. The
top's are the port-0 busy term (2), the reorder capture gate's clock (7),
the at-or-after-j0 flag of a bound edge (14) and four control mutants (100,
104, 107 and 109), the same at ca29453 and bddee2f.

Not checked: the case on the routed netlists of both levels, which the
gate-level runs of the merged tree will give, and slot counts other than
six. The pulled passes need two slots a phase, and the other rows need
3n_x + 5 entries at most 16.

Lead limit (review row K9)
--------------------------

With a freeze window wider than the sample period, the timer took two whole
lists ahead of a phase angle that passed none of their edges, the third list
started 2n_x edges on, and a fourth sample found d = -2n_x. The rule then
allowed carry-over for d from -n_x to n_x only, so that list started at j0
again and sent the taken edges a second time. The specification now gives
each phase a lead limit T_x = min(2n_x, 2n). A list holds no edge at or past
j0 + T_x (such slots are cut and empty), its bound edge is
j0 + min(o + n_x, T_x), and carry-over holds for d from -T_x to n_x. The
timer takes only edges that a list sent, so the next list starts at most at
j0 + T_x, and since the angle does not go back the next sample finds d at
least -T_x. A solver that pulls edges below F + D for two samples reaches
the same place at F = 820, which the second construction of the carry run
(a single entry, so T_x = 2) now covers. Where n is at least n_x, a list
that starts at most n_x edges after j0 is unchanged.

Edge selection works out the cut flags and the bound's place in its second
stage, beside the one-hot o, and now looks up the edges j0 - n_x to
j0 + 2n_x instead of j0 + 3n_x. The latency stays at 42 cycles and a sample
at 64 cycles.

The timer of the testbench now fails on any edge sent at or past j0 + T_x,
accepts d from -T_x to n_x, and the carry run's far lists are checked cut,
with the bound and the first slot after the group exact (Verification,
section Lists far ahead of j0). ``test=wide_freeze`` runs after ``carry`` in
both bench lists and fails on any restart, any edge switched twice or
dropped and any problem of the timer. On the RTL and model before the
change (commit 5679d16) with the new bench, in the simulator:

::

    ERROR cycle 1179: timer: lane 0 phase a: slot 1 of sample 10 sends edge 24, at or past edge 24 = j0 + 4
    wide freeze, control part: 0 lists without carry-over because d lies outside -T_x to n_x, 0 edges switched twice, 0 dropped, 18 timer problems
    ERROR cycle 715: timer: lane 0 phase a: edge 8, sent by sample 2 at 4191744, comes back from sample 3 at 1279, inside the freeze window 4544
    ERROR cycle 779: timer: lane 0 phase a: edge 8 switches at 11983, but edge 5 before it never switched
    ERROR cycle 38348: case S1 two lists taken, phase a, 7 entries, angle 5983, error 0: list 4 starts 5 edges after j0 (model 0), not 4
    BENCH FAIL test=carry seed=3: 20 errors (stopped at the error limit)

On the RTL of a91f02f with the bench of bb71af2, ``+test=carry,wide_freeze``:

::

    case S1 two lists taken, phase a, 7 entries, angle 5983, error 0: lists start 0, 2, 4, 4 and 3 edges after j0, the group switched once each where frozen, list 5 slot 0 at 2815, bound 3839
    case S1 two lists pulled, phase a, angle 16284: lists start 0, 2 and 1 edges after j0, the pair pulled to 820 and 1849, list 2 cut, list 3's slot 0 at the bound 4194687
    timer: carried lists by their start less j0: 5 at -2, 139 at -1, 4950 at 0, 1141 at 1, 176 at 2, 39 at 3, 78 at 4; 120 of them at j0 + T_x, 57 with d = -T_x
    timer: 0 lists without carry-over because d lies outside -T_x to n_x, switching 0 edges twice and dropping 0
    wide freeze, wide part: 0 lists without carry-over because d lies outside -T_x to n_x, 0 edges switched twice, 0 dropped, 0 timer problems; 63 lists at j0 + T_x, 42 carried over from such a list
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (5679d16, build I7)
     - After (a91f02f)
   * - ``wide_freeze``, wide part: lists restarted, edges switched twice, dropped
     - 21, 42, 36
     - 0, 0, 0
   * - lane cells at synthesis
     - 48,975
     - 51,399
   * - lane cell area at synthesis (um2)
     - 383,834
     - 402,332
   * - lane cell area routed (um2)
     - 486,916
     - 481,770
   * - latency, sample period (cycles)
     - 42, 64
     - 42, 64

Synthesis reports 4.8% more lane area, most of which placement's repair
takes back: the routed lane is 1.1% smaller. Synthesis met its estimate of
the clock closer (-1.371 ns against -1.958 ns before layout), so it sized
the edge path differently, and the figures move by more than the few
registers and compares that the change adds.

Mutants after the lead limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's release run L10 (bench of 57f7945) caught 27 of 30 mutants and
15 of 20 control mutants. Survivor 0 inverts bit 2 of the remainder of m by
n with which edge selection places an edge m places past the last entry
still ahead in the angle's quarter, in phase a. With the cut, a list uses
edges up to j0 + 2n_x only, and the single-entry case that reached this
remainder before now stops at j0 + 2. The remainder is still used by the
bound edge j0 + 4 of a phase of two entries with no entry ahead in its
quarter and a list at o of 2 or more, which no case built. Commit bca6b1b
adds that case to the carry run (Verification, section Lists far ahead of
j0). In a copy of the RTL with bit 2 of that remainder inverted only at
m = 4, the bench before the case passes and the bench with it fails, every
error from the new case:

::

    ERROR cycle 70597: case S1 two lists taken, two entries, phase a, angle 16367: list 2 slot 1 is instant 6292415 phase 0 level 00 slot 1, not movable at 4197503

With the bit inverted at every m, the pulled lists of a single entry fail
as well. The sign-off command's own mutant 0 still survives the bench of
bca6b1b, though (run L11, ``--only mutants``: 27 of 30 and 15 of 20 again).
Its change sits on one multiplexer of the chain that keeps the remainder of
the largest k with k n <= m, and such a pick shows only where that k is the
last one to hold. At m = 4 and k = 1 that takes a phase of three or four
entries with no entry ahead and a list at o of 2 or more, which the case
does not build. We have not matched the multiplexer to its m and k, so the
survivor stays open, with the case kept for the bound it does check.

The multiplexer has since been matched, in the mutated netlist that the
sign-off command wrote for the lane (``--only mutants`` on the files of
ac68818, 27 of 30 and 15 of 20 again). Mutant 0 inverts bit 2 of
``4 - 4 * entry_count_q``, selected by ``4 * entry_count_q <= 4``: it is
the pick of m = 4 and k = 4, which holds only for a phase of n = 0 or 1
entries, not m = 4 and k = 1 as guessed above. With n = 0 every slot is
empty. With n = 1 the lead limit gives T_x = min(2n_x, 2) = 2, so no slot
takes an edge at or past j0 + 2 and the bound edge is at most j0 + 2,
which uses m of 2 at most; d, taken modulo 4 into -2 to 1, keeps o at -1
or more, so the edges before j0 use m = 0 only. No list of a valid or
invalid table then uses this remainder: the value reaches only cut slots,
which leave as empty words. The mutant cannot be caught by any bench, and
the sign-off command's proof of that does not finish on the lane, so it
stays a survivor, within the bar of 26 of 30. The remainders of m = 3 and
4 for n = 1 became dead logic with the lead limit, which the RTL still
computes for every n; this is recorded here and not changed.

Order, bounds and table hand-over (build I18)
---------------------------------------------

Three carry-over faults reached the edge words. A carried slot starts at
its old position less D whatever its neighbours, and where a new row, a
step of speed or the freeze window had moved the next slot below it, the
midpoint bound only halved the gap in 12 iterations: at an index step of
0 to 31 (pulse number 1, phase a with steps +1, -1, +1) slot 0 left at 318
after slot 1 at 278, and phase a held level 0 where it should hold +1.
With slot 1 frozen at 0 and slot 0 carried at 2233, the timer switched
slot 1 only, and the next sample's c, counted by position, took it as
slot 0, so one edge was sent twice and one never. And with six phase-a
entries two units apart, an index step moved them forward by 21, so the
angle found d = -5 against a lower bound of -T_a = -4; carry-over was
dropped and five switched edges were sent again.

The load cycle now lowers a carried slot, from the phase's last slot to
its first, to the next non-empty slot's start or to H_x, so every phase
starts in slot order, which the iterations keep (specification, Solver).
Edge selection counts the turns of each phase angle and keeps the last
start across turns, so d is exact, and carry-over holds from -(T_x + n),
the least d that a forward-moving angle can meet with a table that keeps
the rules, to n_x. The control port keeps a table access that it has
taken over both resets, the table port issues it at the first edge after
a core reset, and table transfers wait while the core domain is in reset.

The bench runs ``order`` and ``reset_tables`` hold the reported cases and
the others where the same causes act (``doc/verification.rst``). Each case
fails on the RTL of 2b12778 and passes on 23092b1.

.. list-table::
   :header-rows: 1

   * - Figure
     - I17 (8453489)
     - I18 (23092b1)
   * - lane, synthesized cells (registers)
     - 37,952 (2,869)
     - 38,722 (2,887)
   * - top, synthesized cells (registers)
     - 24,544 (4,174)
     - 24,987 (4,177)
   * - latency, shortest spacing (cycles)
     - 46, 34
     - 46, 34
   * - lane, setup and hold at sign-off (ns)
     - +1.030, +0.127 (L16)
     - +0.979, +0.150 (L17)
   * - top, setup and hold at sign-off (ns)
     - +0.901, +0.027 (S-T23)
     - +0.499, +0.060 (S-T24)
   * - top, cell area and power at sign-off
     - 411,368 um2, 178.04 mW
     - 426,124 um2, 182.52 mW
   * - flat utilization, all cells and SRAMs
     - 60.20%
     - 61.03%

The top's worst path is now ``u_interp.row_angles[160]`` to
``u_interp.angle_change[10][16]``, logic that did not change, with a hold
repair delay cell of 1.18 ns at its end, so the loss of 0.4 ns there comes
from the new synthesis and layout of the whole top rather than from the
new logic, whose endpoints keep at least +0.90 ns in the lane's final
flow report (``u_solver.position_q``). The lists of
I17's final-stage ECOs named cells and nets of the old netlists and now
lie in ``flow/eco/i17``, outside the build; no ECO was needed on I18.

CI (``.ci/run``) on a clean clone of commit 67a5f0f with an empty home
folder failed in the sign-off command's mutants: ``the bench did not
start: prlimit: failed to execute .../mutants/bench0/test=core_reset,ctl_phase=1.sh:
Text file busy``, while the lane's layout and its early sign-off ran beside
it. CI now runs the test command and the mutants first and alone. On a
clean clone of commit 8fd01c6 it passed in 12 minutes and rebuilt I18's
final DEFs byte for byte (lane ``19fb58b2``, top ``6d9f11ab``), and on
commit 456131b, after the records, in 13 minutes with the same DEFs.

Reach behind j0 and the control port over resets (build I20)
------------------------------------------------------------

Carry-over held only for d up to n_x, and edge selection reached back at
most n_x edges from j0. With three entries of phase a at 5000, 5002 and
5004 and the angle 7 units on in each sample, sample 2 passed all three
with c = 2 and d = 3, dropped carry-over, and edge 2 was in no list. A
step of the modulation index that moved the three edges behind the angle
gave c = 0 and d = 3, and edges 0 to 2 were never switched. Both stem
from the same bound, which close entries (2n edges around a quarter's
end) and index steps meet with any table that keeps the rules.

Carry-over now holds while o = c - d is at least -(2n + n_x). A list that
starts more than n_x edges before j0 takes its slots and its bound edge
from the sums b + c - nq + i + kn, the first of which that is not
negative gives the place and the quarter turns (far edges). All its edges
lie at or before the phase angle, so H_x is 0, every slot starts at 0 or
is lowered to 0, and all are frozen and switched at once
(specification, Carry-over). The reach covers the first edge not taken
for an angle that moves forward by less than a quarter turn in any
2n/n_x + 1 samples, which the normal spacing keeps.

Two faults of the control port came with the table hand-over. After
power-up, where its pending and request flags started at 1, the slave
took no register transfer until the core reset ended. And a table write
seen at the control edge at which the core domain's synchronizer asserted
its reset was taken at the next control edge, inside the core reset. The
control port could not know at the seeing edge whether the core domain
would be in reset at the taking edge, since the core reset reached the
core domain at the second core edge after the pin, as it did the control
port. The core reset now passes two more core registers, so the control
port sees a table transfer only where the core domain is out of reset at
that edge and the next two core edges, and serves register transfers
while the core domain is in reset at all three, the first of them
clearing the hand-over. A power-up leftover and an access handed before a
control reset leave the same state, so such an access is dropped where the
control reset ends first and software makes a register access before the
core reset ends; its response was abandoned by the control reset.

Tests: the order cases ``passed`` and ``index_behind`` are the two
reported cases, and ``two``, ``quarter_a``, ``quarter_held_a``,
``quarter_held_c``, ``quarter_step``, ``bound_zero_b``, ``bound_zero_c``,
``ahead_reach`` and ``ahead_beyond`` cover the rule; the ``power_up`` run,
the take and handed parts of ``reset_tables``, the four-state check with
the control reset ending first and ``make check-handover`` cover the
resets. Each new or changed test fails on the RTL of f20e731 and passes
on 5679c53. The review run's window cases now follow a stopped sample, so
none carries over (281 of 288 aimed, 0 carried).

.. list-table::
   :header-rows: 1

   * - Figure
     - I18 (23092b1)
     - I20 (5679c53)
   * - lane, synthesized cells (registers)
     - 38,722 (2,887)
     - 37,023 (2,922)
   * - top, synthesized cells (registers)
     - 24,987 (4,177)
     - 24,866 (4,179)
   * - latency, shortest spacing (cycles)
     - 46, 34
     - 46, 34
   * - core reset, pin to the core domain (core edges)
     - 2
     - 4
   * - lane, setup and hold at sign-off (ns)
     - +0.979, +0.150 (L17)
     - +0.951, +0.152 (L20)
   * - top, setup and hold at sign-off (ns)
     - +0.499, +0.060 (S-T24)
     - +0.746, +0.093 (S-T27)
   * - top, cell area and power at sign-off
     - 426,124 um2, 182.52 mW
     - 432,580 um2, 182.18 mW
   * - flat utilization, all cells and SRAMs
     - 61.03%
     - 61.18%
   * - top, global route against extraction (200 endpoints)
     - 0.605 ns, 4 over
     - 0.200 ns, none over

The lane's cell count fell although the far edges add 30 registers; the
mapping of the unchanged logic differs between the two netlists. On I20
the top's correlation lies within its bound, but its cause on I18, long
repeater chains whose wires the global-route estimate reads slower than
extraction, is not mended in the flow, so a later layout can miss it
again. No ECO was needed.

``make handoff`` on I20 (commit 7b47d42) passes its views check at all
three corners (fast: model minus layout from -0.1650 to +0.0001 ns against
-0.2119 to +0.0050 ns) and writes the 24 files with the manifest. CI
(``.ci/run``) on a clean clone of commit 7b47d42 with an empty home folder
passed in 12 minutes and rebuilt I20's final DEFs byte for byte (lane
``f5709512``, top ``a6b9d07e``).
