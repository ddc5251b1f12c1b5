// Reset synchronizer: asserts and releases at clock edges
//
// A reset pin enters two flops of its domain. NOTICE more stages follow, and
// rst_ahead_n[k] is the reset as the domain will see it k edges later, so that
// logic of another domain can tell a reset of this one in advance.
module mp3c_reset_sync #(
  parameter int NOTICE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  output logic              rst_sync_n,
  output logic [NOTICE:0]   rst_ahead_n
);

  logic              first_stage;
  logic [NOTICE:0]   stage;

  // Both edges of the reset pass the two flops, so no register downstream
  // sees the pin change between clock edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    stage[NOTICE] <= first_stage;
  end

  for (genvar k = NOTICE; k > 0; k--) begin : g_notice
    always_ff @(posedge clk) begin
      stage[k - 1] <= stage[k];
    end
  end

  // scan takes the pin directly
  assign rst_ahead_n = scan_mode ? {(NOTICE + 1){rst_n}} : stage;
  assign rst_sync_n = rst_ahead_n[0];

endmodule
