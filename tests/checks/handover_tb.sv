// Control port's hand-over to the core domain over power-up and resets, watched at port 0
`timescale 1ns/1ps

module handover_tb;

  localparam real CORE_PERIOD = 9.765625;
  localparam int WAIT_LIMIT = 200;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] FREEZE_ADDRESS = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h4D50_3343;

  // The leftover writes this word. No transfer of the check writes it.
  localparam int LEFTOVER_TABLE = 6;
  localparam int LEFTOVER_WORD = 300;
  localparam logic [31:0] LEFTOVER_DATA = 32'hA5C3_0F96;
  localparam int HANDED_TABLE = 11;
  localparam int HANDED_WORD = 288;

  logic         clk = 0;
  logic         ctl_clk = 0;
  logic         rst_n = 0;
  logic         ctl_rst_n = 0;
  logic [3:0]   pwm_valid;
  logic [32:0]  pwm_edge [4];
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 0;
  logic [7:0]   scan_out;

  karun_mp3c dut (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .obs_valid     (1'b0),
    .obs_data      (190'b0),
    .pwm0_valid    (pwm_valid[0]),
    .pwm0_edge     (pwm_edge[0]),
    .pwm1_valid    (pwm_valid[1]),
    .pwm1_edge     (pwm_edge[1]),
    .pwm2_valid    (pwm_valid[2]),
    .pwm2_edge     (pwm_edge[2]),
    .pwm3_valid    (pwm_valid[3]),
    .pwm3_edge     (pwm_edge[3]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Clocks. Rising edge k of clk starts cycle k, and ctl_clk rises with the even
  // edges. Inputs change at the falling edge of clk.
  int cycle = 0;
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      cycle++;
      clk = 1;
      ctl_clk = (cycle % 2 == 0);
      #(CORE_PERIOD / 2);
      clk = 0;
    end
  end

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("handover: FAIL cycle %0d: %s", cycle, text);
  endfunction

  task automatic give_up(input string text);
    fail(text);
    $display("HANDOVER FAIL");
    $fatal(1, "handover: %s", text);
  endtask

  // Leftover at power-up
  // Only these registers are set. The table select and word follow the address,
  // and the check reads them back 1 ns later.
  initial begin
    dut.u_ctl.pending = 1'b1;
    dut.u_ctl.request = 1'b1;
    dut.u_ctl.table_write = 1'b1;
    dut.u_ctl.address = 14'((32'h8000 + LEFTOVER_TABLE * 2048 + LEFTOVER_WORD * 4) >> 2);
    dut.u_ctl.table_write_data = LEFTOVER_DATA;
    dut.u_ctl.table_strobes = 4'hF;
    #1;
    if (dut.u_ctl.pending !== 1'b1 || dut.u_ctl.request !== 1'b1 || dut.u_ctl.table_write !== 1'b1
        || dut.u_ctl.table_select !== 4'(LEFTOVER_TABLE) || dut.u_ctl.table_address !== 9'(LEFTOVER_WORD)
        || dut.u_ctl.table_write_data !== LEFTOVER_DATA || dut.u_ctl.table_strobes !== 4'hF)
      fail($sformatf("leftover not set: pending %b request %b write %b select %h word %0d data %h strobes %b",
                     dut.u_ctl.pending, dut.u_ctl.request, dut.u_ctl.table_write, dut.u_ctl.table_select,
                     dut.u_ctl.table_address, dut.u_ctl.table_write_data, dut.u_ctl.table_strobes));
  end

  // Port-0 watch
  // The macro registers its inputs, so an operation that it takes at edge e + 1 was
  // issued at edge e. Watching starts once the core reset has reached the tables.
  typedef struct {
    int          issue;
    int          table_index;
    logic        write_n;
    logic [3:0]  mask;
    logic [8:0]  word;
    logic [31:0] data;
  } operation_t;

  operation_t operations [$];
  bit watching = 0;
  int expected_operations = 0;

  function automatic void note_operation(input int table_index, input logic select_n, input logic write_n,
                                         input logic [3:0] mask, input logic [8:0] word, input logic [31:0] data);
    operation_t operation;
    if (!watching || select_n === 1'b1) return;
    operation.issue = cycle - 1;
    operation.table_index = table_index;
    operation.write_n = write_n;
    operation.mask = mask;
    operation.word = word;
    operation.data = data;
    operations.push_back(operation);
    if (select_n !== 1'b0 || $isunknown({write_n, word}))
      fail($sformatf("port 0 of SRAM %0d unknown at edge %0d: select %b write %b word %b", table_index, cycle,
                     select_n, write_n, word));
  endfunction

  handover_port0_watch #(0)  watch0  (dut.u_tables.u_sram0.u_macro.clk0, dut.u_tables.u_sram0.u_macro.csb0,
                                      dut.u_tables.u_sram0.u_macro.web0, dut.u_tables.u_sram0.u_macro.wmask0,
                                      dut.u_tables.u_sram0.u_macro.addr0, dut.u_tables.u_sram0.u_macro.din0);
  handover_port0_watch #(1)  watch1  (dut.u_tables.u_sram1.u_macro.clk0, dut.u_tables.u_sram1.u_macro.csb0,
                                      dut.u_tables.u_sram1.u_macro.web0, dut.u_tables.u_sram1.u_macro.wmask0,
                                      dut.u_tables.u_sram1.u_macro.addr0, dut.u_tables.u_sram1.u_macro.din0);
  handover_port0_watch #(2)  watch2  (dut.u_tables.u_sram2.u_macro.clk0, dut.u_tables.u_sram2.u_macro.csb0,
                                      dut.u_tables.u_sram2.u_macro.web0, dut.u_tables.u_sram2.u_macro.wmask0,
                                      dut.u_tables.u_sram2.u_macro.addr0, dut.u_tables.u_sram2.u_macro.din0);
  handover_port0_watch #(3)  watch3  (dut.u_tables.u_sram3.u_macro.clk0, dut.u_tables.u_sram3.u_macro.csb0,
                                      dut.u_tables.u_sram3.u_macro.web0, dut.u_tables.u_sram3.u_macro.wmask0,
                                      dut.u_tables.u_sram3.u_macro.addr0, dut.u_tables.u_sram3.u_macro.din0);
  handover_port0_watch #(4)  watch4  (dut.u_tables.u_sram4.u_macro.clk0, dut.u_tables.u_sram4.u_macro.csb0,
                                      dut.u_tables.u_sram4.u_macro.web0, dut.u_tables.u_sram4.u_macro.wmask0,
                                      dut.u_tables.u_sram4.u_macro.addr0, dut.u_tables.u_sram4.u_macro.din0);
  handover_port0_watch #(5)  watch5  (dut.u_tables.u_sram5.u_macro.clk0, dut.u_tables.u_sram5.u_macro.csb0,
                                      dut.u_tables.u_sram5.u_macro.web0, dut.u_tables.u_sram5.u_macro.wmask0,
                                      dut.u_tables.u_sram5.u_macro.addr0, dut.u_tables.u_sram5.u_macro.din0);
  handover_port0_watch #(6)  watch6  (dut.u_tables.u_sram6.u_macro.clk0, dut.u_tables.u_sram6.u_macro.csb0,
                                      dut.u_tables.u_sram6.u_macro.web0, dut.u_tables.u_sram6.u_macro.wmask0,
                                      dut.u_tables.u_sram6.u_macro.addr0, dut.u_tables.u_sram6.u_macro.din0);
  handover_port0_watch #(7)  watch7  (dut.u_tables.u_sram7.u_macro.clk0, dut.u_tables.u_sram7.u_macro.csb0,
                                      dut.u_tables.u_sram7.u_macro.web0, dut.u_tables.u_sram7.u_macro.wmask0,
                                      dut.u_tables.u_sram7.u_macro.addr0, dut.u_tables.u_sram7.u_macro.din0);
  handover_port0_watch #(8)  watch8  (dut.u_tables.u_sram8.u_macro.clk0, dut.u_tables.u_sram8.u_macro.csb0,
                                      dut.u_tables.u_sram8.u_macro.web0, dut.u_tables.u_sram8.u_macro.wmask0,
                                      dut.u_tables.u_sram8.u_macro.addr0, dut.u_tables.u_sram8.u_macro.din0);
  handover_port0_watch #(9)  watch9  (dut.u_tables.u_sram9.u_macro.clk0, dut.u_tables.u_sram9.u_macro.csb0,
                                      dut.u_tables.u_sram9.u_macro.web0, dut.u_tables.u_sram9.u_macro.wmask0,
                                      dut.u_tables.u_sram9.u_macro.addr0, dut.u_tables.u_sram9.u_macro.din0);
  handover_port0_watch #(10) watch10 (dut.u_tables.u_sram10.u_macro.clk0, dut.u_tables.u_sram10.u_macro.csb0,
                                      dut.u_tables.u_sram10.u_macro.web0, dut.u_tables.u_sram10.u_macro.wmask0,
                                      dut.u_tables.u_sram10.u_macro.addr0, dut.u_tables.u_sram10.u_macro.din0);
  handover_port0_watch #(11) watch11 (dut.u_tables.u_sram11.u_macro.clk0, dut.u_tables.u_sram11.u_macro.csb0,
                                      dut.u_tables.u_sram11.u_macro.web0, dut.u_tables.u_sram11.u_macro.wmask0,
                                      dut.u_tables.u_sram11.u_macro.addr0, dut.u_tables.u_sram11.u_macro.din0);

  // Exactly one operation after edge e, issued at edge issue: a full write of data to
  // the given word.
  function automatic void expect_one_write(input string what, input int e, input int issue, input int table_index,
                                           input int word, input logic [31:0] data);
    int found = 0;
    foreach (operations[i])
      if (operations[i].issue > e) begin
        found++;
        if (operations[i].issue != issue || operations[i].table_index != table_index || operations[i].write_n !== 1'b0
            || operations[i].mask !== 4'hF || operations[i].word !== 9'(word) || operations[i].data !== data)
          fail($sformatf("%s: port 0 issues %s of SRAM %0d word %0d data %h mask %b at edge %0d, expected a write of %h to SRAM %0d word %0d at edge %0d",
                         what, (operations[i].write_n === 1'b0) ? "a write" : "a read", operations[i].table_index,
                         operations[i].word, operations[i].data, operations[i].mask, operations[i].issue, data,
                         table_index, word, issue));
      end
    if (found != 1)
      fail($sformatf("%s: port 0 operates %0d times after edge %0d, expected once at edge %0d", what, found, e, issue));
  endfunction

  function automatic void expect_none(input string what, input int e, input int last);
    foreach (operations[i])
      if (operations[i].issue > e && operations[i].issue <= last)
        fail($sformatf("%s: port 0 issues %s of SRAM %0d word %0d at edge %0d", what,
                       (operations[i].write_n === 1'b0) ? "a write" : "a read", operations[i].table_index,
                       operations[i].word, operations[i].issue));
  endfunction

  // Control port
  // Valids rise at the falling edge in a cycle that begins with an edge of ctl_clk
  // (the offer), and an idle slave takes the transfer at edge offer + 4. The take is
  // the ctl_clk edge at which the ready is high, sampled at the falling edge before it.
  task automatic to_cycle(input int c);
    if (cycle >= c) fail($sformatf("wanted cycle %0d, now %0d", c, cycle));
    do @(negedge clk); while (cycle < c);
  endtask

  // the falling edge in the next cycle that begins with an edge of ctl_clk
  task automatic next_control_cycle();
    do @(negedge clk); while (cycle % 2 != 0);
  endtask

  function automatic int control_cycle_from(input int c);
    return (c % 2 == 0) ? c : c + 1;
  endfunction

  function automatic logic [15:0] table_address(input int table_index, input int word);
    return 16'h8000 + 16'(table_index * 2048 + word * 4);
  endfunction

  task automatic offer_write(input int offer, input logic [15:0] address, input logic [31:0] data, output int take);
    int waited = 0;
    to_cycle(offer);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      @(negedge clk);
      if (++waited > 2 * WAIT_LIMIT) give_up($sformatf("write to %h not taken", address));
    end while (cycle % 2 == 0 || !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    take = cycle + 1;
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
  endtask

  task automatic axi_write(input int offer, input logic [15:0] address, input logic [31:0] data, output int take);
    int waited = 0;
    offer_write(offer, address, data, take);
    s_axi_bready = 1;
    do begin
      @(negedge clk);
      if (++waited > 2 * WAIT_LIMIT) give_up($sformatf("no response to the write to %h", address));
    end while (s_axi_bvalid !== 1'b1);
    next_control_cycle();
    s_axi_bready = 0;
    if (s_axi_bresp !== 2'b00) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(input int offer, input logic [15:0] address, output logic [31:0] data, output int take);
    int waited = 0;
    to_cycle(offer);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      @(negedge clk);
      if (++waited > 2 * WAIT_LIMIT) give_up($sformatf("read of %h not taken", address));
    end while (cycle % 2 == 0 || s_axi_arready !== 1'b1);
    take = cycle + 1;
    @(negedge clk);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 2 * WAIT_LIMIT) give_up($sformatf("no response to the read of %h", address));
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    next_control_cycle();
    s_axi_rready = 0;
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
  endtask

  function automatic void expect_take(input string what, input int take, input int expected);
    if (take != expected) fail($sformatf("%s: taken at edge %0d, expected edge %0d", what, take, expected));
  endfunction

  // A table transfer of the check's own is issued once, after its take, on the SRAM
  // and word that it addresses.
  task automatic check_write(input string what, input int table_index, input int word, input logic [31:0] data);
    int take;
    int count;
    count = operations.size();
    expected_operations++;
    axi_write(control_cycle_from(cycle + 2), table_address(table_index, word), data, take);
    if (operations.size() != count + 1 || operations[$].issue < take || operations[$].write_n !== 1'b0
        || operations[$].table_index != table_index || operations[$].word !== 9'(word)
        || operations[$].data !== data || operations[$].mask !== 4'hF)
      fail($sformatf("%s: table write of SRAM %0d word %0d taken at edge %0d not issued once after it", what,
                     table_index, word, take));
  endtask

  task automatic check_read(input string what, input int table_index, input int word, output logic [31:0] data);
    int take;
    int count;
    count = operations.size();
    expected_operations++;
    axi_read(control_cycle_from(cycle + 2), table_address(table_index, word), data, take);
    if (operations.size() != count + 1 || operations[$].issue < take || operations[$].write_n !== 1'b1
        || operations[$].table_index != table_index || operations[$].word !== 9'(word))
      fail($sformatf("%s: table read of SRAM %0d word %0d taken at edge %0d not issued once after it", what,
                     table_index, word, take));
  endtask

  // Power-up
  // Both pins are low from time 0. A change of rst_n in cycle p reaches the core
  // domain at edge p + 4, and port 0 issues what the hand-over holds at the first core
  // edge after the core reset, edge r + 5 for rst_n rising in cycle r.
  //   control_access: ctl_rst_n rises in cycle 10, a read of ID and a write of FREEZE
  //     in the core reset, rst_n rising in cycle 60. The read is taken at once and
  //     drops the leftover, which writes no word.
  //   core: rst_n rises in cycle 10 and ctl_rst_n in cycle 11. The leftover is
  //     written at edge 15, and a write of FREEZE offered in cycle 14 waits for it.
  //   control_quiet: ctl_rst_n rises in cycle 10 and rst_n in cycle 60 with no access
  //     between. A read of ID offered in cycle 62, seen as the core reset ends, waits
  //     for the leftover's write at edge 65.
  string order = "control_access";
  int    core_rise;
  int    first_take;
  bit    leftover_written;

  task automatic power_up();
    logic [31:0] value;
    int take;

    case (order)
      "control_access": begin
        to_cycle(10);
        ctl_rst_n = 1;
        core_rise = 60;
        fork
          begin
            to_cycle(core_rise);
            rst_n = 1;
          end
          begin
            axi_read(14, ID_ADDRESS, value, first_take);
            expect_take("read of ID in the core reset", first_take, 18);
            if (value !== ID_VALUE) fail($sformatf("ID reads %h in the core reset", value));
            axi_write(control_cycle_from(cycle + 2), FREEZE_ADDRESS, 32'd1500, take);
            if (take > core_rise + 4) fail($sformatf("write of FREEZE in the core reset taken at edge %0d", take));
          end
        join
        leftover_written = 0;
      end
      "core": begin
        to_cycle(10);
        rst_n = 1;
        core_rise = 10;
        to_cycle(11);
        ctl_rst_n = 1;
        axi_write(14, FREEZE_ADDRESS, 32'd1500, first_take);
        expect_take("write of FREEZE as the core reset ends", first_take, control_cycle_from(core_rise + 5) + 4);
        leftover_written = 1;
      end
      "control_quiet": begin
        to_cycle(10);
        ctl_rst_n = 1;
        core_rise = 60;
        to_cycle(core_rise);
        rst_n = 1;
        axi_read(control_cycle_from(core_rise + 2), ID_ADDRESS, value, first_take);
        expect_take("read of ID seen as the core reset ends", first_take, control_cycle_from(core_rise + 5) + 4);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
        leftover_written = 1;
      end
      default: give_up({"unknown order ", order});
    endcase

    to_cycle(core_rise + 40);
    expected_operations += leftover_written;
    if (leftover_written) expect_one_write("leftover", 0, core_rise + 5, LEFTOVER_TABLE, LEFTOVER_WORD, LEFTOVER_DATA);
    else expect_none("leftover dropped by the read in the core reset", 0, cycle);
    if (leftover_written && operations.size() > 0 && operations[0].issue >= first_take)
      fail($sformatf("leftover written at edge %0d, not before the first transfer taken at edge %0d",
                     operations[0].issue, first_take));

    check_read("leftover word", LEFTOVER_TABLE, LEFTOVER_WORD, value);
    if (leftover_written && value !== LEFTOVER_DATA)
      fail($sformatf("leftover word reads %h, expected %h", value, LEFTOVER_DATA));
    if (!leftover_written && value === LEFTOVER_DATA) fail("the dropped leftover was written");
  endtask

  // Table writes handed over resets
  // A write of SRAM 11 word 288 offered in the cycle in which rst_n falls is taken at
  // edge W, just before the core domain goes into reset. With control set,
  // ctl_rst_n falls in cycle W + 1 for 6 cycles and abandons the response. rst_n rises
  // in cycle W + core_after. A read of ID offered in cycle W + access, none when that
  // is negative, is taken in the core reset and drops the write. Otherwise port 0
  // issues it once, at the first core edge after the core reset.
  logic [31:0] handed_value;

  task automatic handed_write(input string what, input bit control, input int core_after, input int access,
                              input logic [31:0] data);
    int offer;
    int take;
    int rise;
    int read_take;
    logic [31:0] value;

    offer = control_cycle_from(cycle + 4);
    rise = offer + 4 + core_after;
    read_take = -1;
    fork
      offer_write(offer, table_address(HANDED_TABLE, HANDED_WORD), data, take);
      begin
        to_cycle(offer);
        rst_n = 0;
        if (control) begin
          to_cycle(offer + 5);
          ctl_rst_n = 0;
        end
        if (!control || rise < offer + 11) begin
          to_cycle(rise);
          rst_n = 1;
        end
        if (control) begin
          to_cycle(offer + 11);
          ctl_rst_n = 1;
          if (rise > offer + 11) begin
            to_cycle(rise);
            rst_n = 1;
          end
        end
      end
      if (access >= 0) begin
        axi_read(offer + 4 + access, ID_ADDRESS, value, read_take);
        expect_take({what, ": read of ID"}, read_take, offer + 4 + access + 4);
      end
    join
    if (!control) begin
      s_axi_bready = 1;
      while (s_axi_bvalid !== 1'b1) @(negedge clk);
      next_control_cycle();
      s_axi_bready = 0;
    end
    expect_take({what, ": table write"}, take, offer + 4);

    to_cycle(rise + 40);
    if (access >= 0) begin
      expect_none({what, ", dropped"}, take, cycle);
    end else begin
      expect_one_write(what, take, rise + 5, HANDED_TABLE, HANDED_WORD, data);
      expected_operations++;
    end
    check_read(what, HANDED_TABLE, HANDED_WORD, value);
    if (access < 0 && value !== data) fail($sformatf("%s: word reads %h, written %h", what, value, data));
    if (access >= 0 && value !== handed_value)
      fail($sformatf("%s: word reads %h, the dropped write of %h must leave it at %h", what, value, data,
                     handed_value));
    if (access < 0) handed_value = data;
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("order=%s", order));
    $display("handover: order %s", order);
    to_cycle(8);
    watching = 1;
    power_up();

    // the check's own transfers are issued once each, on the SRAM that they address
    check_write("table write", 3, 17, 32'h0BAD_F00D);
    check_read("table read", 3, 17, value);
    if (value !== 32'h0BAD_F00D) fail($sformatf("SRAM 3 word 17 reads %h, written 0BADF00D", value));

    handed_write("held over a core reset alone", 0, 16, -1, 32'h3C5A_9617);
    handed_write("held over both resets, control reset ending first", 1, 40, -1, 32'h7E01_C3A8);
    handed_write("held over both resets, core reset ending first", 1, 2, -1, 32'h2B94_D65E);
    handed_write("held over both resets, read of ID out of the control reset", 1, 40, 10, 32'hD1E7_084B);

    // every operation is the leftover's or one of the check's own
    $display("handover: %0d port-0 operations watched, %0d expected", operations.size(), expected_operations);
    if (operations.size() != expected_operations)
      fail($sformatf("port 0 operates %0d times, expected %0d", operations.size(), expected_operations));
    if (errors > 0) begin
      $display("HANDOVER FAIL");
      $fatal(1, "handover: %0d failed checks", errors);
    end
    $display("HANDOVER PASS");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 5000);
    give_up("watchdog");
  end

endmodule

// Port-0 pins of one SRAM, sampled where the macro registers them
module handover_port0_watch #(parameter int TABLE_INDEX = 0) (
  input logic        clock,
  input logic        select_n,
  input logic        write_n,
  input logic [3:0]  mask,
  input logic [8:0]  word,
  input logic [31:0] data
);
  always @(posedge clock) handover_tb.note_operation(TABLE_INDEX, select_n, write_n, mask, word, data);
endmodule
