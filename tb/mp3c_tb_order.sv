// Directed runs on the order of a phase's edges and on carry-over across table changes
package mp3c_tb_order_pkg;
  import mp3c_model_pkg::*;
  import mp3c_tb_row_pkg::*;
  import mp3c_tb_sample_pkg::*;
  import mp3c_tb_scoreboard_pkg::*;
  import mp3c_tb_master_pkg::*;
  import mp3c_tb_timer_pkg::*;

  class mp3c_tb_order extends mp3c_tb_master;
    localparam int SPACING = 64;
    localparam int PHASE_START [3] = '{0, 21845, 43691};
    localparam logic [1:0] LEVEL_MINUS_ONE = 2'b11;

    // what the model's own carry-over made of one sample in lane 0
    typedef struct packed {
      logic [2:0]                      carry;
      logic [mp3c_pkg::EDGE_SLOTS-1:0] carried;
    } model_view_t;

    // the case being played, its samples and the timer's and the model's view of each
    string             name;
    bit                complete;
    mp3c_tb_sample     got [$];
    mp3c_tb_timer_list list [$];
    model_view_t       view [$];
    mp3c_model         lane_model;

    function new(virtual mp3c_tb_if bus, mp3c_tb_scoreboard scoreboard);
      super.new(bus, scoreboard);
    endfunction

    // Every case runs in lane 0 with the estimates at 0, so that the table's flux
    // reference gives the error, and follows every edge through the PWM timer.
    // +order=NAME runs one case alone.
    task automatic run();
      mp3c_tb_timer timer;
      string only;
      only = "";
      void'($value$plusargs("order=%s", only));
      for (int x = 0; x < 3; x++)
        if (mp3c_tb_timer::slot_count(x) != 2) begin
          fail($sformatf("order: the cases need two slots a phase, and phase %s has %0d", mp3c_tb_timer::phase_name(x),
                         mp3c_tb_timer::slot_count(x)));
          return;
        end
      timer = new();
      scoreboard.timer = timer;

      if (only == "" || only == "step") crossed_by_table();
      if (only == "" || only == "slow") crossed_at_zero();
      if (only == "" || only == "back") taken_back();
      if (only == "" || only == "bound") carried_above_bound();
      if (only == "" || only == "neighbour") carried_above_short_neighbour();
      if (only == "" || only == "jump") frozen_at_zero_after_jump();
      if (only == "" || only == "single") single_entry_pair();
      if (only == "" || only == "two")
        passed_at_quarter_end("two entries carried from j0 - 2", 6, 2, '{16381, 16383}, 65535, 16380, 3, 2);
      if (only == "" || only == "shared") shared_entries_taken_back();
      if (only == "" || only == "turn") taken_back_across_turn();
      if (only == "" || only == "reach")
        jumped_back("jump back to the reach", 0, '{16370, 16380}, 49150, -6, 1'b1);
      if (only == "" || only == "beyond")
        jumped_back("jump back beyond the reach", 0, '{16370, 16380}, 49145, -7, 1'b0);
      if (only == "" || only == "single_reach")
        jumped_back("one entry back to the reach", 0, '{16380}, 49150, -3, 1'b1);
      for (int x = 0; x < 3; x++)
        if (only == "" || only == {"single_beyond_", mp3c_tb_timer::phase_name(x)})
          jumped_back($sformatf("one entry of phase %s back beyond the reach", mp3c_tb_timer::phase_name(x)), x,
                      '{16380}, 49145, -4, 1'b0);
      if (only == "" || only == "step_b") crossed_by_table_in_phase_b();
      if (only == "" || only == "passed") passed_at_speed();
      if (only == "" || only == "index_behind") moved_behind_by_table();
      if (only == "" || only == "quarter_a")
        passed_at_quarter_end("three entries carried from j0 - 4", 7, 0, '{16381, 16382, 16383}, 65535, 16380, 4, 2);
      if (only == "" || only == "quarter_held_a")
        passed_at_quarter_end("three entries held, carried from j0 - 6", 7, 0, '{16381, 16382, 16383}, 8192, 16379, 5,
                              0);
      if (only == "" || only == "quarter_held_c")
        passed_at_quarter_end("two entries held, carried from j0 - 4", 6, 2, '{16381, 16383}, 8192, 16379, 4, 0);
      if (only == "" || only == "quarter_step") stepped_past_quarter_end();
      if (only == "" || only == "bound_zero_c")
        bound_at_angle("bound at the angle in phase c", 12, 2, '{5400, 5402, 5404}, '{4990, 4995, 5008}, 0);
      if (only == "" || only == "bound_zero_b")
        bound_at_angle("bound at the angle in phase b", 13, 1, '{5003, 5400, 5402, 5404}, '{4990, 4992, 4995, 5008}, 1);
      if (only == "" || only == "ahead_reach") jumped_ahead("jump ahead to the reach", 80000, 1'b1);
      if (only == "" || only == "ahead_beyond") jumped_ahead("jump ahead beyond the reach", 90000, 1'b0);

      write_register(SOLVER_ADDRESS, 32'h0804);
      check_counters();
      scoreboard.finish_timer();
      scoreboard.timer = null;
      if (only != "") return;
      if (timer.lists_from_behind == 0) fail("order: no list carried over with d below -T_x");
      if (timer.lists_past_limit == 0) fail("order: no list started past j0 + T_x");
      if (timer.lists_far_behind == 0) fail("order: no list started more than n_x edges before j0");
    endtask

    function logic [189:0] flat_sample(int pulse_index, int modulation, int speed, int theta);
      logic [189:0] data;
      data = '0;
      data[159:144] = 16'(theta);
      data[175:160] = 16'(speed);
      data[185:176] = 10'(modulation);
      data[189:186] = 4'(pulse_index);
      return data;
    endfunction

    task automatic set_registers(logic [31:0] solver);
      write_register(FREEZE_ADDRESS, 32'd820);
      write_register(SOLVER_ADDRESS, solver);
      write_register(FLUX_SCALE_ADDRESS, 32'd256);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'd2048);
      write_register(CTRL_ADDRESS, 32'd1);
    endtask

    // a row from the words of SRAMs 0 to 2 and 8, with unused entries elsewhere
    static function mp3c_tb_row given_row(logic [31:0] angle_word [3], logic [31:0] code_word, int amplitude,
                                          int phase);
      mp3c_tb_row row;
      row = new();
      for (int t = 0; t < 3; t++) begin
        row.angle[2*t] = int'(angle_word[t][15:0]);
        row.angle[2*t+1] = int'(angle_word[t][31:16]);
      end
      for (int k = 0; k < 8; k++) row.code[k] = code_word[4*k +: 4];
      row.amplitude = amplitude;
      row.phase = phase;
      return row;
    endfunction

    // angles of one phase's entries, steps alternating from +1, or shared by all phases
    static function mp3c_tb_row phase_row(int x, int angle_of [$], bit shared, int amplitude, int phase);
      mp3c_tb_row row;
      row = new();
      foreach (angle_of[k]) row.set_entry(k, angle_of[k], x, shared, (k % 2 == 0) ? 1 : -1);
      row.amplitude = amplitude;
      row.phase = phase;
      return row;
    endfunction

    // Rows m = 0 and 1 of a pulse number, and row 2 as a copy of row 1 for modulation index 32.
    task automatic load_pair(int pulse_index, mp3c_tb_row first, mp3c_tb_row second);
      load_row(pulse_index, 0, first);
      load_row(pulse_index, 1, second);
      load_row(pulse_index, 2, second);
    endtask

    // Plays the samples of a case 64 cycles apart after a stopped sample, which ends any
    // carry-over from the case before, and keeps what the scoreboard and the timer saw.
    task automatic play(string case_name, logic [189:0] data [$]);
      int next;
      name = case_name;
      complete = 1'b0;
      got.delete();
      list.delete();
      view.delete();
      lane_model = new scoreboard.model;
      next = bus.cycle + 20;
      scoreboard.plan_strobe(next, flat_sample(int'(data[0][189:186]), 0, 0, int'(data[0][159:144])));
      foreach (data[k]) begin
        next += SPACING;
        scoreboard.case_name[next] = $sformatf("%s, sample %0d", name, k + 1);
        scoreboard.case_target[next] = -1;
        scoreboard.plan_strobe(next, data[k]);
      end
      wait_quiet();
      to_cycle(bus.cycle + SPACING);
      scoreboard.timer.advance(16 * longint'(bus.cycle));
      scoreboard.take_timer_problems();

      foreach (data[k]) begin
        string key;
        key = $sformatf("%s, sample %0d", name, k + 1);
        if (!scoreboard.case_sample.exists(key)) begin
          fail({"case ", name, ": a sample did not complete"});
          return;
        end
        got.push_back(scoreboard.case_sample[key]);
        list.push_back(scoreboard.timer.lists[got[k].number]);
      end

      // The copy of the model met the case's tables. After the stopped sample no list
      // carries over, so it starts from no lane state.
      lane_model.reset_carry();
      foreach (got[k]) begin
        model_view_t seen;
        lane_model.run_sample(got[k].data, got[k].freeze, got[k].step_shift, got[k].penalty_shift, got[k].flux_scale,
                              got[k].residual_limit, got[k].spacing);
        for (int x = 0; x < 3; x++) begin
          seen.carry[x] = lane_model.carry_holds[0][x];
          if (lane_model.carry_offset[0][x] != got[k].offset[0][x])
            fail($sformatf("case %s: the model's copy starts sample %0d's list of phase %s at j0 + %0d, not %0d", name,
                           k + 1, mp3c_tb_timer::phase_name(x), lane_model.carry_offset[0][x], got[k].offset[0][x]));
        end
        for (int i = 0; i < mp3c_pkg::EDGE_SLOTS; i++) seen.carried[i] = lane_model.carried[0][i];
        view.push_back(seen);
      end
      complete = 1'b1;
    endtask

    // Slot i of phase x in sample k (from 0), and the place of its word in the channel
    function logic [32:0] slot(int k, int x, int i, output int position);
      return mp3c_tb_scoreboard::seen_slot(got[k], 0, mp3c_tb_timer::first_slot(x) + i, position);
    endfunction

    function longint instant_of(int k, int x, int i);
      logic [32:0] word;
      int position;
      word = slot(k, x, i, position);
      return longint'(word[32:9]);
    endfunction

    function longint j0_of(int k, int x);
      return list[k].first_edge[0][x];
    endfunction

    function longint start_of(int k, int x);
      return list[k].start[0][x];
    endfunction

    // d of sample k, as the timer counts the phase angle and the edges
    function longint passed_at(int k, int x);
      return list[k].first_edge[0][x] - list[k-1].start[0][x];
    endfunction

    // Where sample k's list starts, counted from its j0 by the timer and by the model,
    // and whether each of them carries it over
    function void expect_start(int k, int x, longint offset, bit carried);
      longint seen;
      string timer_kind;
      string model_kind;
      string wanted;
      seen = start_of(k, x) - j0_of(k, x);
      timer_kind = list[k].carried_over[0][x] ? "carried" : "fresh";
      model_kind = view[k].carry[x] ? "carried" : "fresh";
      wanted = carried ? "carried over" : "afresh";
      if (seen != offset || got[k].offset[0][x] != offset || list[k].carried_over[0][x] != carried
          || view[k].carry[x] != carried)
        fail($sformatf("case %s: sample %0d's list of phase %s starts at j0 + %0d (model %0d), %s %s", name, k + 1,
                       mp3c_tb_timer::phase_name(x), seen, got[k].offset[0][x],
                       $sformatf("%s by the timer and %s by the model,", timer_kind, model_kind),
                       $sformatf("not at j0 + %0d %s", offset, wanted)));
    endfunction

    // Slot i of phase x in sample k goes to the given level at the given instant
    function void expect_word(int k, int x, int i, longint instant, logic [1:0] level);
      logic [32:0] word;
      int position;
      word = slot(k, x, i, position);
      if (longint'(word[32:9]) != instant || int'(word[8:7]) != x || word[6:5] != level)
        fail($sformatf("case %s: sample %0d sends slot %0d of phase %s as %s, not at %0d to level %b", name, k + 1, i,
                       mp3c_tb_timer::phase_name(x), mp3c_tb_scoreboard::describe(word), instant, level));
    endfunction

    // the slots of phase x in sample k that the timer takes at the next instant 0
    function int taken_of(int k, int x);
      int count;
      count = 0;
      for (int i = 0; i < mp3c_tb_timer::slot_count(x); i++)
        if (slot_level(k, x, i) != NO_LEVEL && instant_of(k, x, i) - 16 * SPACING < longint'(got[k + 1].freeze))
          count++;
      return count;
    endfunction

    function logic [1:0] slot_level(int k, int x, int i);
      logic [32:0] word;
      int position;
      word = slot(k, x, i, position);
      return word[6:5];
    endfunction

    // Every slot of phase x in sample k holds a passed edge, which the timer switches
    // once, when the list arrives, at the level after that edge.
    function void expect_at_once(int k, int x);
      longint due;
      for (int i = 0; i < mp3c_tb_timer::slot_count(x); i++) begin
        longint number;
        number = start_of(k, x) + i;
        expect_word(k, x, i, 0, mp3c_tb_timer::level_of(list[k], x, number));
        if (scoreboard.timer.switches_of(0, x, list[k].segment[0][x], number, due) != 1 || due != list[k].arrival)
          fail($sformatf("case %s: edge %0d of phase %s, sent by sample %0d at 0, switches at %0d, not at once at %0d",
                         name, number, mp3c_tb_timer::phase_name(x), k + 1, due, list[k].arrival));
      end
    endfunction

    // From sample k on, the lists of phase x start at j0 + offset and catch up n_x edges a
    // sample while the angle passes no edge. A list that starts behind j0 holds passed edges
    // at 0, and one that starts more than n_x behind has its bound at 0 as well.
    function void expect_catch_up(int k, int x, longint offset);
      int slots;
      slots = mp3c_tb_timer::slot_count(x);
      for (int j = k; j < got.size(); j++) begin
        expect_start(j, x, offset, 1'b1);
        if (offset <= -slots) expect_at_once(j, x);
        if (offset < -slots && got[j].bound[0][x] != 0)
          fail($sformatf("case %s: sample %0d starts %0d edges before j0 with its bound at %0d, not 0", name, j + 1,
                         -offset, got[j].bound[0][x]));
        offset = (offset < -slots) ? offset + slots : 0;
      end
    endfunction

    // Slots 0 and 1 of phase x in sample k: slot 0 leaves no later than slot 1, and
    // each goes to the given level.
    function void expect_pair(int k, int x, logic [1:0] first_level, logic [1:0] second_level);
      logic [32:0] word [2];
      int position [2];
      word[0] = slot(k, x, 0, position[0]);
      word[1] = slot(k, x, 1, position[1]);
      if (word[0][6:5] != first_level || word[1][6:5] != second_level || word[0][32:9] > word[1][32:9]
          || position[0] > position[1])
        fail($sformatf("case %s: sample %0d sends slot 0 as %s (word %0d) and slot 1 as %s (word %0d)", name, k + 1,
                       mp3c_tb_scoreboard::describe(word[0]), position[0], mp3c_tb_scoreboard::describe(word[1]),
                       position[1]));
    endfunction

    function void expect_cut(int k, int x);
      logic [32:0] word;
      int position;
      for (int i = 0; i < mp3c_tb_timer::slot_count(x); i++) begin
        word = slot(k, x, i, position);
        if (word[6:5] != NO_LEVEL)
          fail($sformatf("case %s: sample %0d sends slot %0d of phase %s as %s, where the slot is cut", name, k + 1, i,
                         mp3c_tb_timer::phase_name(x), mp3c_tb_scoreboard::describe(word)));
      end
    endfunction

    // Edges first to last - 1 of phase x switched exactly once each, in edge order, and
    // none waiting. The last of them to switch leaves the phase at the given level.
    function void expect_switched(int x, longint first, longint last, logic [1:0] level);
      longint due;
      longint previous_due;
      logic [1:0] held;
      int count;
      int segment;
      segment = list[0].segment[0][x];
      held = NO_LEVEL;
      foreach (scoreboard.timer.switched[i])
        if (scoreboard.timer.switched[i].lane == 0 && scoreboard.timer.switched[i].phase == x
            && scoreboard.timer.switched[i].segment == segment && scoreboard.timer.switched[i].number >= first
            && scoreboard.timer.switched[i].number < last)
          held = scoreboard.timer.switched[i].level;
      previous_due = -1;
      for (longint number = first; number < last; number++) begin
        count = scoreboard.timer.switches_of(0, x, segment, number, due);
        if (count != 1 || scoreboard.timer.waiting_of(0, x, segment, number) != 0 || due < previous_due)
          fail($sformatf("case %s: edge %0d of phase %s switches %0d times, the last at %0d, %s %0d", name, number,
                         mp3c_tb_timer::phase_name(x), count, due, "after the edge before it at", previous_due));
        previous_due = due;
      end
      if (held != level)
        fail($sformatf("case %s: phase %s holds level %b after edges %0d to %0d, not %b", name,
                       mp3c_tb_timer::phase_name(x), held, first, last - 1, level));
    endfunction

    // Entries 0 to 2 serve phase a, and the modulation index steps from 0 to 31 at constant
    // speed. Sample 2 carries slot 0 from sample 1 at its old position less 1024, while
    // slot 1 starts at its nominal 278, frozen. Slot 0 must leave no later than slot 1, so
    // that the phase holds +1 after both.
    task automatic crossed_by_table();
      logic [189:0] data [$];
      set_registers(32'h0804);
      load_pair(0, given_row('{32'h15B713E2, 32'h0000211A, 32'h0}, 32'h33333040, 87414, 24384),
                given_row('{32'h11411039, 32'h0000131F, 32'h0}, 32'h33333040, 87414, 24384));
      data = '{flat_sample(0, 0, 60204, 4997), flat_sample(0, 31, 60204, 5004), flat_sample(0, 31, 60204, 5011)};
      play("index step", data);
      if (!complete) return;

      expect_pair(1, 0, LEVEL_0, LEVEL_1);
      if (instant_of(1, 0, 1) != 278)
        fail($sformatf("case %s: sample 2's slot 1 is not at its nominal 278", name));
      expect_start(1, 0, -1, 1'b1);
      expect_start(2, 0, 0, 1'b1);
      expect_switched(0, start_of(1, 0), start_of(2, 0), LEVEL_1);
      $display("case %s: sample 2 sends slots 0 and 1 of phase a at %0d and %0d", name,
               instant_of(1, 0, 0), instant_of(1, 0, 1));
    endtask

    // The index step on phase b, with the angles a third of a turn on, where the flux
    // error on b's axis is the one that phase a met. Sample 2 carries slot 0 from above F
    // and lowers it to slot 1's nominal instant inside the freeze window, so both leave at
    // that instant in slot order.
    task automatic crossed_by_table_in_phase_b();
      logic [189:0] data [$];
      longint carried;
      longint nominal;
      set_registers(32'h0804);
      load_pair(1, given_row('{32'h15B713E2, 32'h0000211A, 32'h0}, 32'h33333151, 87414, 24384),
                given_row('{32'h11411039, 32'h0000131F, 32'h0}, 32'h33333151, 87414, 24384));
      data = '{flat_sample(1, 0, 60204, 4997 + PHASE_START[1]), flat_sample(1, 31, 60204, 5004 + PHASE_START[1]),
               flat_sample(1, 31, 60204, 5011 + PHASE_START[1])};
      play("index step in phase b", data);
      if (!complete) return;

      carried = instant_of(0, 1, 1) - 1024;
      nominal = got[1].nominal[0][mp3c_tb_timer::first_slot(1) + 1];
      if (carried < 820 || nominal < 0 || nominal >= 820)
        fail($sformatf("case %s: sample 2 carries slot 0 from %0d onto slot 1's nominal %0d", name, carried, nominal));
      expect_start(1, 1, -1, 1'b1);
      expect_pair(1, 1, LEVEL_0, LEVEL_1);
      if (instant_of(1, 1, 0) != nominal || instant_of(1, 1, 1) != nominal)
        fail($sformatf("case %s: sample 2 sends slots 0 and 1 of phase b at %0d and %0d, not both at %0d", name,
                       instant_of(1, 1, 0), instant_of(1, 1, 1), nominal));
      expect_start(2, 1, 0, 1'b1);
      expect_switched(1, start_of(1, 1), start_of(2, 1), LEVEL_1);
      $display("case %s: sample 2 lowers slot 0 of phase b from %0d to %0d", name, carried, instant_of(1, 1, 0));
    endtask

    // At a speed of 101, entry 1's edge lies past the instant range in sample 1, so sample
    // 2's slot 1 holds a passed edge that no list sent, frozen at 0, and slot 0 the edge
    // that sample 1 sent at 3257. Both must leave at 0 in slot order, and sample 3's list
    // must start after both.
    task automatic crossed_at_zero();
      logic [189:0] data [$];
      set_registers(32'h0802);
      load_pair(0, given_row('{32'h1F421E49, 32'h0, 32'h0}, 32'h33333340, 129861, 56378),
                given_row('{32'h156112D3, 32'h0, 32'h0}, 32'h33333340, 129861, 56378));
      data = '{flat_sample(0, 0, 101, 7645), flat_sample(0, 31, 101, 7645), flat_sample(0, 31, 101, 7645)};
      play("slow edge", data);
      if (!complete) return;

      expect_pair(1, 0, LEVEL_1, LEVEL_0);
      if (instant_of(1, 0, 1) != 0)
        fail($sformatf("case %s: sample 2's slot 1 is not frozen at 0", name));
      expect_start(1, 0, -2, 1'b1);
      if (start_of(2, 0) != start_of(1, 0) + 2 || got[2].offset[0][0] != start_of(2, 0) - j0_of(2, 0))
        fail($sformatf("case %s: sample 3's list starts at edge %0d (model %0d after j0 %0d), not after edges %0d and %0d",
                       name, start_of(2, 0), got[2].offset[0][0], j0_of(2, 0), start_of(1, 0), start_of(1, 0) + 1));
      expect_switched(0, start_of(1, 0), start_of(1, 0) + 2, LEVEL_0);
    endtask

    // Six entries of phase a two units apart, which the timer takes while the phase angle
    // passes only the first. At sample 8 the modulation index moves them 20 units on, so
    // sample 9 finds d = -5, below -T_a = -4. The list must start at edge 5 (o = 5), which
    // cuts both slots, and no edge may switch twice.
    task automatic taken_back();
      logic [189:0] data [$];
      set_registers(32'h0804);
      load_pair(0, given_row('{32'h13161314, 32'h131A1318, 32'h131E131C}, 32'h33404040, 202, 29242),
                given_row('{32'h132B1329, 32'h132F132D, 32'h13331331}, 32'h33404040, 202, 29242));
      for (int k = 0; k < 12; k++) data.push_back(flat_sample(0, (k < 7) ? 0 : 31, 64301, 4843 + 7 * k));
      play("taken back", data);
      if (!complete) return;

      if (passed_at(8, 0) != -5)
        fail($sformatf("case %s: sample 9 finds d = %0d, not -5", name, passed_at(8, 0)));
      expect_start(8, 0, 5, 1'b1);
      expect_cut(8, 0);
      expect_switched(0, start_of(0, 0), start_of(11, 0), mp3c_tb_timer::level_of(list[11], 0, start_of(11, 0) - 1));
      $display("case %s: sample 9 finds d = %0d and starts at j0 + %0d, edges %0d to %0d switched once each", name,
               passed_at(8, 0), start_of(8, 0) - j0_of(8, 0), start_of(0, 0), start_of(11, 0) - 1);
    endtask

    // Both slots of phase a carried above the bound H_a. Sample 1 holds the edges at 100
    // and 200 units and a large error draws them together near 19,200. Sample 2 reads
    // row 1, whose entries lie 7 to 9 units ahead, so its bound is 1151 and both carried
    // slots start 17,000 above it. They must start at the bound and leave in slot order.
    task automatic carried_above_bound();
      logic [189:0] data [$];
      longint carried;
      set_registers(32'h0804);
      load_pair(2, phase_row(0, '{5100, 5200, 5300}, 1'b0, 100000, 60536),
                phase_row(0, '{5015, 5016, 5017}, 1'b0, 100000, 60536));
      data = '{flat_sample(2, 0, 65535, 5000), flat_sample(2, 32, 65535, 5008), flat_sample(2, 32, 65535, 5016)};
      play("carried above the bound", data);
      if (!complete) return;

      carried = instant_of(0, 0, 0) - 1024;
      if (carried < got[1].bound[0][0] + 4096)
        fail($sformatf("case %s: sample 2 carries slot 0 from %0d with the bound at %0d", name, carried,
                       got[1].bound[0][0]));
      expect_pair(1, 0, LEVEL_1, LEVEL_0);
      if (instant_of(1, 0, 1) > got[1].bound[0][0])
        fail($sformatf("case %s: sample 2's slot 1 leaves above the bound %0d", name, got[1].bound[0][0]));
      expect_start(1, 0, 0, 1'b1);
      expect_switched(0, start_of(1, 0), start_of(2, 0), LEVEL_0);
    endtask

    // Phase a's slot 0 carried above a movable slot 1 whose upper bound, the bound H_a,
    // lies below their midpoint. Sample 1 sends its first edge frozen and delays the
    // second to about 28,600, and sample 2 reads row 1, whose next two edges lie 10 and
    // 11 units ahead. Slot 0 must start at slot 1's nominal instant and leave before it.
    task automatic carried_above_short_neighbour();
      logic [189:0] data [$];
      longint carried;
      longint nominal;
      set_registers(32'h0804);
      load_pair(3, phase_row(0, '{5003, 5040, 5300, 5310}, 1'b0, 20000, 27768),
                phase_row(0, '{5003, 5017, 5018, 5019}, 1'b0, 20000, 27768));
      data = '{flat_sample(3, 0, 65535, 5000), flat_sample(3, 32, 65535, 5008), flat_sample(3, 32, 65535, 5016)};
      play("carried above a movable slot", data);
      if (!complete) return;

      carried = instant_of(0, 0, 1) - 1024;
      nominal = got[1].nominal[0][1];
      if (nominal < 820 || got[1].bound[0][0] >= (carried + nominal) / 2 || carried < got[1].bound[0][0] + 4096)
        fail($sformatf("case %s: sample 2 carries slot 0 from %0d over slot 1's nominal %0d, bound %0d", name,
                       carried, nominal, got[1].bound[0][0]));
      expect_pair(1, 0, LEVEL_0, LEVEL_1);
      expect_start(1, 0, 0, 1'b1);
      expect_switched(0, start_of(1, 0), start_of(2, 0), LEVEL_1);
    endtask

    // Phase c in its third quarter, where the edges step -1 and then +1. At a speed of 101
    // the second edge lies past the instant range in sample 1, and sample 2 comes with the
    // phase angle 457 units on, past both edges. Its slot 1 holds the second edge, which no
    // list sent, frozen at 0, and slot 0 the first, carried from about 8.4 million. Both
    // must leave at 0 in slot order.
    task automatic frozen_at_zero_after_jump();
      logic [189:0] data [$];
      set_registers(32'h0802);
      load_pair(4, phase_row(2, '{5000, 5150}, 1'b0, 90000, 60184), phase_row(2, '{5000, 5150}, 1'b0, 90000, 60184));
      data = '{flat_sample(4, 0, 101, 15823), flat_sample(4, 0, 101, 16280), flat_sample(4, 0, 101, 16280)};
      play("frozen at 0 after a jump", data);
      if (!complete) return;

      if (passed_at(1, 2) != 2 || got[1].nominal[0][mp3c_tb_timer::first_slot(2) + 1] >= 0
          || instant_of(0, 2, 0) - 1024 < 820)
        fail($sformatf("case %s: sample 2 finds d = %0d, slot 1's nominal %0d, and slot 0 sent at %0d", name,
                       passed_at(1, 2), got[1].nominal[0][mp3c_tb_timer::first_slot(2) + 1], instant_of(0, 2, 0)));
      expect_pair(1, 2, LEVEL_MINUS_ONE, LEVEL_0);
      if (instant_of(1, 2, 0) != 0)
        fail($sformatf("case %s: sample 2's slot 0 of phase c is not at 0", name));
      expect_start(1, 2, -2, 1'b1);
      expect_start(2, 2, 0, 1'b1);
      expect_switched(2, start_of(1, 2), start_of(2, 2), LEVEL_0);
    endtask

    // One entry of phase b at 16,382, so its edges come in pairs 4 units apart and
    // T_b = 2n = 2. The phase angle moves 8 units from just before the pair to just past
    // it, so d = 2 = n_b, and sample 2 must carry over from j0 (c = 2) with both slots on
    // the next pair, half a turn on.
    task automatic single_entry_pair();
      logic [189:0] data [$];
      set_registers(32'h0804);
      load_pair(5, phase_row(1, '{16382}, 1'b0, 0, 0), phase_row(1, '{16382}, 1'b0, 0, 0));
      data = '{flat_sample(5, 0, 65535, 16379 + PHASE_START[1]), flat_sample(5, 0, 65535, 16387 + PHASE_START[1]),
               flat_sample(5, 0, 65535, 16395 + PHASE_START[1])};
      play("single entry", data);
      if (!complete) return;

      if (passed_at(1, 1) != 2)
        fail($sformatf("case %s: sample 2 finds d = %0d, not 2", name, passed_at(1, 1)));
      expect_start(1, 1, 0, 1'b1);
      expect_pair(1, 1, LEVEL_MINUS_ONE, LEVEL_0);
      expect_switched(1, start_of(0, 1), start_of(1, 1), LEVEL_0);
    endtask

    // The case above on phase c with five shared entries, which phases a and b meet
    // elsewhere in their turns. Sample 9 finds d = -5 and must start at j0 + 5 with both
    // slots cut.
    task automatic shared_entries_taken_back();
      logic [189:0] data [$];
      set_registers(32'h0804);
      load_pair(8, phase_row(0, '{4884, 4886, 4888, 4890, 4892}, 1'b1, 202, 29242),
                phase_row(0, '{4905, 4907, 4909, 4911, 4913}, 1'b1, 202, 29242));
      for (int k = 0; k < 12; k++)
        data.push_back(flat_sample(8, (k < 7) ? 0 : 31, 64301, (4843 + 7 * k + PHASE_START[2]) % 65536));
      play("shared entries", data);
      if (!complete) return;

      if (passed_at(8, 2) != -5)
        fail($sformatf("case %s: sample 9 finds d = %0d, not -5", name, passed_at(8, 2)));
      expect_start(8, 2, 5, 1'b1);
      expect_cut(8, 2);
      expect_switched(2, start_of(0, 2), start_of(11, 2), mp3c_tb_timer::level_of(list[11], 2, start_of(11, 2) - 1));
    endtask

    // The same across the turn of phase a's angle: entries at 2 to 12 units, and the phase
    // angle 6 units on in each sample from 65,515, so that it passes 0 between samples 4
    // and 5. Sample 7 moves the entries 19 units on, and sample 8 finds d = -5 in the
    // turn that the lane has counted, and must start at j0 + 5.
    task automatic taken_back_across_turn();
      logic [189:0] data [$];
      set_registers(32'h0804);
      load_pair(9, phase_row(0, '{2, 4, 6, 8, 10, 12}, 1'b0, 202, 29242),
                phase_row(0, '{22, 24, 26, 28, 30, 32}, 1'b0, 202, 29242));
      for (int k = 0; k < 11; k++) data.push_back(flat_sample(9, (k < 6) ? 0 : 31, 49152, (65515 + 6 * k) % 65536));
      play("across the turn", data);
      if (!complete) return;

      if (passed_at(7, 0) != -5)
        fail($sformatf("case %s: sample 8 finds d = %0d, not -5", name, passed_at(7, 0)));
      for (int k = 1; k < 11; k++)
        if (!list[k].carried_over[0][0]) fail($sformatf("case %s: sample %0d does not carry over", name, k + 1));
      expect_start(7, 0, 5, 1'b1);
      expect_cut(7, 0);
      expect_switched(0, start_of(0, 0), start_of(10, 0), mp3c_tb_timer::level_of(list[10], 0, start_of(10, 0) - 1));
    endtask

    // Phase x with its entries just below 16,384, so that its first 2n edges lie within
    // 38 units of the phase angle at 16,360. A freeze window of 8000 lets the timer take
    // every list whole, so the lists run ahead to j0 + T_x from sample 3 on. Sample 5
    // moves the angle back by nearly half a turn, to 49,150 or 49,145 in the turn before,
    // and sample 6 stays there. With entries 16,370 and 16,380, 49,150 gives
    // d = -(T_x + n) = -6 and 49,145 gives d = -7. With one entry at 16,380 the same
    // angles give d = -3 and -4, because T_x = 2n = 2 there. At the reach the list carries
    // over at j0 - d with both slots cut. Beyond it the list starts again at j0 with both
    // slots at their nominal instants, and sample 6 carries over from it at j0 + 2.
    task automatic jumped_back(string case_name, int x, int angle_of [$], int theta, longint passed, bit carried);
      logic [189:0] data [$];
      string outcome;
      int lead;
      lead = mp3c_tb_timer::lead_limit(x, angle_of.size());
      set_registers(32'h0804);
      write_register(FREEZE_ADDRESS, 32'd8000);
      load_pair(10, phase_row(x, angle_of, 1'b0, 0, 0), phase_row(x, angle_of, 1'b0, 0, 0));
      for (int k = 0; k < 4; k++) data.push_back(flat_sample(10, 0, 65535, (16360 + PHASE_START[x]) % 65536));
      for (int k = 0; k < 2; k++) data.push_back(flat_sample(10, 0, 65535, (theta + PHASE_START[x]) % 65536));
      play(case_name, data);
      write_register(FREEZE_ADDRESS, 32'd820);
      if (!complete) return;

      expect_start(2, x, lead, 1'b1);
      expect_start(3, x, lead, 1'b1);
      if (passed_at(4, x) != passed)
        fail($sformatf("case %s: sample 5 finds d = %0d, not %0d", name, passed_at(4, x), passed));
      if (carried) begin
        expect_start(4, x, -passed, 1'b1);
        expect_cut(4, x);
        expect_start(5, x, -passed, 1'b1);
        expect_cut(5, x);
      end else begin
        expect_start(4, x, 0, 1'b0);
        expect_pair(4, x, mp3c_tb_timer::level_of(list[4], x, j0_of(4, x)),
                    mp3c_tb_timer::level_of(list[4], x, j0_of(4, x) + 1));
        for (int i = 0; i < 2; i++)
          if (instant_of(4, x, i) != got[4].nominal[0][mp3c_tb_timer::first_slot(x) + i]
              || got[4].nominal[0][mp3c_tb_timer::first_slot(x) + i] <= 0)
            fail($sformatf("case %s: sample 5 sends slot %0d at %0d, not at its nominal instant %0d", name, i,
                           instant_of(4, x, i), got[4].nominal[0][mp3c_tb_timer::first_slot(x) + i]));
        expect_start(5, x, 2, 1'b1);
        if (lead <= 2) expect_cut(5, x);
      end
      outcome = carried ? "carried over" : "afresh";
      $display("case %s: sample 5 finds d = %0d and starts at j0 + %0d, %s", name, passed_at(4, x),
               start_of(4, x) - j0_of(4, x), outcome);
    endtask

    // Entries 0 to 2 of phase a two units apart, which the angle passes 7 units a sample
    // at full speed. Sample 1 sends edges 0 and 1 at 127 and 383, both frozen, and sample
    // 2 finds j0 = 3, c = 2 and d = 3. Its list must start at edge 2 (o = -1) and send
    // that edge at 0, so that the timer switches it at once and phase a reaches +1.
    task automatic passed_at_speed();
      logic [189:0] data [$];
      longint first;
      longint due;
      set_registers(32'h0804);
      load_pair(0, given_row('{32'h138A1388, 32'h0000138C, 32'h0}, 32'h33333040, 0, 0),
                given_row('{32'h138A1388, 32'h0000138C, 32'h0}, 32'h33333040, 0, 0));
      for (int k = 0; k < 3; k++) data.push_back(flat_sample(0, 0, 65535, 4999 + 7 * k));
      play("edges passed at speed", data);
      if (!complete) return;

      first = start_of(0, 0);
      expect_start(0, 0, 0, 1'b0);
      expect_word(0, 0, 0, 127, LEVEL_1);
      expect_word(0, 0, 1, 383, LEVEL_0);
      // both edges are due before the list is in, so the timer switches them on its arrival
      for (int i = 0; i < 2; i++)
        if (!got[0].frozen[0][i] || scoreboard.timer.switches_of(0, 0, list[0].segment[0][0], first + i, due) != 1
            || due != list[0].arrival)
          fail($sformatf("case %s: edge %0d of sample 1, at %0d, is not frozen and switched once at %0d", name, i,
                         instant_of(0, 0, i), list[0].arrival));

      if (j0_of(1, 0) != first + 3 || passed_at(1, 0) != 3 || taken_of(0, 0) != 2)
        fail($sformatf("case %s: sample 2 finds j0 = %0d, d = %0d and c = %0d, not 3, 3 and 2", name,
                       j0_of(1, 0) - first, passed_at(1, 0), taken_of(0, 0)));
      expect_start(1, 0, -1, 1'b1);
      expect_word(1, 0, 0, 0, LEVEL_1);
      if (slot_level(1, 0, 1) != LEVEL_0)
        fail($sformatf("case %s: sample 2's slot 1 goes to level %b, not to edge 3's level 00", name,
                       slot_level(1, 0, 1)));
      if (scoreboard.timer.switches_of(0, 0, list[1].segment[0][0], first + 2, due) != 1 || due != list[1].arrival)
        fail($sformatf("case %s: edge 2 switches at %0d, not at once when sample 2 arrives at %0d", name, due,
                       list[1].arrival));
      expect_start(2, 0, 0, 1'b1);
      expect_switched(0, first, first + 3, LEVEL_1);
      $display("case %s: sample 2 finds d = %0d with c = %0d and starts at edge %0d, switched at once", name,
               passed_at(1, 0), taken_of(0, 0), start_of(1, 0) - first);
    endtask

    // The same entries with row 0 400 units on, so that sample 1 sends edges 0 and 1 at
    // 51,198 and 51,454 and the timer drops both for sample 2's list. Sample 2 steps the
    // modulation index to 31, which blends the entries to 4915, 4917 and 4919, behind the
    // angle of 5007: j0 = 3, c = 0 and d = 3. Its list must start at edge 0 (o = -3) with
    // both slots carried and lowered to the bound 0, and sample 3's at edge 2, so that the
    // timer switches edges 0 to 2 at once.
    task automatic moved_behind_by_table();
      logic [189:0] data [$];
      longint first;
      longint due;
      set_registers(32'h0804);
      load_pair(0, given_row('{32'h151A1518, 32'h0000151C, 32'h0}, 32'h33333040, 0, 0),
                given_row('{32'h13261324, 32'h00001328, 32'h0}, 32'h33333040, 0, 0));
      for (int k = 0; k < 4; k++) data.push_back(flat_sample(0, (k == 0) ? 0 : 31, 65535, 5000 + 7 * k));
      play("index step behind the angle", data);
      if (!complete) return;

      first = start_of(0, 0);
      expect_start(0, 0, 0, 1'b0);
      expect_word(0, 0, 0, 51198, LEVEL_1);
      expect_word(0, 0, 1, 51454, LEVEL_0);

      if (j0_of(1, 0) != first + 3 || passed_at(1, 0) != 3 || taken_of(0, 0) != 0)
        fail($sformatf("case %s: sample 2 finds j0 = %0d, d = %0d and c = %0d, not 3, 3 and 0", name,
                       j0_of(1, 0) - first, passed_at(1, 0), taken_of(0, 0)));
      expect_start(1, 0, -3, 1'b1);
      expect_at_once(1, 0);
      expect_word(1, 0, 0, 0, LEVEL_1);
      expect_word(1, 0, 1, 0, LEVEL_0);
      if (got[1].bound[0][0] != 0 || !view[1].carried[0] || !view[1].carried[1]
          || got[1].nominal[0][0] >= 0 || got[1].nominal[0][1] >= 0)
        fail($sformatf("case %s: sample 2 has bound %0d and slots %scarried from nominals %0d and %0d", name,
                       got[1].bound[0][0], (view[1].carried[0] && view[1].carried[1]) ? "" : "not ",
                       got[1].nominal[0][0], got[1].nominal[0][1]));

      expect_start(2, 0, -1, 1'b1);
      expect_word(2, 0, 0, 0, LEVEL_1);
      if (scoreboard.timer.switches_of(0, 0, list[2].segment[0][0], first + 2, due) != 1 || due != list[2].arrival)
        fail($sformatf("case %s: edge 2 switches at %0d, not at once when sample 3 arrives at %0d", name, due,
                       list[2].arrival));
      expect_start(3, 0, 0, 1'b1);
      expect_switched(0, first, first + 3, LEVEL_1);
      $display("case %s: sample 2 finds d = %0d with c = %0d and starts at edge %0d, sample 3 at edge %0d", name,
               passed_at(1, 0), taken_of(0, 0), start_of(1, 0) - first, start_of(2, 0) - first);
    endtask

    // Phase x with its n entries within a few units of 2^14, so that the angle, 8 units on
    // in each sample, passes the quarter's last n edges and the next quarter's first n in
    // one sample. At a speed of 65,535 the timer takes both slots of sample 1 (c = n_x),
    // and at 8192 neither (c = 0). Sample 2 finds d = 2n and must start at j0 + c - 2n,
    // and the lists then catch up n_x edges a sample.
    task automatic passed_at_quarter_end(string case_name, int pulse_index, int x, int angle_of [$], int speed,
                                         int theta, int samples, int taken);
      logic [189:0] data [$];
      longint first;
      int n;
      n = angle_of.size();
      set_registers(32'h0804);
      load_pair(pulse_index, phase_row(x, angle_of, 1'b0, 0, 0), phase_row(x, angle_of, 1'b0, 0, 0));
      for (int k = 0; k < samples; k++)
        data.push_back(flat_sample(pulse_index, 0, speed, (theta + 8 * k + PHASE_START[x]) % 65536));
      play(case_name, data);
      if (!complete) return;

      first = start_of(0, x);
      expect_start(0, x, 0, 1'b0);
      if (passed_at(1, x) != 2 * n || taken_of(0, x) != taken)
        fail($sformatf("case %s: sample 2 finds d = %0d and c = %0d, not d = 2n = %0d and c = %0d", name,
                       passed_at(1, x), taken_of(0, x), 2 * n, taken));
      expect_catch_up(1, x, taken - 2 * n);
      for (int i = 0; i < mp3c_tb_timer::slot_count(x); i++)
        if (view[1].carried[mp3c_tb_timer::first_slot(x) + i] != (taken + i < mp3c_tb_timer::slot_count(x)))
          fail($sformatf("case %s: sample 2's slot %0d is %scarried", name, i,
                         view[1].carried[mp3c_tb_timer::first_slot(x) + i] ? "" : "not "));
      expect_switched(x, first, j0_of(samples - 1, x),
                      mp3c_tb_timer::level_of(list[samples - 1], x, j0_of(samples - 1, x) - 1));
      $display("case %s: sample 2 finds d = %0d with c = %0d and starts at o = %0d, sample %0d at j0", name,
               passed_at(1, x), taken_of(0, x), start_of(1, x) - j0_of(1, x), samples);
    endtask

    // Six entries of phase b, 1 to 6 units ahead of the angle at 16,376 in row 0 and all at
    // 2^14 in row 1. Sample 2 comes 8 units on with the modulation index at 32, so that
    // both quarters' edges lie at or behind the angle, and at a speed of 4096 the timer has
    // taken neither slot of sample 1. Sample 2 finds d = 2n = 12 with c = 0, two edges short
    // of the reach of 2n + n_x, and must carry both slots over at j0 - 12 and lower them to
    // the bound 0. The next six lists catch up two edges a sample.
    task automatic stepped_past_quarter_end();
      logic [189:0] data [$];
      longint first;
      set_registers(32'h0804);
      load_pair(11, phase_row(1, '{16377, 16378, 16379, 16380, 16381, 16382}, 1'b0, 0, 0),
                phase_row(1, '{16384, 16384, 16384, 16384, 16384, 16384}, 1'b0, 0, 0));
      for (int k = 0; k < 8; k++)
        data.push_back(flat_sample(11, (k == 0) ? 0 : 32, 4096, 16376 + 8 * k + PHASE_START[1]));
      play("index step past the quarter's end", data);
      if (!complete) return;

      first = start_of(0, 1);
      expect_start(0, 1, 0, 1'b0);
      if (passed_at(1, 1) != 12 || taken_of(0, 1) != 0)
        fail($sformatf("case %s: sample 2 finds d = %0d and c = %0d, not 12 and 0", name, passed_at(1, 1),
                       taken_of(0, 1)));
      expect_catch_up(1, 1, -12);
      for (int i = 0; i < 2; i++)
        if (!view[1].carried[mp3c_tb_timer::first_slot(1) + i])
          fail($sformatf("case %s: sample 2's slot %0d of phase b is not carried", name, i));
      expect_switched(1, first, first + 12, mp3c_tb_timer::level_of(list[7], 1, first + 11));
      $display("case %s: sample 2 finds d = %0d with c = %0d and starts at o = %0d", name, passed_at(1, 1),
               taken_of(0, 1), start_of(1, 1) - j0_of(1, 1));
    endtask

    // Phase x's entries ahead of the angle at 5000 in row 0 and at or behind it in row 1,
    // the last exactly at 5008, where sample 2 puts the angle with the modulation index at
    // 32. Sample 2 finds d = n, and with c slots of sample 1 taken it starts three edges
    // before j0, so that its bound edge is the one at the angle, of instant 0. Its slots
    // must all leave at 0, a carried one lowered there, and sample 3 must start one edge
    // before j0.
    task automatic bound_at_angle(string case_name, int pulse_index, int x, int first_row [$], int second_row [$],
                                  int taken);
      logic [189:0] data [$];
      longint first;
      int n;
      n = first_row.size();
      set_registers(32'h0804);
      load_pair(pulse_index, phase_row(x, first_row, 1'b0, 0, 0), phase_row(x, second_row, 1'b0, 0, 0));
      for (int k = 0; k < 4; k++)
        data.push_back(flat_sample(pulse_index, (k == 0) ? 0 : 32, 65535, 5000 + 8 * k + PHASE_START[x]));
      play(case_name, data);
      if (!complete) return;

      first = start_of(0, x);
      expect_start(0, x, 0, 1'b0);
      if (passed_at(1, x) != n || taken_of(0, x) != taken)
        fail($sformatf("case %s: sample 2 finds d = %0d and c = %0d, not %0d and %0d", name, passed_at(1, x),
                       taken_of(0, x), n, taken));
      expect_start(1, x, -3, 1'b1);
      expect_at_once(1, x);
      if (got[1].bound[0][x] != 0)
        fail($sformatf("case %s: sample 2's bound is %0d, where its bound edge lies at the angle", name,
                       got[1].bound[0][x]));
      for (int i = 0; i < 2; i++)
        if (view[1].carried[mp3c_tb_timer::first_slot(x) + i] != (taken + i < 2))
          fail($sformatf("case %s: sample 2's slot %0d is %scarried", name, i,
                         view[1].carried[mp3c_tb_timer::first_slot(x) + i] ? "" : "not "));
      expect_start(2, x, -1, 1'b1);
      expect_word(2, x, 0, 0, mp3c_tb_timer::level_of(list[2], x, start_of(2, x)));
      expect_start(3, x, 0, 1'b1);
      expect_switched(x, first, j0_of(3, x), mp3c_tb_timer::level_of(list[3], x, j0_of(3, x) - 1));
    endtask

    // Phase a with entries at 4000 and 12,000, and the angle jumping ahead by up to 32,000
    // units a sample: from 3000 to 28,000 (d = 3, c = 0, o = -3) and to 60,000 (d = 7,
    // c = 2, o = -5), which leaves the list more than n_x edges behind j0 in both. The
    // fourth sample at 80,000 finds d = 8 = c + 2n + n_x and must carry over at j0 - 6,
    // catching up in the samples after it. At 90,000 it finds d = 9 and must start afresh
    // at j0 with both slots at their nominal instants.
    task automatic jumped_ahead(string case_name, int theta, bit carried);
      logic [189:0] data [$];
      string outcome;
      longint first;
      int samples;
      samples = carried ? 7 : 5;
      set_registers(32'h0804);
      load_pair(14, phase_row(0, '{4000, 12000}, 1'b0, 0, 0), phase_row(0, '{4000, 12000}, 1'b0, 0, 0));
      data = '{flat_sample(14, 0, 65535, 3000), flat_sample(14, 0, 65535, 28000), flat_sample(14, 0, 65535, 60000)};
      for (int k = 0; k < samples - 3; k++) data.push_back(flat_sample(14, 0, 65535, (theta + 8 * k) % 65536));
      play(case_name, data);
      if (!complete) return;

      first = start_of(0, 0);
      expect_start(0, 0, 0, 1'b0);
      if (passed_at(1, 0) != 3 || passed_at(2, 0) != 7 || taken_of(0, 0) != 0 || taken_of(1, 0) != 2
          || taken_of(2, 0) != 2)
        fail($sformatf("case %s: samples 2 to 4 find c = %0d, %0d and %0d and samples 2 and 3 d = %0d and %0d, %s",
                       name, taken_of(0, 0), taken_of(1, 0), taken_of(2, 0), passed_at(1, 0), passed_at(2, 0),
                       "not c = 0, 2 and 2 and d = 3 and 7"));
      expect_start(1, 0, -3, 1'b1);
      expect_at_once(1, 0);
      expect_start(2, 0, -5, 1'b1);
      expect_at_once(2, 0);
      if (passed_at(3, 0) != (carried ? 8 : 9))
        fail($sformatf("case %s: sample 4 finds d = %0d, not %0d", name, passed_at(3, 0), carried ? 8 : 9));

      if (carried) begin
        expect_catch_up(3, 0, -6);
        expect_switched(0, first, j0_of(samples - 1, 0), mp3c_tb_timer::level_of(list[samples - 1], 0,
                                                                                   j0_of(samples - 1, 0) - 1));
      end else begin
        expect_start(3, 0, 0, 1'b0);
        for (int i = 0; i < 2; i++)
          if (instant_of(3, 0, i) != got[3].nominal[0][i] || got[3].nominal[0][i] < 820 || got[3].frozen[0][i])
            fail($sformatf("case %s: sample 4 sends slot %0d at %0d, not at its nominal instant %0d", name, i,
                           instant_of(3, 0, i), got[3].nominal[0][i]));
        expect_start(4, 0, 0, 1'b1);
        expect_switched(0, first, first + 4, mp3c_tb_timer::level_of(list[2], 0, first + 3));
      end
      outcome = list[3].carried_over[0][0] ? "carried over" : "afresh";
      $display("case %s: sample 4 finds d = %0d and starts at o = %0d, %s", name, passed_at(3, 0),
               start_of(3, 0) - j0_of(3, 0), outcome);
    endtask
  endclass

  task automatic order(virtual mp3c_tb_if bus, mp3c_tb_scoreboard scoreboard);
    mp3c_tb_order cases;
    cases = new(bus, scoreboard);
    cases.run();
  endtask

endpackage
