Karun-MP3C interface
====================

This page gives what is seen at the ports and registers of ``karun_mp3c``,
and the outcome wherever two requests meet on one address or resource. The
computation behind the edge words is defined in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 102.4 MHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, ``clk`` divided by two, rising with every other
       rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - ``ctl_clk``
     - control reset, active low
   * - ``obs_valid``
     - in
     - 1
     - ``clk``
     - sample strobe
   * - ``obs_data``
     - in
     - 190
     - ``clk``
     - sample, taken when ``obs_valid`` is high
   * - ``pwmN_valid`` (N = 0 to 3)
     - out
     - 1
     - ``clk``
     - edge word N is valid
   * - ``pwmN_edge``
     - out
     - 33
     - ``clk``
     - edge word of winding system N
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - ``ctl_clk``
     - AXI4-Lite addresses
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``,
       ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1
     - ``ctl_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``ctl_clk``
     - write data and byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1
     - ``ctl_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``ctl_clk``
     - responses: 00 OKAY, 10 SLVERR
   * - ``s_axi_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains (see :doc:`specification`, Scan and clock gating)

The AXI port has no ``awprot`` or ``arprot``, because no register depends on
the protection type.

Sample port
-----------

A sample is taken in each cycle in which ``obs_valid`` is high. It is
accepted, dropped or ignored as the specification's Acceptance section says.
Every accepted sample makes each channel send exactly ``EDGE_SLOTS`` words on
consecutive cycles, the first 46 cycles after the strobe cycle. The channels
of all four lanes send in the same cycles. ``pwmN_edge`` is 0 while
``pwmN_valid`` is low. There is no backpressure.

Registers
---------

Addresses are byte addresses, and bits 1:0 are ignored. Byte strobes select
the bytes written. A read-only register ignores writes and answers OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D503343
     - block identifier
   * - 0x0004
     - ``PARAMS``
     - RO
     - ``EDGE_SLOTS``
     - 4:0 edge slots per lane
   * - 0x0008
     - ``CTRL``
     - RW
     - 0
     - 0 enable
   * - 0x000C
     - ``FREEZE``
     - RW
     - 820
     - 15:0 freeze window F in instant units, at least 16 (45 +
       ``EDGE_SLOTS``), see the specification's Carry-over of sent edges
   * - 0x0010
     - ``SOLVER``
     - RW
     - 0x0804
     - 4:0 step shift k, 12:8 penalty shift w
   * - 0x0014
     - ``FLUX_SCALE``
     - RW
     - 256
     - 15:0 flux scale S, 8 fraction bits
   * - 0x0018
     - ``RESIDUAL_LIMIT``
     - RW
     - 2048
     - 23:0 residual limit
   * - 0x0020
     - ``SAMPLES``
     - RO
     - 0
     - accepted samples, wraps at 2^32
   * - 0x0024
     - ``DROPS``
     - RO
     - 0
     - strobes dropped for coming less than 34 cycles after the last
       accepted one, 15:0, stops at 0xFFFF
   * - 0x0030 + 4s
     - ``RESIDUALs`` (s = 0 to 3)
     - RO
     - 0
     - samples of lane s with the residual over the limit, 15:0, stops at
       0xFFFF
   * - 0x8000 to 0xDFFF
     - ``TABLE``
     - RW
     -
     - SRAM t = (address - 0x8000) / 2048, word (address / 4) mod 512

Unused register bits read 0. Any other address answers SLVERR with the
timing of a register access, and a read of it returns 0. ``SAMPLES``,
``DROPS`` and ``RESIDUALs`` are core-domain counters and clear on a core
reset. A strobe counts in ``SAMPLES`` or ``DROPS`` at its edge 2, and a
sample in ``RESIDUALs`` at its edge 46. A read returns a counter as it
stands after the core edge that follows the edge that takes the read. The other registers are in the control
domain and keep their values over a core reset. The tables are not reset.

AXI4-Lite transfers
-------------------

The slave serves one transfer at a time. Its ready outputs come from
registers, because the 9.8 ns budgets at both ends of the port leave no time
for a path from a valid input to a ready output within one control cycle.
When the slave is idle and sees both ``s_axi_awvalid`` and ``s_axi_wvalid``
high, it raises ``s_axi_awready`` and ``s_axi_wready`` together for one
cycle, the next one, and takes the write at the end of it. A read is taken
the same way, with ``s_axi_arready`` raised in the cycle after the slave sees
``s_axi_arvalid``. The valids must stay high until taken, as AXI requires.
A write is seen only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high, so a read offered meanwhile is taken first.
The slave also looks at the valids in the cycle in which a response is
taken, so back-to-back transfers lose no cycle.

A register write takes effect at the edge that takes it, and ``bvalid``
rises at that edge. A register read answers at the next edge. A table
access is handed to the core domain at the ``ctl_clk`` edge that takes it,
the edge at which ``s_axi_awready`` and ``s_axi_wready`` are high with both
write valids (``s_axi_arready`` with ``s_axi_arvalid`` for a read). The core
domain issues it on the SRAM's port 0, and the response rises when it is
done.

For a table address the ready outputs stay low while the core domain is in
reset. The slave sees a table transfer only at a ``ctl_clk`` edge that ends a
core cycle spent out of reset and after which the core domain stays out of
reset for the next two core edges, and takes it at the next ``ctl_clk`` edge
as usual. The core reset reaches the core domain two core edges after its
synchronizer (see Resets), so the slave knows this at the edge that sees the
transfer. A table transfer offered during a core reset is therefore seen in
the first control cycle that ends with the core domain out of reset and
taken in the next, and a core reset that begins before the edge that would
take it keeps the ready outputs low, so the transfer waits for the end of
that reset. Register transfers are served as usual during a core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read offered in the same idle cycle
     - The write is taken first and the read in the cycle after its response
       is taken, so the read sees the written value.
   * - A table write offered during a core reset and a register read
     - The read is taken first, and the write once the core domain is out of
       reset.
   * - A register write and a sample
     - A sample uses the new value when the write was taken at an edge of
       ``ctl_clk`` before the sample's edge 1, and the old one otherwise. A
       sample keeps its shadow copy to the end.
   * - A table write and a sample reading that row
     - The SRAM write happens at a core edge after the edge that takes the
       write and before the edge that raises ``bvalid``. A sample reads row
       m at its edge 3 and row m+1 at its edge 4 (row 31 at both edges when
       m is 31). A word written before the
       read edge is seen new, otherwise old. A sample that falls between two
       writes of one row can see old and new words of that row.
   * - Port 0 and port 1 of one SRAM
     - The table port never issues a port-0 operation at an edge where port
       1 reads. It decides this from registers two edges ahead, so a table
       access waits at most two core cycles for the reads of a sample.
   * - A table read and a sample
     - The readback returns the word as it is at the port-0 edge.
   * - Strobes closer than 34 cycles
     - The later strobe is dropped and counted in ``DROPS``. The sample in
       flight is not disturbed.
   * - Strobe with ``enable`` 0
     - Ignored and not counted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone, in mid-traffic
     - Within four core edges of the pin the core domain is in reset. The
       channel valids fall after the current word, so no partial sample
       follows and no word leaves cut short. Strobes are ignored. The counters
       clear. Control registers and tables keep their contents. A table
       access handed to the core domain waits, and port 0 issues it at the
       first core edge after the reset, so a table write is never lost or
       corrupted. The ready outputs stay low for a table address, also
       where the reset begins after the slave has seen a table transfer and
       before the edge that would take it.
   * - ``ctl_rst_n`` alone, in mid-traffic
     - Within two control edges the control domain is in reset. The AXI
       ready and valid outputs are low, and a transfer in progress is
       abandoned without response. A table access already handed to the core
       domain still reaches port 0, and a table write completes in the SRAM.
       While the core domain runs, the slave takes no new transfer until
       port 0 has issued the access.
       The registers return to their reset values. Samples in
       flight finish with their shadow copy, and later strobes are ignored
       until ``enable`` is set again.
   * - Both, overlapping in either order
     - Each domain behaves as under its own reset. A table write handed to
       the core domain completes after the core reset ends, unless the
       control reset ends first and the slave takes a register transfer
       while the core domain is still in reset: that transfer drops the
       handed access, whose response the control reset abandoned, and port
       0 never issues it. While the core domain runs the slave takes no new
       transfer before port 0 has issued the access. Port 0 issues the write at the
       first core edge after the core reset, and a transfer offered in the
       first control cycle that begins at that edge or later with the
       control domain out of reset is seen in that cycle and taken in the
       next. Where the control reset first clears the slave at the control
       edge that sees the core domain out of reset, the slave waits for
       port 0 to issue the access once more and takes that transfer one
       control cycle later.
   * - Power-up, with both resets asserted
     - Neither reset clears the hand-over to the core domain, so after
       power-up it may hold an access to an unknown word. The slave serves
       register transfers during the core reset as at any other time, and
       the first one that it takes drops that access. Otherwise port 0
       issues it when the core reset ends, before the slave takes a
       transfer. Either way it writes no word after the first access that
       software makes.
   * - First cycle after a reset ends
     - After ``rst_n`` rises, a strobe in the first cycle in which the core
       domain is out of reset is accepted when enabled, and a table transfer
       waiting for the core domain is taken as AXI4-Lite transfers gives.
       After ``ctl_rst_n`` rises, a transfer offered in the first cycle in
       which the control domain is out of reset is seen in that cycle and
       taken in the next, as every transfer is.

A reset pin's change reaches its synchronizer's output at the second edge
of its clock. The control registers take their reset values from the next
control edge on, and the AXI ready and valid outputs are low from the second
edge. The core reset passes two more core registers, so it reaches the core
domain at the fourth core edge and the core registers take their reset
values from the fifth.

Lane ports
----------

``mp3c_lane`` is the hardened partition. The top drives its inputs from
registers, and the lane registers them again at edge 9. Every accepted strobe
gives one ``start`` pulse, a fixed number of cycles later, so the lane counts
the strobe spacing D of the carry-over between its own ``start`` pulses, and
no port carries it. A core reset clears the lane's last lists, also when it
meets a sample on its way through the lane. ``pulse`` is taken with the
other inputs at edge 9, so a change of pulse number ends carry-over in the
sample that brings it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset (active low, synchronous)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - the lane's scan chain
   * - ``start``
     - in
     - 1
     - one-cycle pulse, a sample is on the inputs
   * - ``angle``
     - in
     - 16
     - theta_s of this lane's system
   * - ``est_alpha``, ``est_beta``
     - in
     - 26 each
     - scaled flux estimates, signed
   * - ``amplitude``
     - in
     - 25
     - scaled blended amplitude A'
   * - ``phase``
     - in
     - 16
     - blended flux phase phi
   * - ``reciprocal``, ``shift``, ``stopped``
     - in
     - 17, 4, 1
     - R, lz and the stopped flag
   * - ``pulse``
     - in
     - 4
     - pulse number minus one, for the carry-over test
   * - ``angles``
     - in
     - 256
     - blended entry angles, entry k in bits 16k+15 : 16k
   * - ``codes``
     - in
     - 64
     - row m's codes, entry k in bits 4k+3 : 4k
   * - ``freeze``, ``step_shift``, ``penalty_shift``, ``residual_limit``
     - in
     - 16, 5, 5, 24
     - shadow configuration
   * - ``edge_valid``, ``edge_word``
     - out
     - 1, 33
     - the lane's edge channel
   * - ``residual_over``
     - out
     - 1
     - one-cycle pulse once per sample when the residual is over the limit
