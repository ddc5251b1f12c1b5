Chip integration
================

Karun-MP3C is delivered to the chip top as one hardened block, ``karun_mp3c``,
3,797.76 by 2,380.00 um. Its four solver lanes and its twelve SRAMs sit
inside it, so the chip sees one macro with signal pins on three edges and
met5 supply straps that run across the whole die. The views that the chip
needs are built by ``make handoff`` and described in :doc:`handoff`. This
page says what the block expects of the chip and what the chip can rely on.
Figures come from the run records named with them, or from the hand-off
of the layout of commit ca35d66, built with ``FLOW_THREADS=4``, whose final
timing repeats run T6. The scan chain lengths are those of build I13
(commit 2a6df0e), after phase-serial edge selection.

Pins
----

Signal pins sit on the die edge, on met3 in the west and east and on met2 in
the north. No pin is on the south edge. Positions are in um from the block's
lower left corner, as the abstract of that build gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - west
     - met3
     - ``obs_data[189:0]``, in three groups facing the south, write and north
       channels of the SRAM array
     - y = 59.5 to 2,181.1
   * - west
     - met3
     - ``obs_valid``, at the write channel
     - y = 1,096.5
   * - east
     - met3
     - ``pwmN_edge[32:0]`` and ``pwmN_valid``, in the middle third of lane N
     - lane 0 y = 202.3 to 371.6, lane 1 796.6 to 965.3, lane 2 1,390.3 to
       1,559.6, lane 3 1,984.6 to 2,153.2
   * - north
     - met2
     - ``s_axi_*``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 2,240.4 to 2,607.5, ``clk`` at 2,579.0 and ``ctl_clk`` at 2,275.4
   * - west and east
     - met5
     - ``vccd1`` and ``vssd1``, 58 straps each, 3.2 um wide
     - see Power

The pin order follows the floorplan, whose derivation is in :doc:`floorplan`
(section Pins). The ports themselves are listed in :doc:`interface`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
   * - ``clk``
     - 102.4 MHz (9.765625 ns)
     - 25 MHz
   * - ``ctl_clk``
     - ``clk`` divided by two, from the same source, rising with every other
       rising edge of ``clk``
     - 25 MHz, in phase with ``clk``

The block times every path between the two clocks as a synchronous path over
one core period, which holds for either phase of ``ctl_clk``. It has no
synchronizer between them, so the chip must declare ``ctl_clk`` as a
generated clock of ``clk`` and balance the two pins like any synchronous
pair.

The block's own trees are deep. At the slow corner the reference register of
``clk`` sits 7.13 to 7.88 ns behind the ``clk`` pin (early and late), and
that of ``ctl_clk`` 8.23 to 9.10 ns behind its pin. The chip-level
constraints of each corner carry these latencies, so that the port budgets
below can be met at the pins.

Resets
------

``rst_n`` (core) and ``ctl_rst_n`` (control) are active low and may be
asserted and released at any time, with no relation to either clock. Each
enters a two-stage synchronizer of its own clock (``mp3c_reset_sync``), which
the rest of its domain uses as a synchronous reset. The control reset is seen
at the second control edge after the pin falls, and released at the second
edge after it rises. The core reset passes two more core registers, so that
the control port knows two core edges ahead when the core domain goes into
reset: it is seen at the fourth core edge after the pin falls and released at
the fourth after it rises. Each clock must therefore run for two and four
cycles. A reset of one domain alone is allowed, and its outcome is given in
:doc:`interface`.

The block bounds only the wire from each reset pin to the first stage, at
5 ns. At the slow corner its own part is 2.57 ns for ``rst_n`` and 1.83 ns
for ``ctl_rst_n`` (5 ns less the slack of 2.43 and 3.17 ns), so the chip's
reset net may take the rest. In test mode (``scan_mode`` = 1) the
synchronizers are bypassed, and the tester drives both pins as data of their
own domains.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
as the specification's limits state it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - west
     - ``obs_valid``, ``obs_data``
     - ``clk``
     - 0, 4.4 ns
     -
   * - east
     - ``pwm*``
     - ``clk``
     -
     - 0, 4.9 ns
   * - north
     - ``s_axi_*``
     - ``ctl_clk``
     - 0, 9.8 ns
     - 0, 9.8 ns
   * - north
     - ``scan_in[0]``, ``scan_out[0]``
     - ``ctl_clk``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - north
     - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk``
     - 0, 2.0 ns
     - 0, 2.0 ns

The block was closed with a ``sky130_fd_sc_hd__buf_4`` driving each input,
``sky130_fd_sc_hd__clkbuf_8`` driving each clock, and 20 fF on each output.
The hand-off models are written without drivers and take the chip's own.
Hold at the AXI inputs is thin when they switch fast. With an ideal edge at
the pin, ``s_axi_wdata[23]`` keeps 3 ps of hold slack at the fast corner in
the top's own timing, so the chip's path to these pins must be no faster
than a ``buf_4`` at the pin.

Scan
----

Scan is full scan with muxed scan flops, eight chains that never mix clocks.
The chain lengths below are those of the build named above.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0
     - ``ctl_clk``
     - ``scan_in[0]`` to ``scan_out[0]``
     - 157
   * - 1 to 3
     - ``clk``
     - ``scan_in[3:1]`` to ``scan_out[3:1]``
     - 1,339 each
   * - 4 to 7
     - ``clk``
     - ``scan_in[7:4]`` to ``scan_out[7:4]``, through lanes 0 to 3
     - 2,869 each

``scan_mode`` must be 1 during test, which bypasses the reset synchronizers,
and ``scan_en`` shifts. Both are 0 in function and are held so by case
analysis in the block's functional constraints. ``scan_en`` reaches every
flop and clock gate through a buffer tree inside the block. Both clocks shift
at 25 MHz.

Power
-----

The supply nets are ``vccd1`` and ``vssd1`` at 1.8 V. The block's met5 straps,
3.2 um wide at a pitch of 40.8 um per net, run west to east across the whole
die and end on the west and east edges, where the chip's met5 straps must
meet them. Sign-off feeds each net at both ends of every strap, 116 points a
net:

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - ``vccd1``
     - 1.00 and 3,796.76
     - 41.48 + 40.8 k, k = 0 to 57 (up to 2,367.08)
   * - ``vssd1``
     - 1.00 and 3,796.76
     - 21.08 + 40.8 k, k = 0 to 57 (up to 2,346.68)

Run S-T2 (commit 3d3896a) measured a static drop of 0.354% (6.37 mV) on
``vccd1`` and 0.340% (6.11 mV) on ``vssd1`` at 177.2 mW, against 2% for the
block. That power counts each SRAM at 9.67 mW, 5.67 mW from its Liberty and
the 4 mW of the limits added on top (see the power record in the run
records). At 4 mW per SRAM the drop is therefore lower. It was not measured
on its own. The limits share 3% per rail out as 2% for the top level and 1%
inside a lane, whose own drop read 0.009% in run L3.

Keep-outs
---------

The abstract blocks met1 to met5 over the whole die, so the chip routes
nothing across the block and reaches it only at its pins. The met5 straps of
the chip stop at the block's west and east edges, on the y positions above.
Inside, the block keeps its own halos around the SRAMs (4 um) and the lanes
(4 um), which the chip does not see.

What the chip must give
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Clocks
     - ``clk`` at 102.4 MHz at most, ``ctl_clk`` at half of it from the same
       source, rising with every other rising edge of ``clk``, both balanced
       to the block's latencies, and 25 MHz in shift
   * - Resets
     - ``rst_n`` and ``ctl_rst_n`` held low for at least two cycles of their
       clock while it runs, and a reset net within the 5 ns bound less the
       block's own part
   * - Signal budgets
     - the chip's part of each port path within the budgets above
   * - Drivers and loads
     - a buffer of about ``buf_4`` strength at each input, at most 20 fF on
       each output
   * - Test
     - ``scan_mode`` and ``scan_en`` at 0 in function, eight chains to the
       tester, ``scan_mode`` at 1 throughout test
   * - Power
     - met5 straps of both nets meeting the 58 straps of each net at both
       edges
   * - Timing
     - the chip's 5% derate applied to the block's models, as set by the
       chip-level constraints of the hand-off
