// Four-state run of the top: control outputs known once the resets have acted
`timescale 1ns/1ps

module unknowns_tb;

  localparam real CORE_PERIOD = 9.765625;
  localparam int SETTLE_CYCLES = 8;
  localparam int WAIT_LIMIT = 200;
  localparam int CORE_HOLD_CYCLES = 40;

  logic         clk = 0;
  logic         ctl_clk = 0;
  logic         rst_n = 0;
  logic         ctl_rst_n = 0;
  logic         obs_valid = 0;
  logic [189:0] obs_data = '0;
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
    .obs_valid     (obs_valid),
    .obs_data      (obs_data),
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

  // clocks: ctl_clk rises with every other rising edge of clk
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      ctl_clk = ~ctl_clk;
      #(CORE_PERIOD);
    end
  end

  // watch
  // Checking starts once both resets have passed their synchronizers and the
  // reset registers behind them, and it stays on through later resets.
  logic watching = 0;
  int   checked_cycles = 0;
  int   unknown_controls = 0;
  int   unknown_edges = 0;
  int   valid_words = 0;
  int   responses = 0;

  wire [12:0] controls = {pwm_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                          s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp};

  always @(negedge clk) begin
    if (watching) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        unknown_controls++;
        if (unknown_controls <= 10)
          $display("unknowns: %0t control outputs %b", $time, controls);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (pwm_valid[lane] === 1'b1) begin
          valid_words++;
          if ($isunknown(pwm_edge[lane])) begin
            unknown_edges++;
            if (unknown_edges <= 10)
              $display("unknowns: %0t pwm%0d_edge %b while valid", $time, lane, pwm_edge[lane]);
          end
        end
      end
      if ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready))
        responses++;
    end
  end

  // control port
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge ctl_clk) #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      if (++waited > WAIT_LIMIT) $fatal(1, "unknowns: write to %h not taken", address);
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    #1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      if (++waited > WAIT_LIMIT) $fatal(1, "unknowns: no response to the write to %h", address);
    end while (s_axi_bvalid !== 1'b1);
    #1 s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;
    @(posedge ctl_clk) #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      if (++waited > WAIT_LIMIT) $fatal(1, "unknowns: read of %h not taken", address);
    end while (s_axi_arready !== 1'b1);
    #1;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      if (++waited > WAIT_LIMIT) $fatal(1, "unknowns: no response to the read of %h", address);
    end while (s_axi_rvalid !== 1'b1);
    #1 s_axi_rready = 0;
  endtask

  // One row pair, rows 0 and 1 of pulse number 1: entry 0 is a shared +1 step
  // at 4096, the other entries are unused.
  function automatic logic [31:0] table_word(input int sram);
    case (sram)
      0:       return 32'h0000_1000;
      8:       return 32'h3333_3338;
      9:       return 32'h3333_3333;
      10:      return 32'd1000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic load_tables();
    for (int sram = 0; sram < 12; sram++)
      for (int row = 0; row < 2; row++)
        axi_write(16'h8000 + 16'(sram * 2048) + 16'(row * 4), table_word(sram));
  endtask

  // sample port
  task automatic strobe(input logic [15:0] angle);
    @(posedge clk) #1;
    obs_valid = 1;
    obs_data = '0;
    obs_data[159:144] = angle;
    obs_data[175:160] = 16'd16777;
    obs_data[17:0] = 18'sd1200;
    @(posedge clk) #1;
    obs_valid = 0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // With +control_first the control reset ends first and the core reset is held for
  // CORE_HOLD_CYCLES more, with register transfers meanwhile. The hand-over to the
  // core domain is unknown from power-up then, since no reset clears it.
  bit control_first = 0;

  // traffic
  initial begin
    control_first = $test$plusargs("control_first");
    if (control_first) $display("unknowns: control reset released first");
    else $display("unknowns: both resets released together");
    core_cycles(2 * SETTLE_CYCLES);
    watching = 1;
    core_cycles(SETTLE_CYCLES);
    #1;
    ctl_rst_n = 1;
    if (control_first) begin
      axi_read(16'h0000);
      axi_write(16'h000C, 32'd900);
      axi_read(16'h000C);
      axi_read(16'h0020);
      core_cycles(CORE_HOLD_CYCLES);
      #1;
    end
    rst_n = 1;

    load_tables();
    axi_read(16'h0000);
    axi_read(16'h0100);
    axi_write(16'h0100, 32'h1);
    axi_write(16'h0008, 32'h1);

    fork
      begin
        for (int sample = 0; sample < 4; sample++) begin
          strobe(16'(sample * 3000));
          core_cycles(10);
          if (sample == 1)
            strobe(16'h1234);
          core_cycles(52);
        end
      end
      begin
        axi_read(16'h0020);
        axi_read(16'h0024);
        axi_read(16'h8004);
      end
    join
    core_cycles(40);

    // core reset alone in mid-traffic, then the control reset alone
    strobe(16'h4000);
    core_cycles(44);
    #1 rst_n = 0;
    core_cycles(SETTLE_CYCLES);
    #1 rst_n = 1;
    axi_read(16'h0000);
    #1 ctl_rst_n = 0;
    core_cycles(2 * SETTLE_CYCLES);
    #1 ctl_rst_n = 1;
    axi_write(16'h0008, 32'h1);
    strobe(16'h2000);
    core_cycles(80);

    $display("unknowns: %0d cycles checked, %0d edge words, %0d responses", checked_cycles, valid_words,
             responses);
    if (valid_words == 0 || responses == 0) begin
      $error("unknowns: the run saw no edge words or no responses, so it proves nothing");
      $display("UNKNOWNS FAIL");
    end else if (unknown_controls > 0 || unknown_edges > 0) begin
      $error("unknowns: %0d cycles with an unknown control output, %0d edge words unknown while valid",
             unknown_controls, unknown_edges);
      $display("UNKNOWNS FAIL");
    end else begin
      $display("UNKNOWNS PASS");
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * 20000);
    $fatal(1, "unknowns: watchdog");
  end

endmodule
