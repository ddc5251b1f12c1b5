Flow hand-off
=============

The flow that built Karun-MP3C takes a sky130 block from SystemVerilog to a
merged GDS through a technology set-up and eight stages, each a Tcl script
on OpenROAD's commands, driven by the Makefile. This page is for the team that brings up the chip's next
blocks with it. It lists what the technology set-up generates and why, where
the margins and the correlation of the estimates stand, and how to bring up
a new block. The tools behind each step are listed in the Tools document of
``tools/`` (section Steps).

Technology set-up
-----------------

Nothing of the kit is copied into the project. ``flow/setup.tcl`` reads the
installed kit (``$PDK_ROOT/sky130A``) at build time and writes
``build/setup``. ``make setup`` runs it again whenever the script or one of
the kit's files changes, and every later stage depends on its outputs.

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - ``setup.tcl``
     - paths of the kit's LEF, Liberty, GDS and RC rules for each corner, and
       the cell lists below, as ``::setup(...)`` entries that every stage
       sources
   * - ``cells.tsv``
     - every cell list with each entry's reason
   * - ``rc_max.tcl``, ``rc_nom.tcl``, ``rc_min.tcl``
     - per-layer resistance and capacitance for the placement and global
       route estimates, one file for each RC corner
   * - ``rc.tsv``
     - the same figures as a table, with how each was derived
   * - ``tech.lef``
     - the kit's technology LEF with a minimum hole area
       (``MINENCLOSEDAREA 0.2``) on met3 and met4, which the kit's LEF lacks
       and the kit's sign-off deck checks (m3.7, m4.7), so that the detailed
       router does not close a wire round a small hole; ``::setup(tech_lef)``
       names it
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8.lef``
     - the SRAM's LEF with ``ANTENNAGATEAREA 0.06`` on each input pin, which
       the kit's LEF lacks, so that antenna repair sees the SRAM's gates
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8.lib``
     - the SRAM's typical Liberty without its 0.04 ns transition limit on the
       address and mask pins, which no cell of the kit meets

The corners are ``slow`` (ss, 100 C, 1.60 V, max RC), ``typ`` (tt, 25 C,
1.80 V, nominal RC) and ``fast`` (ff, -40 C, 1.95 V, min RC).

Cell lists
~~~~~~~~~~

Each list is derived from the Liberty and LEF flags of the cells, so a new
kit release gives new lists without edits. The reasons below are those that
``cells.tsv`` carries.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Reason
   * - ``dont_use``
     - cells marked ``dont_use`` or without a LEF, low-power cells of a second
       supply, probe cells, clock gates without a test enable, latches, flops
       with an asynchronous set or reset, falling-edge flops, scan and enable
       flops, flops with ``Q_N``, three-state drivers, and ``and2_0``
     - The block has one supply pair, synchronous resets and rising-edge
       registers only, and every register must swap to ``sdfxtp`` for scan.
       ``and2_0`` breaks npc.2 beside ``o21ai_0`` and similar small cells.
   * - ``synthesis_dont_use``
     - the ``dont_use`` list, the clock buffers, the delay cells, and
       ``clkinv*`` and ``clkdlybuf*``
     - Clock and hold cells are left to the tree builder and to hold repair.
   * - ``clock_buffer``, ``clock_root``
     - ``clkbuf_2`` to ``clkbuf_16``, and ``clkbuf_16`` at each root
     - clock buffers with balanced rise and fall, each with its delay at ss
   * - ``clock_gate``
     - ``sdlclkp_1``, ``_2``, ``_4``
     - latch-based gates with a test enable, used behind ``mp3c_clock_gate``
   * - ``hold_buffer``
     - ``dlygate4sd*`` and ``dlymetal6s*``
     - delay cells for hold repair, each with its delay at ff and ss
   * - ``tap``, ``tap_distance``
     - ``tapvpwrvgnd_1``, every 14 um in a checkerboard
     - every cell within 15 um of a tap along both wells
   * - ``fill``, ``decap``, ``endcap``
     - ``fill_1`` to ``fill_8``, ``decap_3`` to ``decap_12``, ``decap_3``
     - spacers that continue rails and wells, decoupling with a power view,
       and the narrowest decap at each row end, since the kit has no end-cap
       cell
   * - ``tie``
     - ``conb_1``
     - both constants in one cell, padded one site each side against npc.2
   * - ``antenna_diode``
     - ``diode_2``
     - antenna repair after global route

The script stops when a list comes out empty, names a cell without a LEF or
Liberty view, or names a cell that is also barred.

RC table
~~~~~~~~

``rc.tsv`` has one row for each layer and RC corner: the layer, the corner
(``max``, ``nom``, ``min``), the resistance in ohm per um of wire or per cut,
the capacitance in fF per um, and how the value was taken. Metal resistance
and capacitance come from the kit's Calibre-derived extraction rules
(``libs.tech/openlane/rules.openrcx.sky130A.CORNER.calibre``). The
capacitance is the mean of four cases of a minimum-width wire with neighbours
one and two tracks away, over the substrate and over the layer below. Vias
take the one-cut resistance of the technology LEF of the same corner. The
``rc_*.tcl`` files hold the same figures in kOhm and pF per um for
``set_layer_rc``, and name met2 and met3 for signal estimates and met3 and
met4 for clocks.

The table is being refitted against extraction, so the generated file is the
reference. At commit ca35d66 it read:

.. list-table::
   :header-rows: 1

   * - Layer
     - R max / nom / min (ohm/um)
     - C max / nom / min (fF/um)
   * - met1
     - 1.665 / 1.238 / 0.937
     - 0.1894 / 0.1811 / 0.1612
   * - met2
     - 1.665 / 1.238 / 0.937
     - 0.1743 / 0.1527 / 0.1389
   * - met3
     - 0.2322 / 0.1709 / 0.1270
     - 0.2071 / 0.1998 / 0.1722
   * - met4
     - 0.2322 / 0.1709 / 0.1270
     - 0.1813 / 0.1617 / 0.1485
   * - met5
     - 0.0242 / 0.0189 / 0.0144
     - 0.2389 / 0.1981 / 0.1738

Margins and correlation
-----------------------

Each level's settings hold the setup slack that a stage's repair keeps for
the stages after it. A stage's margin is the largest loss of the stages
still ahead, measured on the 200 worst setup endpoints over several builds
and rounded up to 50 ps, plus the margin of the next stage. The lane's
block reads:

.. literalinclude:: ../flow/settings/mp3c_lane.tcl
   :language: tcl
   :start-after: # setup margins in ns
   :end-before: # clock tree

The top's values stand in ``flow/settings/karun_mp3c.tcl`` under the same
keys, with the hold margins (``hold_margin_ns``, ``hold_setup_margin_ns``)
and the slew margins (``slew_margin_pct`` for the estimates and
``slew_margin_pct,routed`` for the extracted routes, where only the
difference from sign-off's extraction is kept in hand) beside them. ``make
check-correlation`` measures the losses and the global-route against
extracted slack. Builds I2 to I5 gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Loss
     - Budget (ns)
     - Worst on I2 (ns)
     - Worst on I3 (ns)
     - Worst on I4 and I5 (ns)
     - p99 on I5 (ns)
   * - lane
     - placement to clock tree
     - 0.40
     - -0.499
     - -0.499
     - -0.499
     - -0.567
   * - lane
     - clock tree to global route
     - 0.60
     - 0.101
     - 0.101
     - 0.101
     - 0.093
   * - lane
     - global route against extraction
     - 0.290 (requirement)
     - 0.191
     - 0.191
     - 0.191
     - 0.182
   * - top
     - placement to clock tree
     - 1.35
     - 2.009 (14 over)
     - 0.878
     - 0.878
     - 0.863
   * - top
     - clock tree to global route
     - 0.65
     - 0.341
     - 0.314
     - 0.387
     - 0.369
   * - top
     - global route against extraction
     - 0.290 (requirement)
     - 0.492 (86 over)
     - 0.143
     - 0.221
     - 0.218

Both levels hold both checks on I3 to I5, and the lane's layout is the
same from I2 to I5. I4 and I5 also balance the clock tree's leaves on both
route stages, which moves more clocks after the global-route table (the
top's worst gap 0.221 ns against 0.143 ns in I3); trials with other
global-route results missed the bound (runs T4 to T9). The top's misses
in I2 lay on the observer registers, whose
strobe crossed the array three times, and on ``u_interp`` registers whose
clocks the routing stage moved after the global-route table was written.
The placement stage now gives the shadow registers' selects branches of
their own, and the global-route stage balances the clock tree's units
before its tables, so the routing stage corrects only what detailed
routing moves (run records Closure of the integrated design and Clock
tree).

A new block should expect the same limit of the RC table. The estimate
prices each layer at one share of the rules' capacitance, and on I2's
worst top paths it read nets under 20 fF at 0.96 times their extracted
capacitance and long channel wires on met3 (1.85 mm) at 1.14 to 1.26 times.
A block whose worst paths run on long, sparse wires should fit the table
to its own nets (``make fit-rc``) before it sets its margins.

The table does not cover a net that changes layer between the two routers.
After the lead limit the top placed anew (build I8), and its worst gap rose
to 0.931 ns (7 over) with a loss of 1.445 ns from placement to the tree: the
global router had put spans of the observer bus across the array on met1
(780 um on one net), which the detailed router laid on met3, and the tree
stage's setup repair had left one repeater 2,027 um beyond its driver and
load. The top's settings now hold every signal net over ``long_net_um``
(800 um) to ``long_net_layers`` (met3 and met4) from the tree stage on, and
move a repeater that setup repair leaves over ``repeater_straighten_um``
(200 um) outside the box of its driver and loads back into it; the lane
sets both to 0. On build I9 the top's worst gap is 0.279 ns (p99 0.272 ns,
none over), and its worst losses are -0.205 ns from placement to the tree
and 0.450 ns from the tree to global route (run record Closure of the
integrated design). A new block whose nets cross macros should set
``long_net_um`` below its longest channel runs; the router must then offer
a command that holds nets to layers (``tools/pnr_hooks.tcl``), or the stage
stops.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target of level NAME
     - What it does
     - What it saves in ``build/NAME``
   * - set-up
     - ``make setup``
     - cell lists, RC table, run-time SRAM views
     - ``build/setup/*``
   * - synthesis
     - ``build/NAME/synth.v``
     - RTL to cells at the slow corner, registers kept by name
     - ``synth.v``, reports ``synth_*.txt``, ``synth.run.json``
   * - floorplan
     - ``build/NAME/2_floorplan.odb``
     - outline, pins, taps, scan flops swapped in
     - ``2_floorplan.odb`` and ``.def``
   * - power grid
     - ``build/NAME/3_pdn.odb``
     - rails, straps and supply pins
     - ``3_pdn.odb`` and ``.def``
   * - placement
     - ``build/NAME/4_place.odb``
     - port buffers, global placement, a block's input cells moved to their
       pins, scan stitching, repair, legalization
     - ``4_place.odb`` and ``.def``, ``reports/4_place_*``
   * - clock tree
     - ``build/NAME/5_cts.odb``
     - tree, budgets read again on the built tree, setup and hold repair
     - ``5_cts.odb`` and ``.def``, ``reports/5_cts_*``
   * - routing
     - ``build/NAME/6_route.odb``
     - global route, repair on the routes, antenna repair, detailed route
     - ``6_route.odb`` and ``.def``, ``reports/6_grt_*``, ``6_route_*``
   * - final
     - ``build/NAME/final.odb``
     - ECO diodes of ``flow/eco/NAME_diodes.tcl``, router check, extraction
       at each corner, final timing
     - ``final.odb`` and ``.def``, ``final_CORNER.spef``, ``reports/final_*``
   * - GDS
     - ``build/NAME/final.gds``
     - merge with the cells' and macros' layouts, and a picture
     - ``final.gds``, ``layout.png``

Every stage writes its log to ``build/NAME/logs/STAGE.log`` and a stamp that
hashes the content of its inputs. A stage is redone only when that content
changes, and make starts from the first stage whose inputs changed. A
hardened block's views (LEF and Liberty of each corner) come after its final
stage, one run a corner, and a level that instantiates it depends on them.

Bringing up a new block
-----------------------

What a block gives
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``designs/NAME.json``
     - top module, RTL files in order, clocks, reset and bench
   * - ``constraints/NAME.func.sdc``, ``NAME.shift.sdc``
     - clocks, derates, drivers and loads, case analysis, port budgets
       through ``at_mean_arrival``, exceptions with their reasons
   * - ``flow/settings/NAME.tcl``
     - cell area and utilization, margins, pin edges and layers, grid,
       scan chains, placement and clock-tree settings, layer adjustments
   * - floorplan and grid scripts
     - ``flow/floorplan_lane.tcl`` and ``flow/pdn_lane.tcl`` serve a block
       without macros once their level name is changed
   * - Makefile entries
     - NAME in ``LEVELS``, its ``RTL_NAME`` line, and its
       ``FLOORPLAN_SCRIPT_NAME`` and ``PDN_SCRIPT_NAME``
   * - ``signoff/NAME.toml`` and its limits
     - the sign-off configuration

The flow derives the rest. The outline follows from the cell area, the
utilization and the margins. The cell lists, corners and RC come from the
set-up. Pins are spread over the edges that the settings name, taps by the
set-up's distance, scan flops by the swap, the clock roots and port buffers
by the stages, and the budgets' reference register by ``at_mean_arrival`` on
the built tree. Placement, clock tree, routing and final stage are shared by
every level and take their settings by name.

Steps
~~~~~

``$PDK_ROOT`` must point at the installed kits. ``build`` may be a link to a
folder of your own, and make creates it otherwise. Give every layout run
``FLOW_THREADS``, because layouts repeat exactly only at one thread count.

1. ``make setup``, then check that ``build/setup/cells.tsv`` has every list.
2. ``make build/NAME/synth.v FLOW_THREADS=4``. Synthesis prints its estimate
   of the clock from a layout estimate after the run. A miss of a few
   percent is usual, and the layout stages close it.
3. ``make build/NAME/4_place.odb FLOW_THREADS=4``, then
   ``make check-floorplan-NAME`` and ``make early-NAME``. The first prints
   one ``ok`` or ``FAIL`` line for each rule of the floorplan and ends with
   ``check_floorplan: NAME passes``. The second runs the sign-off command's
   early checks (taps, exceptions, constraints) on the placed DEF and ends
   in ``SIGNOFF PARTIAL`` when they pass. ``reports/4_place_summary.txt``
   has the slack after placement, with ideal clocks, against the floor of
   the settings.
4. ``make build/NAME/final.gds FLOW_THREADS=4``. Read
   ``reports/final_summary.txt``: setup and hold at the slow and fast
   corners, router violations (the stage stops on any), antenna violations
   and pins over a limit. ``reports/final_setup_slow.rpt`` has the worst
   paths.
5. For a hardened block, its views. ``make views FLOW_THREADS=4`` writes
   the lane's LEF and its Liberty at each corner into
   ``build/mp3c_lane/views/``, one run a corner.
6. ``make equiv-NAME`` compares the final netlist with the RTL, and
   ``signoff run signoff/NAME.toml`` judges the block. Its last line is the
   verdict, and ``build/signoff/NAME/report.json`` holds every check.
   The router's antenna check and sign-off's can disagree: sign-off takes
   the gate area of some pins (``B_N`` of ``nor2b_1``) 4.45 times smaller.
   A net that only sign-off fails goes into ``flow/eco/NAME_diodes.tcl``
   with its reason, and the final stage puts extra diodes at its gates.

A trial of this guide
~~~~~~~~~~~~~~~~~~~~~

The lane was brought up with these steps alone, on a fresh checkout of
commit ca35d66 with an empty build folder and ``FLOW_THREADS=4``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - set-up
     - 2 s
     - 112 don't-use, 4 clock, 6 hold, 4 fill and 5 decap cells
   * - synthesis
     - 16 s
     - 43,608 cells, the clock estimated 0.15 ns short
   * - placement
     - 12 s
     - setup -0.178 ns with ideal clocks, 60.0% utilization
   * - floorplan check, early sign-off
     - 1 s, 31 s
     - passes, ``SIGNOFF PARTIAL`` with 4 checks passed
   * - clock tree to GDS
     - 78 s
     - setup +0.383 ns, hold +0.102 ns, no router or antenna violation, no
       pin over a limit
   * - views
     - 4 s
     - LEF and slow Liberty only, see below
   * - equivalence
     - 22 s
     - equivalent

The final figures equal those of the hand-off build of the same commit, as a
layout at one thread count should. Two steps of the first draft were wrong
and are corrected above. Step 3 named the tree stage's summary for the slack
after placement, which only appears once the tree is built. Step 5 named the
view target ``build/mp3c_lane/views/mp3c_lane.lef``, which builds the LEF
with the slow Liberty alone. ``make views`` builds all three corners. On the
trial commit it also built the top up to placement for views that the
hand-off has since replaced, which took another 73 s. The early run's lock
check read N/A in the trial checkout. The whole sign-off run of step 6 was
not part of the trial.

The top was not brought up this way. Its floorplan needs the SRAM array and
the lane column of its own scripts, which a new block with macros must write
in the same manner.
