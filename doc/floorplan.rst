Karun-MP3C floorplan
====================

Data flows from west to east across the die. The observer bus enters on the
west edge, where a narrow channel runs beside the first SRAM column. Twelve
SRAMs stand in three columns of four, and their read data leaves them
through horizontal channels towards a strip in which the blend, the
reciprocal and the control port sit. The four hardened lanes stand in a
column at the east edge, lane 0 to the south, and each lane's edge channel
leaves through the ``pwm`` pins right beside it. The control port, clocks,
resets and scan pins are on the north edge above the strip.

The sizes below are computed in the flow settings (``flow/settings``) from
the figures stated there, so a new cell area or channel demand gives a new
floorplan without editing the scripts. Objects are found by query: the SRAMs
by their master, the lanes by theirs, and the registers at the SRAM pins by
tracing the ``dout0`` and ``dout1`` nets.

Outline
-------

The utilization of 55% counts the standard cells of all levels and the SRAMs
against the top's core. The cell area is the architecture's estimate of
1.0 mm2 until both levels are synthesized. The first synthesis of the top
alone gave 20,100 cells and 0.19 mm2, so each lane is planned at about
0.20 mm2. With 3.414 mm2 of SRAM, the core is 8.026 mm2, which at 1.6:1 is
3,583.4 by 2,239.7 um. We round the width down to whole sites and the height
down to whole rows, which gives 55.03%.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - core
     - 3,583.40
     - 2,238.56 (823 rows)
   * - margin, each side
     - 10.12 (22 sites)
     - 10.88 (4 rows)
   * - die
     - 3,603.64
     - 2,260.32

The outline is frozen with the cell area that it was computed from. Once the
lane is synthesized, both settings files take the measured areas, and the
check below shows whether the frozen outline still holds them.

The figures above are those of the plan. At RTL freeze the settings took the
synthesized areas (323,281 um2 a lane), and the outline was frozen at
3,797.76 by 2,380.00 um, with lanes of 1,159.66 by 573.92 um and a strip of
367.54 um between the array and the lanes. The carry-over of sent edges
(review row S1) came after the freeze and takes each lane to 382,811 um2 at
synthesis. The lanes keep their frozen outline, so the lane is 70.8% full
at placement and all levels with the SRAMs fill 63.5% of the top's core,
both over the 62% that the settings allow. A lane sized for its new area
leaves a strip of 155.94 um, through which the top no longer routes (run
I1-a in the closure record). Both misses are listed as pending.

SRAM array
----------

The columns start 60 um in from the west core edge and stand 60 um apart,
each position rounded up to a site (x = 70.38, 813.74 and 1,557.10 um). The
array ends at x = 2,240.20 um.

Only R0 and MX are allowed, so the met4 pins stay vertical. In R0 the bottom
edge holds ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]``,
the top edge ``dout1``, ``clk1`` and ``addr1[1:0]``, the west edge ``clk0``,
``csb0``, ``web0`` and ``addr0[8:2]`` on met3, and the east edge ``csb1`` and
``addr1[6:2]`` on met3. Rows alternate R0 and MX from the south, so rows 1
and 2 face their ``dout1`` edges across a read channel, as do rows 3 and 4,
and rows 2 and 3 face their port-0 edges across the write channel. SRAM t
goes to row t / 3 and column t mod 3, so SRAMs 0 to 5 read into the lower
read channel and 6 to 11 into the upper one.

The macros block met1 to met4, so every east-west wire of the array runs in
a channel. A channel's height follows from the wires that cross it at its
busiest point over the columns. The global router's congestion report gives
a channel 17 horizontal tracks per 6.9 um gcell on met1 and met3 after its
layer adjustments (0.45 on met1, 0.20 on met3), which already hold back a
share of the tracks for detours and pin access, so each channel is sized to
carry its demand within them, 2.46 wires per um.

The demand has two counts. The named buses are the wires that the RTL must
take through the channel. The router's count is the number of nets that the
global route of the routed top took across the channel, which also holds
the clock branches, the local wiring of the capture and readback registers,
and the logic that placement spreads from the strip into the channels
(``u_interp``, ``u_obs_in`` and ``u_ctl``). A channel takes the larger count.

.. list-table::
   :header-rows: 1

   * - Channel
     - Named buses
     - Their count
     - Router's count
     - Height (um)
   * - south
     - port-0 bus 53, three ``csb0``, readback word 32, observer 64
     - 152
     - 138
     - 62.56
   * - lower read
     - read data of six SRAMs 192, ``addr1[1:0]``, ``csb1``, clock
     - 198
     - 350
     - 144.16
   * - write
     - port-0 bus 53, six ``csb0``, readback word 32, observer 62
     - 153
     - 352
     - 144.16
   * - upper read
     - as the lower read channel
     - 198
     - 396
     - 163.20
   * - north
     - as the south channel
     - 152
     - 210
     - 87.04

The router's counts come from the build whose channels were sized from the
named buses alone (heights 89.76, 114.24, 89.76, 114.24 and 89.76 um). Its
global route overflowed by 23,870 tracks, almost all of it in the two read
channels and the write channel over the second and third columns, and some
nets to the upper read channel went round the whole array through the spare
height above it, at three to four times their length. With the heights
above, the overflow fell to 4,427 tracks, most of it where the gap between
the second and third columns opens into a channel. The run record *Global
route against extraction* shows both congestion maps.

The port-0 bus is ``din0``, ``wmask0``, ``addr0``, ``addr1[8:2]`` and
``web0``, which all SRAMs share. The readback word assumes that the readback
of a channel's SRAMs is merged to one word within the channel. The first top
RTL carries every SRAM's captured readback word to one multiplexer in the
strip instead. On its first placement the global route took 343 nets across
the write channel at x = 1,500 um, against the 204 tracks that its 94 um
hold, and the channel stays overfull until the readback is merged per
channel. Kept as it is, that RTL would need 661 um of channels, where the
core has 522 um once the spare is kept.

Each SRAM's top edge is then raised to 0.8 um above the next multiple of
6.9 um, a position on the 6.9 um gcell grid at which such SRAM pins have
routed cleanly, so each channel grows by up to 6.9 um. A row that would
leave rows under 14 um at a core edge is pushed flush with it, because such
rows get no taps (no row of this floorplan comes near that).

.. list-table::
   :header-rows: 1

   * - Row
     - SRAMs
     - Orientation
     - Bottom (um)
     - Top (um)
   * - 1
     - 0 to 2
     - R0
     - 74.16
     - 490.70
   * - 2
     - 3 to 5
     - MX
     - 639.96
     - 1,056.50
   * - 3
     - 6 to 8
     - R0
     - 1,205.76
     - 1,622.30
   * - 4
     - 9 to 11
     - MX
     - 1,792.26
     - 2,208.80

The north channel ends at 2,295.84 um, which leaves 73.28 um of the core
height spare, against the 50 um that the array must keep for a later outline.

Registers at the SRAM pins
--------------------------

Read data of both SRAM ports comes after the falling edge, so the registers
that take ``dout1`` (capture) and ``dout0`` (readback) must sit at the pins.
The floorplan finds them by tracing each SRAM's data nets and holds each set
in a region three rows high, 4 um off the SRAM edge and as wide as the pins
plus 4 um. The gaps between SRAM columns get soft blockages, because the
placer would otherwise fill them and the channel mouths would overflow.

Every SRAM input except the clocks is driven from a buffer that placement
puts one row outside the halo, opposite its pin. A net from such a buffer
to its pin is a few microns long. Without the buffers, nets shared by SRAMs
of two rows ran pin to pin across a channel on met4, and sign-off found
antenna ratios up to 1,538 on them (the limit is 400).

Soft blockages over the horizontal channels were tried on the first
placements and dropped. They kept the repeaters off the long channel wires,
so the worst slack fell from -0.69 to -2.13 ns and the overflowing gcell
edges more than doubled.

The input register, with the cells between ``obs_valid`` and it, is held in
a region of the west channel that runs from the lowest observer pin to the
highest. Placed by timing, the register spread over 1.4 by 1.7 mm of
channels, and the path from ``obs_valid`` through its load-enable tree moved
by 0.3 ns with the routing of the rest of the top. In the region each
register stands by its data pin, and its output leaves through the channel
that its pin faces. The region ends 13.44 um short of the first SRAM column,
because the detailed placer keeps other cells out of the rows that a region
covers, and the SRAM input buffers of that column stand there. The shadow
copy of the configuration is loaded by the same strobe but stays free,
because it takes its data from the control registers, which placement puts
at the east end of the write channel. Synthesis hangs the shadow registers'
selects on every inverter of the strobe's enable tree, so that tree's nets
ran from the west channel to the shadow registers and back, and the repairs
strung them into a path that crossed the array three times (4.7 mm of met3
from ``obs_valid`` to ``shadow_freeze[12]`` in build I2). Placement therefore
moves the shadow selects of each polarity onto a branch buffer of its own,
fed from the tree's net of that polarity nearest the strobe and kept from
the repairs, so the strobe crosses the array once on its way to them.

Two tighter regions were tried. Held at the ``obs_valid`` pin alone, the
register sent all its outputs through the write channel, which needed 670
tracks where it has 428. With the shadow registers held as well, the
control registers that feed them were pulled across the array and missed
setup by 0.39 ns. Holding the input register in the west channel also
pulls the flux scaling logic behind it away from the strip, which an early
placement paid with 1.5 ns. The later repairs now close that cost, as the
run record on antennas, slew and the observer input shows.

Strip and lane column
---------------------

A lane's slot is a quarter of the core height less three 20 um gaps,
(2,238.56 - 60) / 4 = 544.64 um, rounded down to 200 rows, so the lane's
die is 544.00 um high. Its outline holds its cell area at 50%, because scan,
taps, the clock tree and repair add some 15 points and met1 to met4 routing
fails above about 70%. With 0.203 mm2 planned, the lane's core is 761.76 by
533.12 um inside margins of 5.52 and 5.44 um, and its die is 772.80 by
544.00 um. The lanes stand 20 um in from the east core edge, at
y = 10.88, 574.88, 1,138.88 and 1,702.88 um, so the strip between the array
and the lanes is 560.28 um wide.

Pins
----

Signal pins use met3 on the west and east edges and met2 on the north edge.
Pins may take every track, since the lane's west edge and the observer
groups need that density.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Place
   * - top
     - west
     - ``obs_valid``, ``obs_data``
     - ``obs_data`` in three groups in bit order, facing the south, write
       and north channels; ``obs_valid`` at the centre of the write channel,
       nearest the acceptance logic and the input register
   * - top
     - east
     - ``pwmN_valid``, ``pwmN_edge``
     - middle third of lane N
   * - top
     - north
     - ``s_axi_*``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``scan_*``
     - above the strip
   * - lane
     - west
     - all inputs, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - whole edge
   * - lane
     - east
     - ``edge_valid``, ``edge_word``, ``residual_over``
     - middle third, opposite the top's ``pwm`` pins

The lane's clock, reset and scan pins stand on the west side with its
inputs, because the top's clock tree, reset synchronizer and scan routing
all come from the strip. Each observer group then carries its bits straight
east through the channel that it faces, which is where the observer share of
the channel demand comes from.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch per net (um)
     - Use
   * - top
     - met1
     - 0.48
     - rows
     - rails
   * - top
     - met4
     - 1.6
     - 54.4
     - stripes outside the macros
   * - top
     - met5
     - 3.2
     - 40.8
     - straps across the die, supply pins at the west and east edges
   * - lane
     - met1
     - 0.48
     - rows
     - rails
   * - lane
     - met4
     - 1.6
     - 40.48
     - straps, the lane's supply pins

The top's met5 straps run out to both die edges, where they meet the chip's
met5 straps, and cross every SRAM and lane. The SRAMs' met4 rings and the
lanes' met4 straps are joined to them by macro grids that add only the
met4-met5 vias. ``vccd1`` and ``vssd1`` are connected to the cells, SRAMs
and lanes by name.

The static drop limit is 2% for the top and 1% for the lane. Fed from both
edges, the met5 straps act as a sheet of 0.0285 x 40.8 / 3.2 = 0.36 ohm per
square for each net, and a load spread evenly over the die drops
I x 0.36 x 3,604 / (8 x 2,260) = I x 0.072 ohm at the middle. The 36 mV of
the top's limit thus holds up to 0.5 A a rail on met5, far above the
expected load. Inside a lane every met1 rail meets a strap of its net every
40.48 um, so its own drop stays in the microvolts. The power analysis of the
first placement, at the typical corner and an activity of 0.2, gave 0.55% on
each net of the top (127 mW, with the lanes' own power left out) and 0.01%
inside a stand-in lane of the planned size fed at its pins. Both are
estimates until the workload's activity and the routed parasitics exist.

Scan
----

Every flop is swapped for its muxed-scan twin after the floorplan
(``sdfxtp`` for ``dfxtp``), with ``SCE`` on ``scan_en``. After the first
global placement the flops are stitched by location, in bands of ten rows
that snake west to east and back, and each chain ends on the buffer that
drove its tied-off scan output in the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Ports
   * - top
     - 0
     - ``ctl_clk``
     - ``scan_in[0]`` to ``scan_out[0]``
   * - top
     - 1 to 3
     - ``clk``, flops behind clock gates included, shared out evenly
     - ``scan_in[1..3]`` to ``scan_out[1..3]``
   * - lane
     - the lane's own
     - ``clk``
     - ``scan_in`` to ``scan_out``

The top's ``scan_in[4..7]`` and ``scan_out[4..7]`` reach the lanes' ports.
A flop's clock is found by tracing its clock pin through buffers, inverters
and clock gates to a port, and no chain holds two clocks. The first stages of
the reset synchronizers go to the head of their chain, so no chain ends on
one. Placement buffers ``scan_en`` into a tree, although the functional SDC
holds it by case analysis.

Placement
---------

Global placement is timing-driven and routability-driven at a density of
0.60. Nets on the worst paths weigh up to ten times, where the placer's default
left the top's port-0 paths at -0.67 ns. Repair, legalization and a
timing report at the slow corner with the SDC's uncertainty and 5% derate
follow, and a global route estimates the overflow. The settings hold a
setup margin for each stage, the slack that its repair keeps for the losses
of the stages still ahead of it. Each loss is budgeted at the largest one
measured on the 200 worst endpoints over three builds, rounded up to 50 ps,
and a stage's margin is its own budget plus the next stage's margin.
Placement has no setup repair, so its margin only bounds the loss to the
clock tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loss budgeted
     - Lane margin (ns)
     - Top margin (ns)
   * - placement
     - placement to clock tree
     - 1.40
     - 2.60
   * - clock tree
     - clock tree to global route
     - 1.00
     - 1.25
   * - global route
     - global route to extraction
     - 0.40
     - 0.60

The target after placement is a worst slack no worse than -0.49 ns at both
levels.

Checks
------

``flow/check_floorplan.tcl`` runs in CI on each placed level and fails when
any of these does not hold:

- Signals and clocks use met1 to met4 only, supply pins are on met5 (top)
  or met4 (lane), and every stage has a setup margin.
- Every signal pin is on its edge, the ``pwm`` pins stand beside their lane,
  and the lane's edge channel leaves in the middle third of its east edge.
- Macros are fixed, SRAMs are in R0 or MX and in the row pattern above, and
  lanes are in R0.
- Channels, column gaps and the west channel are no narrower than planned,
  SRAM top edges sit on the 6.9 um grid, and 50 um of height is spare.
- No cell lies inside a macro's halo, the soft blockages are in place, and
  every held register is inside its region.
- The cells of all levels and the SRAMs fill no more than 62% of the core
  after placement.
- Every scan flop is on exactly one chain from its scan input to its scan
  output, each chain has one clock and does not end on a synchronizer, and
  ``scan_en`` reaches every flop and clock gate uninverted through a tree
  whose widest net has at most 64 pins.

It reads ``$FLOW_DIR/4_place.odb``, or the database named by ``CHECK_DB``.
