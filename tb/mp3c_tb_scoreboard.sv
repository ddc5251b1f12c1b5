// Scoreboard of the karun_mp3c testbench: what the block should do, and the checks
package mp3c_tb_scoreboard_pkg;
  import mp3c_pkg::*;
  import mp3c_model_pkg::*;
  import mp3c_tb_random_pkg::*;
  import mp3c_tb_sample_pkg::*;
  import mp3c_tb_timer_pkg::*;

  // Fixed numbers of the block, kept apart from the design's own package so that a
  // wrong constant there cannot hide.
  localparam int LATENCY = 46;
  localparam int SHORTEST_SPACING = 34;
  localparam int PHASE_A_SLOTS = (EDGE_SLOTS + 2) / 3;
  localparam int PHASE_B_SLOTS = (EDGE_SLOTS + 1) / 3;
  localparam logic [1:0] LEVEL_0 = 2'b00;
  localparam logic [1:0] LEVEL_1 = 2'b01;
  localparam logic [1:0] NO_LEVEL = 2'b10;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int ERROR_LIMIT = 20;
  localparam int TABLE_TIMEOUT = 40;

  // register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] PARAMS_ADDRESS = 16'h0004;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0008;
  localparam logic [15:0] FREEZE_ADDRESS = 16'h000C;
  localparam logic [15:0] SOLVER_ADDRESS = 16'h0010;
  localparam logic [15:0] FLUX_SCALE_ADDRESS = 16'h0014;
  localparam logic [15:0] RESIDUAL_LIMIT_ADDRESS = 16'h0018;
  localparam logic [15:0] SAMPLES_ADDRESS = 16'h0020;
  localparam logic [15:0] DROPS_ADDRESS = 16'h0024;
  localparam logic [15:0] RESIDUAL_ADDRESS = 16'h0030;
  localparam logic [15:0] TABLE_ADDRESS = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4D50_3343;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // address kinds
  localparam int UNMAPPED = 0;
  localparam int READ_ONLY = 1;
  localparam int READ_WRITE = 2;
  localparam int COUNTER = 3;
  localparam int TABLE_WORD = 4;

  // strobe outcomes
  localparam int IGNORED = 0;
  localparam int ACCEPTED = 1;
  localparam int DROPPED = 2;

  typedef struct packed {
    logic        enable;
    logic [15:0] freeze;
    logic [4:0]  step_shift;
    logic [4:0]  penalty_shift;
    logic [15:0] flux_scale;
    logic [23:0] residual_limit;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    enable: 1'b0,
    freeze: 16'd820,
    step_shift: 5'd4,
    penalty_shift: 5'd8,
    flux_scale: 16'd256,
    residual_limit: 24'd2048
  };

  // One table write: its words before and after, and the edges that bound its SRAM write.
  typedef struct packed {
    int          id;
    int          take;
    int          response;
    logic [3:0]  table_index;
    logic [8:0]  word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        open;
  } journal_t;

  typedef logic [31:0] value_list_t [$];

  class mp3c_tb_scoreboard;
    virtual mp3c_tb_if bus;
    mp3c_model         model;
    mp3c_tb_random     source;
    mp3c_tb_random     junk;
    string             test_name;
    int                seed;

    // verdict and figures
    int errors = 0;
    bit finished = 1'b0;
    int words_compared = 0;
    int undecided_samples = 0;
    int writes_new = 0;
    int writes_old = 0;
    int writes_either = 0;
    int worst_latency = -1;
    int completed = 0;
    int first_start = -1;
    int last_start = -1;

    // control registers, with the edge at which each value took effect
    config_t config_now = CONFIG_RESET;
    config_t config_history [$];
    int      config_edge [$];

    // counters as the core domain should hold them
    logic [31:0] expected_samples = '0;
    logic [15:0] expected_drops = '0;
    logic [15:0] expected_residual [4];
    bit          residual_known [4];

    // The model's tables hold every write taken so far, and the journal keeps each
    // write, so that a sample can be given the words it may have read.
    journal_t journal [$];
    int       journal_count = 0;

    // reset pins, by the cycle whose falling edge of clk moved them
    int core_fall = 0;
    int core_rise = NEVER;
    int ctl_fall = 0;
    int ctl_rise = NEVER;

    // strobe cycles whose outcome depends on where a control reset lands
    int blackout_from [$];
    int blackout_to [$];

    // sample port
    logic [189:0] strobe_plan [int];
    string        case_name [int];
    int           case_target [int];
    int           outcome [int];
    bit           idle_noise = 1'b0;

    // samples in flight
    mp3c_tb_sample flight [$];
    int            sample_count = 0;
    int            last_accepted = 0;
    bit            last_accepted_valid = 1'b0;
    mp3c_tb_sample last_sample = null;

    // PWM timer, for the runs that follow the switching of every edge
    mp3c_tb_timer  timer = null;

    // retired samples of the directed cases, by case name
    mp3c_tb_sample case_sample [string];

    // control port as seen from outside
    int          write_state = 0;
    int          read_state = 0;
    int          write_take = 0;
    int          read_take = 0;
    int          write_kind = 0;
    int          read_kind = 0;
    int          write_journal = -1;
    logic [15:0] write_address = '0;
    logic [15:0] read_address = '0;
    int          last_write_take = 0;
    int          last_write_response = 0;
    logic [1:0]  write_expect = OKAY;
    logic [1:0]  read_expect = OKAY;
    logic [31:0] read_value = '0;
    bit          read_check = 1'b0;
    int          read_open = -1;
    bit          late_reported = 1'b0;
    bit          awready_due = 1'b0;
    bit          arready_due = 1'b0;
    logic        was_bvalid = 1'b0;
    logic        was_bready = 1'b0;
    logic        was_rvalid = 1'b0;
    logic        was_rready = 1'b0;
    logic [1:0]  was_bresp = '0;
    logic [1:0]  was_rresp = '0;
    logic [31:0] was_rdata = '0;
    bit          awready_may = 1'b0;
    bit          arready_may = 1'b0;
    bit          arready_ahead = 1'b0;
    bit          handed_open = 1'b0;
    int          handed_journal = -1;
    int          table_takes = 0;

    // start value of the bench's own registers, which the testbench module copies here
    logic [31:0] start_value;

    function new(virtual mp3c_tb_if bus, string test_name, int seed);
      this.bus = bus;
      this.test_name = test_name;
      this.seed = seed;
      model = new();
      model.reset_carry();
      source = new(64'(seed) * 1000 + 64'(test_name.len()));
      junk = new(64'(seed) * 7919 + 64'(test_name.len()) + 64'd5);
      config_history.push_back(CONFIG_RESET);
      config_edge.push_back(0);
      foreach (expected_residual[s]) begin
        expected_residual[s] = '0;
        residual_known[s] = 1'b1;
      end
    endfunction

    // Verdict

    function void finish_run(string reason);
      if (finished) return;
      if (timer != null && reason == "") finish_timer();
      finished = 1'b1;
      $display("samples %0d accepted, %0d completed, %0d words compared, %0d with undecided table words",
               sample_count, completed, words_compared, undecided_samples);
      $display("table writes near a read: %0d seen new, %0d seen old, %0d either", writes_new, writes_old,
               writes_either);
      if (worst_latency >= 0)
        $display("FIGURE latency_cycles %0d", worst_latency);
      if (test_name == "workload" && completed > 1)
        $display("FIGURE sample_cycles %.2f", real'(last_start - first_start) / real'(completed - 1));
      if (errors == 0 && reason == "" && worst_latency < 0) begin
        errors++;
        reason = "no sample completed";
      end
      if (errors == 0 && reason == "")
        $display("BENCH PASS");
      else
        $display("BENCH FAIL test=%s seed=%0d: %0d errors %s", test_name, seed, errors, reason);
      $finish;
    endfunction

    function void fail(string text);
      if (finished) return;
      errors++;
      $display("ERROR cycle %0d: %s", bus.cycle, text);
      if (errors >= ERROR_LIMIT) finish_run("(stopped at the error limit)");
    endfunction

    function void take_timer_problems();
      while (timer.problems.size() > 0) fail({"timer: ", timer.problems.pop_front()});
    endfunction

    // the end of the timer's part of a run: every edge still waiting switches
    function void finish_timer();
      timer.finish();
      take_timer_problems();
      timer.report();
    endfunction

    // Register model

    // configuration a sample copies when its edge 1 is edge c+1
    function config_t config_at(int c);
      for (int i = config_history.size() - 1; i >= 0; i--)
        if (config_edge[i] <= c) return config_history[i];
      return CONFIG_RESET;
    endfunction

    function void config_change(config_t value, int edge_number);
      config_now = value;
      config_history.push_back(value);
      config_edge.push_back(edge_number);
      while (config_history.size() > 64) begin
        config_history.pop_front();
        config_edge.pop_front();
      end
    endfunction

    static function int address_kind(logic [15:0] address);
      logic [15:0] aligned;
      aligned = {address[15:2], 2'b00};
      if (aligned >= TABLE_ADDRESS && aligned <= 16'hDFFC) return TABLE_WORD;
      case (aligned)
        ID_ADDRESS, PARAMS_ADDRESS:
          return READ_ONLY;
        CTRL_ADDRESS, FREEZE_ADDRESS, SOLVER_ADDRESS, FLUX_SCALE_ADDRESS, RESIDUAL_LIMIT_ADDRESS:
          return READ_WRITE;
        SAMPLES_ADDRESS, DROPS_ADDRESS, RESIDUAL_ADDRESS, RESIDUAL_ADDRESS + 16'd4,
        RESIDUAL_ADDRESS + 16'd8, RESIDUAL_ADDRESS + 16'd12:
          return COUNTER;
        default:
          return UNMAPPED;
      endcase
    endfunction

    function logic [31:0] register_value(logic [15:0] address, config_t value);
      case ({address[15:2], 2'b00})
        ID_ADDRESS: return ID_VALUE;
        PARAMS_ADDRESS: return 32'(EDGE_SLOTS);
        CTRL_ADDRESS: return {31'b0, value.enable};
        FREEZE_ADDRESS: return {16'b0, value.freeze};
        SOLVER_ADDRESS: return {19'b0, value.penalty_shift, 3'b0, value.step_shift};
        FLUX_SCALE_ADDRESS: return {16'b0, value.flux_scale};
        RESIDUAL_LIMIT_ADDRESS: return {8'b0, value.residual_limit};
        SAMPLES_ADDRESS: return expected_samples;
        DROPS_ADDRESS: return {16'b0, expected_drops};
        RESIDUAL_ADDRESS: return {16'b0, expected_residual[0]};
        RESIDUAL_ADDRESS + 16'd4: return {16'b0, expected_residual[1]};
        RESIDUAL_ADDRESS + 16'd8: return {16'b0, expected_residual[2]};
        RESIDUAL_ADDRESS + 16'd12: return {16'b0, expected_residual[3]};
        default: return '0;
      endcase
    endfunction

    function void register_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int edge_number);
      logic [31:0] value;
      config_t next;
      value = register_value(address, config_now);
      for (int b = 0; b < 4; b++)
        if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
      next = config_now;
      case ({address[15:2], 2'b00})
        CTRL_ADDRESS: next.enable = value[0];
        FREEZE_ADDRESS: next.freeze = value[15:0];
        SOLVER_ADDRESS: begin
          next.step_shift = value[4:0];
          next.penalty_shift = value[12:8];
        end
        FLUX_SCALE_ADDRESS: next.flux_scale = value[15:0];
        RESIDUAL_LIMIT_ADDRESS: next.residual_limit = value[23:0];
        default: ;
      endcase
      config_change(next, edge_number);
    endfunction

    static function logic [15:0] table_address(int table_index, int word);
      return TABLE_ADDRESS + 16'(table_index * 2048 + word * 4);
    endfunction

    // Table journal

    function int journal_find(int id);
      for (int i = journal.size() - 1; i >= 0; i--)
        if (journal[i].id == id) return i;
      return -1;
    endfunction

    static function void add_value(ref value_list_t values, input logic [31:0] value);
      foreach (values[i])
        if (values[i] == value) return;
      values.push_back(value);
    endfunction

    // values a sample may have read from one word at its read edge
    function value_list_t word_values(int table_index, int word, int read_edge);
      value_list_t values;
      logic [31:0] value;
      value = model.read_word(table_index, word);
      for (int i = journal.size() - 1; i >= 0; i--) begin
        if (journal[i].table_index != 4'(table_index) || journal[i].word != 9'(word)) continue;
        if (journal[i].take >= read_edge - 1) begin
          // the SRAM write comes after the read edge
          if (journal[i].take < read_edge + 20) writes_old++;
          value = journal[i].old_value;
        end else if (!journal[i].open && journal[i].response <= read_edge) begin
          if (journal[i].response > read_edge - 20) writes_new++;
          add_value(values, value);
          return values;
        end else begin
          writes_either++;
          add_value(values, value);
          value = journal[i].old_value;
        end
      end
      add_value(values, value);
      return values;
    endfunction

    // Reset windows

    // rst_n moved in cycle p reaches the core domain at edge p + 4, so the core
    // registers take their reset values at edges core_fall + 5 to core_rise + 4.
    function bit core_edge_in_reset(int e);
      return e >= core_fall + 5 && (core_rise == NEVER || e <= core_rise + 4);
    endfunction

    // a strobe in cycle c is taken at edge c + 1
    function bit core_in_reset(int c);
      return core_edge_in_reset(c + 1);
    endfunction

    // A strobe taken after rst_n falls but before the core domain is in reset is
    // emptied with the pipeline, and the reset clears the counter that it reached.
    function bit emptied_by_reset(int c);
      return c >= core_fall && c < core_fall + 4;
    endfunction

    // the core domain is in reset at control edge e and the next two core edges
    function bit served_in_reset(int e);
      return core_edge_in_reset(e) && core_edge_in_reset(e + 2);
    endfunction

    // 2 while the control port must be quiet, 1 where it may or may not be
    function int control_reset_state(int start);
      if (ctl_rise != NEVER && start > ctl_rise + 2) return 0;
      if (start >= ctl_fall + 6) return 2;
      if (start >= ctl_fall) return 1;
      return 0;
    endfunction

    // A table transfer is seen at edge e only where the core domain is out of reset at
    // e and the next two core edges. Where it is in reset at all three, register
    // transfers are served whatever the hand-over holds. Otherwise, after a control
    // reset, every transfer may wait for a table access handed over before it. For a
    // transfer whose ready outputs would be high from edge e: 2 where they must stay
    // low, 1 where they may.
    function int transfer_wait(int e, logic [15:0] address);
      if (address_kind(address) == TABLE_WORD)
        return (core_edge_in_reset(e) || core_edge_in_reset(e + 1) || core_edge_in_reset(e + 2)) ? 2
               : handed_open ? 1 : 0;
      if (served_in_reset(e)) return 0;
      return handed_open ? 1 : 0;
    endfunction

    function bit in_blackout(int c);
      foreach (blackout_from[i])
        if (c >= blackout_from[i] && c <= blackout_to[i]) return 1'b1;
      return 1'b0;
    endfunction

    // Sample port

    function void plan_strobe(int c, logic [189:0] data);
      if (c <= bus.cycle) fail($sformatf("strobe planned for cycle %0d, already past", c));
      strobe_plan[c] = data;
    endfunction

    function logic [189:0] noise();
      logic [191:0] value;
      for (int i = 0; i < 6; i++) value[32*i +: 32] = source.word();
      return value[189:0];
    endfunction

    // junk for idle address inputs: registers, table words or anything
    function logic [15:0] junk_address();
      case (junk.below(3))
        0: return 16'(junk.below(64));
        1: return table_address(junk.below(TABLES), junk.below(512));
        default: return 16'(junk.word());
      endcase
    endfunction

    // at every falling edge of clk
    function void drive();
      if (strobe_plan.exists(bus.cycle)) begin
        bus.obs_valid = 1'b1;
        bus.obs_data = strobe_plan[bus.cycle];
        strobe_plan.delete(bus.cycle);
      end else begin
        bus.obs_valid = 1'b0;
        if (idle_noise) bus.obs_data = noise();
      end

      // Addresses, data and strobes change whenever their valid is low, so that a
      // decode acting without a handshake shows in the registers or the read data.
      if (!bus.s_axi_awvalid) bus.s_axi_awaddr = junk_address();
      if (!bus.s_axi_wvalid) begin
        bus.s_axi_wdata = junk.word();
        bus.s_axi_wstrb = 4'(junk.below(16));
      end
      if (!bus.s_axi_arvalid) bus.s_axi_araddr = junk_address();
    endfunction

    // at the sampling point of every core cycle
    function void step();
      watch_strobe();
      check_channels();
      if (bus.cycle % 2 != bus.ctl_phase) check_control_port();
    endfunction

    function void watch_strobe();
      config_t shadow;
      mp3c_tb_sample sample;
      int c;
      c = bus.cycle;
      if (c == core_fall + 4 || (core_rise != NEVER && c == core_rise + 4)) last_accepted_valid = 1'b0;
      if (!bus.obs_valid) return;
      if (in_blackout(c)) fail($sformatf("strobe in cycle %0d, where a control reset leaves its outcome open", c));
      shadow = config_at(c);

      if (core_in_reset(c) || !shadow.enable) begin
        outcome[c] = IGNORED;
        return;
      end

      if (last_accepted_valid && c - last_accepted < SHORTEST_SPACING) begin
        outcome[c] = DROPPED;
        if (!emptied_by_reset(c) && expected_drops != 16'hFFFF) expected_drops++;
        return;
      end

      outcome[c] = ACCEPTED;
      sample = new(sample_count, c, bus.obs_data);
      sample_count++;

      // The lanes keep their last lists only between samples accepted since the last
      // core reset. A sample taken while the pin was already low is emptied, and so
      // is every sample in flight when it falls.
      sample.spacing = last_accepted_valid ? longint'(c - last_accepted) : 0;
      sample.fresh = 1'b1;
      if (last_sample != null) sample.fresh = (last_sample.kill >= 0 || core_fall > last_sample.strobe);
      last_accepted = c;
      last_accepted_valid = 1'b1;
      last_sample = sample;
      sample.freeze = shadow.freeze;
      sample.step_shift = shadow.step_shift;
      sample.penalty_shift = shadow.penalty_shift;
      sample.flux_scale = shadow.flux_scale;
      sample.residual_limit = shadow.residual_limit;
      if (case_name.exists(c)) begin
        sample.name = case_name[c];
        sample.target_slot = case_target[c];
      end
      if (emptied_by_reset(c)) sample.kill = core_fall;
      else expected_samples++;
      flight.push_back(sample);
      if (timer != null) begin
        timer.sample_start(sample, model);
        take_timer_problems();
      end
    endfunction

    static function int slot_phase(int slot);
      if (slot < PHASE_A_SLOTS) return 0;
      if (slot < PHASE_A_SLOTS + PHASE_B_SLOTS) return 1;
      return 2;
    endfunction

    static function string describe(logic [32:0] word);
      return $sformatf("instant %0d phase %0d level %b slot %0d", word[32:9], word[8:7], word[6:5], word[4:0]);
    endfunction

    // Runs the model once for every way the sample may have read its rows.
    function void evaluate(mp3c_tb_sample sample);
      int pulse_index;
      int m;
      int rows [2];
      int row_count;
      int total;
      logic [31:0] saved [2][TABLES];
      value_list_t choices [2][TABLES];
      value_list_t again;
      mp3c_model found_state;

      pulse_index = int'(sample.data[189:186]);
      m = int'(sample.data[185:181]);
      rows[0] = pulse_index * 32 + m;
      rows[1] = pulse_index * 32 + ((m == 31) ? 31 : m + 1);
      row_count = (m == 31) ? 1 : 2;

      total = 1;
      for (int r = 0; r < row_count; r++)
        for (int t = 0; t < TABLES; t++) begin
          choices[r][t] = word_values(t, rows[r], sample.strobe + 3 + r);
          saved[r][t] = model.read_word(t, rows[r]);
          total = total * choices[r][t].size();
        end

      // at m = 31 one row is read twice, and the model reads it once
      if (row_count == 1)
        for (int t = 0; t < TABLES; t++) begin
          again = word_values(t, rows[0], sample.strobe + 4);
          if (again.size() != choices[0][t].size())
            fail($sformatf("sample %0d: a write falls between the two reads of row %0d", sample.number, rows[0]));
        end

      if (total > MOST_CANDIDATES) begin
        fail($sformatf("sample %0d: %0d ways to read the rows, more than the bench follows", sample.number, total));
        total = 1;
      end

      sample.candidates = total;
      if (total > 1) undecided_samples++;

      // Every way of reading starts from the lane state that the sample found, and
      // the one that matches the words is kept when the sample retires.
      if (sample.fresh) model.reset_carry();
      if (total > 1) found_state = new model;
      for (int c = 0; c < total; c++) begin
        int digit;
        if (c > 0) model = new found_state;
        digit = c;
        for (int r = 0; r < row_count; r++)
          for (int t = 0; t < TABLES; t++) begin
            int n;
            n = choices[r][t].size();
            model.write_word(t, rows[r], choices[r][t][digit % n], 4'hF);
            digit = digit / n;
          end

        model.run_sample(sample.data, sample.freeze, sample.step_shift, sample.penalty_shift,
                         sample.flux_scale, sample.residual_limit, sample.spacing);

        sample.alive[c] = 1'b1;
        for (int s = 0; s < 4; s++) begin
          sample.over[c][s] = model.residual_over[s];
          for (int i = 0; i < EDGE_SLOTS; i++) sample.expected[c][s][i] = model.words[s][i];
        end
        if (c == 0) keep_model_detail(sample);
        if (total > 1) sample.lane_state[c] = new model;
      end

      for (int r = 0; r < row_count; r++)
        for (int t = 0; t < TABLES; t++) model.write_word(t, rows[r], saved[r][t], 4'hF);
      sample.evaluated = 1'b1;
    endfunction

    // Keeps what the review cases look at, and holds the model to the rules that every
    // phase starts in slot order at or below its bound and that neighbours of one
    // phase never cross in any iteration.
    function void keep_model_detail(mp3c_tb_sample sample);
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < EDGE_SLOTS; i++) begin
          sample.nominal[s][i] = longint'(model.nominal[s][i]);
          sample.frozen[s][i] = model.frozen[s][i];
          sample.empty[s][i] = model.empty[s][i];
          sample.first_position[s][i] = longint'(model.position[s][1][i]);
        end
        for (int x = 0; x < 3; x++) begin
          sample.residual[s][x] = model.residual[s][x];
          sample.offset[s][x] = model.carry_offset[s][x];
          sample.bound[s][x] = model.bound[s][x];
        end
        for (int i = 0; i < EDGE_SLOTS; i++)
          if (!model.empty[s][i] && longint'(model.position[s][0][i]) > model.bound[s][slot_phase(i)])
            fail($sformatf("model: sample %0d lane %0d slot %0d starts at %0d, above its bound %0d", sample.number, s,
                           i, model.position[s][0][i], model.bound[s][slot_phase(i)]));
        for (int it = 0; it <= ITERATIONS; it++)
          for (int i = 0; i + 1 < EDGE_SLOTS; i++)
            if (slot_phase(i) == slot_phase(i + 1) && !model.empty[s][i] && !model.empty[s][i+1]
                && model.position[s][it][i] > model.position[s][it][i+1])
              fail($sformatf("model: sample %0d lane %0d slots %0d and %0d cross in iteration %0d",
                             sample.number, s, i, i + 1, it));
      end
    endfunction

    // Channel checks, every core cycle

    function void compare_word(mp3c_tb_sample sample, int lane, int index, logic [32:0] word);
      bit any;
      bit was_alive;
      sample.seen[lane][index] = word;
      sample.seen_count[lane]++;
      words_compared++;
      if (index == 0) sample.first_cycle[lane] = bus.cycle;
      any = 1'b0;
      was_alive = 1'b0;
      for (int c = 0; c < sample.candidates; c++)
        if (sample.alive[c]) begin
          was_alive = 1'b1;
          if (sample.expected[c][lane][index] != word) sample.alive[c] = 1'b0;
          else any = 1'b1;
        end
      // once no way of reading matches, later words are held to the first one
      if (!any && (was_alive || sample.expected[0][lane][index] != word)) begin
        sample.mismatches++;
        if (sample.mismatches <= 3)
          fail($sformatf("sample %0d (strobe %0d%s) lane %0d word %0d: expected %s, seen %s",
                         sample.number, sample.strobe, sample.name == "" ? "" : {", ", sample.name}, lane, index,
                         describe(sample.expected[0][lane][index]), describe(word)));
      end
    endfunction

    function void check_channels();
      logic [3:0] valid;
      logic [32:0] edge_word [4];
      mp3c_tb_sample owner;
      int index;
      int need;

      if (bus.cycle < 6) return;
      valid = {bus.pwm3_valid, bus.pwm2_valid, bus.pwm1_valid, bus.pwm0_valid};
      edge_word[0] = bus.pwm0_edge;
      edge_word[1] = bus.pwm1_edge;
      edge_word[2] = bus.pwm2_edge;
      edge_word[3] = bus.pwm3_edge;

      for (int s = 0; s < 4; s++)
        assert (valid[s] || edge_word[s] == '0)
          else fail($sformatf("pwm%0d_edge is %h while pwm%0d_valid is low", s, edge_word[s], s));
      assert (valid == 4'h0 || valid == 4'hF)
        else fail($sformatf("channels out of step, valids %b", valid));

      owner = null;
      foreach (flight[i])
        if (bus.cycle >= flight[i].strobe + LATENCY && bus.cycle < flight[i].strobe + LATENCY + EDGE_SLOTS)
          owner = flight[i];

      if (owner == null) begin
        assert (valid == 4'h0) else fail($sformatf("edge word with no sample due, valids %b", valid));
      end else begin
        index = bus.cycle - owner.strobe - LATENCY;
        // a core reset lets the word under way finish and stops the rest
        need = 1;
        if (owner.kill >= 0) begin
          if (bus.cycle >= owner.kill + 5) need = -1;
          else if (bus.cycle == owner.kill + 4) need = 0;
        end
        if (!owner.evaluated) evaluate(owner);
        for (int s = 0; s < 4; s++) begin
          if (valid[s]) begin
            if (need < 0)
              fail($sformatf("lane %0d word %0d of sample %0d leaves after the core reset", s, index, owner.number));
            else if (owner.stopped[s])
              fail($sformatf("lane %0d word %0d of sample %0d leaves after its burst stopped", s, index, owner.number));
            else
              compare_word(owner, s, index, edge_word[s]);
          end else begin
            if (need > 0)
              fail($sformatf("lane %0d word %0d of sample %0d (strobe %0d) missing", s, index, owner.number,
                             owner.strobe));
            owner.stopped[s] = 1'b1;
          end
        end
      end

      while (flight.size() > 0) begin
        if (flight[0].kill >= 0 && bus.cycle >= flight[0].kill + 4) void'(flight.pop_front());
        else if (bus.cycle >= flight[0].strobe + LATENCY + EDGE_SLOTS - 1) retire(flight.pop_front());
        else break;
      end
    endfunction

    function void retire(mp3c_tb_sample sample);
      int lead;
      int latency;

      if (sample.kill >= 0) return;
      for (int s = 0; s < 4; s++) check_order(sample, s);

      lead = -1;
      for (int c = 0; c < sample.candidates; c++)
        if (sample.alive[c] && lead < 0) lead = c;
      if (lead < 0) lead = 0;

      // the next sample carries over from the lists that the lanes did send
      if (sample.candidates > 1) begin
        mp3c_model chosen;
        chosen = sample.lane_state[lead];
        chosen.tables = model.tables;
        model = chosen;
      end

      // residual counters
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < sample.candidates; c++)
          if (sample.alive[c] && sample.over[c][s] != sample.over[lead][s]) residual_known[s] = 1'b0;
        if (sample.over[lead][s] && expected_residual[s] != 16'hFFFF) expected_residual[s]++;
      end

      if (sample.name != "") review_check(sample, lead);
      if (sample.name != "") case_sample[sample.name] = sample;
      if (timer != null) begin
        timer.sample_arrive(sample);
        take_timer_problems();
      end

      latency = -1;
      for (int s = 0; s < 4; s++)
        if (sample.first_cycle[s] - sample.strobe > latency) latency = sample.first_cycle[s] - sample.strobe;
      if (latency > worst_latency) worst_latency = latency;
      if (first_start < 0) first_start = sample.first_cycle[0];
      last_start = sample.first_cycle[0];
      completed++;
    endfunction

    // Output order rules that need no model: every slot once, non-empty words by
    // instant and then slot, empty words after them in slot order, and the slots of one
    // phase in slot order.
    function void check_order(mp3c_tb_sample sample, int lane);
      bit used [EDGE_SLOTS];
      bit empty_slot [EDGE_SLOTS];
      int last_in_phase [3];
      bit empty_seen;
      logic [32:0] previous;
      string where;

      where = $sformatf("sample %0d lane %0d", sample.number, lane);
      foreach (used[i]) used[i] = 1'b0;
      foreach (last_in_phase[x]) last_in_phase[x] = -1;
      empty_seen = 1'b0;
      previous = '0;

      for (int i = 0; i < EDGE_SLOTS; i++) begin
        logic [32:0] word;
        int slot;
        bit empty;
        word = sample.seen[lane][i];
        slot = int'(word[4:0]);
        empty = (word[6:5] == NO_LEVEL);
        if (slot >= EDGE_SLOTS || used[slot]) begin
          fail($sformatf("%s: slot %0d repeated or out of range", where, slot));
          return;
        end
        used[slot] = 1'b1;
        empty_slot[slot] = empty;
        if (int'(word[8:7]) != slot_phase(slot))
          fail($sformatf("%s: slot %0d carries phase %0d", where, slot, word[8:7]));
        if (empty) begin
          if (word[32:9] != 24'hFFFFFF) fail($sformatf("%s: empty slot %0d has instant %0d", where, slot, word[32:9]));
          if (empty_seen && slot < int'(previous[4:0])) fail($sformatf("%s: empty slots out of order", where));
          empty_seen = 1'b1;
        end else begin
          if (empty_seen) fail($sformatf("%s: slot %0d follows an empty slot", where, slot));
          if (i > 0 && (word[32:9] < previous[32:9] || (word[32:9] == previous[32:9] && slot < int'(previous[4:0]))))
            fail($sformatf("%s: word %0d (%s) out of order", where, i, describe(word)));
          if (slot < last_in_phase[slot_phase(slot)])
            fail($sformatf("%s: slots of phase %0d cross", where, slot_phase(slot)));
          last_in_phase[slot_phase(slot)] = slot;
        end
        previous = word;
      end

      for (int i = 0; i + 1 < EDGE_SLOTS; i++)
        if (slot_phase(i) == slot_phase(i + 1) && empty_slot[i] && !empty_slot[i+1])
          fail($sformatf("%s: slot %0d is empty but slot %0d of its phase is not", where, i, i + 1));
    endfunction

    static function logic [32:0] seen_slot(mp3c_tb_sample sample, int lane, int slot, output int position);
      for (int i = 0; i < EDGE_SLOTS; i++)
        if (int'(sample.seen[lane][i][4:0]) == slot) begin
          position = i;
          return sample.seen[lane][i];
        end
      position = -1;
      return '0;
    endfunction

    // What each review case must show in lane 0 beside the word-by-word comparison.
    // A failure here means that either the design or the case as built is wrong.
    function void review_check(mp3c_tb_sample sample, int lead);
      logic [32:0] word;
      logic [32:0] other;
      int where;
      int where_other;
      int slot;
      int moved;
      string label;
      label = {"case ", sample.name, ": "};

      case (sample.name)
        "R1": begin
          word = seen_slot(sample, 0, 0, where);
          other = seen_slot(sample, 0, 1, where_other);
          if (sample.nominal[0][0] < 19000 || sample.nominal[0][0] > 21000 ||
              sample.nominal[0][1] < 35000 || sample.nominal[0][1] > 38000)
            fail({label, $sformatf("nominal instants %0d and %0d are not the narrowing pulse",
                                   sample.nominal[0][0], sample.nominal[0][1])});
          if (word[32:9] != other[32:9] || where > where_other || word[6:5] != LEVEL_1 || other[6:5] != LEVEL_0)
            fail({label, $sformatf("pulse edges end as %s and %s", describe(word), describe(other))});
        end
        "R4":
          for (int i = 0; i < EDGE_SLOTS; i++)
            if (sample.seen[0][i][6:5] == NO_LEVEL)
              fail({label, $sformatf("slot %0d is empty", sample.seen[0][i][4:0])});
        "R9":
          for (int i = 0; i < PHASE_A_SLOTS; i++) begin
            word = seen_slot(sample, 0, i, where);
            if (word[6:5] == NO_LEVEL || (i > 0 && sample.nominal[0][i] <= sample.nominal[0][i-1]))
              fail({label, $sformatf("phase a slot %0d: %s, nominal %0d", i, describe(word), sample.nominal[0][i])});
          end
        "R10": begin
          slot = sample.target_slot;
          word = seen_slot(sample, 0, slot, where);
          if (sample.nominal[0][slot] <= sample.freeze || sample.first_position[0][slot] != sample.freeze)
            fail({label, $sformatf("slot %0d nominal %0d reaches %0d after one iteration, not the freeze window",
                                   slot, sample.nominal[0][slot], sample.first_position[0][slot])});
          if (word[32:9] != sample.freeze)
            fail({label, $sformatf("slot %0d ends at %s, not at the window %0d", slot, describe(word), sample.freeze)});
          if (slot > 0) begin
            other = seen_slot(sample, 0, slot - 1, where_other);
            if (!sample.frozen[0][slot-1] || other[32:9] != 24'(sample.nominal[0][slot-1]))
              fail({label, $sformatf("slot %0d ahead of it is not frozen at its nominal instant", slot - 1)});
          end
        end
        "D1": begin
          if (!sample.over[lead][0])
            fail({label, "lane 0 residual is not over the limit"});
          for (int i = 0; i < PHASE_A_SLOTS; i++) begin
            word = seen_slot(sample, 0, i, where);
            if (!sample.frozen[0][i] || word[32:9] != 24'(sample.nominal[0][i]))
              fail({label, $sformatf("phase a slot %0d is not frozen at its nominal instant", i)});
          end
          moved = 0;
          for (int i = PHASE_A_SLOTS; i < EDGE_SLOTS; i++) begin
            word = seen_slot(sample, 0, i, where);
            if (!sample.empty[0][i] && word[32:9] != 24'(sample.nominal[0][i])) moved++;
          end
          if (moved == 0) fail({label, "phases b and c do not correct"});
        end
        "ties": begin
          word = seen_slot(sample, 0, 0, where);
          for (int x = 1; x < 3; x++) begin
            slot = (x == 1) ? PHASE_A_SLOTS : PHASE_A_SLOTS + PHASE_B_SLOTS;
            other = seen_slot(sample, 0, slot, where_other);
            if (other[32:9] != word[32:9] || where_other != where + x || word[6:5] == NO_LEVEL)
              fail({label, $sformatf("slot %0d (%s) does not follow slot 0 (%s) at the same instant", slot,
                                     describe(other), describe(word))});
          end
        end
        "D1 limit": if (sample.over[lead][0]) fail({label, "residual over a limit equal to it"});
        "D1 below": if (!sample.over[lead][0]) fail({label, "residual not over a limit one below it"});
        "speed 0":
          for (int s = 0; s < 4; s++)
            for (int i = 0; i < EDGE_SLOTS; i++)
              if (sample.seen[s][i] != {24'hFFFFFF, 2'(slot_phase(i)), NO_LEVEL, 5'(i)})
                fail({label, $sformatf("lane %0d word %0d is %s", s, i, describe(sample.seen[s][i]))});
        default: ;
      endcase
    endfunction

    // Control port checks, in the second half of every control cycle

    function void forget_transfers();
      if (write_state == 1 && write_kind == TABLE_WORD) begin
        handed_open = 1'b1;
        handed_journal = write_journal;
      end
      if (read_state == 1 && read_kind == TABLE_WORD) begin
        handed_open = 1'b1;
        handed_journal = -1;
      end
      awready_may = 1'b0;
      arready_may = 1'b0;
      arready_ahead = 1'b0;
      write_state = 0;
      read_state = 0;
      awready_due = 1'b0;
      arready_due = 1'b0;
      was_bvalid = 1'b0;
      was_rvalid = 1'b0;
    endfunction

    // A register transfer served in a core reset clears the hand-over, so port 0 never
    // issues the access that it held. A write left without response may have landed
    // before the core reset or not, and the next read of its word settles it.
    function void drop_handed(int edge_number);
      int i;
      if (!handed_open || !served_in_reset(edge_number - 2)) return;
      handed_open = 1'b0;
      i = journal_find(handed_journal);
      if (i >= 0 && journal[i].response == NEVER) journal[i].open = 1'b1;
    endfunction

    function void take_write(int edge_number);
      int kind;
      int table_index;
      int word;
      journal_t entry;
      kind = address_kind(bus.s_axi_awaddr);
      write_address = bus.s_axi_awaddr;
      write_state = 1;
      write_take = edge_number;
      write_kind = kind;
      write_expect = (kind == UNMAPPED) ? SLVERR : OKAY;
      last_write_take = edge_number;
      late_reported = 1'b0;
      if (kind != TABLE_WORD) drop_handed(edge_number);
      case (kind)
        READ_WRITE: register_write(bus.s_axi_awaddr, bus.s_axi_wdata, bus.s_axi_wstrb, edge_number);
        TABLE_WORD: begin
          table_takes++;
          table_index = (int'(bus.s_axi_awaddr) - int'(TABLE_ADDRESS)) / 2048;
          word = int'(bus.s_axi_awaddr[10:2]);
          entry.id = journal_count;
          entry.take = edge_number;
          entry.response = NEVER;
          entry.table_index = 4'(table_index);
          entry.word = 9'(word);
          entry.old_value = model.read_word(table_index, word);
          model.write_word(table_index, word, bus.s_axi_wdata, bus.s_axi_wstrb);
          entry.new_value = model.read_word(table_index, word);
          entry.open = 1'b0;
          journal.push_back(entry);
          write_journal = journal_count;
          journal_count++;
          while (journal.size() > 0 && journal[0].response != NEVER && !journal[0].open
                 && journal[0].response < bus.cycle - 200)
            void'(journal.pop_front());
        end
        default: ;
      endcase
    endfunction

    function void take_read(int edge_number);
      int kind;
      int table_index;
      int word;
      kind = address_kind(bus.s_axi_araddr);
      read_address = bus.s_axi_araddr;
      read_state = 1;
      read_take = edge_number;
      read_kind = kind;
      read_expect = (kind == UNMAPPED) ? SLVERR : OKAY;
      read_check = (kind != COUNTER);
      read_open = -1;
      late_reported = 1'b0;
      if (kind == TABLE_WORD) begin
        table_takes++;
        table_index = (int'(bus.s_axi_araddr) - int'(TABLE_ADDRESS)) / 2048;
        word = int'(bus.s_axi_araddr[10:2]);
        read_value = model.read_word(table_index, word);
        for (int i = journal.size() - 1; i >= 0; i--)
          if (journal[i].open && journal[i].table_index == 4'(table_index) && journal[i].word == 9'(word)) begin
            read_open = journal[i].id;
            break;
          end
      end else begin
        drop_handed(edge_number);
        read_value = register_value(bus.s_axi_araddr, config_now);
      end
    endfunction

    // A table write abandoned by a control reset is settled by the next read of its word.
    function void settle_open_write(logic [31:0] data);
      int i;
      i = journal_find(read_open);
      if (i < 0) return;
      if (data == journal[i].new_value) begin
        journal[i].open = 1'b0;
        journal[i].response = read_take;
      end else if (data == journal[i].old_value) begin
        model.write_word(int'(journal[i].table_index), int'(journal[i].word), journal[i].old_value, 4'hF);
        journal[i].new_value = journal[i].old_value;
        journal[i].open = 1'b0;
        journal[i].response = read_take;
      end else begin
        fail($sformatf("table word after an abandoned write reads %h, neither old %h nor new %h",
                       data, journal[i].old_value, journal[i].new_value));
      end
    endfunction

    function void check_control_port();
      int start;
      int state;
      int base;
      int i;
      bit free;
      int wait_write;
      int wait_read;
      bit write_offered;
      bit read_offered;
      bit answered;
      bit looking;

      start = bus.cycle - 1;
      if (start < 8) return;

      state = control_reset_state(start);
      if (state == 2) begin
        assert (!(bus.s_axi_awready || bus.s_axi_wready || bus.s_axi_arready || bus.s_axi_bvalid || bus.s_axi_rvalid))
          else fail($sformatf("control port active during its reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         bus.s_axi_awready, bus.s_axi_wready, bus.s_axi_arready, bus.s_axi_bvalid, bus.s_axi_rvalid));
        forget_transfers();
        return;
      end
      if (state == 1) begin
        forget_transfers();
        return;
      end

      // Readies come from registers, high for one cycle after a cycle in which the
      // slave was free, or took a response, and saw the valids.
      free = (write_state == 0 && read_state == 0);
      assert (bus.s_axi_awready == bus.s_axi_wready)
        else fail($sformatf("awready %b and wready %b differ", bus.s_axi_awready, bus.s_axi_wready));
      if (handed_open && core_rise != NEVER && start > core_rise + 20 && start > ctl_rise + 20) handed_open = 1'b0;
      assert (bus.s_axi_awready == awready_due || (awready_may && !bus.s_axi_awready))
        else fail($sformatf("awready %b, expected %b", bus.s_axi_awready, awready_due));
      assert (bus.s_axi_arready == arready_due || (arready_may && !bus.s_axi_arready)
              || (arready_ahead && bus.s_axi_arready && !bus.s_axi_awready))
        else fail($sformatf("arready %b, expected %b", bus.s_axi_arready, arready_due));
      assert (!bus.s_axi_bvalid || write_state != 0) else fail("bvalid with no write taken");
      assert (!bus.s_axi_rvalid || read_state != 0) else fail("rvalid with no read taken");
      assert (!(was_bvalid && !was_bready) || (bus.s_axi_bvalid && bus.s_axi_bresp == was_bresp))
        else fail("write response changed before bready");
      assert (!(was_rvalid && !was_rready) || (bus.s_axi_rvalid && bus.s_axi_rresp == was_rresp && bus.s_axi_rdata == was_rdata))
        else fail("read response changed before rready");

      // response timing
      if (write_state == 1) begin
        if (bus.s_axi_bvalid) begin
          write_state = 2;
          last_write_response = start;
          if (write_kind == TABLE_WORD) begin
            i = journal_find(write_journal);
            if (i >= 0) journal[i].response = start;
          end else if (start != write_take) begin
            fail($sformatf("register write taken at edge %0d answered at edge %0d", write_take, start));
          end
        end else if (write_kind != TABLE_WORD && start >= write_take) begin
          fail("register write not answered at the edge that took it");
          write_state = 2;
        end else if (write_kind == TABLE_WORD && core_rise != NEVER && !late_reported) begin
          base = (write_take > core_rise + 5) ? write_take : core_rise + 5;
          if (start - base > TABLE_TIMEOUT) begin
            fail($sformatf("table write taken at edge %0d not answered", write_take));
            late_reported = 1'b1;
          end
        end
      end
      if (read_state == 1) begin
        if (bus.s_axi_rvalid) begin
          read_state = 2;
          if (read_kind != TABLE_WORD && start != read_take + 2)
            fail($sformatf("register read taken at edge %0d answered at edge %0d", read_take, start));
        end else if (read_kind != TABLE_WORD && start >= read_take + 2) begin
          fail("register read not answered at the next edge");
          read_state = 2;
        end else if (read_kind == TABLE_WORD && core_rise != NEVER && !late_reported) begin
          base = (read_take > core_rise + 5) ? read_take : core_rise + 5;
          if (start - base > TABLE_TIMEOUT) begin
            fail($sformatf("table read taken at edge %0d not answered", read_take));
            late_reported = 1'b1;
          end
        end
      end

      // responses taken at the coming edge
      answered = 1'b0;
      if (bus.s_axi_bvalid && bus.s_axi_bready && write_state == 2) begin
        if (bus.s_axi_bresp != write_expect)
          fail($sformatf("bresp %b for address %h, expected %b", bus.s_axi_bresp, write_address, write_expect));
        write_state = 0;
        answered = 1'b1;
      end
      if (bus.s_axi_rvalid && bus.s_axi_rready && read_state == 2) begin
        if (bus.s_axi_rresp != read_expect)
          fail($sformatf("rresp %b for address %h, expected %b", bus.s_axi_rresp, read_address, read_expect));
        if (read_open >= 0) settle_open_write(bus.s_axi_rdata);
        else if (read_check && bus.s_axi_rdata != read_value)
          fail($sformatf("read of %h returns %h, expected %h", read_address, bus.s_axi_rdata, read_value));
        read_state = 0;
        answered = 1'b1;
      end

      // transfers taken at the coming edge
      if (bus.s_axi_awvalid && bus.s_axi_awready && bus.s_axi_wvalid && bus.s_axi_wready) take_write(bus.cycle + 1);
      if (bus.s_axi_arvalid && bus.s_axi_arready) take_read(bus.cycle + 1);

      looking = (free && !bus.s_axi_awready && !bus.s_axi_arready) || answered;
      // A read goes ahead of a write that must wait, and may where the write may.
      write_offered = looking && bus.s_axi_awvalid && bus.s_axi_wvalid;
      wait_write = write_offered ? transfer_wait(start + 2, bus.s_axi_awaddr) : 0;
      read_offered = looking && bus.s_axi_arvalid && (!write_offered || wait_write != 0);
      wait_read = read_offered ? transfer_wait(start + 2, bus.s_axi_araddr) : 0;
      awready_due = write_offered && wait_write != 2;
      awready_may = (wait_write == 1);
      arready_due = read_offered && wait_write != 1 && wait_read != 2;
      arready_may = read_offered && wait_read == 1;
      arready_ahead = read_offered && wait_write == 1 && wait_read != 2;

      was_bvalid = bus.s_axi_bvalid;
      was_bready = bus.s_axi_bready;
      was_bresp = bus.s_axi_bresp;
      was_rvalid = bus.s_axi_rvalid;
      was_rready = bus.s_axi_rready;
      was_rresp = bus.s_axi_rresp;
      was_rdata = bus.s_axi_rdata;
    endfunction
  endclass

endpackage
