// Edge selection and nominal instants of one lane
//
// The three phases go through one datapath in turn, two cycles each, a first.
// For a phase we count the entries whose edge in the current quarter wave lies
// at or before the phase angle, which numbers the first edge j0 after it, and
// count the old list's edges that the timer took (c). The next stage tests
// whether the old list carries over, which gives d and the new list's start
// j0 + o with o = c - d. A list that starts more than n_x edges before j0
// takes every edge from a small division of its start by n, beside the edges
// that lie around j0. Edge numbers count on from turn to turn, so each
// phase keeps its last start from the start of the last sample's turn and moves
// it by a turn where the phase angle has passed 0. Only the n slots and the
// bound edge from j0 + o on are looked up and scaled into instants, each by a
// multiplier that takes the reciprocal in two halves, the low one in a phase's
// first cycle of stage 4 and the high one in its second. The lane input
// register holds a sample for at least MIN_SPACING cycles, so the stages read
// static operands there.
module mp3c_edge_sel
  import mp3c_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    in_valid,
  input  logic [15:0]                             angle,
  input  logic [RECIPROCAL_BITS-1:0]              reciprocal,
  input  logic [3:0]                              shift,
  input  logic                                    stopped,
  input  logic [ENTRIES-1:0][15:0]                angles,
  input  logic [ENTRIES-1:0][3:0]                 codes,
  input  logic [3:0]                              pulse,
  input  logic [15:0]                             freeze,
  input  logic [INSTANT_BITS-1:0]                 spacing,
  input  logic [EDGE_SLOTS-1:0][INSTANT_BITS-1:0] old_position,
  input  logic [EDGE_SLOTS-1:0]                   old_empty,
  output logic                                    out_valid,
  output logic [EDGE_SLOTS-1:0][NOMINAL_BITS-1:0] nominal,
  output logic [EDGE_SLOTS-1:0]                   empty,
  output logic [EDGE_SLOTS-1:0]                   step_negative,
  output logic [EDGE_SLOTS-1:0][1:0]              level,
  output logic [2:0][INSTANT_BITS-1:0]            bound,
  output logic [2:0]                              carry,
  output logic [2:0][EDGE_COUNT_BITS-1:0]         taken
);

  localparam logic [15:0] PHASE_OFFSET [3] = '{16'd0, 16'd21845, 16'd43691};
  localparam int PHASE_SLOTS [3] = '{SLOTS_A, SLOTS_B, SLOTS_C};
  localparam int FIRST_SLOT [3] = '{0, SLOTS_A, SLOTS_A + SLOTS_B};
  localparam int DELTA_BITS = 19;
  localparam int HALF_BITS = (RECIPROCAL_BITS + 4) / 2;
  localparam int PART_BITS = DELTA_BITS + HALF_BITS + 1;
  localparam int PRODUCT_BITS = PART_BITS + HALF_BITS;
  localparam int WRAPS = 2 * SLOTS_A + 1;
  localparam int WRAP_BITS = $clog2(WRAPS);
  localparam int START_BITS = 8;

  // The datapath is as wide as phase a, which has the most slots. Offsets
  // -SLOTS to 2 SLOTS from j0 hold every slot that is not cut and the bound.
  localparam int SLOTS = SLOTS_A;
  localparam int EDGES = 3 * SLOTS + 1;
  localparam int OFFSETS = 4 * SLOTS + 1;

  // valid pipeline
  logic [7:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], in_valid};
    end
  end

  // Phase c's instants leave stage 5 a cycle after out_valid, in time for the
  // solver's load cycle, which is the first to read them.
  assign out_valid = stage_valid[7];

  // phase in stage 0, and its copy in stage 1
  logic [1:0] phase_in;
  logic [1:0] phase_first_q;

  always_comb begin
    if (stage_valid[1] || stage_valid[2]) begin
      phase_in = 2'd1;
    end else if (stage_valid[3] || stage_valid[4]) begin
      phase_in = 2'd2;
    end else begin
      phase_in = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    phase_first_q <= phase_in;
  end

  // The phase in stage 0 once more, taken a cycle ahead, for the carry-over
  // muxes, which would otherwise load phase_in on the path of the entry counts
  logic [1:0] carry_phase_q;

  always_ff @(posedge clk) begin
    carry_phase_q <= {stage_valid[2] || stage_valid[3], stage_valid[0] || stage_valid[1]};
  end

  // slot count, first slot, lead limit and the phase's offset, by phase
  function automatic logic [4:0] slots_of(logic [1:0] phase);
    case (phase)
      2'd1: return 5'(SLOTS_B);
      2'd2: return 5'(SLOTS_C);
      default: return 5'(SLOTS_A);
    endcase
  endfunction

  function automatic logic [15:0] offset_of(logic [1:0] phase);
    case (phase)
      2'd1: return PHASE_OFFSET[1];
      2'd2: return PHASE_OFFSET[2];
      default: return PHASE_OFFSET[0];
    endcase
  endfunction

  // R * 2^(lz mod 4) in two halves, the low one in the first cycle of a
  // phase's stage 4 and the high one in its second
  logic [2*HALF_BITS-1:0] scaled_reciprocal;
  logic [HALF_BITS-1:0]   reciprocal_half;
  logic                   high_half;
  logic [3:0]             coarse_shift;

  assign scaled_reciprocal = (2 * HALF_BITS)'(reciprocal) << shift[1:0];
  assign coarse_shift = {shift[3:2], 2'b00};
  assign high_half = stage_valid[3] || stage_valid[5] || stage_valid[7];

  always_ff @(posedge clk) begin
    if (stage_valid[2] || stage_valid[4] || stage_valid[6]) begin
      reciprocal_half <= scaled_reciprocal[2*HALF_BITS-1:HALF_BITS];
    end else begin
      reciprocal_half <= scaled_reciprocal[HALF_BITS-1:0];
    end
  end

  // product bits at or above 2^24 after the coarse shift and the division by 256
  logic [PRODUCT_BITS-1:0] overflow_mask;

  always_comb begin
    for (int b = 0; b < PRODUCT_BITS; b++) begin
      overflow_mask[b] = (b + int'(coarse_shift) >= 32);
    end
  end

  // Old edges that the timer took: p - D < F, taken as p < F + D. At the
  // shortest spacing the old list's final positions are written at edge 9,
  // together with the lane input register.
  logic [INSTANT_BITS:0]   reach;
  logic [EDGE_SLOTS-1:0]   switched;

  assign reach = (INSTANT_BITS + 1)'(freeze) + (INSTANT_BITS + 1)'(spacing);

  always_comb begin
    for (int slot = 0; slot < EDGE_SLOTS; slot++) begin
      switched[slot] = !old_empty[slot] && {1'b0, old_position[slot]} < reach;
    end
  end

  // Carry-over state of the last list. The phases test it in turn, so it
  // changes only after phase c's test. Each start edge counts from the start
  // of the last sample's turn.
  logic                         kept_valid;
  logic                         kept_stopped;
  logic [3:0]                   kept_pulse;
  logic [15:0]                  kept_angle;
  logic signed [START_BITS-1:0] kept_start [3];
  logic [4:0]                   kept_entries [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else if (stage_valid[5]) begin
      kept_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      kept_stopped <= stopped;
      kept_pulse <= pulse;
      kept_angle <= angle;
    end
  end

  // stage 0: the phase angle and its place in the quarter wave
  logic [15:0]        phase_offset;
  logic [15:0]        phase_angle;
  logic [1:0]         quarter;
  logic [13:0]        inner;
  logic [14:0]        mirrored;
  logic [14:0]        threshold;
  logic [ENTRIES-1:0] serves;
  logic [ENTRIES-1:0] above;
  logic [ENTRIES-1:0] passed_entry;
  logic [ENTRIES-1:0] ahead;
  logic [4:0]         entry_count;
  logic [4:0]         passed_count;
  logic [4:0]         ahead_count;
  logic [3:0]         count_sum [5][ENTRIES];
  logic [1:0]         level_sum [5][ENTRIES];
  logic [3:0]         position [ENTRIES];
  logic [1:0]         level_before [ENTRIES];

  assign phase_offset = offset_of(phase_in);
  assign phase_angle = angle - phase_offset;
  assign quarter = phase_angle[15:14];
  assign inner = phase_angle[13:0];
  assign mirrored = {angle[13:0] == phase_offset[13:0], 14'(phase_offset[13:0] - angle[13:0])};

  // In an even quarter an entry has passed when a_k <= alpha mod 2^14, in
  // an odd one when a_k >= 2^14 - alpha mod 2^14. Both take one compare
  // against a threshold of the phase. Entries above 2^14 break the table
  // format, and the count then differs from a literal count over the turn.
  assign threshold = quarter[0] ? mirrored : 15'(inner) + 15'd1;

  // Each phase's old start from the start of this sample's turn. The angle
  // has moved the short way round, and a move of 2^15 counts as one back.
  // Going forward, alpha passed 0 when it now lies below the move, and going
  // back when it lies at or above 2^16 less the move. A changed n stops
  // carry-over, so the kept n gives the turn and the lead limit. All operands
  // are static, so the three phases are worked out beside the entry compares.
  logic [15:0]                movement;
  logic signed [START_BITS:0] old_start [3];
  logic signed [START_BITS:0] lowest_start [3];

  assign movement = angle - kept_angle;

  for (genvar x = 0; x < 3; x++) begin : g_turn
    logic [15:0]                alpha;
    logic                       forward;
    logic                       back;
    logic signed [START_BITS:0] turn;
    logic signed [START_BITS:0] entries;
    logic signed [START_BITS:0] lead_limit;

    assign alpha = angle - PHASE_OFFSET[x];
    assign forward = !movement[15] && alpha < movement;
    assign back = movement[15] && alpha >= movement;
    assign entries = $signed((START_BITS + 1)'(kept_entries[x]));
    assign turn = entries <<< 2;
    assign lead_limit = (kept_entries[x] < 5'(PHASE_SLOTS[x])) ? entries <<< 1 : (START_BITS + 1)'(2 * PHASE_SLOTS[x]);

    always_comb begin
      old_start[x] = (START_BITS + 1)'(kept_start[x]);
      if (forward) begin
        old_start[x] = old_start[x] - turn;
      end else if (back) begin
        old_start[x] = old_start[x] + turn;
      end
    end

    // d = j0 - b at least -(T_x + n), j0 at least b - T_x - n
    assign lowest_start[x] = old_start[x] - lead_limit - entries;
  end

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      serves[k] = codes[k][3] | (codes[k][1:0] == phase_in);
      above[k] = angles[k] >= {1'b0, threshold};
      passed_entry[k] = serves[k] & (above[k] ~^ quarter[0]);
      ahead[k] = serves[k] & (above[k] ^ quarter[0]);
    end
  end

  always_comb begin
    entry_count = '0;
    passed_count = '0;
    ahead_count = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      entry_count = entry_count + 5'(serves[k]);
      passed_count = passed_count + 5'(passed_entry[k]);
      ahead_count = ahead_count + 5'(ahead[k]);
    end
  end

  // Place of each entry in the phase's list, and the level before it. Both
  // are prefix sums, built as a tree of four levels to keep them short.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      count_sum[0][k] = 4'(serves[k]);
      level_sum[0][k] = serves[k] ? (codes[k][2] ? 2'd3 : 2'd1) : 2'd0;
    end
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        count_sum[l + 1][k] = count_sum[l][k];
        level_sum[l + 1][k] = level_sum[l][k];
        if (k[l]) begin
          count_sum[l + 1][k] = count_sum[l][k] + count_sum[l][((k >> l) << l) - 1];
          level_sum[l + 1][k] = level_sum[l][k] + level_sum[l][((k >> l) << l) - 1];
        end
      end
    end
    position[0] = '0;
    level_before[0] = '0;
    for (int k = 1; k < ENTRIES; k++) begin
      position[k] = count_sum[4][k - 1];
      level_before[k] = level_sum[4][k - 1];
    end
  end

  // c of the phase in stage 0
  logic [EDGE_COUNT_BITS-1:0] switched_count;

  always_comb begin
    switched_count = '0;
    for (int x = 0; x < 3; x++) begin
      if (phase_in == 2'(x)) begin
        for (int slot = FIRST_SLOT[x]; slot < FIRST_SLOT[x] + PHASE_SLOTS[x]; slot++) begin
          switched_count = switched_count + EDGE_COUNT_BITS'(switched[slot]);
        end
      end
    end
  end

  // The edge that the new list resumes at, b + c, the first j0 that carries
  // over, b - T_x - n, and the reach behind j0, 2n + n_x, all for stage 2. A
  // changed n stops carry-over, so the kept n gives the reach.
  logic signed [START_BITS:0] phase_old_start;
  logic signed [START_BITS:0] resume;
  logic [5:0]                 carry_reach;
  logic signed [START_BITS:0] carry_floor;
  logic [4:0]                 carry_slots;
  logic [4:0]                 carry_entries;

  always_comb begin
    case (carry_phase_q)
      2'b01: begin
        phase_old_start = old_start[1];
        carry_floor = lowest_start[1];
        carry_slots = 5'(SLOTS_B);
        carry_entries = kept_entries[1];
      end
      2'b10: begin
        phase_old_start = old_start[2];
        carry_floor = lowest_start[2];
        carry_slots = 5'(SLOTS_C);
        carry_entries = kept_entries[2];
      end
      default: begin
        phase_old_start = old_start[0];
        carry_floor = lowest_start[0];
        carry_slots = 5'(SLOTS_A);
        carry_entries = kept_entries[0];
      end
    endcase
  end

  assign resume = phase_old_start + $signed((START_BITS + 1)'(switched_count));
  assign carry_reach = {carry_entries, 1'b0} + 6'(carry_slots);

  // stage 1: the counts, places, levels, c and the carry-over edges,
  // registered before their fan-out
  logic [3:0]                 position_q [ENTRIES];
  logic [1:0]                 level_before_q [ENTRIES];
  logic [3:0]                 last_position_q;
  logic [1:0]                 quarter_q;
  logic [4:0]                 entry_count_q;
  logic [4:0]                 passed_count_q;
  logic [4:0]                 ahead_count_q;
  logic [EDGE_COUNT_BITS-1:0] switched_q;
  logic signed [START_BITS:0] resume_q;
  logic [5:0]                 carry_reach_q;
  logic signed [START_BITS:0] carry_floor_q;

  // entry k's place is at most k, so the first entries need fewer bits
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    localparam int PLACE_BITS = $clog2(k + 1);
    if (PLACE_BITS > 0) begin : g_stored
      logic [PLACE_BITS-1:0] place_q;
      always_ff @(posedge clk) begin
        place_q <= position[k][PLACE_BITS-1:0];
      end
      assign position_q[k] = 4'(place_q);
    end else begin : g_first
      assign position_q[k] = '0;
    end
    if (k > 0) begin : g_level
      logic [1:0] level_q;
      always_ff @(posedge clk) begin
        level_q <= level_before[k];
      end
      assign level_before_q[k] = level_q;
    end else begin : g_ground
      assign level_before_q[k] = '0;
    end
  end

  always_ff @(posedge clk) begin
    last_position_q <= 4'(entry_count - 5'd1);
    quarter_q <= quarter;
    entry_count_q <= entry_count;
    passed_count_q <= passed_count;
    ahead_count_q <= ahead_count;
    switched_q <= switched_count;
    resume_q <= resume;
    carry_reach_q <= carry_reach;
    carry_floor_q <= carry_floor;
  end

  // Quotient and remainder of m by n for the few m that the edges reach,
  // and for the edges before j0 the turns and place of the m-th last edge
  // before a quarter's start, -1 - floor(m / n) and n - 1 - m mod n.
  logic [4:0] wrap_turns [WRAPS];
  logic [3:0] wrap_rest [WRAPS];
  logic [4:0] back_turns [WRAPS];
  logic [3:0] back_rest [WRAPS];

  always_comb begin
    for (int m = 0; m < WRAPS; m++) begin
      wrap_turns[m] = '0;
      wrap_rest[m] = 4'(m);
      for (int k = 1; k <= m; k++) begin
        if (k * int'(entry_count_q) <= m) begin
          wrap_turns[m] = 5'(k);
          wrap_rest[m] = 4'(m - k * int'(entry_count_q));
        end
      end
      back_turns[m] = 5'd1 + wrap_turns[m];
      back_rest[m] = 4'(entry_count_q - 5'd1) - wrap_rest[m];
    end
  end

  // stage 2: carry-over test against the last list, with j0 = n q + passed,
  // d = j0 - b at least -(T_x + n), and o = c - d = b + c - j0 at least
  // -(2n + n_x)
  logic [4:0]                 phase_slots;
  logic [6:0]                 first_edge;
  logic signed [START_BITS:0] first_edge_wide;
  logic signed [START_BITS:0] resume_offset;
  logic                       holds;
  logic signed [5:0]          offset;
  logic signed [5:0]          lead;
  logic signed [5:0]          bound_place;
  logic [OFFSETS-1:0]         offset_hot_q;
  logic [2*SLOTS:0]           bound_hot_q;
  logic [SLOTS:0]             cut_q;
  logic                       holds_q;
  logic [4:0]                 phase_kept_entries;
  logic                       far;
  logic                       far_q;

  assign phase_slots = slots_of(phase_first_q);

  always_comb begin
    case (phase_first_q)
      2'd1: phase_kept_entries = kept_entries[1];
      2'd2: phase_kept_entries = kept_entries[2];
      default: phase_kept_entries = kept_entries[0];
    endcase
  end

  assign first_edge = 7'(quarter_q) * 7'(entry_count_q) + 7'(passed_count_q);
  assign first_edge_wide = $signed({{(START_BITS - 6){1'b0}}, first_edge});
  assign resume_offset = resume_q - first_edge_wide;

  assign holds = kept_valid && !kept_stopped && !stopped && entry_count_q != '0 && kept_pulse == pulse
               && phase_kept_entries == entry_count_q
               && resume_offset + $signed((START_BITS + 1)'(carry_reach_q)) >= 0
               && first_edge_wide >= carry_floor_q;

  // An o below -n_x puts every slot and the bound edge at or before the phase
  // angle, and the far edges below give them. An o of 2 SLOTS or more cuts
  // every slot and puts the bound at T_x, so it is taken as 2 SLOTS.
  assign far = holds && (resume_offset + $signed((START_BITS + 1)'(phase_slots)) < 0);

  always_comb begin
    offset = '0;
    if (holds && !far) begin
      offset = (resume_offset > (START_BITS + 1)'(2 * SLOTS)) ? 6'(2 * SLOTS) : 6'(resume_offset);
    end
  end

  // lead limit T_x and the bound edge's place min(o + n_x, T_x)
  assign lead = (entry_count_q < phase_slots) ? $signed({entry_count_q, 1'b0}) : $signed({phase_slots, 1'b0});
  assign bound_place = (offset + $signed({1'b0, phase_slots}) > lead) ? lead : offset + $signed({1'b0, phase_slots});

  always_ff @(posedge clk) begin
    holds_q <= holds;
    far_q <= far;
    for (int k = 0; k < OFFSETS; k++) begin
      offset_hot_q[k] <= offset == 6'(k - SLOTS);
    end
    for (int e = 0; e <= 2 * SLOTS; e++) begin
      bound_hot_q[e] <= bound_place == 6'(e);
    end
    for (int i = 0; i <= SLOTS; i++) begin
      cut_q[i] <= !far && offset + $signed(6'(i)) >= lead;
    end
  end

  // Far edges: edge j0 + o + i lies floor(m / n) quarters on from the phase
  // angle's quarter, at place m mod n, with m = passed + o + i = b + c - n q + i.
  // With o at least -(2n + n_x), m + k n is at least 0 for some k up to
  // 2 + n_x, and the first such sum is the place.
  localparam int FAR_TURNS = 2 + SLOTS;

  logic signed [START_BITS:0] far_base;
  logic signed [START_BITS:0] far_sum [FAR_TURNS + 1];
  logic signed [5:0]          far_turns_q [SLOTS + 1];
  logic [3:0]                 far_rest_q [SLOTS + 1];

  assign far_base = resume_q - $signed({{(START_BITS - 6){1'b0}}, 7'(quarter_q) * 7'(entry_count_q)});

  always_comb begin
    for (int k = 0; k <= FAR_TURNS; k++) begin
      far_sum[k] = far_base + $signed((START_BITS + 1)'(k * int'(entry_count_q)));
    end
  end

  for (genvar i = 0; i <= SLOTS; i++) begin : g_far

    logic signed [5:0] turns;
    logic [3:0]        rest;

    always_comb begin
      turns = -$signed(6'(FAR_TURNS));
      rest = 4'(far_sum[FAR_TURNS] + $signed((START_BITS + 1)'(i)));
      for (int k = FAR_TURNS - 1; k >= 0; k--) begin
        if (far_sum[k] + $signed((START_BITS + 1)'(i)) >= 0) begin
          turns = -$signed(6'(k));
          rest = 4'(far_sum[k] + $signed((START_BITS + 1)'(i)));
        end
      end
    end

    always_ff @(posedge clk) begin
      far_turns_q[i] <= turns;
      far_rest_q[i] <= rest;
    end

  end

  // the phase's carry flag and c, kept for the solver
  logic [2:0]                       carry_q;
  logic [2:0][EDGE_COUNT_BITS-1:0] taken_q;

  for (genvar x = 0; x < 3; x++) begin : g_flags
    always_ff @(posedge clk) begin
      if (stage_valid[2 * x]) begin
        carry_q[x] <= holds;
        taken_q[x] <= holds ? switched_q : '0;
      end
    end
  end

  assign carry = carry_q;
  assign taken = taken_q;

  // Stage 3: the new list starts at j0 + o, which is b + c where the list
  // carries over, the next sample's b. It lies in -(2n + n_x) to 4n + T_x.
  // Stage 1 still holds the phase in the first cycle of its stage 2.
  logic signed [START_BITS-1:0] next_start;

  assign next_start = START_BITS'(holds_q ? resume_q : first_edge_wide);

  for (genvar x = 0; x < 3; x++) begin : g_kept
    always_ff @(posedge clk) begin
      if (stage_valid[2 * x + 1]) begin
        kept_start[x] <= next_start;
        kept_entries[x] <= entry_count_q;
      end
    end
  end

  // stage 2: quarter turns and place of every edge from j0 - n to j0 + 2n
  logic signed [5:0] turns_q [EDGES];
  logic [3:0]        rest_q [EDGES];

  for (genvar e = 0; e < EDGES; e++) begin : g_offset

    localparam int OFFSET = e - SLOTS;

    logic signed [5:0] turns;
    logic [3:0]        rest;

    // Edge j0 + OFFSET lies floor((passed_count + OFFSET) / n) quarters on
    // from the phase angle's quarter. Past the entries still ahead in this
    // quarter, or before the ones passed, the rest is a small division that
    // the phase shares.
    always_comb begin
      turns = '0;
      rest = 4'(passed_count_q + 5'(OFFSET));
      if (OFFSET < 0 && passed_count_q < 5'(-OFFSET)) begin
        turns = -$signed({1'b0, back_turns[WRAP_BITS'(5'(-OFFSET - 1) - passed_count_q)]});
        rest = back_rest[WRAP_BITS'(5'(-OFFSET - 1) - passed_count_q)];
      end
      if (OFFSET >= 0 && ahead_count_q <= 5'(OFFSET)) begin
        turns = 6'sd1 + $signed({1'b0, wrap_turns[WRAP_BITS'(5'(OFFSET) - ahead_count_q)]});
        rest = wrap_rest[WRAP_BITS'(5'(OFFSET) - ahead_count_q)];
      end
    end

    always_ff @(posedge clk) begin
      turns_q[e] <= turns;
      rest_q[e] <= rest;
    end

  end

  // The phase's angle and entries again. Stage 1 still holds the phase in
  // the first cycle of its stage 2, where stage 3 takes its operands.
  logic [15:0]        stage_angle;
  logic [ENTRIES-1:0] stage_serves;

  assign stage_angle = angle - offset_of(phase_first_q);

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      stage_serves[k] = codes[k][3] | (codes[k][1:0] == phase_first_q);
    end
  end

  // Delta and flags are taken at the end of the first cycle of a phase's
  // stage 2, and held through both cycles of its stage 4.
  logic delta_load;

  assign delta_load = stage_valid[1] || stage_valid[3] || stage_valid[5];

  // phases with no entries, and the stage 5 write of each phase
  logic [2:0] none;
  logic [2:0] phase_write;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      none[x] = 1'b1;
      for (int k = 0; k < ENTRIES; k++) begin
        if (codes[k][3] || codes[k][1:0] == 2'(x)) begin
          none[x] = 1'b0;
        end
      end
    end
  end

  assign phase_write = {stage_valid[7], stage_valid[5], stage_valid[3]};

  // one edge for each slot and one for the bound, edge j0 + o + i
  for (genvar i = 0; i <= SLOTS; i++) begin : g_edge

    logic signed [5:0]              turns;
    logic [3:0]                     rest;
    logic                           later;
    logic                           is_slot;
    logic                           is_bound;
    logic signed [6:0]              edge_quarter;
    logic                           odd;
    logic [3:0]                     index;
    logic [ENTRIES-1:0]             picked;
    logic [15:0]                    picked_angle;
    logic                           picked_negative;
    logic [1:0]                     picked_level;
    logic signed [5:0]              half_turns;
    logic signed [20:0]             delta;
    logic [1:0]                     level_after;
    logic signed [DELTA_BITS-1:0]   delta_q;
    logic                           outside_q;
    logic                           below_q;
    logic                           step_negative_q;
    logic [1:0]                     level_after_q;
    logic signed [DELTA_BITS-1:0]   carried;
    logic signed [PART_BITS-1:0]    part;
    logic signed [PART_BITS-1:0]    low_part_q;
    logic signed [PRODUCT_BITS-1:0] product;
    logic signed [NOMINAL_BITS-1:0] instant;
    logic                           high;
    logic                           low;

    // Stage 3: the offset o + i, or the bound's own place, picks its
    // quarter turns and place, and tells whether the edge lies at or after
    // j0. Edge i is a slot of a phase with more than i slots and the bound of
    // a phase with i. A cut slot picks nothing. A far list takes the far edges,
    // which all lie before j0.
    assign is_slot = 5'(i) < phase_slots;
    assign is_bound = 5'(i) == phase_slots;

    always_comb begin
      turns = '0;
      rest = '0;
      later = 1'b0;
      if (far_q) begin
        turns = far_turns_q[i];
        rest = far_rest_q[i];
      end else if (is_slot) begin
        for (int k = 0; k < OFFSETS; k++) begin
          if (offset_hot_q[k] && k + i < EDGES - 1 && k + i - SLOTS < 2 * int'(phase_slots)) begin
            turns = turns | turns_q[k + i];
            rest = rest | rest_q[k + i];
            later = later | (k + i >= SLOTS);
          end
        end
      end
      if (is_bound && !far_q) begin
        for (int e = 0; e <= 2 * SLOTS; e++) begin
          if (bound_hot_q[e]) begin
            turns = turns | turns_q[e + SLOTS];
            rest = rest | rest_q[e + SLOTS];
            later = 1'b1;
          end
        end
      end
    end

    // the edge's entry, run backwards in odd quarters
    assign edge_quarter = $signed({5'b0, quarter_q}) + 7'(turns);
    assign odd = edge_quarter[0];
    assign index = odd ? last_position_q - rest : rest;

    always_comb begin
      picked_angle = '0;
      picked_negative = 1'b0;
      picked_level = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        picked[k] = stage_serves[k] & (position_q[k] == index);
        picked_angle = picked_angle | (picked[k] ? angles[k] : 16'd0);
        picked_negative = picked_negative | (picked[k] & codes[k][2]);
        picked_level = picked_level | (picked[k] ? level_before_q[k] : 2'd0);
      end
    end

    // Quarter q of turn u starts its edges from (2u + {0, 1, 1, 2}[q]) half
    // turns, which is floor((4u + q + 1) / 2), also for turn -1.
    assign half_turns = 6'((edge_quarter + 7'sd1) >>> 1);

    always_comb begin
      delta = $signed({half_turns, 15'd0}) - $signed({5'b0, stage_angle});
      if (odd) begin
        delta = delta - $signed({5'b0, picked_angle});
      end else begin
        delta = delta + $signed({5'b0, picked_angle});
      end
    end

    // Odd quarters run the list backwards, so the level after the edge
    // is the level before its entry. The second half wave is negated.
    always_comb begin
      if (odd) begin
        level_after = picked_level;
      end else begin
        level_after = picked_level + (picked_negative ? 2'd3 : 2'd1);
      end
      if (edge_quarter[1]) begin
        level_after = 2'd0 - level_after;
      end
    end

    // An edge from j0 on that lies at or before the phase angle comes only
    // from a row that breaks the table rules, and it counts as overflowed.
    // Earlier edges keep their negative delta, and one of 2^18 or more
    // below the angle only saturates.
    always_ff @(posedge clk) begin
      if (delta_load) begin
        delta_q <= delta[DELTA_BITS-1:0];
        outside_q <= (is_slot && cut_q[i]) || (later && delta <= 0) || delta >= 21'sd262144;
        below_q <= delta < -21'sd262144;
        step_negative_q <= picked_negative ^ edge_quarter[0] ^ edge_quarter[1];
        level_after_q <= level_after;
      end
    end

    // stage 4 multiplies by the low half and stage 5 by the high half,
    // adding what the low product carries over
    assign carried = high_half ? DELTA_BITS'(low_part_q >>> HALF_BITS) : '0;
    assign part = PART_BITS'(delta_q * $signed({1'b0, reciprocal_half})) + PART_BITS'(carried);

    always_ff @(posedge clk) begin
      low_part_q <= part;
    end

    // stage 5: the rest of the shift by lz, divide by 256 and test against
    // 2^24 and -2^24
    assign product = {part, low_part_q[HALF_BITS-1:0]};
    assign instant = NOMINAL_BITS'((product <<< coarse_shift) >>> 8);
    assign high = !product[PRODUCT_BITS-1] && |(product & overflow_mask);
    assign low = below_q || (product[PRODUCT_BITS-1] && |(~product & overflow_mask));

    // Each phase keeps its own output registers until the next sample. The
    // range flags of the product are applied after the register, which the
    // solver reads a cycle later.
    for (genvar x = 0; x < 3; x++) begin : g_out

      if (i <= PHASE_SLOTS[x]) begin : g_used

        logic [NOMINAL_BITS-1:0] nominal_out;
        logic                    empty_out;
        logic                    step_negative_out;
        logic [1:0]              level_out;
        logic                    low_out;
        logic                    high_out;

        always_ff @(posedge clk) begin
          if (phase_write[x]) begin
            nominal_out <= instant;
            low_out <= low;
            high_out <= high;
            empty_out <= stopped | none[x] | outside_q;
            step_negative_out <= step_negative_q;
            level_out <= level_after_q;
          end
        end

        if (i < PHASE_SLOTS[x]) begin : g_slot
          assign nominal[FIRST_SLOT[x] + i] = low_out ? {1'b1, {INSTANT_BITS{1'b0}}} : nominal_out;
          assign empty[FIRST_SLOT[x] + i] = empty_out | high_out;
          assign step_negative[FIRST_SLOT[x] + i] = step_negative_out;
          assign level[FIRST_SLOT[x] + i] = level_out;
        end else begin : g_bound
          // A bound edge at or before the phase angle, which only a far list
          // has, gives a bound of 0.
          assign bound[x] = (empty_out | high_out) ? {INSTANT_BITS{1'b1}}
                          : (low_out | nominal_out[NOMINAL_BITS-1]) ? '0 : nominal_out[INSTANT_BITS-1:0];
        end

      end

    end

  end

endmodule
