`timescale 1ns/1ps
// Self-checking top-level testbench of karun_mp3c. The plusarg +test selects the run
// and +ctl_phase the edges of clk at which ctl_clk rises.
module karun_mp3c_tb;
  import mp3c_tb_scoreboard_pkg::*;
  import mp3c_tb_runs_pkg::*;

  localparam int WATCHDOG_CYCLES = 120000;

  mp3c_tb_if bus ();

  logic [7:0] scan_out;

  karun_mp3c dut (
    .clk           (bus.clk),
    .ctl_clk       (bus.ctl_clk),
    .rst_n         (bus.rst_n),
    .ctl_rst_n     (bus.ctl_rst_n),
    .obs_valid     (bus.obs_valid),
    .obs_data      (bus.obs_data),
    .pwm0_valid    (bus.pwm0_valid),
    .pwm0_edge     (bus.pwm0_edge),
    .pwm1_valid    (bus.pwm1_valid),
    .pwm1_edge     (bus.pwm1_edge),
    .pwm2_valid    (bus.pwm2_valid),
    .pwm2_edge     (bus.pwm2_edge),
    .pwm3_valid    (bus.pwm3_valid),
    .pwm3_edge     (bus.pwm3_edge),
    .s_axi_awaddr  (bus.s_axi_awaddr),
    .s_axi_awvalid (bus.s_axi_awvalid),
    .s_axi_awready (bus.s_axi_awready),
    .s_axi_wdata   (bus.s_axi_wdata),
    .s_axi_wstrb   (bus.s_axi_wstrb),
    .s_axi_wvalid  (bus.s_axi_wvalid),
    .s_axi_wready  (bus.s_axi_wready),
    .s_axi_bresp   (bus.s_axi_bresp),
    .s_axi_bvalid  (bus.s_axi_bvalid),
    .s_axi_bready  (bus.s_axi_bready),
    .s_axi_araddr  (bus.s_axi_araddr),
    .s_axi_arvalid (bus.s_axi_arvalid),
    .s_axi_arready (bus.s_axi_arready),
    .s_axi_rdata   (bus.s_axi_rdata),
    .s_axi_rresp   (bus.s_axi_rresp),
    .s_axi_rvalid  (bus.s_axi_rvalid),
    .s_axi_rready  (bus.s_axi_rready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  string             test_name = "workload";
  int                seed = 1;
  real               period = 9.765625;
  mp3c_tb_scoreboard scoreboard;
  mp3c_tb_runs       runs;

  // Edge k of clk starts cycle k, and ctl_clk rises with the edges of one parity.
  // Inputs change at the falling edge of clk and outputs are sampled at 7/8 of the
  // cycle, after the SRAM model's read delay.
  initial begin
    real edge_time;

    // Every input that the classes drive is set here first. Verilator takes a signal
    // that only a virtual interface writes for a constant, and the design would not
    // see it change.
    bus.clk = 1'b0;
    bus.ctl_clk = 1'b0;
    bus.cycle = 0;
    bus.ctl_phase = 0;
    bus.sample_tick = 1'b0;
    bus.rst_n = 1'b0;
    bus.ctl_rst_n = 1'b0;
    bus.obs_valid = 1'b0;
    bus.obs_data = '0;
    bus.s_axi_awaddr = '0;
    bus.s_axi_awvalid = 1'b0;
    bus.s_axi_wdata = '0;
    bus.s_axi_wstrb = '0;
    bus.s_axi_wvalid = 1'b0;
    bus.s_axi_bready = 1'b0;
    bus.s_axi_araddr = '0;
    bus.s_axi_arvalid = 1'b0;
    bus.s_axi_rready = 1'b0;

    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("ctl_phase=%d", bus.ctl_phase));
    bus.ctl_phase = bus.ctl_phase % 2;

    forever begin
      edge_time = real'(bus.cycle + 1) * period;
      #(edge_time - $realtime);
      bus.cycle = bus.cycle + 1;
      bus.clk = 1'b1;
      bus.ctl_clk = (bus.cycle % 2 == bus.ctl_phase);
      #(edge_time + 0.5 * period - $realtime);
      bus.clk = 1'b0;
      #(edge_time + 0.875 * period - $realtime);
      bus.sample_tick = !bus.sample_tick;
    end
  end

  always @(negedge bus.clk)
    if (scoreboard != null) scoreboard.drive();

  always @(bus.sample_tick)
    if (scoreboard != null) scoreboard.step();

  initial begin
    wait (bus.cycle >= WATCHDOG_CYCLES);
    scoreboard.fail("watchdog: the run did not end");
    scoreboard.finish_run("(watchdog)");
  end

  // Nothing writes this word, so it keeps the start value that the simulator gives
  // every register. The sign-off build starts them at zeros, ones or random values
  // (+verilator+rand+reset+0, +1 or +2), and a four-state simulator leaves them
  // unknown. The power-up run judges the control port's hand-over by it.
  logic [31:0] start_value;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    scoreboard = new(bus, test_name, seed);
    scoreboard.start_value = start_value;
    runs = new(bus, scoreboard);
    runs.run(test_name);
    scoreboard.finish_run("");
  end

endmodule
