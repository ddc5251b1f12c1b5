// Karun-MP3C top level
module karun_mp3c
  import mp3c_pkg::*;
(
  input  logic                      clk,
  input  logic                      ctl_clk,
  input  logic                      rst_n,
  input  logic                      ctl_rst_n,

  input  logic                      obs_valid,
  input  logic [189:0]              obs_data,

  output logic                      pwm0_valid,
  output logic [EDGE_WORD_BITS-1:0] pwm0_edge,
  output logic                      pwm1_valid,
  output logic [EDGE_WORD_BITS-1:0] pwm1_edge,
  output logic                      pwm2_valid,
  output logic [EDGE_WORD_BITS-1:0] pwm2_edge,
  output logic                      pwm3_valid,
  output logic [EDGE_WORD_BITS-1:0] pwm3_edge,

  input  logic [15:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [15:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,

  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  logic                              core_rst_sync_n;
  logic [2:0]                        core_rst_ahead_n;
  logic                              ctl_rst_sync_n;

  logic                              enable;
  logic [15:0]                       freeze;
  logic [4:0]                        step_shift;
  logic [4:0]                        penalty_shift;
  logic [15:0]                       flux_scale;
  logic [23:0]                       residual_limit;

  logic                              sample_valid;
  logic [3:0][FLUX_BITS-1:0]         sample_alpha;
  logic [3:0][FLUX_BITS-1:0]         sample_beta;
  logic [15:0]                       sample_angle;
  logic [15:0]                       sample_speed;
  logic [9:0]                        sample_modulation;
  logic [3:0]                        sample_pulse;
  logic [15:0]                       shadow_freeze;
  logic [4:0]                        shadow_step_shift;
  logic [4:0]                        shadow_penalty_shift;
  logic [15:0]                       shadow_flux_scale;
  logic [23:0]                       shadow_residual_limit;
  logic [31:0]                       samples;
  logic [15:0]                       drops;
  logic [3:0][15:0]                  residuals;

  logic                              table_request;
  logic                              table_pending;
  logic                              table_write;
  logic [3:0]                        table_select;
  logic [8:0]                        table_address;
  logic [31:0]                       table_write_data;
  logic [3:0]                        table_strobes;
  logic                              table_acknowledge;
  logic [31:0]                       table_read_data;

  logic                              row_captured;
  logic                              next_row_captured;
  logic [7:0][31:0]                  angle_words;
  logic [63:0]                       code_words;
  logic [AMPLITUDE_BITS-1:0]         amplitude_word;
  logic [15:0]                       phase_word;

  logic                              start;
  logic [3:0][15:0]                  lane_angle;
  logic [3:0][SCALED_BITS-1:0]       lane_alpha;
  logic [3:0][SCALED_BITS-1:0]       lane_beta;
  logic [SCALED_AMPLITUDE_BITS-1:0]  amplitude;
  logic [15:0]                       phase;
  logic [RECIPROCAL_BITS-1:0]        reciprocal;
  logic [3:0]                        shift;
  logic                              stopped;
  logic [3:0]                        lane_pulse;
  logic [16*ENTRIES-1:0]             angles;
  logic [4*ENTRIES-1:0]              codes;
  logic [15:0]                       lane_freeze;
  logic [4:0]                        lane_step_shift;
  logic [4:0]                        lane_penalty_shift;
  logic [23:0]                       lane_residual_limit;
  logic [3:0]                        residual_over;

  // Resets. The core domain's reset takes two core edges more than the
  // control domain's, so that the control port knows at each of its edges
  // whether the core domain is in reset at the next two core edges.
  mp3c_reset_sync #(
    .NOTICE (2)
  ) u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_sync_n),
    .rst_ahead_n (core_rst_ahead_n)
  );

  mp3c_reset_sync u_ctl_reset (
    .clk         (ctl_clk),
    .rst_n       (ctl_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ctl_rst_sync_n),
    .rst_ahead_n ()
  );

  // control port
  mp3c_ctl u_ctl (
    .clk               (ctl_clk),
    .rst_n             (ctl_rst_sync_n),
    .core_rst_ahead_n  (core_rst_ahead_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .enable            (enable),
    .freeze            (freeze),
    .step_shift        (step_shift),
    .penalty_shift     (penalty_shift),
    .flux_scale        (flux_scale),
    .residual_limit    (residual_limit),
    .samples           (samples),
    .drops             (drops),
    .residuals         (residuals),
    .table_request     (table_request),
    .table_pending     (table_pending),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_strobes     (table_strobes),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data)
  );

  // sample input
  mp3c_obs_in u_obs_in (
    .clk                   (clk),
    .rst_n                 (core_rst_sync_n),
    .obs_valid             (obs_valid),
    .obs_data              (obs_data),
    .enable                (enable),
    .freeze                (freeze),
    .step_shift            (step_shift),
    .penalty_shift         (penalty_shift),
    .flux_scale            (flux_scale),
    .residual_limit        (residual_limit),
    .sample_valid          (sample_valid),
    .est_alpha             (sample_alpha),
    .est_beta              (sample_beta),
    .angle                 (sample_angle),
    .speed                 (sample_speed),
    .modulation            (sample_modulation),
    .pulse                 (sample_pulse),
    .shadow_freeze         (shadow_freeze),
    .shadow_step_shift     (shadow_step_shift),
    .shadow_penalty_shift  (shadow_penalty_shift),
    .shadow_flux_scale     (shadow_flux_scale),
    .shadow_residual_limit (shadow_residual_limit),
    .samples               (samples),
    .drops                 (drops)
  );

  // tables
  mp3c_tables u_tables (
    .clk               (clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .sample_valid      (sample_valid),
    .pulse             (sample_pulse),
    .row               (sample_modulation[9:5]),
    .row_captured      (row_captured),
    .next_row_captured (next_row_captured),
    .angle_words       (angle_words),
    .code_words        (code_words),
    .amplitude_word    (amplitude_word),
    .phase_word        (phase_word),
    .table_request     (table_request),
    .table_pending     (table_pending),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_strobes     (table_strobes),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data)
  );

  // blend and broadcast
  mp3c_interp u_interp (
    .clk                   (clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .row_captured          (row_captured),
    .next_row_captured     (next_row_captured),
    .angle_words           (angle_words),
    .code_words            (code_words),
    .amplitude_word        (amplitude_word),
    .phase_word            (phase_word),
    .sample_alpha          (sample_alpha),
    .sample_beta           (sample_beta),
    .sample_angle          (sample_angle),
    .sample_speed          (sample_speed),
    .sample_fraction       (sample_modulation[4:0]),
    .sample_pulse          (sample_pulse),
    .shadow_freeze         (shadow_freeze),
    .shadow_step_shift     (shadow_step_shift),
    .shadow_penalty_shift  (shadow_penalty_shift),
    .shadow_flux_scale     (shadow_flux_scale),
    .shadow_residual_limit (shadow_residual_limit),
    .start                 (start),
    .lane_angle            (lane_angle),
    .lane_alpha            (lane_alpha),
    .lane_beta             (lane_beta),
    .amplitude             (amplitude),
    .phase                 (phase),
    .reciprocal            (reciprocal),
    .shift                 (shift),
    .stopped               (stopped),
    .pulse                 (lane_pulse),
    .angles                (angles),
    .codes                 (codes),
    .freeze                (lane_freeze),
    .step_shift            (lane_step_shift),
    .penalty_shift         (lane_penalty_shift),
    .residual_limit        (lane_residual_limit)
  );

  // solver lanes, one per winding system
  mp3c_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4]),
    .start          (start),
    .angle          (lane_angle[0]),
    .est_alpha      (lane_alpha[0]),
    .est_beta       (lane_beta[0]),
    .amplitude      (amplitude),
    .phase          (phase),
    .reciprocal     (reciprocal),
    .shift          (shift),
    .stopped        (stopped),
    .pulse          (lane_pulse),
    .angles         (angles),
    .codes          (codes),
    .freeze         (lane_freeze),
    .step_shift     (lane_step_shift),
    .penalty_shift  (lane_penalty_shift),
    .residual_limit (lane_residual_limit),
    .edge_valid     (pwm0_valid),
    .edge_word      (pwm0_edge),
    .residual_over  (residual_over[0])
  );

  mp3c_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5]),
    .start          (start),
    .angle          (lane_angle[1]),
    .est_alpha      (lane_alpha[1]),
    .est_beta       (lane_beta[1]),
    .amplitude      (amplitude),
    .phase          (phase),
    .reciprocal     (reciprocal),
    .shift          (shift),
    .stopped        (stopped),
    .pulse          (lane_pulse),
    .angles         (angles),
    .codes          (codes),
    .freeze         (lane_freeze),
    .step_shift     (lane_step_shift),
    .penalty_shift  (lane_penalty_shift),
    .residual_limit (lane_residual_limit),
    .edge_valid     (pwm1_valid),
    .edge_word      (pwm1_edge),
    .residual_over  (residual_over[1])
  );

  mp3c_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6]),
    .start          (start),
    .angle          (lane_angle[2]),
    .est_alpha      (lane_alpha[2]),
    .est_beta       (lane_beta[2]),
    .amplitude      (amplitude),
    .phase          (phase),
    .reciprocal     (reciprocal),
    .shift          (shift),
    .stopped        (stopped),
    .pulse          (lane_pulse),
    .angles         (angles),
    .codes          (codes),
    .freeze         (lane_freeze),
    .step_shift     (lane_step_shift),
    .penalty_shift  (lane_penalty_shift),
    .residual_limit (lane_residual_limit),
    .edge_valid     (pwm2_valid),
    .edge_word      (pwm2_edge),
    .residual_over  (residual_over[2])
  );

  mp3c_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (scan_out[7]),
    .start          (start),
    .angle          (lane_angle[3]),
    .est_alpha      (lane_alpha[3]),
    .est_beta       (lane_beta[3]),
    .amplitude      (amplitude),
    .phase          (phase),
    .reciprocal     (reciprocal),
    .shift          (shift),
    .stopped        (stopped),
    .pulse          (lane_pulse),
    .angles         (angles),
    .codes          (codes),
    .freeze         (lane_freeze),
    .step_shift     (lane_step_shift),
    .penalty_shift  (lane_penalty_shift),
    .residual_limit (lane_residual_limit),
    .edge_valid     (pwm3_valid),
    .edge_word      (pwm3_edge),
    .residual_over  (residual_over[3])
  );

  // residual counters, saturating
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!core_rst_sync_n) begin
        residuals[s] <= '0;
      end else if (residual_over[s] && residuals[s] != 16'hFFFF) begin
        residuals[s] <= residuals[s] + 1'b1;
      end
    end
  end

  // Chains 0 to 3 of the top are stitched by the layout flow, which also
  // takes over scan_in[3:0] and these outputs.
  assign scan_out[3:0] = '0;

endmodule
