// Solver lane of one winding system, hardened on its own
module mp3c_lane
  import mp3c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 scan_out,
  input  logic                 start,
  input  logic [15:0]          angle,
  input  logic signed [25:0]   est_alpha,
  input  logic signed [25:0]   est_beta,
  input  logic [24:0]          amplitude,
  input  logic [15:0]          phase,
  input  logic [16:0]          reciprocal,
  input  logic [3:0]           shift,
  input  logic                 stopped,
  input  logic [3:0]           pulse,
  input  logic [255:0]         angles,
  input  logic [63:0]          codes,
  input  logic [15:0]          freeze,
  input  logic [4:0]           step_shift,
  input  logic [4:0]           penalty_shift,
  input  logic [23:0]          residual_limit,
  output logic                 edge_valid,
  output logic [32:0]          edge_word,
  output logic                 residual_over
);

  // lane input register, edge 9
  logic                 sample_clk;
  logic                 loaded;
  logic [15:0]          sample_angle;
  logic signed [25:0]   sample_est_alpha;
  logic signed [25:0]   sample_est_beta;
  logic [24:0]          sample_amplitude;
  logic [15:0]          sample_phase;
  logic [16:0]          sample_reciprocal;
  logic [3:0]           sample_shift;
  logic                 sample_stopped;
  logic [3:0]           sample_pulse;
  logic [255:0]         sample_angles;
  logic [63:0]          sample_codes;
  logic [15:0]          sample_freeze;
  logic [4:0]           sample_step_shift;
  logic [4:0]           sample_penalty_shift;
  logic [23:0]          sample_residual_limit;

  mp3c_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_angle <= angle;
    sample_est_alpha <= est_alpha;
    sample_est_beta <= est_beta;
    sample_amplitude <= amplitude;
    sample_phase <= phase;
    sample_reciprocal <= reciprocal;
    sample_shift <= shift;
    sample_stopped <= stopped;
    sample_pulse <= pulse;
    sample_angles <= angles;
    sample_codes <= codes;
    sample_freeze <= freeze;
    sample_step_shift <= step_shift;
    sample_penalty_shift <= penalty_shift;
    sample_residual_limit <= residual_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= start;
    end
  end

  // Core cycles between two samples, counted up to 2^20 - 1. The lane input
  // follows each accepted strobe after a fixed number of cycles, so this is
  // also the strobe spacing.
  localparam logic [SPACING_BITS-1:0] SPACING_LIMIT = '1;

  logic [SPACING_BITS-1:0] cycles;
  logic [SPACING_BITS-1:0] sample_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (start) begin
      cycles <= SPACING_BITS'(1);
    end else if (cycles != SPACING_LIMIT) begin
      cycles <= cycles + SPACING_BITS'(1);
    end
  end

  always_ff @(posedge sample_clk) begin
    sample_cycles <= cycles;
  end

  // edge selection, edges 10 to 18, and flux error, edges 10 to 13
  logic                                      selection_valid;
  logic                                      flux_valid;
  logic [EDGE_SLOTS-1:0][NOMINAL_BITS-1:0]   nominal;
  logic [EDGE_SLOTS-1:0]                     empty;
  logic [EDGE_SLOTS-1:0]                     step_negative;
  logic [EDGE_SLOTS-1:0][1:0]                level;
  logic [2:0][INSTANT_BITS-1:0]              bound;
  logic [2:0]                                carry;
  logic [2:0][EDGE_COUNT_BITS-1:0]           taken;
  logic signed [26:0]                        error_alpha;
  logic signed [26:0]                        error_beta;
  logic [EDGE_SLOTS-1:0][INSTANT_BITS-1:0]   position;
  logic [EDGE_SLOTS-1:0]                     solved_empty;

  mp3c_edge_sel u_edge_sel (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (loaded),
    .angle         (sample_angle),
    .reciprocal    (sample_reciprocal),
    .shift         (sample_shift),
    .stopped       (sample_stopped),
    .angles        (sample_angles),
    .codes         (sample_codes),
    .pulse         (sample_pulse),
    .freeze        (sample_freeze),
    .spacing       ({sample_cycles, 4'd0}),
    .old_position  (position),
    .old_empty     (solved_empty),
    .out_valid     (selection_valid),
    .nominal       (nominal),
    .empty         (empty),
    .step_negative (step_negative),
    .level         (level),
    .bound         (bound),
    .carry         (carry),
    .taken         (taken)
  );

  mp3c_flux u_flux (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (loaded),
    .angle       (sample_angle),
    .phase       (sample_phase),
    .amplitude   (sample_amplitude),
    .est_alpha   (sample_est_alpha),
    .est_beta    (sample_est_beta),
    .out_valid   (flux_valid),
    .error_alpha (error_alpha),
    .error_beta  (error_beta)
  );

  // The flux error waits in its output register for the last phase's
  // instants.
  logic [3:0] flux_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flux_wait <= '0;
    end else begin
      flux_wait <= {flux_wait[2:0], flux_valid};
    end
  end

  // solver, edges 18 to 43
  logic                                    solved_valid;
  logic [EDGE_SLOTS-1:0][1:0]              solved_level;

  mp3c_solver u_solver (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (selection_valid & flux_wait[3]),
    .nominal        (nominal),
    .empty          (empty),
    .step_negative  (step_negative),
    .level          (level),
    .bound          (bound),
    .carry          (carry),
    .taken          (taken),
    .spacing        ({sample_cycles, 4'd0}),
    .error_alpha    (error_alpha),
    .error_beta     (error_beta),
    .freeze         (sample_freeze),
    .step_shift     (sample_step_shift),
    .penalty_shift  (sample_penalty_shift),
    .residual_limit (sample_residual_limit),
    .out_valid      (solved_valid),
    .position       (position),
    .out_empty      (solved_empty),
    .out_level      (solved_level),
    .residual_over  (residual_over)
  );

  // reorder, edges 44 to 46
  mp3c_reorder u_reorder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (solved_valid),
    .position   (position),
    .empty      (solved_empty),
    .level      (solved_level),
    .edge_valid (edge_valid),
    .edge_word  (edge_word)
  );

  // The flow stitches the lane's scan chain and takes over scan_in and scan_out.
  assign scan_out = 1'b0;

endmodule
