Karun-MP3C specification
========================

Karun-MP3C corrects the optimized pulse patterns of a 12-phase medium-voltage
drive once per sample. Four winding systems, each fed by a three-level
inverter and shifted 15 electrical degrees from the one before, share one
pattern table. For every sample the block reads two rows of that table,
blends them, turns the coming edges of each phase into switching instants,
and hands each system's edges and flux error to its own solver lane. A lane
runs 12 projected-gradient iterations that shift its edges to cancel the flux
error, then sorts its edges by time and sends them to the PWM timer.

The requirements are given in the Requirements document. Names, partitions
and the first floorplan follow the Karun-MP3C architecture document
(sections Names, Units and pipeline, Floorplan). The findings of the design
review and their fixes are kept in :doc:`design_review`. The behaviour seen
at the ports and registers, fully enough to verify from, is in
:doc:`interface`.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 102.4 MHz (9.765625 ns), 64 times the 1.6 MHz sample rate
   * - Control clock ``ctl_clk``
     - 51.2 MHz, ``clk`` divided by two, synchronous, either phase
   * - Scan shift
     - 25 MHz on both clocks
   * - Setup corner
     - ss, 1.60 V, 100 C; hold also at ff, 1.95 V, -40 C
   * - Clock uncertainty
     - 290 ps setup, 50 ps hold
   * - Edge slots per lane ``EDGE_SLOTS``
     - 6 to 16, set in ``mp3c_pkg`` (see Sizing)
   * - Sample period
     - 64 core cycles, 1024 instant units
   * - Shortest strobe spacing
     - 34 core cycles
   * - Latency, strobe to first edge word
     - 46 core cycles, limit 50

Number formats
--------------

Angles are 16-bit unsigned, a full turn being 2^16. An instant counts in
sixteenths of a core cycle (0.6104 ns) from instant 0, which is the core edge
that takes the sample into the input register. Twenty-four bits reach
10.24 ms. Flux is counted in the observer's flux units (18-bit signed). Speed
is 16-bit unsigned, in units of 2^-29 turn per sample period, so the full
range is 195 Hz and 50 Hz reads 16,777. ``floor`` rounds towards minus
infinity, and ``>>>`` is an arithmetic shift, which floors. All arithmetic
below is exact on integers. The widths given are wide enough that nothing
wraps.

Sample bus
~~~~~~~~~~

``obs_data[189:0]`` is taken in the cycle in which ``obs_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``36s+17 : 36s`` (s = 0 to 3)
     - flux estimate alpha of system s, signed
   * - ``36s+35 : 36s+18``
     - flux estimate beta of system s, signed
   * - ``159:144``
     - electrical angle of system 0
   * - ``175:160``
     - speed, unsigned
   * - ``185:176``
     - modulation index, unsigned
   * - ``189:186``
     - pulse number minus one

Edge word
~~~~~~~~~

``pwmN_edge[32:0]`` is {instant[23:0], phase[1:0], level[1:0], slot[4:0]}.
Phase is 0, 1 or 2 for a, b and c. Level is the level after the edge: 00 for
0, 01 for +1 and 11 for -1. A slot that holds no edge has its own phase,
level 10 and instant 0xFFFFFF. Slot is the lane's slot number.

Tables
------

Twelve SRAMs of 512 words by 32 bits share one row address,
{pulse number minus one, modulation index[9:5]}.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word contents
   * - 0 to 7 (angle)
     - SRAM t holds entry 2t in bits 15:0 and entry 2t+1 in bits 31:16
   * - 8, 9 (step)
     - SRAM 8 holds the codes of entries 0 to 7, SRAM 9 of entries 8 to 15,
       entry k's code in bits 4(k mod 8)+3 : 4(k mod 8)
   * - 10 (flux amplitude)
     - bits 16:0, unsigned, in flux units; bits 31:17 are ignored
   * - 11 (flux phase)
     - bits 15:0, an angle; bits 31:16 are ignored

A row holds up to 16 entries, each a switching angle in its phase's quarter
wave (0 to 2^14 inclusive) and a 4-bit code.

.. list-table::
   :header-rows: 1

   * - Code bits
     - Meaning
   * - 1:0
     - phase tag: 0 a, 1 b, 2 c, 3 unused entry
   * - 2
     - step: 0 for +1, 1 for -1
   * - 3
     - shared: the entry serves all three phases, each in its own quarter
       wave, and the tag is ignored

An entry serves phase x when bit 3 is set, or when the tag equals x. The
entries that serve one phase must have non-decreasing angles in entry order,
and rows m and m+1 of one pulse number must hold the same codes. The running
sum of a phase's steps must stay within -1 to +1. The table loader keeps
these rules. Where it does not, the edge words are not specified, except that
every channel still sends ``EDGE_SLOTS`` words per sample in the order that
the Reorder section gives for the final positions, and the block keeps
running.

Shared entries let a row hold one quarter-wave pattern for all phases, so
every pulse number from 1 to 16 fits in 16 entries.

Sample path
-----------

Acceptance
~~~~~~~~~~

A strobe is accepted when ``CTRL.enable`` is 1, the core domain is out of
reset and at least 34 core cycles have passed since the last accepted strobe
(strobe cycles 34 apart are accepted, 33 apart are dropped). A strobe that
fails only the spacing rule is dropped and counted in ``DROPS``. The spacing lets each lane count,
at the sample's edge 10, the edges of its previous list that the timer has
taken, from that list's final positions (see Pipeline and latency). While ``enable`` is 0, strobes are
ignored and not counted. At the normal spacing of 64 every strobe is
accepted.

Each accepted strobe copies the configuration registers into core-domain
shadow registers, so a sample runs with one consistent set whatever the
control port does meanwhile.

Row reads and blend
~~~~~~~~~~~~~~~~~~~

Let P be the pulse number minus one, M the modulation index, m = M[9:5] and
f = M[4:0]. Row m is {P, m}, and row m+1 is {P, m+1}, or {P, 31} when m is
31. Every blended value v is computed from the row-m word a and the
row-m+1 word b as

    v = a + floor((b - a) * f / 32)

for the 16 angles (16-bit unsigned entries), the amplitude (17-bit) and the
phase. For the phase, b - a is taken as a signed 16-bit difference, so the
blend moves the short way round, and v is taken modulo 2^16. The codes come
from row m.

Speed reciprocal
~~~~~~~~~~~~~~~~

For a speed v of 0 the lane is stopped and every slot is empty. Otherwise:

1. lz is the number of leading zeros of v (0 to 15), and m = v * 2^lz, so
   m[15] is 1.
2. i = m[14:9] and R0 = T[i], where T[i] = floor(2^31 / (2^15 + 512 i + 256)
   + 1/2), 16 bits.
3. p = m * R0 (32 bits), d = 2^32 - p, d' = floor(d / 2^15) (17 bits).
4. R = floor(R0 * d' / 2^16).

R approximates 2^31 / m to within 10^-4.

Scaled flux values
~~~~~~~~~~~~~~~~~~

With S = ``FLUX_SCALE`` (unsigned, 8 fraction bits) the top scales the
blended amplitude A and each estimate:

    A' = floor(A * S / 256)

    est'_alpha = floor(est_alpha * S / 256), and likewise beta

Lane inputs
~~~~~~~~~~~

Every accepted sample gives each lane s: its system angle
theta_s = theta_0 - off_s (mod 2^16) with off = 0, 2731, 5461 and 8192 for
s = 0 to 3; its scaled estimates; and, shared by all lanes, the blended
angles, the codes, A', the blended phase phi, R, lz, the stopped flag and
the shadow configuration.

Edge selection
~~~~~~~~~~~~~~

The phase angle of phase x is alpha_x = theta_s - o_x (mod 2^16) with
o = 0, 21845 and 43691 for a, b and c. The n entries that serve phase x,
in entry order, give angles a_0 to a_(n-1) and steps s_0 to s_(n-1)
(+1 or -1), and the running sums L_r = s_0 + ... + s_r, with L_(-1) = 0.
The phase has 4n edges per turn, numbered j = 0, 1, 2 and so on from phase
angle 0. Edge j has Q = floor(j / n), r = j - nQ, quarter q = Q mod 4 and
turn u = floor(Q / 4):

.. list-table::
   :header-rows: 1

   * - q
     - angle (plus u * 2^16)
     - step
     - level after
   * - 0
     - a_r
     - s_r
     - L_r
   * - 1
     - 2^15 - a_(n-1-r)
     - -s_(n-1-r)
     - L_(n-2-r)
   * - 2
     - 2^15 + a_r
     - -s_r
     - -L_r
   * - 3
     - 2^16 - a_(n-1-r)
     - s_(n-1-r)
     - -L_(n-2-r)

The level is written as a 2-bit two's-complement number. The first edge of
the sample, j0, is the number of edges of turn 0 whose angle is at most
alpha_x, so edge j0 lies strictly after the phase angle. Angle
differences carry the turn count: an edge in turn 1 is 2^16 further on.

Phase x has n_x slots: n_a = floor((N + 2) / 3), n_b = floor((N + 1) / 3),
n_c = floor(N / 3) for N = ``EDGE_SLOTS``. Slots are numbered a's first, then
b's, then c's. Without carry-over (next section), slot i of the phase takes
edge j0 + i, and the phase's bound edge is j0 + n_x.

For an edge of angle E, delta = E - alpha_x (1 to below 2^18 for edge j0
and later), and its nominal instant is

    t = floor(delta * R * 2^lz / 256)

An instant of 2^24 or more overflows. For edge j0 and later, only a row
that breaks the table rules can give a delta of 0 or less, and such an edge
counts as overflowed. A slot whose edge overflows, and every slot of a
phase with n = 0 or of a stopped lane, is empty. The bound H_x is the bound
edge's instant, 0 where that instant is negative (only a list that starts
more than n_x edges before j0 has such a bound edge, see Carry-over), or
2^24 - 1 when it overflows or the phase has no entries.

A non-empty slot whose initial position (below) is below the freeze window
F (``FREEZE``) is frozen: it is not shifted and leaves at that position. The
other non-empty slots are movable.

Carry-over of sent edges
~~~~~~~~~~~~~~~~~~~~~~~~

The PWM timer keeps each phase's list until the next one arrives. At a
sample's instant 0 it freezes the pending edges of the old list that lie
below F on the new sample's scale, and switches them as sent. When the new
list arrives it drops the old list's other edges and switches every
non-empty edge of the new list at its instant, or at once if that instant
has passed. So an edge that the solver delayed past the next sample must be
in the next list, and an edge that the timer froze must not be.

The last word of a list is out 45 + ``EDGE_SLOTS`` cycles after instant 0,
so F should be at least 16 times that (816 units at six slots, 912 at 12).
With a smaller F an edge of the old list above F can come due before the
new list is in, and the timer switches it late. The reset value of 820
covers up to six slots.

Each lane therefore keeps, per phase, the list it sent last: the start edge
b and every slot's final position and empty flag. Edge numbers count on
from turn to turn, so that edge j of turn u is edge j + 4nu. Between two
samples of a lane the phase angle is taken to have moved the short way
round, by less than half a turn (a move of exactly half a turn counts as
a move back), and the lane counts a turn whenever alpha_x passes 0 that
way. At the normal spacing the highest speed moves the angle by 8 units.
The next sample of the lane carries over from the kept list when all of
these hold:

* both samples were accepted since the last core reset, neither lane was
  stopped, and both have the same pulse number and the same n for the
  phase;
* d, the number of edges that the phase angle has passed since the old
  list's start, is at least -(T_x + n), where T_x = min(2n_x, 2n) is the
  phase's lead limit (below), and at most c + 2n + n_x, with c as below. It
  is j0 - b, with j0 numbered in the turn that the lane has counted. It is
  negative when the old list started after j0, because the timer had
  already taken the edges before it. It exceeds n_x when the angle passes
  many close edges in one sample, or when a new modulation index moves edges
  of the current quarter wave back past the phase angle.

Let D = 16 min(k, 2^20 - 1), where k is the number of core cycles from the
old sample's strobe to the new one's, so that D is the old instant 0 on the
new scale (1024 at the normal spacing). The old list's first c slots are
the ones that the timer switched or froze: c counts the old list's
non-empty slots whose position p satisfies p - D < F, which are its first
slots because every list leaves with its positions in slot order (Solver).
The new list then starts at edge j0 + o with o = c - d (at least
-(2n + n_x)), so its first slot takes the first edge that the timer has
neither switched nor frozen. Without carry-over, o = 0.

A list holds no edge at or past j0 + T_x. Slot i of the phase takes edge
j0 + o + i when o + i < T_x, and is empty (cut) otherwise. The bound edge is
j0 + min(o + n_x, T_x), the first edge after the list's last slot. A slot's
initial position is the old position of old slot c + i, less D, when
carry-over holds, the slot is not cut, c + i < n_x and that old slot was
non-empty. Such a slot is carried. A slot whose edge overflows is empty,
even where it would be carried. Every other non-empty slot starts at its
nominal instant, or at 0 if that is negative. Last, from the phase's last
slot to its first, a carried slot's initial position is lowered to the
initial position of the phase's next non-empty slot, or to H_x where no
non-empty slot follows, whenever that is lower. Every phase then starts in
slot order with no position above H_x.

A carried slot keeps its old position less D, at least F, unless it is
lowered, and a slot lowered below F is frozen like any other. Lowering
cancels a pulse that the new nominal instants have closed. For example, an
edge carried at 1476 whose next edge has a nominal instant of 278, inside
the freeze window, is lowered to 278, both edges leave at 278 in slot
order, and the phase holds the level after the second.

The lead limit keeps every list's start within reach of the next. The timer
takes only edges that a list sent, so the first edge that it has not taken
lies at most T_x edges after the j0 of an earlier sample. With a table that
keeps the rules, every edge of quarter wave q lies between q 2^14 and
(q + 1) 2^14, so j0 lies between nq and nq + n, where q is the number of
whole quarter turns of the phase angle. A phase angle that moves forward
therefore finds d at least -(T_x + n), whatever the modulation index does.
An angle that jumps back further starts again at j0.

The reach of 2n + n_x behind j0 holds the first edge that the timer has not
taken for every table that keeps the rules and every modulation index, as
long as the phase angle moves forward by less than a quarter turn in any
2n/n_x + 1 samples in a row, as it does at the normal spacing (8 units a
sample at most), and F is at least 1. A list that starts more than n_x
edges before j0 has every slot and its bound edge at or before the phase
angle, so H_x is 0, every slot starts at 0 or is lowered to 0, and all n_x
slots are frozen. The timer switches them at once, c is n_x in the next
sample, and that list starts n_x edges further on. Take the last sample
whose list started at most n_x edges before its j0, which was at least nq
there. The angle has since entered at most the next quarter wave, so j0 is
at most nq + 2n, and the start has gained n_x edges in every sample since
but the first. The start therefore falls at most 2n + n_x edges behind j0,
and it is at most n_x behind again within 2n/n_x + 1 samples. Close edges
(the table rules allow equal angles) and a step of the modulation index
that moves the edges of a quarter wave behind the angle both give such
lists. Without the lead limit, a freeze window above the sample period, or a
solver that pulls edges below F + D for two samples running, lets the timer
take whole lists ahead of an angle that passes none of their edges, each
list 2n_x edges further on. T_x
is at most 2n, half a turn of edges, so that a list never reaches the
edges of the next turn. A cut edge waits for a later list, which sends it
once the angle has passed edges before it. Where n is at least n_x, the cut
leaves every list that starts at most n_x edges after j0 as it was, since
such a list reaches edge j0 + 2n_x - 1 at most.

With o below 0 the first slots take edges at or before the phase angle, and
their delta and nominal instant are 0 or negative (edge numbers below 0 fall
in turn -1 by the floor in Q and u). A nominal instant is a 26-bit signed
number: below -2^24 it counts as -2^24, and at 2^24 or more it overflows as
before. Positions stay between 0 and 2^24 - 1, so the edge word is
unchanged.

Example, at the normal spacing and F = 820. Sample k delays a rising edge
of phase a from its nominal 900 to 2500. Sample k+1 comes 1024 units later,
when the edge lies at 1476 on the new scale, above F, so the timer has not
frozen it, and its nominal instant is -124. Edge selection alone would start
after it, at the next edge. With carry-over, c counts the slots before it
and d the edges that the angle passed, o = c - d = -1, and the edge is
carried into slot 0 at 1476 with nominal -124. Its penalty pulls it back
towards F. Had sample k delayed it only to 1700, it would lie at 676 on the
new scale, the timer would freeze and switch it at 1700 on sample k's scale,
and the new list would start after it. An edge of nominal 1500 that sample
k sent at 2000 has a nominal of 476 on the new scale. It is carried at 976,
so it is neither frozen at 476 nor switched before the solver's instant.

Flux error
~~~~~~~~~~

Let beta = theta_s + phi (mod 2^16). The sine is taken from a quarter table
Qs[k] = floor(32767 sin(2 pi k / 1024) + 1/2) for k = 0 to 256. For an index
j of 10 bits, with h = j[9:8] and k = j[7:0]:

.. list-table::
   :header-rows: 1

   * - h
     - SIN(j)
   * - 0
     - Qs[k]
   * - 1
     - Qs[256 - k]
   * - 2
     - -Qs[k]
   * - 3
     - -Qs[256 - k]

With c0 = SIN(beta[15:6] + 256 mod 1024), s0 = SIN(beta[15:6]) and
g = beta[5:0]:

    c = c0 - floor(s0 * g * 3217 / 2^25)

    s = s0 + floor(c0 * g * 3217 / 2^25)

    e_alpha = floor(A' * c / 2^15) - est'_alpha

    e_beta = floor(A' * s / 2^15) - est'_beta

The error is converted to abc, with e_c chosen so that the three add up to
zero exactly:

    e_a = e_alpha

    e_b = floor((-2^14 * e_alpha + 28378 * e_beta) / 2^15)

    e_c = -e_a - e_b

A positive e_x asks for a later rising edge of phase x, so a rising edge
moved later by one unit reduces e_x by one.

Solver
~~~~~~

Let p_i be the position of slot i, nom_i its nominal instant and st_i its
step, for the non-empty slots. For phase x with slot set X:

    C_x = sum over non-empty i in X of st_i * (p_i - nom_i)

    D_x = 3 e_x - 2 C_x + C_y + C_z

where y and z are the other two phases. D_x is three times the projection of
the remaining flux error on phase x's axis, so the whole lane's edges correct
each phase, and a common-mode correction costs nothing. Before the first
iteration every p_i is its initial position. One iteration, with k = ``SOLVER.step_shift``
and w = ``SOLVER.penalty_shift``, computes for every movable slot i of phase
x, all from the positions before the iteration:

    g_i = floor(st_i * D_x / 2^k)

    base_i = p_i - floor((p_i - nom_i) / 2^w)

    lo_i = max(F, floor((p_prev + p_i) / 2)), or F for the phase's first slot
    or when the previous slot is empty

    hi_i = floor((p_i + p_next) / 2), or H_x when the next slot is empty or
    the phase has none

    p_i' = min(max(base_i + g_i, lo_i), hi_i)

Here prev and next are the neighbouring slots of the same phase, frozen ones
included. Frozen and empty slots keep their positions. Note that the penalty
never vanishes entirely, because floor((p_i - nom_i) / 2^w) is -1 for any
slot moved earlier. A stopped lane has no edges, and its D_x is 3 e_x. The lane runs exactly
12 iterations.

Every phase starts in slot order with no position above H_x (Carry-over),
so neighbours can meet but never cross and no movable slot enters the
freeze window: slot i's upper bound and slot i+1's lower bound are the same
midpoint, or F above it. Every phase's final positions are therefore in
slot order, and the words of a phase leave in edge order (Reorder).

After the last iteration the lane computes D_x once more from the final
positions. The sample's residual is over the limit when the magnitude of D_x exceeds
``RESIDUAL_LIMIT`` for any phase, and ``RESIDUALn`` counts such samples.

Reorder
~~~~~~~

Every slot leaves once per sample, so each channel sends exactly
``EDGE_SLOTS`` words on consecutive cycles. Non-empty slots leave in order of
final position, equal positions in slot order, and empty slots follow in slot
order.

Pipeline and latency
--------------------

Edge n is the n-th rising edge of ``clk`` after the cycle in which
``obs_valid`` is high, so edge 1 loads the input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Step
   * - 1
     - ``mp3c_obs_in``
     - input register, acceptance, shadow configuration
   * - 2
     - ``mp3c_tables``
     - row address register
   * - 3, 4
     - ``mp3c_tables``
     - port-1 reads of rows m and m+1
   * - 4, 5
     - ``mp3c_tables``
     - capture of rows m and m+1 at the SRAM pins
   * - 5, 6
     - ``mp3c_interp``
     - transfer of rows m and m+1 to the blend
   * - 7, 8
     - ``mp3c_interp``
     - blend and amplitude scaling (the estimates are scaled at edges 4 and
       5, the reciprocal runs from edge 2 to edge 7)
   * - 9
     - lane
     - lane input register
   * - 10, 12, 14
     - ``mp3c_edge_sel``
     - entry counts and places, c from the solver's position registers, the
       old start b moved by the turn that the phase angle passed, b + c,
       b + n_x and b - T_x - n
   * - 11, 13, 15
     - ``mp3c_edge_sel``
     - carry-over test, d and o = c - d, the cut slots and the bound edge's
       place, quarter turns and places of edges j0 - n_x to j0 + 2n_x
   * - 12, 14, 16
     - ``mp3c_edge_sel``
     - the n_x + 1 edges from j0 + o picked by o, their angles, steps,
       levels and deltas
   * - 13, 15, 17
     - ``mp3c_edge_sel``
     - products by the low half of the reciprocal
   * - 14, 16, 18
     - ``mp3c_edge_sel``
     - products by the high half, nominal instants and bounds into the
       phase's output registers
   * - 10 to 13
     - ``mp3c_flux``
     - flux error, which then waits in its output register
   * - 18
     - ``mp3c_solver``
     - capture: beta part of the abc error, configuration, carry-over flags,
       old slot c + i less D into the midpoint registers
   * - 19
     - ``mp3c_solver``
     - load: initial positions, carried slots lowered into slot order,
       set-up pass of the trees over the nominal instants, tree constants
   * - 20 to 43
     - ``mp3c_solver``
     - 12 iterations, cycle A at even edges, cycle B at odd edges
   * - 44 to 46
     - ``mp3c_reorder``
     - ranks, sorted words, output register

Edge selection takes the phases in turn (see Phase-serial edge selection
below), so each of its rows gives three edges, one each for phases a, b
and c.

The first word of every channel is out in the cycle after edge 46, so the
latency is 46 cycles and the 4 left under the limit of 50 are kept for
repeater registers that timing closure may add across the die. The bench
measures 46 cycles in every run and 64 cycles a sample in the workload run.

The shortest spacing comes from carry-over. Edge selection counts c at edge
10 of a sample (phase a, and b and c at edges 12 and 14) from the solver's
position registers, which take the previous sample's final positions at
that sample's edge 43. Edge 9 of the new sample must therefore come at or
after edge 43 of the old one, which takes 34 cycles. At that spacing the
lane input register takes the new sample at the old one's last update, so
the solver copies the freeze window, the shifts and the residual limit when
it captures a sample. The solver holds a sample from edge 18 to its
residual check at edge 45. Edge selection holds a phase for two cycles in
each of its stages, and every other stage holds a sample for one cycle. The
output holds a sample for ``EDGE_SLOTS`` cycles, fewer than 34.

Carry-over adds no cycle of latency. With c known when a phase enters edge
selection, the phase's second stage finds d and o = c - d, and only the n_x
slots and the bound edge from j0 + o are looked up, so edge selection
multiplies n_x + 1 edges per phase, as it would without carry-over. The
second stage works out the quarter turns and places of the edges j0 - n_x
to j0 + 2n_x, which hold every slot that is not cut and the bound for every
o from -n_x on. An o of 2n_a or more cuts every slot and puts the bound at
T_x, so it is taken as 2n_a. The third stage picks n_x of the edges by a
one-hot o and the bound by a one-hot place of its own, min(o + n_x, T_x),
which the second stage works out with the cut flags. Edge selection keeps
the output registers of phases a, b and c until the next sample's edges 14,
16 and 18, so the solver and the reorder read the nominal instants, steps,
levels and bounds there, and the solver keeps no copy. At the shortest
spacing the old sample's reorder reads them last at its edge 46, which is
the new sample's edge 12, before the first of them is written again.

The solver's capture cycle takes D off the old list, down to 0, while it is
still in the position registers, and copies old slot c + i of each phase
into the midpoint registers of slot i, which cycle A first writes after the
load cycle. The load cycle lowers the carried slots with one compare for
each pair of a phase's starts and its bound, and writes the position
registers through the same input as before, so the iterations' path keeps
its length.

Each lane keeps in the edge selection the pulse number, the stopped flag and
the angle of its last sample, and for each phase n and the start edge b,
counted from the start of the last sample's turn. The first stage compares
each phase angle with the move since the last sample, which tells whether
alpha_x passed 0 forwards or backwards, and moves b by 4n. Then d is exact
and needs no reduction modulo 4n. The first stage also forms b + c,
b - T_x - n and the reach 2n + n_x, with T_x and n from the kept n, and the
second stage compares j0 with b - T_x - n and o = b + c - j0 with the
reach. A new start lies between -(2n + n_x) and 5n + n_x + T_x edges from
the start of its turn (-38 and 98 at most for 16 slots), so b is kept in 8
bits. Each lane counts the strobe spacing
between its own ``start`` pulses.

Solver cycle budgets
~~~~~~~~~~~~~~~~~~~~

Cycle A computes D_x of each phase as a carry-save tree of the N positions,
one constant per phase and a carry-save pair of the nominal instants, and
each slot's base and bounds. The pair comes from a set-up pass in the load
cycle, in which the same trees take the nominal terms instead of the
positions while the constant and the pair are held at 0. Each nominal term
is the negated position term of its slot plus a fixed offset, which the
constant 3 e_x + 2^31 takes back. Cycle B adds, clips and selects. The
capture cycle moves the old list into the midpoint registers, and the load
cycle starts the new list from there.
At the slow corner the period leaves about 7.8 ns of logic after
clock-to-output (0.9 ns), scan-flop setup, 290 ps of uncertainty and the 5%
derate.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Budget (ns)
   * - A
     - select of the load cycle's terms, (N + 3)-term carry-save tree for
       D_x, four levels at 1.2 ns at six slots
     - 5.4
   * - A
     - midpoint adder, 24 bits, with the freeze compare beside it, and two
       muxes
     - 4.6
   * - B
     - sign select, one carry-save level, 32-bit adder, clip compare beside
       it, mux
     - 6.8
   * - capture
     - 25-bit subtract of D, clamp at 0, n_x-way mux by c, midpoint
       register mux
     - 3.2
   * - load
     - carried select, 24-bit compare of each pair of a phase's starts and
       bound, pick of the least, position mux
     - 4.4
   * - load
     - nominal terms, the same tree as cycle A
     - 5.4
   * - load
     - e_c = -(e_a + e_b), 32-bit adder, then 3 e_c and the offset in one
       carry-save level and a 32-bit adder
     - 7.2
   * - edge selection, stage 1
     - 25-bit sum F + D, 25-bit compare, count of n_x flags, 9-bit sum
       b + c
     - 5.1

D_x leaves cycle A in carry-save form, and cycle B adds it to base_i
scaled by 2^k, so the floor in g_i costs no second adder.

The budgets are estimates from the depth of each path. Synthesis's layout
estimate of the lane at 218cf9d misses the clock only on the output port
path, by 0.147 ns, and the routed lane meets it with +0.961 ns at ss
(sign-off run L4).

Cost of carry-over
~~~~~~~~~~~~~~~~~~

Carry-over adds no cycle of latency and no iteration. It raised the
shortest spacing from 25 to 30 cycles, because c is counted from the old
list's final positions, and it costs area. Synthesis of the lane at six
slots gave:

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - Cells
     - Registers
     - Area (um2)
   * - first synthesis (2d99710), no carry-over
     - 42,000
     - 3,364
     - 323,281
   * - first carry-over (2c72484)
     - 67,474
     - 3,970
     - 509,534
   * - carry-over as built (218cf9d)
     - 50,206
     - 3,487
     - 382,811
   * - phase-serial, turns counted and carried slots lowered (23092b1)
     - 38,722
     - 2,887
     - 301,807
   * - reach of 2n + n_x behind j0 (5679c53)
     - 37,023
     - 2,922
     - 292,161

The first carry-over worked out 3n_x + 1 edges per phase up to the delta,
multiplied 2n_x + 1 of them (15 instead of 9 at six slots) and let the load
cycle pick the slots, with 13-term trees in the solver. Counting c at edge
10 lets edge selection pick the n_x + 1 edges in the angle domain, ahead of
the multipliers, so 218cf9d kept the 9 products of the lane without
carry-over, and the set-up pass keeps the trees at N + 3 terms. That lane
had 8,206 cells (20%) and 18% of area more than the first synthesis, and
25% fewer cells than the first carry-over. It filled 59% of the lane core
frozen with the RTL (0.647 mm2), which holds the first synthesis's area at
50%, so the lane's outline had to be checked again at placement. Before
phase-serial edge selection (below) the placed lane filled 71.2% of that
core.

The last row counts edges across turns and lowers carried slots into slot
order on the phase-serial lane (c8d9cdd, 37,952 cells, 2,869 registers and
294,810 um2), for 2.0% more cells and 2.4% more area. It has 18 registers more:
edge selection keeps the last angle, an 8-bit start per phase, a copy of
the phase in its first stage and b + c, b + n_x and b - T_x - n after it,
and no longer keeps o, and the solver no longer keeps F + D. After layout
its cells take 387,977 um2 against 373,292 um2 (3.9% more).

The reach of 2n + n_x behind j0 adds the far edges: for the n_a slots and
the bound edge, the sums m + kn for k up to 2 + n_a and their quarter
turns and places, registered beside the edges around j0 (30 registers at
six slots), and the carry-over test compares o with the reach instead of d
with n_x. It adds no cycle. Synthesis gave 1,699 fewer cells and 3.2% less area
than at 23092b1. The logic mapping of the unchanged parts differs between
the two netlists, so this difference is not the cost of the far edges
alone. After layout (build I20) the lane's cells take 389,879 um2
against 387,977 um2 (0.5% more). The two core registers of the reset notice
add two core cycles to the time from ``rst_n`` to the core domain's reset
and from its release to the end of that reset, and none to the sample path.

Phase-serial edge selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge selection does the same work for each phase, so we run the three
phases through one datapath in turn, phase a first, two cycles each. Phase a
enters the first stage at edge 10, b at edge 12 and c at edge 14, and their
instants are written at edges 14, 16 and 18. The datapath is as wide as
phase a, which has the most slots, and a phase number taken from the valid
pipeline picks each phase's angle offset, slot count and serving entries.
Each phase keeps its own carry-over state (start edge b and entry count n),
its own carry flag and c for the solver, and its own output registers. The
pulse number, the stopped flag and the valid flag of the last lists are
shared and change only after phase c's carry-over test.

Each stage holds a phase for two cycles, and the multipliers use this to
take the reciprocal in two halves, as before. A phase's deltas are
registered once, the low half is multiplied in the first cycle of the
phase's multiplier stage and the high half, with the carry of the low
product, in the second. The next phase follows straight on, so one
multiplier per edge (n_a slots and the bound) serves all three phases, 3
multipliers at six slots instead of 9. The flux error still finishes at
edge 13 and waits in its output register until the solver captures at
edge 18.

The cost is 4 cycles, which moves the solver and the reorder 4 edges on.
The latency goes from 42 to 46 cycles, leaving 4 under the limit of 50 for
repeater registers, and the shortest spacing from 30 to 34 cycles, leaving
30 under the sample period of 64. We made the change because the lane and
the top were over the flow settings' utilization of 62% within the outline
frozen before carry-over (the lane at 71.2% placed, all levels at 63.6% at
the top's placement and 65.01% after routing), while edge selection did
its work three times side by side and the latency limit still left 8
cycles. Synthesis of the lane with the same script and constraints at six
slots gives:

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - Cells
     - Registers
     - Area (um2)
   * - phases side by side (61f1ab7)
     - 51,399
     - 3,445
     - 402,332
   * - phase-serial (c8d9cdd)
     - 37,952
     - 2,869
     - 294,810

Synthesized alone at the same clock and without port budgets, edge
selection goes from 126,381 to 58,175 um2 and from 1,166 to 636 registers.
At placement of build I10 the lane fills 54.0% of its core (646,719 um2),
against 71.2% before.

Resets
------

Each domain's reset passes a two-stage synchronizer of that domain, which
asserts and releases it at that domain's clock edges. The control domain is
in reset while its synchronizer output is asserted. The core reset passes
two more core registers after its synchronizer, and the core domain is in
reset while the last of them is asserted, so that the control port knows at
each of its edges whether the core domain is in reset at the next two core
edges. Registers use the synchronized reset as a synchronous reset. In scan
mode the synchronizers and the two registers are bypassed, so the reset pin
clears the registers at the next edge, and ``ctl_rst_n`` holds the AXI ready
and valid outputs low at once.

A core reset alone empties the input register, the pipeline and the lanes,
drops the channel valids after the current word and ignores strobes until it
ends. The counters ``SAMPLES``, ``DROPS`` and ``RESIDUALn`` clear. The
control registers and the tables keep their contents. A table access that
the control port has handed to the core domain waits, and port 0 issues it at
the first core edge after the reset. The control port takes a table
transfer only at an edge at which the core domain is out of reset, having
been out of reset at the core edge before: it sees one only where the core
domain is out of reset at that control edge and the next two core edges, so
its ready outputs stay low for a table address whenever the core domain is
in reset before the edge that would take the transfer. Register transfers
are served as usual during a core reset.

A control reset alone returns the control registers to their reset values
and holds the AXI ready signals low. Samples in flight finish with their
shadow copy. The next accepted strobe would copy the reset values, in which
``enable`` is 0, so strobes are ignored until software enables the block
again.

The hand-over of a table access to the core domain is cleared by neither
reset, so a table access that the control port has taken reaches port 0
over either reset and both. While the core domain runs, the control port
takes no new transfer until port 0 has issued it. While the core domain is
in reset at a control edge and the next two core edges, the control port
serves register transfers whatever the hand-over holds, and the first one
that it takes clears the hand-over, so port 0 never issues that access.
Only a control reset leaves the slave idle with an access handed over, so
the access dropped there is one whose response a control reset abandoned,
or one that the hand-over holds from power-up. With both resets, a handed
access therefore reaches port 0 unless the control reset ends first and
software makes an access before the core reset ends. After power-up the
hand-over may hold an access to an unknown word: port 0 issues it when the
core reset ends, before the control port takes a transfer, unless the
control port takes a register transfer first during the core reset, which
drops it. Either way it writes no word after the first access that software
makes. :doc:`interface` gives the outcome of each reset at the ports.

Scan and clock gating
---------------------

Scan is full scan with muxed scan flops. Eight chains never mix clocks:
chain 0 holds the control domain, chains 1 to 3 the core domain of the top,
and chains 4 to 7 lanes 0 to 3, stitched inside each lane. In ``shift`` mode
both clocks run at 25 MHz, ``scan_en`` and ``scan_mode`` are 1, the reset
synchronizers are bypassed and every clock gate passes the clock. Clock gates
are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``mp3c_clock_gate``, with
``scan_en`` on their test enable. They gate the capture registers, the
transfer and broadcast registers, each lane's input register and the
solver's registers outside their active cycles. The input register takes a
load enable instead. Its enable comes from the ``obs_valid`` pin, which may
arrive 4.4 ns after the port registers' clock, while a gate's enable must
settle before the gate's own clock, which the tree places about 3.4 ns ahead
of those registers.

Sizing
------

``EDGE_SLOTS`` is set from the first synthesis so that all levels together
come nearest 90,000 cells. The counts and the split between the top and the
lanes are recorded in the Synthesis section of :doc:`runs <../runs/README>`
once measured.

Floorplan
---------

The floorplan follows the architecture document (section Floorplan). Its
sizes are derived in :doc:`floorplan`.

RTL freeze
----------

The RTL is frozen at commit 3d3896a's RTL, with six slots. The outline
follows from the standard-cell area of all levels at the first synthesis,
1,490,959 um2 (four lanes of 323,281 and the top's 197,835), plus 3,414,462
um2 of SRAM, at 55% utilization and 1.6:1:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (mm2)
     - Core area (mm2)
   * - ``karun_mp3c``
     - 3,797.76 by 2,380.00
     - 9.039
     - 8.908
   * - ``mp3c_lane``
     - 1,159.66 by 573.92
     - 0.666
     - 0.647

From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The carry-over of sent edges (row S1 of
:doc:`design_review`) is the first such change. Phase-serial edge selection
(c8d9cdd) is a later one, made for the placed utilization (see
Phase-serial edge selection).
