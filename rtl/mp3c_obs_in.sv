// Sample input register, acceptance and sample counters
//
// A strobe is taken when the block is enabled, the core domain is out of
// reset and at least MIN_SPACING cycles have passed since the last accepted
// strobe. An accepted strobe loads the input register and a shadow copy of
// the configuration, and both hold until the next accepted strobe. A strobe
// that fails only the spacing rule counts as a drop.
module mp3c_obs_in
  import mp3c_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              obs_valid,
  input  logic [189:0]      obs_data,

  input  logic              enable,
  input  logic [15:0]       freeze,
  input  logic [4:0]        step_shift,
  input  logic [4:0]        penalty_shift,
  input  logic [15:0]       flux_scale,
  input  logic [23:0]       residual_limit,

  output logic              sample_valid,
  output logic [3:0][17:0]  est_alpha,
  output logic [3:0][17:0]  est_beta,
  output logic [15:0]       angle,
  output logic [15:0]       speed,
  output logic [9:0]        modulation,
  output logic [3:0]        pulse,

  output logic [15:0]       shadow_freeze,
  output logic [4:0]        shadow_step_shift,
  output logic [4:0]        shadow_penalty_shift,
  output logic [15:0]       shadow_flux_scale,
  output logic [23:0]       shadow_residual_limit,

  output logic [31:0]       samples,
  output logic [15:0]       drops
);

  localparam int COUNT_BITS = $clog2(MIN_SPACING);

  logic [COUNT_BITS-1:0] spacing;
  logic                  spacing_done;
  logic                  accept;
  logic                  drop;
  logic                  dropped;
  logic [189:0]          sample;

  // acceptance
  assign spacing_done = (spacing == '0);
  assign accept = obs_valid & enable & rst_n & spacing_done;
  assign drop = obs_valid & enable & rst_n & ~spacing_done;

  // A strobe MIN_SPACING cycles after the last accepted one finds the
  // counter at zero again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (accept) begin
      spacing <= COUNT_BITS'(MIN_SPACING - 1);
    end else if (!spacing_done) begin
      spacing <= spacing - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      sample_valid <= accept;
      dropped <= drop;
    end
  end

  // Input register and shadow configuration. These take a load enable and
  // no clock gate: a gate's enable must settle before the gate's own clock,
  // which the tree puts about 3.4 ns ahead of the port registers, and the
  // enable comes from the obs_valid pin 4.4 ns after them.
  always_ff @(posedge clk) begin
    if (accept) begin
      sample <= obs_data;
      shadow_freeze <= freeze;
      shadow_step_shift <= step_shift;
      shadow_penalty_shift <= penalty_shift;
      shadow_flux_scale <= flux_scale;
      shadow_residual_limit <= residual_limit;
    end
  end

  // sample fields
  for (genvar s = 0; s < 4; s++) begin : g_system
    assign est_alpha[s] = sample[36*s +: 18];
    assign est_beta[s] = sample[36*s + 18 +: 18];
  end

  assign angle = sample[159:144];
  assign speed = sample[175:160];
  assign modulation = sample[185:176];
  assign pulse = sample[189:186];

  // Status counters count the registered flags, a cycle after the strobe,
  // which keeps the late obs_valid pin off their carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples <= '0;
    end else if (sample_valid) begin
      samples <= samples + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (dropped && drops != 16'hFFFF) begin
      drops <= drops + 1'b1;
    end
  end

endmodule
