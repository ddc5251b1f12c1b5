// One accepted sample as the testbench follows it through the channels
package mp3c_tb_sample_pkg;
  import mp3c_pkg::*;
  import mp3c_model_pkg::*;

  localparam int MOST_CANDIDATES = 4;

  class mp3c_tb_sample;
    int           number;
    int           strobe;
    string        name;
    logic [189:0] data;

    // shadow configuration
    logic [15:0]  freeze;
    logic [4:0]   step_shift;
    logic [4:0]   penalty_shift;
    logic [15:0]  flux_scale;
    logic [23:0]  residual_limit;

    // cycle in which the core reset pin fell while the sample was in flight, or -1
    int           kill;

    // Core cycles since the last accepted strobe, and whether the lanes have
    // forgotten their last lists since then.
    longint       spacing;
    bit           fresh;

    // expected words, one set for each way the table words around a write may have been read
    bit           evaluated;
    int           candidates;
    logic [32:0]  expected [MOST_CANDIDATES][4][EDGE_SLOTS];
    bit           over [MOST_CANDIDATES][4];
    bit           alive [MOST_CANDIDATES];
    mp3c_model    lane_state [MOST_CANDIDATES];
    longint       nominal [4][EDGE_SLOTS];
    bit           frozen [4][EDGE_SLOTS];
    bit           empty [4][EDGE_SLOTS];
    longint       first_position [4][EDGE_SLOTS];
    longint       offset [4][3];
    longint       bound [4][3];
    longint       residual [4][3];

    // words seen
    logic [32:0]  seen [4][EDGE_SLOTS];
    int           seen_count [4];
    int           first_cycle [4];
    bit           stopped [4];
    int           mismatches;

    // slot the review case aims at
    int           target_slot;

    function new(int number, int strobe, logic [189:0] data);
      this.number = number;
      this.strobe = strobe;
      this.data = data;
      name = "";
      kill = -1;
      spacing = 0;
      fresh = 1'b1;
      evaluated = 1'b0;
      candidates = 0;
      mismatches = 0;
      target_slot = -1;
      for (int s = 0; s < 4; s++) begin
        seen_count[s] = 0;
        first_cycle[s] = -1;
        stopped[s] = 1'b0;
      end
      for (int c = 0; c < MOST_CANDIDATES; c++) alive[c] = 1'b0;
    endfunction
  endclass

endpackage
