Block hand-off
==============

The chip top takes ``karun_mp3c`` as a hardened block. ``make handoff``
builds its views from the committed files into
``build/karun_mp3c/handoff``, checks the timing models against the top's own
timing and the abstract's pins against the settings, and writes a manifest. Every stage of both levels is redone first
where its inputs changed, so the views always follow the current layout. What
the chip must provide in return is in :doc:`integration`.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``karun_mp3c.gds``
     - layout with the four lanes and twelve SRAMs merged, pin shapes also on
       the drawing datatype
     - the top's final DEF, by the GDS merge
   * - ``karun_mp3c.lef``
     - abstract: signal pins with their layer and edge, ``vccd1`` and
       ``vssd1`` on met5, met1 to met5 blocked over the die
     - the top's final database
   * - ``karun_mp3c.v``, ``karun_mp3c.pg.v``
     - final netlist of the top, lanes and SRAMs as instances, without and
       with supply pins
     - the top's final database
   * - ``mp3c_lane.v``, ``mp3c_lane.pg.v``
     - final netlist of the lane, without and with supply pins
     - the lane's final database
   * - ``karun_mp3c_CORNER.lib``
     - timing model at ``slow``, ``typ`` or ``fast``
     - a run of its own for each corner
   * - ``karun_mp3c_CORNER.latency.tcl``
     - clock latency of each clock's reference register at that corner
     - the same run
   * - ``karun_mp3c_CORNER.sdc``
     - chip-level constraints at that corner, for ``func`` or ``shift``
     - the latencies, followed by ``constraints/karun_mp3c.chip.sdc``
   * - ``karun_mp3c_CORNER.spef``, ``mp3c_lane_CORNER.spef``
     - extracted parasitics of the top and of the lane
     - the final stage of each level
   * - ``checks/ports_CORNER.tsv``
     - the model against the top's own timing at each port group
     - the views check below
   * - ``MANIFEST.tsv``
     - each file with its contents, SHA-256, commit and run
     - ``flow/manifest.py``

The manifest names the commit at ``HEAD`` and, for each file, the log of the
run that made it and the final stage's stamp of its level. A stamp hashes the
content of the stage's inputs, so the commit reproduces the file. The target
stops when the work tree differs from the commit, and when the folder holds
a file that no entry names, such as a view of an older flow. With
``HANDOFF_DIRTY=1`` it goes on past changed files and lists them in the
manifest, which is meant for trials only.

On a fresh checkout of commit ca35d66 with the hand-off's files added,
``make handoff HANDOFF_DIRTY=1 FLOW_THREADS=4`` built the top's remaining
stages and the hand-off in 4 min 28 s. Its models, abstract, netlists and
constraints were the same byte for byte as those of the work tree's build.
The two GDS files have the same size and differ in 2,464 bytes, the first of
them in the header's date, which was not followed further.

Timing models
-------------

Each corner's model is written in a run with that corner alone. With several
corners loaded, the fast view takes the slow clock-to-output, which hides
hold misses at the chip. The run reads the final database, the corner's SPEF,
the lane views of the same corner and the SRAM's typical view, and then the
functional constraints of the top with the clock tree counted as built. The
SRAM has a typical view only, so its arcs keep the 10% derate of the SDC at
every corner.

The SDC's driving cells are skipped while it is read, on the clocks and the
data inputs alike. A model would count them into every arc, and its tables
run over the input slew, where the chip's own drivers come in. The SPEF is
read before the SDC, because the port budgets count from the register
nearest the mean clock arrival, and that register must be chosen on the
extracted latencies. With the SDC read first, the model's input checks at
``obs_data`` came out 0.1 ns apart from the top's own timing at the typical
corner.

The model holds setup and hold checks at the inputs, clock-to-output arcs at
the outputs, the clock tree's insertion delay, the minimum pulse width of
both clocks and the minimum period of ``clk``. Its checks carry the block's own derates, while
its clock-to-output arcs are nominal and take the chip's derate.

Chip-level constraints
----------------------

``constraints/karun_mp3c.chip.sdc`` states the block at its pins: the clocks
and their relation, uncertainty, the derate for the model's arcs, loads,
case analysis on ``scan_en`` and ``scan_mode``, the port budgets and the
reset bound. ``karun_mode`` selects ``func`` (the default) or ``shift``. The
budgets count from the reference register inside the block, which is its
latency behind the clock pin, so each corner's file begins with that
corner's latencies. An input budget adds the late latency and an output
budget subtracts the early one.

Views check
-----------

``make check-views`` times each corner's model alone in a wrapper, with that
corner's chip-level constraints, and the top's own layout with its own
constraints, and compares the worst setup and hold slack at every port
(``tests/handoff/port_timing.tcl`` and ``tests/handoff/compare_ports.py``).
The model may read at most 5 ps better than the layout. It may read worse
by up to the reference register's spread from early to late latency, because
the layout credits the clock path that a port's register shares with the
reference register and the model can't. Sign-off gives no such credit
either. A port timed on one side only fails too.

On build I14 (commit 55582c9, release 1.3 with phase-serial edge
selection) the check passes at all three corners on 902 port checks each,
and ``make handoff`` wrote the hand-off's 24 files with their manifest:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model minus layout (ns)
     - Allowed (ns)
     - Verdict
   * - slow
     - -0.452 to +0.000
     - -0.556 to +0.005
     - pass
   * - typ
     - -0.275 to +0.000
     - -0.308 to +0.005
     - pass
   * - fast
     - -0.187 to +0.000
     - -0.206 to +0.005
     - pass

On build I18 (commit 2a96667) it passes on 902 port checks a corner:
-0.507 to +0.000 against -0.604 to +0.005 at slow, -0.276 to +0.000
against -0.334 to +0.005 at typ, and -0.213 to +0.000 against -0.223 to
+0.005 at fast, and ``make handoff`` wrote the 24 files with their
manifest. On I17 (commit 0336ae5) the fast corner read -0.189 against
-0.209.

On I9 (commit ddeb9ab) it read -0.458 against -0.576 at slow, -0.316
against -0.318 at typ and -0.146 against -0.212 at fast.

The allowance follows the reference register's spread, which each new
placement of the top changes, so the margins are the layout's: 19 ps at the
fast corner on I14, 3 ps at the typical corner on I9, and 0.032 ns at the slow corner on I8 (commit
126586a: -0.539 against -0.571 slow, -0.266 against -0.315 typ, -0.175
against -0.210 fast), while I7 missed by 0.029 ns. The table-point error of
``s_axi_rvalid`` described below is still in the model. The abstract check
found the same 463 signal pins and 58 straps of each supply net at each
edge.

Results on the layout of build I6 (commit 62e5b1c), with 902 port checks
at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model minus layout (ns)
     - Allowed (ns)
     - Verdict
   * - slow
     - -0.672 to +0.000
     - -0.643 to +0.005
     - fail, 1 port check: ``s_axi_rvalid`` setup
   * - typ
     - -0.336 to +0.000
     - -0.354 to +0.005
     - pass
   * - fast
     - -0.222 to +0.000
     - -0.236 to +0.005
     - pass

On I6 the model reads ``s_axi_rvalid`` 0.029 ns more pessimistic than the
allowance at the slow corner. Both sides' worst setup path to the port were
reported in the check's own set-up (report_checks to the port, with the
clock path expanded). The layout's path starts at ``u_ctl.state[1]``, whose
clock pin arrives 6.580 ns after ``ctl_clk`` late, the late latency of the
reference register in the corner's latency file, and 5.954 ns early. The
path reaches the port at 8.950 ns and is credited 0.626 ns of common clock
path, for a slack of 7.071 ns. The model's arc reads
8.996 ns, 0.046 ns later. Its worst timing group for the port holds load
points at 0.0035, 0.2018 and 0.6699 pF only, and the chip's load of 0.02 pF
plus the pin's 0.0035 pF falls between the first two, so the linear reading
gives 8.567 ns before derate where the layout's path takes 8.524 ns. The
miss is thus the credit the model can't hold (0.626 ns, within the
allowance) plus 0.046 ns of table reading, both on the side of safety. The
other AXI outputs read 0.627 to 0.635 ns worse, within it. The miss is
listed in ``signoff/pending`` (``handoff_views``), and the check stays as it
is. ``make handoff`` stops at the miss, so the files of I6's hand-off stand
without a new manifest, and a manifest older than the views is removed when
the views are rebuilt. On I7, whose layout is I6's, ``make handoff`` gave
the same figures and stopped at the same port. With I6's manifest put back
into I7's hand-off folder, dated before the views, the views' rule removed
it; a manifest dated after the views stayed. On I3 (commit 1f1f826) the check passed at all three
corners: -0.558 ns against -0.630 at slow, -0.297 against -0.348 at typ
and -0.199 against -0.232 at fast.
On I2 (commit dc49211) the check read -0.524, -0.240 and -0.188 ns, and on
the layout of commit ca35d66 (the build that repeats run T6) -0.773,
-0.414 and -0.272 ns. The allowance, which is the reference register's
spread from early to late latency, follows the tree, and the model's
difference follows it. The rest of this section describes ca35d66's run.
On I3 and I6 the abstract check found the same 463 signal pins and 58
straps of each supply net at each edge.

The observer inputs agree within 0.1 ps. At the AXI inputs the model reads
up to 0.12 ns worse in hold (``s_axi_wstrb[2]`` at the slow corner), and
nowhere more than 0.2 ps better. The outputs carry the credit above, 0.15 to
0.44 ns on the ``pwm`` ports and about 0.77 ns on the AXI outputs at the
slow corner, where the control tree shares more with its reference
register.

The check was seen to fail on a bad input. With the fast model timed in
place of the slow one, it read ``VIEWS FAIL slow: 900 port checks``, with
the model up to 3.9 ns better than the layout in hold at ``obs_data``.

Abstract check
--------------

``make check-abstract`` reads the abstract against the top's settings
(``tests/handoff/abstract_pins.tcl``). Every signal pin must lie on the edge
whose pattern names its port and on that edge's layer, met3 in the west and
east and met2 in the north, and both supply nets must have met5 pins at the
west and the east edge. On commit ca35d66 it found 463 signal pins in place
and 58 straps of each net with a pin at both ends. With the ``obs_valid``
pin moved to the east edge in a copy of the abstract, it failed with
``obs_valid is on met3 at the east edge, not on met3 at the west edge``.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1

   * - Left out
     - Why, and what covers it
   * - Paths inside the block
     - Only the minimum period of ``clk`` stands for them (9.59 ns at slow,
       4.95 ns at typ, 3.26 ns at fast). The block's own sign-off times them.
   * - Shift mode
     - The models are written in function, with ``scan_en`` and
       ``scan_mode`` at 0. The shift budgets stand in the chip-level
       constraints, and the block's shift mode is signed off inside it.
   * - The reset bound
     - The 5 ns bound on ``rst_n`` and ``ctl_rst_n`` ignores clock latency,
       which a setup arc can't state. :doc:`integration` gives the block's
       own part of it.
   * - Credit between a port's register and the reference register
     - as the check above shows, up to 0.77 ns at the slow corner, on the
       side of safety
   * - Load between the model's table points
     - The model writer picks three to six load points a timing group. At
       the chip's load of 0.02 pF a coarse group reads linearly between
       0.0035 and 0.2018 pF, 0.046 ns slower than the layout on
       ``s_axi_rvalid`` at the slow corner (build I6), on the side of
       safety.
   * - Unused pins
     - ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_bresp[0]`` and
       ``s_axi_rresp[0]`` have no arcs, because the block ignores the first
       and ties the others to 0. ``scan_en`` and ``scan_mode`` have none in
       function.
   * - Crosstalk and power
     - Neither is modelled. Power is in the block's sign-off record.
