// Edge solver of one lane
//
// The solver moves the movable edges of a sample over ITERATIONS projected-gradient
// iterations so that the lane's flux error is cancelled. In the load cycle it starts
// carried slots at their old positions and the others at their nominal instants,
// lowering a carried slot where needed so that every phase starts in slot order,
// and its trees sum the nominal instants once, into a carry-save pair that every
// later tree takes beside the positions and a constant. Cycle A sums each phase's
// error D_x and works out every slot's base and bounds. Cycle B scales D_x by 2^-k
// straight from the carry-save pair, adds it to the base, clips it to the bounds and
// writes the new positions. One more tree after the last iteration gives the
// residual check.
module mp3c_solver
  import mp3c_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    in_valid,
  input  logic [EDGE_SLOTS-1:0][NOMINAL_BITS-1:0] nominal,
  input  logic [EDGE_SLOTS-1:0]                   empty,
  input  logic [EDGE_SLOTS-1:0]                   step_negative,
  input  logic [EDGE_SLOTS-1:0][1:0]              level,
  input  logic [2:0][23:0]                        bound,
  input  logic [2:0]                              carry,
  input  logic [2:0][EDGE_COUNT_BITS-1:0]         taken,
  input  logic [23:0]                             spacing,
  input  logic signed [26:0]                      error_alpha,
  input  logic signed [26:0]                      error_beta,
  input  logic [15:0]                             freeze,
  input  logic [4:0]                              step_shift,
  input  logic [4:0]                              penalty_shift,
  input  logic [23:0]                             residual_limit,
  output logic                                    out_valid,
  output logic [EDGE_SLOTS-1:0][23:0]             position,
  output logic [EDGE_SLOTS-1:0]                   out_empty,
  output logic [EDGE_SLOTS-1:0][1:0]              out_level,
  output logic                                    residual_over
);

  localparam int SLOTS = EDGE_SLOTS;
  localparam int FIRST_B = SLOTS_A;
  localparam int FIRST_C = SLOTS_A + SLOTS_B;
  localparam int WIDTH = 32;
  localparam int TERMS = SLOTS + 3;
  localparam int LAST_COUNT = 2 * ITERATIONS;
  localparam int COUNT_BITS = $clog2(LAST_COUNT + 1);
  localparam int PHASE_SLOTS [3] = '{SLOTS_A, SLOTS_B, SLOTS_C};
  localparam int FIRST_SLOT [3] = '{0, SLOTS_A, SLOTS_A + SLOTS_B};

  // slot geometry
  function automatic int phase_of(int slot);
    if (slot < FIRST_B) begin
      return 0;
    end
    if (slot < FIRST_C) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic bit starts_phase(int slot);
    return slot == 0 || slot == FIRST_B || slot == FIRST_C;
  endfunction

  function automatic bit ends_phase(int slot);
    return slot == SLOTS - 1 || slot + 1 == FIRST_B || slot + 1 == FIRST_C;
  endfunction

  // tree shape: every level turns each group of three rows into two
  function automatic int tree_rows(int stage);
    int rows;
    rows = TERMS;
    for (int step = 0; step < stage; step++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (tree_rows(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int TREE_LEVELS = tree_depth();

  // Every tree term is kept non-negative, so the carry-save pair adds up to
  // U = D_x + 2^31 exactly and never wraps. A position term is p or 2p, or its one's
  // complement within 25 bits when its sign is negative.
  function automatic logic [WIDTH-1:0] tree_term(int tree, int slot, logic [23:0] instant,
                                                 logic pass, logic flip);
    logic [24:0] magnitude;
    magnitude = phase_of(slot) == tree ? {instant, 1'b0} : {1'b0, instant};
    return {7'd0, ({25{pass}} & magnitude) | ({25{flip}} & ~magnitude)};
  endfunction


  // A nominal term takes away what its position term adds, less a fixed offset
  // per slot: 2^26 - 1 on the tree's own phase and 3 * 2^24 - 1 on the others, for
  // either sign and for an empty slot. Each case is a wiring of the signed nominal
  // instant. The load cycle sums these terms once, and the pair it leaves stays
  // non-negative, so every later tree still adds up without wrapping.
  function automatic logic [WIDTH-1:0] nominal_term(int tree, int slot, logic [NOMINAL_BITS-1:0] instant,
                                                    logic pass, logic flip);
    logic [WIDTH-1:0] term;
    if (phase_of(slot) == tree) begin
      if (pass) begin
        term = WIDTH'({instant[24], ~instant, 1'b1});
      end else if (flip) begin
        term = WIDTH'({~instant[24], instant[23:0], 1'b0});
      end else begin
        term = WIDTH'(27'h3FFFFFF);
      end
    end else begin
      if (pass) begin
        term = WIDTH'({1'b1, instant[24], ~instant[23:0]});
      end else if (flip) begin
        term = WIDTH'({~instant[24], instant[23:0]});
      end else begin
        term = WIDTH'(27'h2FFFFFF);
      end
    end
    return term;
  endfunction

  // 2^31 less the nominal terms' offsets of one tree
  function automatic logic [WIDTH-1:0] tree_offset(int tree);
    longint offset;
    offset = 64'sd1 << 31;
    for (int slot = 0; slot < SLOTS; slot++) begin
      offset = offset - (phase_of(slot) == tree ? (64'sd1 << 26) - 1 : 3 * (64'sd1 << 24) - 1);
    end
    return WIDTH'(offset);
  endfunction


  // control
  logic                  running;
  logic [COUNT_BITS-1:0] count;
  logic                  load_cycle;
  logic                  residual_tree;
  logic                  residual_check;
  logic                  iterated;

  logic start_cycle;
  logic limit_cycle;
  logic last_cycle;
  logic tree_cycle;
  logic update_cycle;
  logic setup_cycle;

  assign start_cycle = running && count == COUNT_BITS'(1);
  assign limit_cycle = running && count == COUNT_BITS'(2);
  assign last_cycle = running && count == COUNT_BITS'(LAST_COUNT);
  assign tree_cycle = running && count[0];
  assign update_cycle = running && !count[0];
  assign setup_cycle = running && count <= COUNT_BITS'(2);

  logic residual_high;

  // load_cycle is its own register because it selects every tree's input rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      load_cycle <= 1'b0;
      residual_tree <= 1'b0;
      residual_check <= 1'b0;
      iterated <= 1'b0;
      out_valid <= 1'b0;
      residual_over <= 1'b0;
    end else begin
      if (in_valid) begin
        running <= 1'b1;
        count <= '0;
      end else if (last_cycle) begin
        running <= 1'b0;
      end else if (running) begin
        count <= count + COUNT_BITS'(1);
      end
      load_cycle <= in_valid;
      residual_tree <= last_cycle;
      residual_check <= residual_tree;
      iterated <= update_cycle && !load_cycle;
      out_valid <= last_cycle;
      residual_over <= residual_check && residual_high;
    end
  end

  // clock gates
  logic capture_clk;
  logic setup_clk;
  logic constant_clk;
  logic tree_clk;
  logic position_clk;

  mp3c_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  mp3c_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_cycle),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  mp3c_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (in_valid || load_cycle),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  mp3c_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_cycle || residual_tree || in_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  mp3c_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (update_cycle),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // capture
  // The edge selection keeps its outputs until the next sample's load cycle,
  // later than anything here reads them, so the solver takes the nominal
  // instants, steps, levels and bounds straight from there. The freeze window,
  // shifts and limit are copied, because the lane input register takes the next
  // sample during the last update.
  logic [15:0]                freeze_q;
  logic [4:0]                 step_shift_q;
  logic [4:0]                 penalty_shift_q;
  logic signed [26:0]         alpha_q;
  logic signed [42:0]         beta_scaled_q;
  logic                       freeze_zero_q;
  logic [23:0]                limit_in_q;

  always_ff @(posedge capture_clk) begin
    freeze_q <= freeze;
    step_shift_q <= step_shift;
    // p - nom lies within 2^25 either side of 0, so every shift from 25 on
    // floors it alike
    penalty_shift_q <= penalty_shift > 5'd25 ? 5'd25 : penalty_shift;
    alpha_q <= error_alpha;
    // e_b = floor((28378 e_beta - 2^14 e_alpha) / 2^15)
    beta_scaled_q <= 43'(error_beta) * 43'sd28378 - (43'(error_alpha) <<< 14);
    freeze_zero_q <= freeze == '0;
    limit_in_q <= residual_limit;
  end

  // load cycle: a slot that starts at its nominal instant is frozen below F
  logic [SLOTS-1:0] early;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      early[slot] = $signed(nominal[slot]) < $signed({9'd0, freeze_q}) && !freeze_zero_q;
    end
  end

  // The capture cycle moves the old list to the new scale, less D and at least
  // 0, and gives slot i of each phase old slot c + i. It is kept in the
  // midpoint registers, which cycle A only writes after the load cycle, so
  // that the load cycle neither subtracts nor picks.
  logic [SLOTS-1:0][23:0] position_q;
  logic [SLOTS-1:0]       empty_q;
  logic [SLOTS-1:0][23:0] midpoint_q;
  logic [SLOTS-1:0][23:0] rescaled;
  logic [SLOTS-1:0][23:0] shifted;
  logic [SLOTS-1:0]       old_kept;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_old
    logic [24:0] moved;
    assign moved = {1'b0, position_q[slot]} - {1'b0, spacing};
    assign rescaled[slot] = moved[24] ? 24'd0 : moved[23:0];
  end

  for (genvar phase = 0; phase < 3; phase++) begin : g_shift
    localparam int N = PHASE_SLOTS[phase];
    localparam int FIRST = FIRST_SLOT[phase];

    for (genvar i = 0; i < N; i++) begin : g_slot
      always_comb begin
        shifted[FIRST + i] = '0;
        old_kept[FIRST + i] = 1'b0;
        for (int old = i; old < N; old++) begin
          if (taken[phase] == EDGE_COUNT_BITS'(old - i)) begin
            shifted[FIRST + i] = rescaled[FIRST + old];
            old_kept[FIRST + i] = !empty_q[FIRST + old];
          end
        end
      end
    end
  end

  // load cycle: slot i of a phase carries old slot c + i on
  logic [SLOTS-1:0]       pick_frozen;
  logic [SLOTS-1:0][23:0] pick_start;

  for (genvar phase = 0; phase < 3; phase++) begin : g_pick
    localparam int N = PHASE_SLOTS[phase];
    localparam int FIRST = FIRST_SLOT[phase];

    // each slot's start before lowering, and the bound H_x last
    logic [N-1:0]     carried;
    logic [N:0][23:0] candidate;
    logic [N:0]       candidate_frozen;
    logic [N:0][N:0]  no_later;

    // A slot that starts below 0 leaves at once, at position 0.
    for (genvar i = 0; i < N; i++) begin : g_slot
      assign carried[i] = carry[phase] && old_kept[FIRST + i] && !empty[FIRST + i];
      assign candidate[i] = carried[i] ? midpoint_q[FIRST + i] : nominal[FIRST + i][24] ? 24'd0 : nominal[FIRST + i][23:0];
      assign candidate_frozen[i] = carried[i] ? midpoint_q[FIRST + i] < {8'd0, freeze_q} : early[FIRST + i];
    end

    assign candidate[N] = bound[phase];
    assign candidate_frozen[N] = bound[phase] < {8'd0, freeze_q};

    // one compare per pair, ties to the earlier candidate
    always_comb begin
      no_later = '0;
      for (int j = 0; j < N; j++) begin
        for (int k = j + 1; k <= N; k++) begin
          no_later[j][k] = candidate[j] <= candidate[k];
        end
      end
    end

    // A carried slot can lie past the next slot's start or past H_x, and the
    // iterations would leave the pair crossed. It is lowered to the next
    // non-empty slot's start, that one lowered first, or to H_x. In parallel
    // this is the least start from its own to the first slot that is neither
    // carried nor empty, or to H_x where there is none.
    for (genvar i = 0; i < N; i++) begin : g_lower
      logic [N:0]  included;
      logic [N:0]  least;
      logic [23:0] lowered;
      logic        lowered_frozen;

      always_comb begin
        logic passing;
        included = '0;
        included[i] = 1'b1;
        passing = carried[i];
        for (int j = i + 1; j < N; j++) begin
          included[j] = passing && !empty[FIRST + j];
          passing = passing && (empty[FIRST + j] || carried[j]);
        end
        included[N] = passing;

        least = included;
        for (int j = i; j <= N; j++) begin
          for (int k = i; k < j; k++) begin
            if (included[k] && no_later[k][j]) begin
              least[j] = 1'b0;
            end
          end
          for (int k = j + 1; k <= N; k++) begin
            if (included[k] && !no_later[j][k]) begin
              least[j] = 1'b0;
            end
          end
        end

        lowered = '0;
        lowered_frozen = 1'b0;
        for (int j = i; j <= N; j++) begin
          lowered = lowered | (least[j] ? candidate[j] : 24'd0);
          lowered_frozen = lowered_frozen | (included[j] && candidate_frozen[j]);
        end
      end

      assign pick_start[FIRST + i] = lowered;
      assign pick_frozen[FIRST + i] = lowered_frozen;
    end
  end

  // load cycle: abc error and each tree's constant 3 e_x + 2^31 less the offsets,
  // with e_c = -(e_a + e_b)
  logic signed [WIDTH-1:0]      error_b;
  logic signed [WIDTH-1:0]      error_c;
  logic signed [2:0][WIDTH-1:0] constant;

  assign error_b = WIDTH'(beta_scaled_q >>> 15);
  assign error_c = -WIDTH'(alpha_q) - error_b;
  assign constant[0] = 3 * WIDTH'(alpha_q) + tree_offset(0);
  assign constant[1] = 3 * error_b + tree_offset(1);
  assign constant[2] = 3 * error_c + tree_offset(2);

  // per-slot flags of the sample
  logic [SLOTS-1:0]      movable_q;
  logic [SLOTS-1:0]      has_prev_q;
  logic [SLOTS-1:0]      has_next_q;
  logic [2:0][4:0]       phase_shift_q;
  logic [WIDTH-1:0]      shift_bit_q;
  logic [WIDTH-1:0]      shift_mask_q;
  logic [5:0]            large_mask_q;
  logic [24:0]           penalty_mask_q;
  logic [23:0]           limit_q;
  logic                  start_ordered;

  always_ff @(posedge setup_clk) begin
    if (load_cycle) begin
      empty_q <= empty;
      for (int slot = 0; slot < SLOTS; slot++) begin
        movable_q[slot] <= !empty[slot] && !pick_frozen[slot];
        has_prev_q[slot] <= !starts_phase(slot) && !empty[(slot + SLOTS - 1) % SLOTS];
        has_next_q[slot] <= !ends_phase(slot) && !empty[(slot + 1) % SLOTS];
      end
    end
    // per-phase shift copies keep the fan-out of the step shift small
    for (int phase = 0; phase < 3; phase++) begin
      phase_shift_q[phase] <= step_shift_q;
    end
    shift_bit_q <= WIDTH'(1) << step_shift_q;
    shift_mask_q <= (WIDTH'(1) << step_shift_q) - WIDTH'(1);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      large_mask_q[bit_index] <= step_shift_q <= 5'(bit_index);
    end
    penalty_mask_q <= 25'((26'd1 << penalty_shift_q) - 26'd1);
    if (limit_cycle) begin
      limit_q <= limit_in_q;
    end
  end

  // Tree constants. They clear when a sample is captured, so that the load
  // cycle's trees sum the nominal terms alone, and take the constant and the
  // nominal pair at its end.
  logic [2:0][WIDTH-1:0] constant_q;
  logic [2:0][WIDTH-1:0] nominal_sum_q;
  logic [2:0][WIDTH-1:0] nominal_carry_q;
  logic [2:0][WIDTH-1:0] tree_sum;
  logic [2:0][WIDTH-1:0] tree_carry;

  always_ff @(posedge constant_clk) begin
    if (in_valid) begin
      constant_q <= '0;
      nominal_sum_q <= '0;
      nominal_carry_q <= '0;
    end else begin
      constant_q <= constant;
      nominal_sum_q <= tree_sum;
      nominal_carry_q <= tree_carry;
    end
  end

  // cycle A, and the nominal sums in the load cycle: trees
  logic [2:0][WIDTH-1:0] total;

  for (genvar phase = 0; phase < 3; phase++) begin : g_tree
    logic [SLOTS-1:0] pass;
    logic [SLOTS-1:0] flip;

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        pass[slot] = !empty[slot] && step_negative[slot] == (phase_of(slot) == phase);
        flip[slot] = !empty[slot] && step_negative[slot] != (phase_of(slot) == phase);
      end
    end

    always_comb begin
      logic [WIDTH-1:0] row [TERMS];
      logic [WIDTH-1:0] next_row [TERMS];
      for (int slot = 0; slot < SLOTS; slot++) begin
        row[slot] = load_cycle ? nominal_term(phase, slot, nominal[slot], pass[slot], flip[slot])
                               : tree_term(phase, slot, position_q[slot], pass[slot], flip[slot]);
      end
      row[SLOTS] = constant_q[phase];
      row[SLOTS + 1] = nominal_sum_q[phase];
      row[SLOTS + 2] = nominal_carry_q[phase];
      for (int stage = 0; stage < TREE_LEVELS; stage++) begin
        for (int index = 0; index < TERMS; index++) begin
          next_row[index] = '0;
        end
        for (int group = 0; group < tree_rows(stage) / 3; group++) begin
          next_row[2 * group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
          next_row[2 * group + 1] = ((row[3 * group] & row[3 * group + 1])
                                     | (row[3 * group] & row[3 * group + 2])
                                     | (row[3 * group + 1] & row[3 * group + 2])) << 1;
        end
        for (int rest = 0; rest < tree_rows(stage) % 3; rest++) begin
          next_row[tree_rows(stage) / 3 * 2 + rest] = row[tree_rows(stage) / 3 * 3 + rest];
        end
        row = next_row;
      end
      tree_sum[phase] = row[0];
      tree_carry[phase] = row[1];
    end
  end

  // cycle A: base and midpoints
  logic [SLOTS-1:0][25:0] base;
  logic [SLOTS-1:0][23:0] midpoint;
  logic [SLOTS-1:0]       past_freeze;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_a
    logic [23:0]             shifted_position;
    logic signed [NOMINAL_BITS-1:0] shifted_nominal;
    logic                    borrow;

    // base = p - floor((p - nom) / 2^w) = p - (p >> w) + (nom >>> w) + [p mod 2^w < nom mod 2^w],
    // which needs one adder after the shifts instead of two
    assign shifted_position = position_q[slot] >> penalty_shift_q;
    assign shifted_nominal = $signed(nominal[slot]) >>> penalty_shift_q;
    assign borrow = ({1'b0, position_q[slot]} & penalty_mask_q) < (nominal[slot] & penalty_mask_q);
    assign base[slot] = {2'b0, position_q[slot]} + {2'b11, ~shifted_position} + 26'(shifted_nominal) + 26'd1
                      + 26'(borrow);

    if (ends_phase(slot)) begin : g_last
      assign midpoint[slot] = '0;
      assign past_freeze[slot] = 1'b0;
    end else begin : g_pair
      logic [24:0] pair_sum;
      assign pair_sum = {1'b0, position_q[slot]} + {1'b0, position_q[slot + 1]};
      assign midpoint[slot] = 24'(pair_sum >> 1);
      assign past_freeze[slot] = midpoint[slot] >= {8'd0, freeze_q};
    end
  end

  logic [2:0][WIDTH-1:0]  sum_q;
  logic [2:0][WIDTH-1:0]  carry_sum_q;
  logic [SLOTS-1:0][24:0] base_q;
  logic [SLOTS-1:0]       past_freeze_q;

  always_ff @(posedge tree_clk) begin
    sum_q <= tree_sum;
    carry_sum_q <= tree_carry;
    // base + 2^24, which is never negative
    for (int slot = 0; slot < SLOTS; slot++) begin
      base_q[slot] <= {~base[slot][24], base[slot][23:0]};
    end
    midpoint_q <= in_valid ? shifted : midpoint;
    past_freeze_q <= past_freeze;
  end

  // cycle B: floor(+-D / 2^k) from the pair, per phase
  // The clip compares are 27 bits wide. Where |g| may reach 2^25 the phase's
  // large flags decide the clip instead, because the position would fall outside
  // the 24-bit range anyway.
  localparam int CLIP_BITS = 27;

  // carries of one carry-save row, less the one that leaves the top
  function automatic logic [CLIP_BITS-2:0] majority(logic [CLIP_BITS-1:0] first, logic [CLIP_BITS-1:0] second,
                                                     logic [CLIP_BITS-1:0] third);
    return (CLIP_BITS - 1)'((first & second) | (first & third) | (second & third));
  endfunction

  logic [2:0][CLIP_BITS-1:0] sum_shifted;
  logic [2:0][CLIP_BITS-1:0] carry_shifted;
  logic [2:0]                carry_at_shift;
  logic [2:0]                rest_nonzero;
  logic [2:0]                large_positive;
  logic [2:0]                large_negative;

  for (genvar phase = 0; phase < 3; phase++) begin : g_phase_b
    logic [WIDTH-1:0]        carries;
    logic signed [WIDTH-1:0] sum_unbiased;

    assign total[phase] = sum_q[phase] + carry_sum_q[phase];
    assign carries = total[phase] ^ sum_q[phase] ^ carry_sum_q[phase];
    assign carry_at_shift[phase] = |(carries & shift_bit_q);
    assign rest_nonzero[phase] = |(total[phase] & shift_mask_q);
    assign sum_unbiased = {~sum_q[phase][WIDTH-1], sum_q[phase][WIDTH-2:0]};
    assign sum_shifted[phase] = CLIP_BITS'(sum_unbiased >>> phase_shift_q[phase]);
    assign carry_shifted[phase] = CLIP_BITS'(carry_sum_q[phase] >> phase_shift_q[phase]);
    // D >= 2^(25+k) and D < -2^(25+k), with D = total - 2^31
    assign large_positive[phase] = total[phase][WIDTH-1] && |(total[phase][30:25] & large_mask_q);
    assign large_negative[phase] = !total[phase][WIDTH-1] && |(~total[phase][30:25] & large_mask_q);
  end

  // cycle B: bounds, add, clip and select, per slot
  logic [SLOTS-1:0][23:0] next_position;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_b
    localparam int PHASE = phase_of(slot);
    localparam int PREVIOUS = (slot + SLOTS - 1) % SLOTS;

    logic                 hold;
    logic [23:0]          lower;
    logic [23:0]          upper;
    logic                 crossed;
    logic [CLIP_BITS-1:0] first_term;
    logic [CLIP_BITS-1:0] second_term;
    logic                 carry_one;
    logic                 carry_two;
    logic [CLIP_BITS-1:0] base_term;
    logic [CLIP_BITS-1:0] row_sum;
    logic [CLIP_BITS-2:0] row_majority;
    logic [CLIP_BITS-1:0] row_carry;
    logic [23:0]          value;
    logic [CLIP_BITS-1:0] lower_term;
    logic [CLIP_BITS-1:0] upper_term;
    logic [CLIP_BITS-1:0] below_sum;
    logic [CLIP_BITS-2:0] below_majority;
    logic [CLIP_BITS-1:0] below_carry;
    logic [CLIP_BITS-1:0] above_sum;
    logic [CLIP_BITS-2:0] above_majority;
    logic [CLIP_BITS-1:0] above_carry;
    logic [CLIP_BITS-1:0] below_total;
    logic [CLIP_BITS-1:0] above_total;
    logic                 large_up;
    logic                 large_down;
    logic                 below;
    logic                 above;

    // Every slot takes its initial position in the load cycle, and frozen and
    // empty slots keep it. Neither case depends on the carry-save pair, which holds
    // no value before the first sample.
    assign hold = !movable_q[slot];

    // the first slot of a phase has no previous neighbour (has_prev_q is 0)
    assign lower = has_prev_q[slot] && past_freeze_q[PREVIOUS] ? midpoint_q[PREVIOUS] : {8'd0, freeze_q};
    assign upper = has_next_q[slot] ? midpoint_q[slot] : bound[PHASE];
    assign crossed = lower > upper;

    // g = floor(st D / 2^k): for st = -1 the pair is complemented and the two
    // carries make up the ceiling
    assign first_term = step_negative[slot] ? ~sum_shifted[PHASE] : sum_shifted[PHASE];
    assign second_term = step_negative[slot] ? ~carry_shifted[PHASE] : carry_shifted[PHASE];
    assign carry_one = step_negative[slot] ? !carry_at_shift[PHASE] : carry_at_shift[PHASE];
    assign carry_two = step_negative[slot] && !rest_nonzero[PHASE];

    // base + g as one carry-save row, shared by the value and both compares.
    // The base and both bounds carry 2^24 more, which leaves the compares and
    // the low 24 bits of the value as they are.
    assign base_term = CLIP_BITS'(base_q[slot]);
    assign row_sum = base_term ^ first_term ^ second_term;
    assign row_majority = majority(base_term, first_term, second_term);
    assign row_carry = {row_majority, carry_one};

    assign value = row_sum[23:0] + row_carry[23:0] + 24'(carry_two);

    // v - lo < 0 and v - hi - 1 >= 0
    assign lower_term = ~CLIP_BITS'({1'b1, lower});
    assign below_sum = row_sum ^ row_carry ^ lower_term;
    assign below_majority = majority(row_sum, row_carry, lower_term);
    assign below_carry = {below_majority, carry_two};
    assign below_total = below_sum + below_carry + CLIP_BITS'(1);

    assign upper_term = ~CLIP_BITS'({1'b1, upper});
    assign above_sum = row_sum ^ row_carry ^ upper_term;
    assign above_majority = majority(row_sum, row_carry, upper_term);
    assign above_carry = {above_majority, carry_two};
    assign above_total = above_sum + above_carry;

    assign large_up = step_negative[slot] ? large_negative[PHASE] : large_positive[PHASE];
    assign large_down = step_negative[slot] ? large_positive[PHASE] : large_negative[PHASE];
    assign below = large_down || (!large_up && below_total[CLIP_BITS-1]);
    assign above = large_up || (!large_down && !above_total[CLIP_BITS-1]);

    always_comb begin
      if (load_cycle) begin
        next_position[slot] = pick_start[slot];
      end else if (hold) begin
        next_position[slot] = position_q[slot];
      end else if (above || crossed) begin
        next_position[slot] = upper;
      end else if (below) begin
        next_position[slot] = lower;
      end else begin
        next_position[slot] = value;
      end
    end
  end

  always_ff @(posedge position_clk) begin
    position_q <= next_position;
  end

  // residual: |D_x| > limit for any phase, from the tree after the last iteration
  logic [2:0] over;

  for (genvar phase = 0; phase < 3; phase++) begin : g_residual
    logic signed [WIDTH-1:0] error;
    logic signed [WIDTH-1:0] error_inverse;
    assign error = {~total[phase][WIDTH-1], total[phase][WIDTH-2:0]};
    assign error_inverse = ~error;
    assign over[phase] = error > $signed(WIDTH'(limit_q)) || error_inverse >= $signed(WIDTH'(limit_q));
  end

  assign residual_high = |over;

  // outputs
  assign position = position_q;
  assign out_empty = empty_q;
  assign out_level = level;

  // Neighbours of one phase never cross (review finding R1). Only a sample
  // whose initial positions were in order and at most their bound is held to it.
  // A table that breaks the loader's rules gives an unordered list from the
  // start.
  logic ordered;
  logic bounded;
  logic order_holds;

  always_comb begin
    ordered = 1'b1;
    bounded = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!ends_phase(slot) && !empty_q[slot] && !empty_q[slot + 1]
          && position_q[slot] > position_q[slot + 1]) begin
        ordered = 1'b0;
      end
      if (!empty_q[slot] && position_q[slot] > bound[phase_of(slot)]) begin
        bounded = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_cycle) begin
      start_ordered <= ordered && bounded;
    end
  end

  // The first three edges after power-up are left out, because the reset
  // takes two edges through its synchronizer and the state before it is
  // arbitrary.
  assign order_holds = ordered || !(iterated && start_ordered);

  assert property (@(posedge clk) disable iff (!rst_n) ##3 order_holds);

endmodule
