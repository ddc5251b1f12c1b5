// The runs of the karun_mp3c testbench, one per +test value
package mp3c_tb_runs_pkg;
  import mp3c_pkg::*;
  import mp3c_model_pkg::*;
  import mp3c_tb_random_pkg::*;
  import mp3c_tb_row_pkg::*;
  import mp3c_tb_sample_pkg::*;
  import mp3c_tb_scoreboard_pkg::*;
  import mp3c_tb_master_pkg::*;
  import mp3c_tb_timer_pkg::*;

  class mp3c_tb_runs extends mp3c_tb_master;

    function new(virtual mp3c_tb_if bus, mp3c_tb_scoreboard scoreboard);
      super.new(bus, scoreboard);
    endfunction

    function void plan(int c, logic [189:0] data);
      scoreboard.plan_strobe(c, data);
    endfunction

    function logic [15:0] address_of(int table_index, int word);
      return scoreboard.table_address(table_index, word);
    endfunction

    // A copy of the model with the lane state that a strobe in cycle c will meet,
    // for a run of the model that must leave the scoreboard's own alone. It holds
    // only when every earlier sample has left.
    function mp3c_model probe_for(int c);
      mp3c_model probe;
      probe = new scoreboard.model;
      if (scoreboard.last_sample == null) probe.reset_carry();
      else if (scoreboard.last_sample.kill >= 0 || scoreboard.core_fall > scoreboard.last_sample.strobe)
        probe.reset_carry();
      return probe;
    endfunction

    // +test may name several runs, separated by commas, which follow one start-up.
    // The power-up run makes its own start-up and must come first.
    task automatic run(string names);
      string name;
      if (names.len() < 8 || names.substr(0, 7) != "power_up") start_up();
      name = "";
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          run_one(name);
          name = "";
        end else begin
          name = {name, names.substr(i, i)};
        end
      wait_quiet();
    endtask

    task automatic run_one(string name);
      case (name)
        "power_up":
          if (bus.cycle > 1) fail("power_up must be the first run");
          else mp3c_tb_reset_tables_pkg::power_up(bus, scoreboard);
        "workload": workload();
        "review": review();
        "tables": tables();
        "early": early();
        "core_reset": core_resets();
        "ctl_reset": control_resets();
        "registers": registers();
        "random": random_traffic();
        "carry": carry();
        "wide_freeze": wide_freeze();
        "order": mp3c_tb_order_pkg::order(bus, scoreboard);
        "reset_tables": mp3c_tb_reset_tables_pkg::reset_tables(bus, scoreboard);
        default: fail({"unknown test ", name});
      endcase
      wait_quiet();
    endtask

    // Sustained samples every 64 cycles. The pulse number falls as the speed rises, the
    // modulation index moves within each row pair, and the estimates stay near the reference.
    task automatic workload();
      mp3c_tb_row row;
      int pulse_of [5] = '{15, 10, 6, 4, 2};
      int kind_of [5] = '{SHARED, SHARED, MIXED, PER_PHASE, SHARED};
      int row_of [5] = '{30, 8, 24, 14, 20};
      int speed_of [5] = '{15000, 24000, 33000, 44000, 56000};
      int count;
      int start;
      int group;
      int m;
      int alpha_error [4];
      int beta_error [4];
      real theta;
      int speed;

      row = new();
      for (int g = 0; g < 5; g++)
        for (int r = row_of[g]; r <= row_of[g] + 1 && r <= 31; r++) begin
          row.three_level(pulse_of[g] + 1, kind_of[g], pulse_of[g], r, source);
          load_row(pulse_of[g], r, row);
        end
      write_register(FREEZE_ADDRESS, 32'd820);
      write_register(SOLVER_ADDRESS, 32'h0603);
      write_register(FLUX_SCALE_ADDRESS, 32'd280);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'd1500);
      write_register(CTRL_ADDRESS, 32'd1);

      count = 50;
      start = bus.cycle + 20;
      theta = 3000.0;
      for (int i = 0; i < count; i++) begin
        group = i / 10;
        speed = speed_of[group] + 40 * (i % 10);
        m = row_of[group];
        if (group == 0 && i % 3 == 0) m = 31;
        for (int s = 0; s < 4; s++) begin
          alpha_error[s] = source.range(-2500, 2500);
          beta_error[s] = source.range(-2500, 2500);
        end
        plan(start + 64 * i, sample_data(pulse_of[group], m * 32 + (7 * i + 3) % 32, speed,
                                         $rtoi(theta) % 65536, alpha_error, beta_error));
        theta = theta + real'(speed) / 8192.0;
      end
      check_counters();
      if (scoreboard.expected_samples != 32'(count))
        fail($sformatf("%0d samples accepted of %0d", scoreboard.expected_samples, count));
    endtask

    task automatic review_case(string name, int target, int pulse_index, int modulation, int speed, int theta,
                               int alpha_error [4], int beta_error [4], input int at = -1);
      int c;
      c = (at < 0) ? bus.cycle + 6 : at;
      scoreboard.case_name[c] = name;
      scoreboard.case_target[c] = target;
      plan(c, sample_data(pulse_index, modulation, speed, theta, alpha_error, beta_error));
      to_cycle(c + LATENCY + EDGE_SLOTS + 2);
      expect_outcome(c, ACCEPTED, name);
    endtask

    // The cases of the design review, each on a row of its own at m = 31.
    task automatic review();
      mp3c_tb_row row;
      int alpha_error [4];
      int beta_error [4];
      int limit;
      int size;
      int clip_rows [4] = '{4, 8, 9, 10};
      int phase_offset [3] = '{0, 21845, 43691};
      int slot;
      int theta;
      int speed;
      int window;
      int tries;
      int aimed;
      int carried;
      string first_carried;
      int c;
      longint settled;
      logic [189:0] data;
      mp3c_model probe;

      row = new();

      // R1: a narrowing phase-a pulse alone
      row.clear();
      row.set_entry(0, 3030, 0, 1'b0, 1);
      row.set_entry(1, 3055, 0, 1'b0, -1);
      row.amplitude = 30000;
      row.phase = 1000;
      load_row(1, 31, row);

      // R4: 5, 10, 15, 20 and 30 degrees for every phase
      row.clear();
      row.set_entry(0, 910, 0, 1'b1, 1);
      row.set_entry(1, 1820, 0, 1'b1, -1);
      row.set_entry(2, 2731, 0, 1'b1, 1);
      row.set_entry(3, 3641, 0, 1'b1, -1);
      row.set_entry(4, 5461, 0, 1'b1, 1);
      row.amplitude = 50000;
      row.phase = 300;
      load_row(3, 31, row);

      // R9: pulse number 1
      row.clear();
      row.set_entry(0, 8000, 0, 1'b1, 1);
      row.amplitude = 40000;
      row.phase = 65000;
      load_row(0, 31, row);

      // R10: a first slot at 1,000 units
      row.clear();
      row.set_entry(0, 4002, 0, 1'b0, 1);
      row.set_entry(1, 4400, 0, 1'b0, -1);
      row.set_entry(2, 4900, 0, 1'b0, 1);
      row.amplitude = 20000;
      load_row(5, 31, row);

      // R10 after a frozen slot
      row.clear();
      row.set_entry(0, 3900, 0, 1'b0, 1);
      row.set_entry(1, 4001, 0, 1'b0, -1);
      row.set_entry(2, 4002, 0, 1'b0, 1);
      row.set_entry(3, 4600, 0, 1'b0, -1);
      row.amplitude = 20000;
      load_row(6, 31, row);

      // D1: phase a frozen under a wide window while b and c move
      row.clear();
      for (int i = 0; i < 6; i++) row.set_entry(i, 2005 + 10 * i, 0, 1'b0, (i % 2 == 0) ? 1 : -1);
      row.set_entry(6, 14000, 1, 1'b0, 1);
      row.set_entry(7, 15000, 1, 1'b0, -1);
      row.set_entry(8, 16000, 1, 1'b0, 1);
      row.set_entry(9, 3000, 2, 1'b0, 1);
      row.set_entry(10, 6000, 2, 1'b0, -1);
      row.set_entry(11, 9000, 2, 1'b0, 1);
      row.amplitude = 25000;
      row.phase = 2000;
      load_row(7, 31, row);

      // one edge of each phase 300 angle units after its phase angle at 30,000, with no
      // flux, so that the three words tie
      row.clear();
      row.set_entry(0, 2468, 0, 1'b0, 1);
      row.set_entry(1, 8455, 1, 1'b0, 1);
      row.set_entry(2, 13391, 2, 1'b0, 1);
      load_row(2, 31, row);

      // pulse number 16 from shared entries
      row.three_level(16, SHARED, 15, 31, source);
      load_row(15, 31, row);

      write_register(CTRL_ADDRESS, 32'd1);

      for (int s = 0; s < 4; s++) begin
        alpha_error[s] = source.range(-1000, 1000);
        beta_error[s] = source.range(-1000, 1000);
      end

      // R1 at step shift 2, with e_a = 24,000
      write_register(SOLVER_ADDRESS, 32'h0802);
      alpha_error[0] = 24000;
      beta_error[0] = 0;
      review_case("R1", 0, 1, 31 * 32 + 5, 12583, 3000, alpha_error, beta_error);
      write_register(SOLVER_ADDRESS, 32'h0804);

      // R4 at 331 degrees of phase a, R9 with its slots on both sides of a full turn
      alpha_error[0] = 1500;
      beta_error[0] = -800;
      review_case("R4", -1, 3, 31 * 32 + 17, 16777, 60257, alpha_error, beta_error);
      review_case("R9", -1, 0, 31 * 32, 60000, 50000, alpha_error, beta_error);

      // R10 with a correction that pulls the edge towards the window
      alpha_error[0] = -3000;
      beta_error[0] = 0;
      review_case("R10", 0, 5, 31 * 32, 16777, 4000, alpha_error, beta_error);
      review_case("R10", 1, 6, 31 * 32, 16777, 4000, alpha_error, beta_error);

      // D1 with a slow step, so that b and c take up only part of the error at any
      // slot count
      write_register(FREEZE_ADDRESS, 32'd30000);
      write_register(SOLVER_ADDRESS, 32'h0808);
      alpha_error[0] = 20000;
      review_case("D1", -1, 7, 31 * 32, 16777, 2000, alpha_error, beta_error);
      check_counters();

      // The residual limit at the lane's own residual and one below it. Each sample
      // carries over from the one before, so the residual is found for the strobe
      // cycle that the case will use.
      data = sample_data(7, 31 * 32, 16777, 2000, alpha_error, beta_error);
      for (int below = 0; below < 2; below++) begin
        c = bus.cycle + 40;
        probe = probe_for(c);
        probe.run_sample(data, scoreboard.config_now.freeze, scoreboard.config_now.step_shift,
                         scoreboard.config_now.penalty_shift, scoreboard.config_now.flux_scale,
                         scoreboard.config_now.residual_limit, longint'(c - scoreboard.last_accepted));
        limit = 0;
        for (int x = 0; x < 3; x++) begin
          if (probe.residual[0][x] > limit) limit = int'(probe.residual[0][x]);
          if (-probe.residual[0][x] > limit) limit = int'(-probe.residual[0][x]);
        end
        write_register(RESIDUAL_LIMIT_ADDRESS, 32'(limit - below));
        review_case((below == 0) ? "D1 limit" : "D1 below", -1, 7, 31 * 32, 16777, 2000, alpha_error, beta_error, c);
        check_counters();
      end
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'd2048);
      write_register(FREEZE_ADDRESS, 32'd820);
      write_register(SOLVER_ADDRESS, 32'h0804);

      for (int s = 0; s < 4; s++) begin
        alpha_error[s] = source.range(-2500, 2500);
        beta_error[s] = source.range(-2500, 2500);
      end
      review_case("pulse number 16", -1, 15, 31 * 32 + 9, 30000, 12345, alpha_error, beta_error);
      review_case("speed 0", -1, 15, 31 * 32 + 9, 0, 777, alpha_error, beta_error);

      for (int s = 0; s < 4; s++) begin
        alpha_error[s] = 0;
        beta_error[s] = 0;
      end
      review_case("ties", -1, 2, 31 * 32, 30000, 30000, alpha_error, beta_error);
      check_counters();

      // Falling first edges, so that the running level is -1 inside the first quarter.
      // The second row starts phase a at entry 1, behind an entry of phase b, which
      // moves its -1 levels to the other entry numbers. Each row meets 64 phase angles
      // around the turn, so every lane and slot meets these levels in every quarter.
      // The two rows take turns, so that no sample carries over from one whose phase
      // angle lies 1024 units back.
      row.three_level(16, SHARED, 4, 31, source, 1'b1);
      load_row(4, 31, row);
      row.clear();
      row.set_entry(0, 5000, 1, 1'b0, 1);
      for (int k = 1; k < ENTRIES; k++)
        row.set_entry(k, 600 + 1000 * k + 37 * (k % 3), 0, 1'b0, (k % 2 == 1) ? -1 : 1);
      row.amplitude = 26000;
      row.phase = 4000;
      load_row(8, 31, row);
      for (int s = 0; s < 4; s++) begin
        alpha_error[s] = source.range(-2500, 2500);
        beta_error[s] = source.range(-2500, 2500);
      end
      for (int i = 0; i < 128; i++)
        review_case("negative level", -1, (i % 2 == 0) ? 4 : 8, 31 * 32 + (i / 2) % 32, 16777 + 150 * ((i / 2) % 8),
                    1024 * (i / 2) + source.below(1024), alpha_error, beta_error);

      // Narrow pulses from shared entries, rising first and falling first. The pulses
      // sit one lane offset apart, so that every lane meets one at the same distance
      // from its phase angle.
      for (int p = 0; p < 2; p++) begin
        row.clear();
        for (int s = 0; s < 4; s++) begin
          row.set_entry(6 - 2 * s, 9000 - LANE_OFFSET[s], 0, 1'b1, (p == 0) ? 1 : -1);
          row.set_entry(7 - 2 * s, 9000 - LANE_OFFSET[s] + 12 + 18 * p, 0, 1'b1, (p == 0) ? -1 : 1);
        end
        row.amplitude = 30000 + 7000 * p;
        row.phase = 1000 + 20000 * p;
        load_row(9 + p, 31, row);
      end

      // Movable slots pressed against the freeze window or against the midpoint with
      // the slot ahead, at step shifts of 0 to 2 and with positions that vary in their
      // low bits.
      for (int i = 0; i < 40; i++) begin
        write_register(SOLVER_ADDRESS, {19'b0, 5'(source.range(1, 8)), 3'b0, 5'(source.range(0, 2))});
        write_register(FREEZE_ADDRESS, 32'(source.range(100, 6000)));
        size = 1 << source.range(7, 14);
        for (int s = 0; s < 4; s++) begin
          alpha_error[s] = source.range(-size, size);
          beta_error[s] = source.range(-size, size);
        end
        review_case("lower bound", -1, clip_rows[i % 4], 31 * 32 + source.below(32), source.range(8000, 60000),
                    source.below(65536), alpha_error, beta_error);
      end

      // A slot that settles next to the freeze window. The phase angle of one phase is
      // put a little ahead of the narrow pulses, which puts one pulse in every lane at
      // the same place, and every lane takes the same flux error. The model runs the
      // sample with no window, and the window is then set within a few units of the
      // slot's final position in lane 0, so that the clip against it is decided by the
      // low bits in all lanes. Each phase and its first two slots take their turn.
      // A sample at speed 0 goes ahead of every case and stops the lanes, so the case
      // carries nothing over and the model is asked as for a lane just out of reset.
      // Without it most cases would carry over from the case before, whose phase angle
      // lies only a third of a turn back, well within the reach of carry-over.
      aimed = 0;
      carried = 0;
      first_carried = "";
      for (int i = 0; i < 288; i++) begin
        int x;
        int pulse;
        int error_alpha;
        int error_beta;
        int step_shift;
        int penalty_shift;
        int stop;
        int held;
        x = i % 3;
        slot = ((x == 0) ? 0 : (x == 1) ? PHASE_A_SLOTS : PHASE_A_SLOTS + PHASE_B_SLOTS) + (i / 3) % 2;
        pulse = 9 + (i / 6) % 2;
        theta = (9000 - source.range(4, 40) + phase_offset[x]) % 65536;
        speed = source.range(30000, 62000);
        penalty_shift = source.range(2, 9);
        step_shift = source.range(2, 4);
        window = -1;
        for (tries = 0; tries < 6 && window < 0; tries++) begin
          size = 1 << source.range(9, 13);
          error_alpha = source.range(-size, size);
          error_beta = source.range(-size, size);
          for (int s = 0; s < 4; s++) begin
            alpha_error[s] = error_alpha;
            beta_error[s] = error_beta;
          end
          data = sample_data(pulse, 31 * 32, speed, theta, alpha_error, beta_error);
          probe = new scoreboard.model;
          probe.reset_carry();
          probe.run_sample(data, 16'd0, 5'(step_shift), 5'(penalty_shift), scoreboard.config_now.flux_scale,
                           scoreboard.config_now.residual_limit, 0);
          settled = longint'(probe.position[0][ITERATIONS][slot]);
          if (!probe.empty[0][slot] && settled + 24 < longint'(probe.nominal[0][slot])
              && settled < 65000) begin
            window = int'(settled) + source.range(-4, 6);
            if (window < 0) window = 0;
          end
        end
        if (window < 0) continue;
        aimed++;
        stop = bus.cycle + 6;
        plan(stop, sample_data(pulse, 31 * 32, 0, theta, alpha_error, beta_error));
        write_register(SOLVER_ADDRESS, {19'b0, 5'(penalty_shift), 3'b0, 5'(step_shift)});
        write_register(FREEZE_ADDRESS, 32'(window));
        c = bus.cycle + 6;
        if (c < stop + SHORTEST_SPACING) c = stop + SHORTEST_SPACING;
        review_case("window", -1, pulse, 31 * 32, speed, theta, alpha_error, beta_error, c);
        expect_outcome(stop, ACCEPTED, "window stop");

        // carry-over as the model found it for the case
        if (!scoreboard.case_sample.exists("window") || scoreboard.case_sample["window"].strobe != c) begin
          fail($sformatf("window case at strobe %0d has not retired", c));
          continue;
        end
        held = 0;
        for (int s = 0; s < 4; s++)
          for (int y = 0; y < 3; y++)
            if (scoreboard.model.carry_holds[s][y]) begin
              if (carried == 0 && held == 0)
                first_carried = $sformatf("strobe %0d, lane %0d phase %0d at o = %0d", c, s, y,
                                          scoreboard.model.carry_offset[s][y]);
              held++;
            end
        if (held > 0) carried++;
      end
      $display("review: %0d of 288 window cases aimed, %0d of them carry over", aimed, carried);
      if (aimed < 216) fail($sformatf("only %0d of 288 window cases found a slot that moves earlier", aimed));
      if (carried > 0)
        fail($sformatf("%0d of %0d window cases carry over, the first at %s", carried, aimed, first_carried));
      write_register(FREEZE_ADDRESS, 32'd820);
      write_register(SOLVER_ADDRESS, 32'h0804);
      check_counters();

      // register and input extremes
      for (int s = 0; s < 4; s++) begin
        alpha_error[s] = (s % 2 == 0) ? 400000 : -400000;
        beta_error[s] = (s < 2) ? -400000 : 400000;
      end
      write_register(FLUX_SCALE_ADDRESS, 32'hFFFF);
      write_register(SOLVER_ADDRESS, 32'h0000);
      write_register(FREEZE_ADDRESS, 32'h0000);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'hFF_FFFF);
      review_case("extremes", -1, 15, 31 * 32 + 31, 65535, 40000, alpha_error, beta_error);
      review_case("extremes", -1, 15, 31 * 32, 1, 40000, alpha_error, beta_error);
      write_register(FLUX_SCALE_ADDRESS, 32'h0001);
      write_register(SOLVER_ADDRESS, 32'h1F1F);
      write_register(FREEZE_ADDRESS, 32'hFFFF);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'h0);
      review_case("extremes", -1, 3, 31 * 32 + 1, 300, 100, alpha_error, beta_error);
      write_register(FREEZE_ADDRESS, 32'd1);
      write_register(SOLVER_ADDRESS, 32'h0100);
      review_case("extremes", -1, 15, 31 * 32 + 7, 64000, 52000, alpha_error, beta_error);
      check_counters();
    endtask

    // A table write whose SRAM write lands before, around and after the reads of the
    // sample, on both phases of ctl_clk, each followed by a readback. The take edge
    // steps through every offset from 10 cycles before the strobe to 6 after it, for
    // row m and for row m+1. Every fourth sample meets a register write at its edge 1
    // or the edge before.
    task automatic tables();
      mp3c_tb_row row;
      int pulse_of [2] = '{3, 9};
      int row_of [2] = '{10, 4};
      int count;
      int strobe_at [48];
      int target;
      int step;
      int pair;
      int table_index;
      int word;
      logic [31:0] value;
      logic [31:0] data;
      logic [3:0] strobe;
      logic [1:0] response;
      logic [3:0] strobes [5] = '{4'b0011, 4'b1100, 4'b1111, 4'b0001, 4'b0110};
      bit toggle;

      row = new();
      for (int r = 10; r <= 11; r++) begin
        row.three_level(4, SHARED, 3, r, source);
        load_row(3, r, row);
      end
      for (int r = 4; r <= 5; r++) begin
        row.three_level(4, PER_PHASE, 9, r, source);
        load_row(9, r, row);
      end
      write_register(CTRL_ADDRESS, 32'd1);

      count = 48;
      strobe_at[0] = bus.cycle + 40;
      for (int i = 1; i < count; i++) strobe_at[i] = strobe_at[i-1] + ((i % 2 == 0) ? 65 : 64);
      for (int i = 0; i < count; i++)
        plan(strobe_at[i], random_sample(pulse_of[i % 2], row_of[i % 2] * 32 + source.below(32), 2000));

      toggle = 1'b0;
      step = 0;
      for (int i = 0; i < count; i++) begin
        pair = i % 2;
        if (i % 4 == 3) begin
          // register write at edge 1 of the sample (old value) or the edge before (new value)
          target = (strobe_at[i] % 2 == bus.ctl_phase) ? strobe_at[i] : strobe_at[i] + 1;
          to_cycle(target - 5);
          toggle = !toggle;
          if (source.chance(50)) write_register(FREEZE_ADDRESS, toggle ? 32'd1400 : 32'd820);
          else write_register(SOLVER_ADDRESS, toggle ? 32'h0603 : 32'h0804);
          if (scoreboard.last_write_take != target)
            fail($sformatf("register write taken at edge %0d, meant for edge %0d", scoreboard.last_write_take,
                           target));
          continue;
        end

        target = strobe_at[i] - 10 + (step / 2) % 17;
        if (target % 2 != bus.ctl_phase) target++;
        to_cycle(target - 5);
        word = pulse_of[pair] * 32 + row_of[pair] + step % 2;
        step++;
        table_index = source.below(TABLES);
        strobe = strobes[source.below(5)];
        if (source.chance(10)) strobe = 4'b0000;
        data = table_data(table_index, word, strobe);
        axi_write(address_of(table_index, word), data, strobe, response);
        axi_read(address_of(table_index, word), value, response);
      end

      // Table reads taken around the reads of a sample, from about 6 edges before the
      // strobe to 9 after it and on strobes of both parities, so that some wait for
      // port 1. Each read follows a write to another SRAM at once, so that a stale
      // readback shows.
      wait_quiet();
      strobe_at[0] = bus.cycle + 40;
      for (int i = 1; i < 32; i++) strobe_at[i] = strobe_at[i-1] + ((i % 2 == 0) ? 63 : 65);
      for (int i = 0; i < 32; i++)
        plan(strobe_at[i], random_sample(pulse_of[i % 2], row_of[i % 2] * 32 + source.below(32), 2000));
      for (int i = 0; i < 32; i++) begin
        target = strobe_at[i] - 6 + i / 2;
        if (target % 2 != bus.ctl_phase) target++;
        to_cycle(target - 21);
        axi_write(address_of((5 * i + 8) % TABLES, 12 * 32 + i), source.word(), 4'hF, response);
        axi_read(address_of((5 * i + 3) % TABLES, pulse_of[0] * 32 + row_of[0]), value, response);
      end

      wait_quiet();
      for (int p = 0; p < 2; p++)
        for (int r = 0; r < 2; r++)
          for (int t = 0; t < TABLES; t++)
            axi_read(address_of(t, pulse_of[p] * 32 + row_of[p] + r), value, response);
      check_counters();
    endtask

    // Strobes closer than the shortest spacing, one exactly at it, and strobes while
    // the block is disabled.
    task automatic early();
      mp3c_tb_row row;
      int base;
      int ignored;
      int accepted [$];
      int dropped [$];

      row = new();
      row.three_level(5, SHARED, 4, 31, source);
      load_row(4, 31, row);
      write_register(SOLVER_ADDRESS, 32'h0503);
      write_register(CTRL_ADDRESS, 32'd1);

      base = bus.cycle + 10;
      accepted = '{base, base + 34, base + 68, base + 132, base + 196};
      dropped = '{base + 1, base + 12, base + 33, base + 35, base + 67, base + 133, base + 134};
      foreach (accepted[i]) plan(accepted[i], random_sample(4, 31 * 32 + source.below(32), 2000));
      foreach (dropped[i]) plan(dropped[i], scoreboard.noise());
      check_counters();
      foreach (accepted[i]) expect_outcome(accepted[i], ACCEPTED, "spacing");
      foreach (dropped[i]) expect_outcome(dropped[i], DROPPED, "spacing");

      // disabled: ignored and not counted
      write_register(CTRL_ADDRESS, 32'd0);
      base = bus.cycle + 4;
      plan(base, random_sample(4, 31 * 32, 2000));
      plan(base + 34, random_sample(4, 31 * 32, 2000));
      check_counters();
      expect_outcome(base, IGNORED, "disabled");
      expect_outcome(base + 34, IGNORED, "disabled");

      // a strobe while disabled does not restart the spacing
      write_register(CTRL_ADDRESS, 32'd1);
      base = bus.cycle + 4;
      plan(base, random_sample(4, 31 * 32 + 3, 2000));
      to_cycle(base);
      write_register(CTRL_ADDRESS, 32'd0);
      ignored = bus.cycle + 2;
      plan(ignored, random_sample(4, 31 * 32 + 5, 2000));
      wait_cycles(4);
      write_register(CTRL_ADDRESS, 32'd1);
      if (bus.cycle + 2 >= base + 33) fail("spacing case ran late");
      plan(base + 33, scoreboard.noise());
      plan(base + 34, random_sample(4, 31 * 32 + 7, 2000));
      check_counters();
      expect_outcome(base, ACCEPTED, "spacing after disable");
      expect_outcome(ignored, IGNORED, "spacing after disable");
      expect_outcome(base + 33, DROPPED, "spacing after disable");
      expect_outcome(base + 34, ACCEPTED, "spacing after disable");

      // a run of back-to-back strobes
      base = bus.cycle + 6;
      for (int i = 0; i < 5; i++) plan(base + i, random_sample(4, 31 * 32 + i, 2000));
      check_counters();
      expect_outcome(base, ACCEPTED, "back to back");
      for (int i = 1; i < 5; i++) expect_outcome(base + i, DROPPED, "back to back");
    endtask

    // Core resets in mid-burst, with a sample in the pipeline, and around table writes.
    task automatic core_resets();
      mp3c_tb_row row;
      int c;
      int rise;
      int word;
      int table_index;
      logic [31:0] value;
      logic [1:0] response;

      // row 14 too, because samples at m = 13 read it and the SRAMs start with any contents
      row = new();
      for (int r = 12; r <= 14; r++) begin
        row.three_level(7, MIXED, 5, r, source);
        load_row(5, r, row);
      end
      write_register(FREEZE_ADDRESS, 32'd700);
      write_register(SOLVER_ADDRESS, 32'h0503);
      write_register(FLUX_SCALE_ADDRESS, 32'd300);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'd1000);
      write_register(CTRL_ADDRESS, 32'd1);

      // counters away from zero
      c = bus.cycle + 6;
      plan(c, random_sample(5, 12 * 32 + 9, 3000));
      plan(c + 10, scoreboard.noise());
      plan(c + 64, random_sample(5, 12 * 32 + 21, 3000));
      check_counters();
      if (scoreboard.expected_drops == 0 || scoreboard.expected_samples != 2)
        fail("counters not set up before the core reset");

      // mid-burst, with a table write offered while rst_n is low
      c = bus.cycle + 6;
      plan(c, random_sample(5, 12 * 32 + 14, 3000));
      to_cycle(c + LATENCY + 4);
      fork
        begin
          core_reset(14);
          // ignored in the last cycle of reset, accepted in the first after it
          rise = scoreboard.core_rise;
          plan(rise + 3, random_sample(5, 12 * 32 + 30, 3000));
          plan(rise + 4, random_sample(5, 12 * 32 + 16, 3000));
        end
        begin
          wait_cycles(3);
          word = 5 * 32 + 12;
          axi_write(address_of(10, word), 32'h0001_2345, 4'b0111, response);
          if (scoreboard.last_write_response <= scoreboard.core_rise + 5)
            fail($sformatf("table write answered at edge %0d, not after its issue at the first core edge after the reset (%0d)",
                           scoreboard.last_write_response, scoreboard.core_rise + 5));
        end
        begin
          wait_cycles(5);
          plan(bus.cycle + 1, random_sample(5, 12 * 32 + 2, 3000));
        end
      join
      check_counters();
      expect_outcome(rise + 3, IGNORED, "last cycle of core reset");
      expect_outcome(rise + 4, ACCEPTED, "first cycle after core reset");
      for (int t = 0; t < TABLES; t++)
        for (int r = 12; r <= 13; r++) axi_read(address_of(t, 5 * 32 + r), value, response);
      check_registers();

      // a sample in the pipeline, and one taken right after a short reset
      c = bus.cycle + 6;
      plan(c, random_sample(5, 13 * 32 + 1, 3000));
      to_cycle(c + 10);
      core_reset(3);
      rise = scoreboard.core_rise;
      plan(rise + 4, random_sample(5, 12 * 32 + 5, 3000));
      check_counters();
      expect_outcome(rise + 4, ACCEPTED, "strobe soon after a killed sample");

      // A core reset of one cycle and of three that meets each word of a burst in turn,
      // from two cycles before the first word to after the last, and a sample in the
      // first cycle after each reset. The core domain resets from the fifth core edge
      // after rst_n falls.
      for (int hold = 1; hold <= 3; hold += 2)
        for (int d = -2; d <= EDGE_SLOTS; d++) begin
          wait_quiet();
          c = bus.cycle + 6;
          plan(c, random_sample(5, 12 * 32 + source.below(32), 3000));
          to_cycle(c + LATENCY - 5 + d);
          core_reset(hold);
          rise = scoreboard.core_rise;
          plan(rise + 4, random_sample(5, 12 * 32 + source.below(32), 3000));
          wait_quiet();
          expect_outcome(rise + 4, ACCEPTED, "strobe after a reset within a burst");
        end
      check_counters();

      // A one-cycle core reset that meets the middle one of three samples in each of
      // its lane cycles from edge 5 to 18, edge selection among them. The samples
      // follow one pattern at a steady speed with errors that delay edges past the
      // next sample, so the third would carry over if the lane kept the lists of
      // the samples before the reset.
      for (int d = 5; d <= 18; d++) begin
        int alpha_error [4];
        int beta_error [4];
        int theta;
        wait_quiet();
        theta = source.below(65536);
        for (int s = 0; s < 4; s++) begin
          alpha_error[s] = 4000;
          beta_error[s] = -4000;
        end
        c = bus.cycle + 6;
        plan(c, sample_data(5, 12 * 32 + 8, 40000, theta, alpha_error, beta_error));
        plan(c + 64, sample_data(5, 12 * 32 + 8, 40000, (theta + 5) % 65536, alpha_error, beta_error));
        to_cycle(c + 62 + d);
        core_reset(1);
        plan(c + 128, sample_data(5, 12 * 32 + 8, 40000, (theta + 10) % 65536, alpha_error, beta_error));
        wait_quiet();
        expect_outcome(c + 128, ACCEPTED, "sample after a reset in edge selection");
      end
      check_counters();

      // core resets around table writes in progress
      for (int d = -2; d <= 6; d += 2) begin
        word = 5 * 32 + 12 + ((d / 2) & 1);
        table_index = 3 + d / 2;
        fork
          axi_write(address_of(table_index, word), table_data(table_index, word, 4'hF), 4'hF, response);
          begin
            wait_cycles(d + 2);
            core_reset(5);
          end
        join
        axi_read(address_of(table_index, word), value, response);
      end
      for (int t = 0; t < TABLES; t++)
        for (int r = 12; r <= 13; r++) axi_read(address_of(t, 5 * 32 + r), value, response);
      check_registers();

      c = bus.cycle + 6;
      plan(c, random_sample(5, 12 * 32 + 20, 3000));
      plan(c + 64, random_sample(5, 12 * 32 + 27, 3000));
      check_counters();
    endtask

    // Control resets with a response pending, with a write on its way to the core, and
    // with a read pending, while samples are in flight.
    task automatic control_resets();
      mp3c_tb_row row;
      int c;
      int rise;
      int read_taken;
      int taken_before;
      logic [31:0] value;
      logic [1:0] response;

      // row 4 too, because samples at m = 3 read it and the SRAMs start with any contents
      row = new();
      for (int r = 2; r <= 4; r++) begin
        row.three_level(9, SHARED, 8, r, source);
        load_row(8, r, row);
      end
      write_register(FREEZE_ADDRESS, 32'd1100);
      write_register(SOLVER_ADDRESS, 32'h0602);
      write_register(FLUX_SCALE_ADDRESS, 32'd230);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'd2500);
      write_register(CTRL_ADDRESS, 32'd1);

      // a sample in flight, a table write answered but not taken, then the reset
      c = bus.cycle + 6;
      plan(c, random_sample(8, 2 * 32 + 11, 2500));
      fork
        axi_write(address_of(11, 8 * 32 + 3), 32'h0000_4321, 4'hF, response, -1);
        begin
          to_cycle(c + 16);
          while (!bus.s_axi_bvalid) @(negedge bus.clk);
          if (bus.cycle > c + 30) fail("table write not answered in time for the control reset");
          control_reset(8);
        end
      join
      rise = scoreboard.ctl_rise;
      plan(rise + 4, random_sample(8, 2 * 32 + 3, 2500));

      // A read offered while the reset is still held is seen in the first cycle after
      // it, so arready rises in the control cycle after that.
      control_drive_point();
      if (bus.cycle != rise + 2) fail("control reset release out of step");
      bus.s_axi_araddr = FREEZE_ADDRESS;
      bus.s_axi_arvalid = 1'b1;
      read_taken = -1;
      while (read_taken < 0 && bus.cycle < rise + 20) begin
        control_sample_point();
        if (bus.s_axi_arready) read_taken = bus.cycle + 1;
      end
      control_drive_point();
      bus.s_axi_arvalid = 1'b0;
      bus.s_axi_rready = 1'b1;
      if (read_taken != rise + 8)
        fail($sformatf("read offered at the control reset release taken at edge %0d, expected %0d",
                       read_taken, rise + 8));
      do control_sample_point(); while (!bus.s_axi_rvalid);
      control_drive_point();
      bus.s_axi_rready = 1'b0;

      check_registers();
      axi_read(address_of(11, 8 * 32 + 3), value, response);
      if (value != 32'h0000_4321) fail("table write answered before the control reset is lost");
      check_counters();
      expect_outcome(rise + 4, IGNORED, "strobe after a control reset");

      // a table write on its way to the core when the reset comes
      write_register(CTRL_ADDRESS, 32'd1);
      write_register(SOLVER_ADDRESS, 32'h0705);
      c = bus.cycle + 6;
      plan(c, random_sample(8, 3 * 32 + 2, 2500));
      to_cycle(c + 2);
      taken_before = scoreboard.last_write_take;
      fork
        axi_write(address_of(2, 8 * 32 + 2), table_data(2, 8 * 32 + 2, 4'hF), 4'hF, response, -1);
        begin
          wait (scoreboard.last_write_take != taken_before);
          control_reset(5);
        end
      join
      axi_read(address_of(2, 8 * 32 + 2), value, response);

      // a read left pending
      write_register(CTRL_ADDRESS, 32'd1);
      fork
        axi_read(RESIDUAL_LIMIT_ADDRESS, value, response, -1);
        begin
          wait_cycles(12);
          control_reset(6);
        end
      join
      check_registers();

      // enabled again: samples run with the reset configuration
      write_register(CTRL_ADDRESS, 32'd1);
      c = bus.cycle + 6;
      plan(c, random_sample(8, 2 * 32 + 29, 2500));
      plan(c + 64, random_sample(8, 3 * 32, 2500));
      check_counters();
      for (int t = 0; t < TABLES; t++)
        for (int r = 2; r <= 3; r++) axi_read(address_of(t, 8 * 32 + r), value, response);
    endtask

    // Register map, responses, byte strobes and both channels at once.
    task automatic registers();
      mp3c_tb_row row;
      logic [31:0] value;
      logic [1:0] response;
      logic [15:0] unmapped [10] = '{16'h001C, 16'h0028, 16'h002C, 16'h0040, 16'h0044, 16'h0100,
                                     16'h4000, 16'h7FFC, 16'hE000, 16'hFFFC};
      logic [15:0] read_only [8] = '{ID_ADDRESS, PARAMS_ADDRESS, SAMPLES_ADDRESS, DROPS_ADDRESS,
                                     RESIDUAL_ADDRESS, RESIDUAL_ADDRESS + 16'd4, RESIDUAL_ADDRESS + 16'd8,
                                     RESIDUAL_ADDRESS + 16'd12};
      logic [15:0] read_write [5] = '{CTRL_ADDRESS, FREEZE_ADDRESS, SOLVER_ADDRESS, FLUX_SCALE_ADDRESS,
                                      RESIDUAL_LIMIT_ADDRESS};

      // reset values
      check_registers();
      expect_read(PARAMS_ADDRESS, 32'(EDGE_SLOTS));
      for (int i = 0; i < 8; i++) expect_read(read_only[i], scoreboard.register_value(read_only[i], scoreboard.config_now));

      // unmapped addresses answer SLVERR and read 0
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
        if (response != SLVERR) fail($sformatf("write to %h answered %b", unmapped[i], response));
        axi_read(unmapped[i], value, response);
        if (response != SLVERR || value != 0)
          fail($sformatf("read of %h answered %b with %h", unmapped[i], response, value));
      end

      // read-only registers ignore writes
      foreach (read_only[i]) begin
        axi_write(read_only[i], 32'hFFFF_FFFF, 4'hF, response);
        if (response != OKAY) fail($sformatf("write to %h answered %b", read_only[i], response));
      end
      for (int i = 0; i < 8; i++) expect_read(read_only[i], scoreboard.register_value(read_only[i], scoreboard.config_now));

      // each byte lane alone, then every bit
      foreach (read_write[i]) begin
        write_register(read_write[i], 32'h0);
        for (int b = 0; b < 4; b++) begin
          axi_write(read_write[i], 32'hFFFF_FFFF, 4'(1 << b), response);
          expect_read(read_write[i], scoreboard.register_value(read_write[i], scoreboard.config_now));
          axi_write(read_write[i], 32'h0, 4'(1 << b), response);
          expect_read(read_write[i], scoreboard.register_value(read_write[i], scoreboard.config_now));
        end
        write_register(read_write[i], 32'hFFFF_FFFF);
        expect_read(read_write[i], scoreboard.register_value(read_write[i], scoreboard.config_now));
        write_register(read_write[i], 32'hA5C3_5A3C);
        expect_read(read_write[i], scoreboard.register_value(read_write[i], scoreboard.config_now));
      end

      // address bits 1:0 are ignored
      axi_write(FREEZE_ADDRESS + 16'd3, 32'd1234, 4'hF, response);
      expect_read(FREEZE_ADDRESS + 16'd2, 32'd1234);
      expect_read(ID_ADDRESS + 16'd1, ID_VALUE);

      // write and read offered together, with and without a held response
      axi_write_and_read(FREEZE_ADDRESS, 32'd4321, 4'hF, FREEZE_ADDRESS, value);
      if (value != 32'd4321) fail($sformatf("read after a write offered with it gives %0d", value));
      axi_write_and_read(SOLVER_ADDRESS, 32'h0A07, 4'hF, SOLVER_ADDRESS, value, 3);
      axi_write_and_read(address_of(5, 77), 32'hCAFE_F00D, 4'hF, address_of(5, 77), value, 2);
      if (value != 32'hCAFE_F00D) fail($sformatf("table read after a write offered with it gives %h", value));
      axi_write_and_read(16'h0028, 32'h1, 4'hF, 16'h0028, value);
      axi_read(address_of(5, 77), value, response, 3);

      // first and last word of every SRAM, with byte strobes
      for (int t = 0; t < TABLES; t++) begin
        axi_write(address_of(t, 0), 32'h1111_1111 * (t + 1), 4'hF, response);
        axi_write(address_of(t, 511), ~(32'h0101_0101 * (t + 3)), 4'hF, response);
        axi_write(address_of(t, 511), 32'h00AB_0000, 4'b0100, response);
      end
      for (int t = 0; t < TABLES; t++) begin
        axi_read(address_of(t, 0) + 16'd3, value, response);
        axi_read(address_of(t, 511), value, response);
      end

      // back-to-back accesses to different SRAMs, each read straight after a write to
      // another one, of a word written above
      for (int i = 0; i < 2 * TABLES; i++) begin
        int other;
        other = (i * 5 + 7) % TABLES;
        if (other == i % TABLES) other = (other + 1) % TABLES;
        axi_write(address_of(i % TABLES, 200 + i), 32'h9E37_79B9 * (i + 1), 4'hF, response);
        axi_read(address_of(other, (i % 2 == 0) ? 0 : 511), value, response, i % 3);
      end

      // one sample through the edited configuration
      write_register(FREEZE_ADDRESS, 32'd950);
      write_register(SOLVER_ADDRESS, 32'h0704);
      write_register(FLUX_SCALE_ADDRESS, 32'd200);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'd1800);
      row = new();
      row.three_level(11, SHARED, 10, 31, source);
      load_row(10, 31, row);
      write_register(CTRL_ADDRESS, 32'hFFFF_FFFE);
      write_register(CTRL_ADDRESS, 32'h0000_0001);
      plan(bus.cycle + 4, random_sample(10, 31 * 32 + 12, 2500));
      check_counters();
    endtask

    // Seeded traffic mixing samples at random spacings, table and register traffic,
    // responses held back, and one reset of either domain.
    task automatic random_traffic();
      mp3c_tb_row row;
      int pulse_of [3];
      int row_of [3];
      int count;
      int reset_at;
      bit control_kind;
      bit strobes_done;
      logic [31:0] value;
      logic [1:0] response;

      scoreboard.idle_noise = 1'b1;
      row = new();
      for (int p = 0; p < 3; p++) begin
        int kind;
        int n;
        bit negative;
        pulse_of[p] = (p == 0) ? source.below(5) : (p == 1) ? 5 + source.below(5) : 10 + source.below(6);
        kind = source.below(3);
        n = pulse_of[p] + 1;
        if (kind == PER_PHASE && n > 5) kind = SHARED;
        if (kind == MIXED && n < 2) kind = SHARED;
        // falling first on alternate pulse numbers
        negative = ((p + scoreboard.seed) % 2 == 1);
        row_of[p] = source.below(32);
        for (int r = row_of[p]; r <= row_of[p] + 1 && r <= 31; r++) begin
          row.three_level(n, kind, pulse_of[p], r, source, negative);
          row.amplitude_high = 15'(source.word());
          row.phase_high = 16'(source.word());
          load_row(pulse_of[p], r, row);
        end
      end
      write_register(FREEZE_ADDRESS, 32'(source.range(500, 1500)));
      write_register(SOLVER_ADDRESS, {19'b0, 5'(source.range(3, 12)), 3'b0, 5'(source.range(1, 6))});
      write_register(FLUX_SCALE_ADDRESS, 32'(source.range(200, 320)));
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'(source.range(500, 5000)));
      write_register(CTRL_ADDRESS, 32'd1);

      count = 80;
      control_kind = (scoreboard.seed % 2 == 1);
      reset_at = bus.cycle + 600 + source.below(2400);
      strobes_done = 1'b0;

      fork
        // strobes
        begin
          int next;
          int p;
          next = bus.cycle + 10;
          for (int i = 0; i < count; i++) begin
            int gap;
            int roll;
            roll = source.below(100);
            gap = (roll < 12) ? source.range(1, 33) : (roll < 22) ? 34 : (roll < 27) ? source.range(100, 200)
                  : source.range(35, 90);
            next = next + gap;
            if (control_kind && next >= reset_at - 20 && next <= reset_at + 60) next = reset_at + 61;
            while (bus.cycle >= next - 1) @(negedge bus.clk);
            p = source.below(3);
            if (source.chance(35)) plan(next, wide_sample(pulse_of[p], row_of[p] * 32 + source.below(32)));
            else plan(next, random_sample(pulse_of[p], row_of[p] * 32 + source.below(32), source.range(500, 4000)));
          end
          strobes_done = 1'b1;
        end

        // control traffic
        begin
          while (!strobes_done || scoreboard.strobe_plan.num() > 0) begin
            int roll;
            int p;
            int word;
            int table_index;
            logic [3:0] strobe;
            roll = source.below(100);
            p = source.below(3);
            word = pulse_of[p] * 32 + row_of[p] + ((row_of[p] < 31) ? source.below(2) : 0);
            table_index = source.below(TABLES);
            strobe = 4'(source.below(16));
            if (roll < 30) begin
              axi_write(address_of(table_index, word), table_data(table_index, word, strobe), strobe, response,
                        source.below(3));
            end else if (roll < 45) begin
              axi_read(address_of(table_index, word), value, response, source.below(3));
            end else if (roll < 50) begin
              case (source.below(4))
                0: write_register(FREEZE_ADDRESS, source.chance(50) ? 32'(source.below(65536)) : 32'hFFFF);
                1: write_register(SOLVER_ADDRESS, source.word() & 32'h1F1F);
                2: write_register(FLUX_SCALE_ADDRESS, 32'(source.below(65536)));
                default: write_register(RESIDUAL_LIMIT_ADDRESS, source.word() & 32'hFF_FFFF);
              endcase
            end else if (roll < 60) begin
              case (source.below(4))
                0: write_register(FREEZE_ADDRESS, 32'(source.range(0, 2000)));
                1: write_register(SOLVER_ADDRESS, {19'b0, 5'(source.range(2, 12)), 3'b0, 5'(source.range(1, 7))});
                2: write_register(FLUX_SCALE_ADDRESS, 32'(source.range(180, 330)));
                default: write_register(RESIDUAL_LIMIT_ADDRESS, 32'(source.range(300, 6000)));
              endcase
            end else if (roll < 65) begin
              write_register(CTRL_ADDRESS, 32'(source.chance(70)));
            end else if (roll < 80) begin
              axi_read(16'(4 * source.below(7)), value, response, source.below(3));
            end else if (roll < 88) begin
              axi_write_and_read(address_of(table_index, word), table_data(table_index, word, 4'hF), 4'hF,
                                 address_of(table_index, word), value, source.below(2));
            end else begin
              wait_cycles(source.range(1, 30));
            end
            if (bus.ctl_rst_n == 1'b0) begin
              wait (bus.ctl_rst_n == 1'b1);
              wait_cycles(4);
              write_register(CTRL_ADDRESS, 32'd1);
            end else if (source.chance(15)) begin
              write_register(CTRL_ADDRESS, 32'd1);
            end
          end
        end

        // one reset
        begin
          to_cycle(reset_at);
          if (control_kind) control_reset(source.range(2, 10));
          else core_reset(source.range(3, 20));
        end
      join
      scoreboard.idle_noise = 1'b0;
      wait_quiet();
      write_register(CTRL_ADDRESS, 32'd1);
      plan(bus.cycle + 4, random_sample(pulse_of[0], row_of[0] * 32 + 1, 2000));
      check_counters();
      check_registers();
    endtask

    // Row S1 of the design review: edges that the solver sends past the next sample,
    // followed through a PWM timer. The directed cases come first, then a long run
    // and two sets of dense edges, and last the corners that the timer cannot follow.
    task automatic carry();
      scoreboard.timer = new();
      carry_cases();
      long_run(6, 50);
      carry_across_turn();
      carry_both_taken();
      carry_two_lists_taken();
      scoreboard.finish_timer();
      if (scoreboard.timer.lists_behind == 0)
        fail("no list started before its first edge, so no edge was carried past a sample");
      if (scoreboard.timer.lists_at_limit == 0)
        fail("no list started at j0 + T_x");
      if (scoreboard.timer.lists_partly_cut == 0)
        fail("no list held cut slots beside slots that are not cut");
      scoreboard.timer = null;
      carry_corners(16);
    endtask

    // The carry run's passes with the angle past the last edge of its quarter, taken on to
    // six samples with the angle 8 units further each time. With the rows' freeze windows
    // above the sample period the timer takes the first two lists whole, the third starts
    // at j0 + T_x with every slot cut, and the fourth and fifth find d = -T_x and must carry
    // over. The control part runs the same passes at F = 820. +wide_freeze=control or
    // =wide runs one part alone.
    task automatic wide_freeze();
      int pulse_of [2] = '{0, 11};
      int pass;
      string part;
      part = "both";
      void'($value$plusargs("wide_freeze=%s", part));
      if (part != "both" && part != "control" && part != "wide") begin
        fail({"unknown part of the wide freeze run ", part});
        return;
      end
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'hFF_FFFF);
      write_register(CTRL_ADDRESS, 32'd1);
      pass = 0;
      if (part != "wide") wide_freeze_part("control", 820, pulse_of, pass);
      if (part != "control") wide_freeze_part("wide", -1, pulse_of, pass);
    endtask

    task automatic wide_freeze_part(string part, int freeze, int pulse_of [2], inout int pass);
      mp3c_tb_timer timer;
      string outcome;
      timer = new();
      scoreboard.timer = timer;
      write_register(FLUX_SCALE_ADDRESS, 32'd256);
      write_register(SOLVER_ADDRESS, 32'h0803);
      for (int x = 0; x < 3; x++) past_quarter_passes(x, pulse_of, pass, 6, freeze, 1'b0);
      write_register(SOLVER_ADDRESS, 32'h0804);
      check_counters();
      scoreboard.finish_timer();
      scoreboard.timer = null;

      // The run ends with $error as well, so that the simulator's exit tells of it.
      outcome = $sformatf("%0d lists without carry-over because d lies outside -(T_x + n) to c + 2n + n_x, %s",
                          timer.lists_wrapped,
                          $sformatf("%0d edges switched twice, %0d dropped, %0d timer problems", timer.twice_at_wraps,
                                    timer.lost_at_wraps, timer.problem_count));
      $display("wide freeze, %s part: %s; %0d lists at j0 + T_x, %0d carried over from such a list", part, outcome,
               timer.lists_at_limit, timer.lists_from_limit);
      if (timer.lists_wrapped + timer.twice_at_wraps + timer.lost_at_wraps + timer.problem_count > 0) begin
        fail({"wide freeze, ", part, " part: ", outcome});
        $error("wide freeze, %s part: %s", part, outcome);
      end
      if (freeze < 0 && timer.lists_from_limit == 0) begin
        fail({"wide freeze, ", part, " part: no sample found d = -T_x"});
        $error("wide freeze, %s part: no sample found d = -T_x", part);
      end
    endtask

    // The cases of the specification's example, at the normal spacing and F = 820, in
    // lane 0 on phase a alone. Each pair has a row and pulse number of its own, with
    // a rising edge at angle 4000 and a falling one 60 or 30 units after it, and no
    // flux reference, so that the estimates give the error directly. Sample k runs
    // with an error that the model finds to put the rising edge where the case wants
    // it, and sample k+1 with shifts of 31 and a large error, which holds the edges
    // where they start. Each case checks the timer's view of that edge.
    task automatic carry_cases();
      mp3c_tb_row row;
      int pulse_of [3] = '{11, 12, 13};
      int speed_of [3] = '{65176, 65176, 16777};
      int ahead_of [3] = '{7, 7, 3};
      int moved_of [3] = '{8, 8, 2};
      int width_of [3] = '{60, 60, 30};
      int nominal_of [3] = '{900, 900, 1500};
      int sent_of [3] = '{2500, 1700, 2000};
      int step_of [3] = '{2, 3, 2};

      row = new();
      for (int i = 0; i < 3; i++) begin
        row.clear();
        row.set_entry(0, 4000, 0, 1'b0, 1);
        row.set_entry(1, 4000 + width_of[i], 0, 1'b0, -1);
        load_row(pulse_of[i], 31, row);
      end
      write_register(FREEZE_ADDRESS, 32'd820);
      write_register(FLUX_SCALE_ADDRESS, 32'd256);
      write_register(RESIDUAL_LIMIT_ADDRESS, 32'hFF_FFFF);
      write_register(CTRL_ADDRESS, 32'd1);

      for (int i = 0; i < 3; i++)
        carry_case(carry_case_name(i), pulse_of[i], speed_of[i], 4000 - ahead_of[i], moved_of[i], nominal_of[i],
                   sent_of[i], step_of[i]);
      write_register(SOLVER_ADDRESS, 32'h0804);
      check_counters();
    endtask

    static function string carry_case_name(int i);
      case (i)
        0: return "S1 delayed past the window";
        1: return "S1 delayed into the window";
        default: return "S1 sent later";
      endcase
    endfunction

    task automatic carry_case(string name, int pulse_index, int speed, int theta, int moved, int nominal, int sent,
                              int step_shift);
      int alpha_error [4];
      int beta_error [4];
      int c;
      int error;
      int found;
      int segment;
      longint start;
      longint due;
      logic [32:0] word;
      int position;
      mp3c_model probe;
      mp3c_tb_sample first;
      mp3c_tb_sample second;
      mp3c_tb_timer_list list [2];
      logic [189:0] data;

      foreach (alpha_error[s]) begin
        alpha_error[s] = 0;
        beta_error[s] = 0;
      end
      write_register(SOLVER_ADDRESS, {19'b0, 5'd8, 3'b0, 5'(step_shift)});

      // the error that sends the edge at the wanted instant
      c = bus.cycle + 40;
      found = -1;
      for (error = 0; error <= 6000 && found < 0; error++) begin
        alpha_error[0] = error;
        data = sample_data(pulse_index, 31 * 32, speed, theta, alpha_error, beta_error);
        probe = probe_for(c);
        probe.run_sample(data, 16'd820, 5'(step_shift), 5'd8, 16'd256, 24'hFF_FFFF,
                         longint'(c - scoreboard.last_accepted));
        if (probe.nominal[0][0] != longint'(nominal)) begin
          fail($sformatf("case %s: the edge's nominal instant is %0d, not %0d", name, probe.nominal[0][0], nominal));
          return;
        end
        if (probe.position[0][ITERATIONS][0] == 24'(sent)) found = error;
      end
      if (found < 0) begin
        fail($sformatf("case %s: no error up to 6000 sends the edge at %0d", name, sent));
        return;
      end
      alpha_error[0] = found;

      scoreboard.case_name[c] = {name, " k"};
      scoreboard.case_target[c] = -1;
      plan(c, sample_data(pulse_index, 31 * 32, speed, theta, alpha_error, beta_error));
      alpha_error[0] = 20000;
      scoreboard.case_name[c + 64] = {name, " k+1"};
      scoreboard.case_target[c + 64] = -1;
      plan(c + 64, sample_data(pulse_index, 31 * 32, speed, theta + moved, alpha_error, beta_error));

      // the holding shifts take effect between the two strobes
      to_cycle(c + 2);
      write_register(SOLVER_ADDRESS, 32'h1F1F);
      if (scoreboard.last_write_take > c + 64) fail({"case ", name, ": solver shifts written too late"});
      to_cycle(c + 64 + (sent + 1023) / 16 + 8);
      wait_quiet();

      if (!scoreboard.case_sample.exists({name, " k"}) || !scoreboard.case_sample.exists({name, " k+1"})) begin
        fail({"case ", name, ": a sample of the pair did not complete"});
        return;
      end
      first = scoreboard.case_sample[{name, " k"}];
      second = scoreboard.case_sample[{name, " k+1"}];
      scoreboard.timer.advance(16 * longint'(bus.cycle));
      list[0] = scoreboard.timer.lists[first.number];
      list[1] = scoreboard.timer.lists[second.number];
      start = list[0].start[0][0];
      segment = list[0].segment[0][0];

      // sample k: a fresh list whose first slot is the edge, sent at the wanted instant
      word = mp3c_tb_scoreboard::seen_slot(first, 0, 0, position);
      if (start != list[0].first_edge[0][0] || list[0].carried_over[0][0])
        fail($sformatf("case %s: sample k's list starts at edge %0d, not at its first edge %0d", name, start,
                       list[0].first_edge[0][0]));
      if (word[32:9] != 24'(sent) || word[6:5] != 2'b01)
        fail($sformatf("case %s: sample k sends the edge as %s", name, mp3c_tb_scoreboard::describe(word)));

      // sample k+1: the edge is carried at its old instant less 1024, or frozen
      word = mp3c_tb_scoreboard::seen_slot(second, 0, 0, position);
      if (sent - 1024 >= 820) begin
        if (list[1].start[0][0] != start || list[1].segment[0][0] != segment)
          fail($sformatf("case %s: sample k+1's list starts at edge %0d, not at the carried edge %0d", name,
                         list[1].start[0][0], start));
        if (word[32:9] != 24'(sent - 1024) || word[6:5] != 2'b01)
          fail($sformatf("case %s: sample k+1 sends slot 0 as %s, not the carried edge at %0d", name,
                         mp3c_tb_scoreboard::describe(word), sent - 1024));
      end else begin
        if (list[1].start[0][0] != start + 1 || list[1].segment[0][0] != segment)
          fail($sformatf("case %s: sample k+1's list starts at edge %0d, not after the frozen edge %0d", name,
                         list[1].start[0][0], start));
        if (word[6:5] != 2'b00 || word[32:9] == 24'(sent - 1024))
          fail($sformatf("case %s: sample k+1 sends slot 0 as %s, where the frozen edge must not be", name,
                         mp3c_tb_scoreboard::describe(word)));
      end

      // the edge switches once, at the instant that sample k sent
      found = scoreboard.timer.switches_of(0, 0, segment, start, due);
      if (found != 1 || due != list[0].instant_zero + sent)
        fail($sformatf("case %s: edge %0d %s, not once at %0d", name, start,
                       (found == 0) ? "never switches" :
                       (found == 1) ? $sformatf("switches at %0d", due - list[0].instant_zero) :
                       $sformatf("switches %0d times, the last at %0d", found, due - list[0].instant_zero), sent));
      else
        $display("case %s: nominal %0d, sent at %0d, next list's slot 0 %s with nominal %0d, switched once at %0d",
                 name, nominal, sent, mp3c_tb_scoreboard::describe(word), second.nominal[0][0],
                 due - list[0].instant_zero);
    endtask

    // Samples every 64 cycles in segments of one pulse number, modulation index and
    // speed, the phase angle moving with the speed. Each lane keeps a flux error of
    // its own through a segment, with some noise, large enough at small step shifts
    // to push edges past the next sample. Every segment starts on a new pulse number,
    // where no list carries over. Every other segment starts just before the turn of
    // one lane and phase, so that its edge numbers pass from turn -1 to turn 0.
    task automatic long_run(int segments, int count);
      mp3c_tb_row row;
      int pulse_of [6] = '{15, 9, 5, 3, 12, 1};
      int kind_of [6] = '{SHARED, MIXED, MIXED, PER_PHASE, SHARED, SHARED};
      int PHASE_START [3] = '{0, 21845, 43691};
      int speed_of [6] = '{65000, 52000, 40000, 30000, 60000, 16777};
      int alpha_error [4];
      int beta_error [4];
      int modulation;
      int size;
      int start;
      int lane_alpha [4];
      int lane_beta [4];
      real theta;

      row = new();
      for (int g = 0; g < segments; g++) begin
        modulation = source.below(31 * 32);
        for (int r = modulation / 32; r <= modulation / 32 + 1; r++) begin
          row.three_level(pulse_of[g] + 1, kind_of[g], pulse_of[g], r, source, (g % 2) == 1);
          load_row(pulse_of[g], r, row);
        end
        // The window stays above the 816 units from instant 0 to a whole list, or an
        // edge of the old list could come due while the new list is on its way.
        write_register(FREEZE_ADDRESS, 32'(source.range(820, 1300)));
        write_register(SOLVER_ADDRESS, {19'b0, 5'(source.range(5, 9)), 3'b0, 5'(source.range(1, 3))});
        size = source.range(3000, 9000);
        for (int s = 0; s < 4; s++) begin
          lane_alpha[s] = source.range(-size, size);
          lane_beta[s] = source.range(-size, size);
        end
        if (g % 2 == 0)
          theta = real'((LANE_OFFSET[g % 4] + PHASE_START[g % 3] + 65536 - source.range(50, 150)) % 65536);
        else
          theta = real'(source.below(65536));
        start = bus.cycle + 20;
        for (int i = 0; i < count; i++) begin
          for (int s = 0; s < 4; s++) begin
            alpha_error[s] = lane_alpha[s] + source.range(-size / 8, size / 8);
            beta_error[s] = lane_beta[s] + source.range(-size / 8, size / 8);
          end
          plan(start + 64 * i, sample_data(pulse_of[g], modulation, speed_of[g], $rtoi(theta) % 65536, alpha_error,
                                           beta_error));
          theta = theta + real'(speed_of[g]) / 8192.0;
        end
        wait_quiet();
      end
      check_counters();
    endtask

    // Carry-over where the timer model does not follow, with the words compared
    // with the model alone: freeze windows of 0 and below the 816 units to a whole
    // list, spacings of 34 to 51 cycles, speeds of 128 to 255 with three edges of
    // each phase in turn less than 400 units ahead, and phase angles that jump
    // forward between samples at penalty and step shifts of 0 to 2. Each kind runs
    // on a pulse number other than the one before.
    task automatic carry_corners(int count);
      mp3c_tb_row row;
      int pulse_of [2] = '{14, 10};
      int phase_start [3] = '{0, 21845, 43691};
      int alpha_error [4];
      int beta_error [4];
      int modulation [2];
      int next;
      int speed;
      int spacing;
      int pulse;
      real theta;
      real step;

      row = new();
      for (int k = 0; k < 8; k++) row.set_entry(k, 3000 + 150 * k, 0, 1'b1, (k % 2 == 0) ? 1 : -1);
      load_row(6, 31, row);
      for (int p = 0; p < 2; p++) begin
        modulation[p] = 32 * source.below(31);
        for (int r = modulation[p] / 32; r <= modulation[p] / 32 + 1; r++) begin
          row.three_level(pulse_of[p] + 1, (p == 0) ? SHARED : MIXED, pulse_of[p], r, source, p == 1);
          load_row(pulse_of[p], r, row);
        end
      end

      for (int kind = 0; kind < 5; kind++) begin
        pulse = pulse_of[kind % 2];
        speed = 50000;
        spacing = 64;
        theta = real'(source.below(65536));
        write_register(FREEZE_ADDRESS, 32'd820);
        write_register(SOLVER_ADDRESS, {19'b0, 5'(source.range(4, 8)), 3'b0, 5'(source.range(1, 2))});
        case (kind)
          0: write_register(FREEZE_ADDRESS, 32'd0);
          1: write_register(FREEZE_ADDRESS, 32'(source.range(1, 700)));
          2: speed = 60000;
          3: speed = source.range(128, 255);
          default: begin
            speed = 30000;
            write_register(SOLVER_ADDRESS, {19'b0, 5'(source.range(0, 2)), 3'b0, 5'(source.range(0, 1))});
          end
        endcase
        next = bus.cycle + 20;
        for (int i = 0; i < count; i++) begin
          // at speeds under 256 only edges a few hundred units ahead have an instant
          if (kind == 3 && i % 8 == 0)
            theta = real'((3000 + phase_start[i / 8 % 3] - source.range(20, 60) + 65536) % 65536);
          for (int s = 0; s < 4; s++) begin
            alpha_error[s] = source.range(-9000, 9000);
            beta_error[s] = source.range(-9000, 9000);
          end
          if (kind == 3)
            plan(next, sample_data(6, 31 * 32, speed, $rtoi(theta) % 65536, alpha_error, beta_error));
          else
            plan(next, sample_data(pulse, modulation[kind % 2], speed, $rtoi(theta) % 65536, alpha_error, beta_error));
          if (kind == 2) spacing = source.range(34, 51);
          step = real'(speed) * real'(spacing) / 524288.0;
          if (kind == 4) step = step + real'(source.below(400));
          theta = theta + step;
          next = next + spacing;
        end
        wait_quiet();
      end

      carry_from_overflow(modulation[0]);
      check_counters();
    endtask

    // The phase angle passing the end of its turn. The row's first entries lie 12,
    // 40 and 70 units into the quarter wave, so three edges sit just before the end
    // of the turn and one just after it. With a large error of the phase, which
    // delays its rising edges (e_a from alpha, e_b from beta and e_c from a negative
    // beta), lists start in turn -1. With a small one, the timer takes both slots of
    // a list there, and the bound edge lies in turn 1. The same row stands at two
    // pulse numbers, which take turns, so that no list carries over the jump of the
    // phase angle from one phase to the next.
    task automatic carry_across_turn();
      mp3c_tb_row row;
      int alpha_error [4];
      int beta_error [4];
      int phase_start [3] = '{0, 21845, 43691};
      int angle_of [6] = '{12, 40, 70, 2000, 4000, 6000};
      int size;
      int next;

      row = new();
      for (int k = 0; k < 6; k++) row.set_entry(k, angle_of[k], 0, 1'b1, (k % 2 == 0) ? 1 : -1);
      load_row(7, 31, row);
      load_row(2, 31, row);
      write_register(FREEZE_ADDRESS, 32'd820);
      write_register(SOLVER_ADDRESS, 32'h0801);
      for (int variant = 0; variant < 2; variant++)
        for (int x = 0; x < 3; x++) begin
          size = (variant == 0) ? 4000 : 200;
          for (int s = 0; s < 4; s++) begin
            alpha_error[s] = (x == 0) ? size : 0;
            beta_error[s] = (x == 0) ? 0 : (x == 1) ? size : -size;
          end
          next = bus.cycle + 20;
          for (int i = 0; i < 16; i++) begin
            plan(next, sample_data(((3 * variant + x) % 2 == 0) ? 7 : 2, 31 * 32, 65000, (phase_start[x] + 65536 - 90 + 8 * i) % 65536,
                                   alpha_error, beta_error));
            next = next + 64;
          end
          wait_quiet();
        end
    endtask

    // Pairs of samples in which the first, at a speed of 60, finds the phase's next
    // edge 130 units ahead, past the instant range, so its slots are empty, and the
    // second, at 60,000, finds the angle 5 units past that edge. The second list
    // starts at the edge, whose nominal is negative and which no slot carries, so it
    // starts at 0: frozen there when F is above 0, and movable at F = 0.
    task automatic carry_from_overflow(int modulation);
      int alpha_error [4];
      int beta_error [4];
      int phase_start [3] = '{0, 21845, 43691};
      int first_entry;
      int theta;
      int c;

      first_entry = int'(scoreboard.model.read_word(0, 14 * 32 + modulation / 32) & 32'hFFFF);
      for (int p = 0; p < 6; p++) begin
        write_register(FREEZE_ADDRESS, (p < 3) ? 32'd0 : 32'd820);
        for (int s = 0; s < 4; s++) begin
          alpha_error[s] = source.range(-9000, 9000);
          beta_error[s] = source.range(-9000, 9000);
        end
        theta = (first_entry + phase_start[p % 3] - 130 + 65536) % 65536;
        c = bus.cycle + 20;
        plan(c, sample_data(14, modulation, 60, theta, alpha_error, beta_error));
        plan(c + 64, sample_data(14, modulation, 60000, (theta + 135) % 65536, alpha_error, beta_error));
        wait_quiet();
      end
    endtask

    // Clusters of four edges 6 units apart, one cluster for each lane at the same
    // distance from its phase angle, so that the timer takes both slots of a list
    // (c = 2) and the new list starts two edges on, at every level. Each phase meets
    // the clusters in the first quarter, with levels 1 and 0, and in the third, with
    // -1 and 0, at small errors that leave the edges near their nominal instants,
    // three times with the phase angle 2 units further on each time, on two pulse
    // numbers in turn as in the turn case.
    task automatic carry_both_taken();
      mp3c_tb_row row;
      int alpha_error [4];
      int beta_error [4];
      int phase_start [3] = '{0, 21845, 43691};
      int next;

      row = new();
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 4; k++)
          row.set_entry(4 * (3 - s) + k, 9000 - LANE_OFFSET[s] + 6 * k, 0, 1'b1, (k % 2 == 0) ? 1 : -1);
      load_row(8, 31, row);
      load_row(4, 31, row);
      write_register(FREEZE_ADDRESS, 32'd820);
      write_register(SOLVER_ADDRESS, 32'h0804);
      for (int quarter = 0; quarter < 2; quarter++)
        for (int x = 0; x < 3; x++)
          for (int shift = 0; shift < 6; shift += 2) begin
            next = bus.cycle + 20;
            for (int i = 0; i < 6; i++) begin
              for (int s = 0; s < 4; s++) begin
                alpha_error[s] = source.range(-200, 200);
                beta_error[s] = source.range(-200, 200);
              end
              plan(next, sample_data(((9 * quarter + 3 * x + shift / 2) % 2 == 0) ? 8 : 4, 31 * 32, 65000,
                                     (9000 + 32768 * quarter + phase_start[x] - 14 + shift + 8 * i) % 65536,
                                     alpha_error, beta_error));
              next = next + 64;
            end
            wait_quiet();
          end
    endtask

    // the case of lists that start at the lead limit: the solver's pulls, their error, and how
    // far a first iteration moves a slot at that error
    localparam int HOLD = 0;
    localparam int EARLIER = 1;
    localparam int LATER = 2;
    localparam int PULL = 20000;
    localparam int FIRST_STEP_REACH = 6000;
    localparam int QUARTER_ANGLE = 16384;

    // strobe spacing of the pulled lists, and their error
    localparam int PULLED_SPACING = 256;
    localparam int PULLED_ERROR = 12000000;

    // Lists that start at the lead limit j0 + T_x, and lists that start T_x - 1 edges on
    // with their other slots cut. Only phase x has entries, among them a group of 2n_x edges
    // one unit apart some 17 to 37 units ahead of the phase angle, so T_x = 2n_x. At a speed
    // of 65,535 a unit is 128 instant units and the angle moves 8 units a sample, and F lies
    // just above the nominal instant of the group's n_x-th edge. So the timer takes the first
    // list whole while the angle passes none of its edges, the second list starts n_x on
    // (c = n_x, d = 0) and is taken whole in its turn, and the third starts 2n_x on
    // (c = n_x, d = -n_x) with every slot cut. The rows put the group at the start of the
    // phase's quarter, after four entries that the angle has passed, and, with the angle
    // past the last edge of its quarter, at the start of the next quarter with 0 to 2
    // entries before it, so that the edges after the group and the bounds lie up to a
    // quarter further on. The error of phase x leaves the fifth list's slot at its nominal
    // instant or drives it towards F or the bound. Passes take two pulse numbers in turn.
    task automatic carry_two_lists_taken();
      int angle_of [$];
      int pulse_of [2] = '{0, 11};
      int slots;
      int pass;
      int group;

      write_register(FLUX_SCALE_ADDRESS, 32'd256);
      write_register(SOLVER_ADDRESS, 32'h0803);
      pass = 0;
      for (int x = 0; x < 3; x++) begin
        slots = mp3c_tb_timer::slot_count(x);

        // group at the start of its quarter, then after four passed entries
        for (int passed = 0; passed <= 4; passed += 4) begin
          group = 6000;
          angle_of.delete();
          for (int k = 0; k < passed; k++) angle_of.push_back(group - 400 + 50 * k);
          for (int k = 0; k < 2 * slots; k++) angle_of.push_back(group + k);
          for (int k = 0; k <= slots; k++) angle_of.push_back(group + 20 + slots + 8 * k);
          if (angle_of.size() > ENTRIES) begin
            fail($sformatf("two lists taken: phase %0d needs %0d entries", x, angle_of.size()));
            continue;
          end
          two_lists_row(x, angle_of, 128 * (16 + slots) + 64, pulse_of);
          for (int quarter = 0; quarter < ((passed == 0) ? 2 : 1); quarter++)
            for (int variant = HOLD; variant <= LATER; variant++) begin
              if ((quarter > 0 && variant != LATER) || (passed > 0 && variant == EARLIER)) continue;
              two_lists_taken(x, angle_of, group - 17 + 2 * QUARTER_ANGLE * quarter, variant, pulse_of[pass % 2], 6,
                              1'b1, 1'b1);
              pass++;
            end
        end

        past_quarter_passes(x, pulse_of, pass, 6, -1, 1'b1);
      end
      // one entry, lists pulled to F by the solver
      for (int x = 0; x < 3; x++)
        for (int quarter = 0; quarter < 2; quarter++)
          if (mp3c_tb_timer::slot_count(x) == 2) begin
            two_lists_pulled(x, quarter, pulse_of, pulse_of[pass % 2]);
            pass++;
          end
      // two entries, the bound a half turn on
      for (int x = 0; x < 3; x++)
        for (int quarter = 0; quarter < 2; quarter++)
          if (mp3c_tb_timer::slot_count(x) == 2) begin
            two_entries_taken(x, quarter, pulse_of, pulse_of[pass % 2]);
            pass++;
          end
      write_register(FLUX_SCALE_ADDRESS, 32'd256);
      write_register(SOLVER_ADDRESS, 32'h0804);
      check_counters();
    endtask

    // Phase x with the angle past the last edge of its quarter and the group at the start
    // of the next one, behind 0 to 2 entries. A freeze window of -1 keeps the rows' own,
    // and any other value replaces it and leaves the passes unchecked but for the timer
    // and the words. The fifth list's slot, the edge after the group, is driven to the
    // bound where that edge opens the next quarter, and to F where an entry comes first.
    task automatic past_quarter_passes(int x, int pulse_of [2], inout int pass, input int samples, int freeze,
                                       bit reach);
      int angle_of [$];
      int slots;
      slots = mp3c_tb_timer::slot_count(x);
      for (int leading = 0; leading <= 2; leading++) begin
        angle_of.delete();
        if (leading == 2) angle_of.push_back(10);
        if (leading >= 1) angle_of.push_back(QUARTER_ANGLE - 60);
        for (int k = 2 * slots - 1; k >= 0; k--) angle_of.push_back(QUARTER_ANGLE - 17 - k);
        if (angle_of.size() > ENTRIES) begin
          fail($sformatf("two lists taken: phase %0d needs %0d entries", x, angle_of.size()));
          continue;
        end
        two_lists_row(x, angle_of, 128 * (33 + slots) + 64, pulse_of);
        if (freeze >= 0) write_register(FREEZE_ADDRESS, 32'(freeze));
        for (int quarter = 0; quarter < 2; quarter++)
          for (int variant = HOLD; variant <= LATER; variant++) begin
            if (variant == HOLD && (x > 0 || quarter > 0)) continue;
            if ((variant == EARLIER && leading == 0) || (variant == LATER && leading > 0)) continue;
            two_lists_taken(x, angle_of, QUARTER_ANGLE - 17 + 2 * QUARTER_ANGLE * quarter, variant,
                            pulse_of[pass % 2], samples, freeze < 0, reach);
            pass++;
          end
      end
    endtask

    // phase x's entries, steps alternating from +1, at both pulse numbers, and F
    task automatic two_lists_row(int x, int angle_of [$], int freeze, int pulse_of [2]);
      mp3c_tb_row row;
      row = new();
      foreach (angle_of[k]) row.set_entry(k, angle_of[k], x, 1'b0, (k % 2 == 0) ? 1 : -1);
      load_row(pulse_of[0], 31, row);
      load_row(pulse_of[1], 31, row);
      write_register(FREEZE_ADDRESS, 32'(freeze));
    endtask

    // Angle and step of edge j of such a phase, as the table of the Edge selection
    // section gives them.
    static function void pattern_edge(int angle_of [$], longint j, output longint angle, output int step);
      longint n;
      longint quarter_count;
      int r;
      int mirrored;
      n = longint'(angle_of.size());
      quarter_count = mp3c_tb_timer::floor_div(j, n);
      r = int'(j - n * quarter_count);
      mirrored = int'(n) - 1 - r;
      case (mp3c_tb_timer::floor_mod(quarter_count, 4))
        0: begin
          angle = longint'(angle_of[r]);
          step = (r % 2 == 0) ? 1 : -1;
        end
        1: begin
          angle = 2 * QUARTER_ANGLE - longint'(angle_of[mirrored]);
          step = (mirrored % 2 == 0) ? -1 : 1;
        end
        2: begin
          angle = 2 * QUARTER_ANGLE + longint'(angle_of[r]);
          step = (r % 2 == 0) ? -1 : 1;
        end
        default: begin
          angle = 4 * QUARTER_ANGLE - longint'(angle_of[mirrored]);
          step = (mirrored % 2 == 0) ? 1 : -1;
        end
      endcase
      angle += 4 * QUARTER_ANGLE * mp3c_tb_timer::floor_div(quarter_count, 4);
    endfunction

    // first edge j0 of such a phase at phase angle alpha, within turn 0
    static function longint pattern_first_edge(int angle_of [$], longint alpha);
      longint angle;
      int step;
      pattern_first_edge = 0;
      for (int j = 0; j < 4 * angle_of.size(); j++) begin
        pattern_edge(angle_of, j, angle, step);
        if (angle <= alpha) pattern_first_edge++;
      end
    endfunction

    // Nominal instant of an edge delta units ahead at speed 65,535, with the reciprocal
    // of the Speed reciprocal section: R = 32,767 and lz = 0 there.
    static function longint full_speed_instant(longint delta);
      longint m;
      longint divisor;
      longint estimate;
      longint product;
      longint reciprocal;
      m = 65535;
      divisor = 32768 + 512 * ((m >> 9) & 63) + 256;
      estimate = ((64'd1 << 32) + divisor) / (2 * divisor);
      product = (m * estimate) & 64'hFFFF_FFFF;
      reciprocal = (estimate * (((64'd1 << 32) - product) >> 15)) >> 16;
      return mp3c_tb_timer::floor_div(delta * reciprocal, 256);
    endfunction

    // nominal instant of edge j of such a phase from phase angle alpha
    static function longint pattern_instant(int angle_of [$], longint j, longint alpha);
      longint angle;
      int step;
      pattern_edge(angle_of, j, angle, step);
      return full_speed_instant(angle - alpha);
    endfunction

    // One pass of the case above, lane 0 phase x from phase angle alpha: samples 64 cycles
    // apart, the first three with the angle 8 units further on each time. The first two
    // lists take the group and the third starts at j0 + T_x with every slot cut. With reach
    // set, the fourth sample keeps the angle short of the group's first edge and finds
    // d = -T_x, the fifth puts the angle on that edge, so that its list starts T_x - 1 edges
    // on and holds edge j0 + T_x in slot 0 alone, and later samples move the angle 8 units
    // each. Without it every sample moves the angle 8 units, and the checks follow the first
    // three lists. Without checks only the timer and the words follow the pass.
    task automatic two_lists_taken(int x, int angle_of [$], int alpha, int variant, int pulse, int samples,
                                   bit checked, bit reach);
      int phase_start [3] = '{0, 21845, 43691};
      int alpha_error [4];
      int beta_error [4];
      int slots;
      int lead;
      int first;
      int freeze;
      int next;
      int position;
      int size;
      int step;
      int found;
      int waiting;
      int followed;
      int offset_of [5];
      longint angle_at [$];
      longint j0;
      longint j0_of;
      longint angle;
      longint group_angle;
      longint due;
      longint expected_due;
      longint last_due;
      longint instant;
      longint nominal;
      longint bound;
      longint wanted;
      longint held;
      string name;
      string starts;
      string positions;
      mp3c_tb_sample sample [5];
      mp3c_tb_timer_list list [5];
      logic [32:0] word;

      slots = mp3c_tb_timer::slot_count(x);
      lead = mp3c_tb_timer::lead_limit(x, angle_of.size());
      first = mp3c_tb_timer::first_slot(x);
      freeze = int'(scoreboard.config_now.freeze);
      followed = reach ? 5 : 3;
      if (samples < followed) begin
        fail($sformatf("two lists taken: %0d samples follow no %0d lists", samples, followed));
        return;
      end

      // phase angle of each sample
      j0 = pattern_first_edge(angle_of, alpha);
      pattern_edge(angle_of, j0, group_angle, step);
      for (int i = 0; i < samples; i++)
        if (!reach || i < 3) angle_at.push_back(alpha + 8 * i);
        else if (i == 3) angle_at.push_back((alpha + 24 < group_angle) ? alpha + 24 : group_angle - 1);
        else angle_at.push_back(group_angle + 8 * (i - 4));

      // c - d of each followed list
      offset_of = '{0, slots, 2 * slots, 2 * slots, 2 * slots - 1};

      pattern_edge(angle_of, j0 + lead, angle, step);
      size = (variant == HOLD) ? 0 : (variant == EARLIER) ? -PULL * step : PULL * step;
      for (int s = 0; s < 4; s++) begin
        alpha_error[s] = (x == 0) ? size : 0;
        beta_error[s] = (x == 0) ? 0 : (x == 1) ? size : -size;
      end

      name = $sformatf("S1 two lists taken, phase %s, %0d entries, angle %0d, error %0d",
                       mp3c_tb_timer::phase_name(x), angle_of.size(), alpha, size);
      next = bus.cycle + 20;
      for (int i = 0; i < samples; i++) begin
        if (i < followed) begin
          scoreboard.case_name[next] = $sformatf("%s, list %0d", name, i + 1);
          scoreboard.case_target[next] = -1;
        end
        plan(next, sample_data(pulse, 31 * 32, 65535, int'((angle_at[i] + phase_start[x]) % 65536), alpha_error,
                               beta_error));
        next = next + 64;
      end
      wait_quiet();

      for (int k = 0; k < followed; k++) begin
        string key;
        key = $sformatf("%s, list %0d", name, k + 1);
        if (!scoreboard.case_sample.exists(key)) begin
          fail({"case ", name, ": a sample of the pass did not complete"});
          return;
        end
        sample[k] = scoreboard.case_sample[key];
        list[k] = scoreboard.timer.lists[sample[k].number];
      end
      if (!checked) return;

      // the edges up to the bound come due before the checks, where they lie near
      last_due = -1;
      for (int i = 0; i <= lead + slots; i++) begin
        due = scoreboard.timer.due_of(0, x, list[0].segment[0][x], list[0].start[0][x] + i);
        if (due > last_due && due < 16 * longint'(bus.cycle + 400)) last_due = due;
      end
      if (last_due >= 16 * longint'(bus.cycle)) to_cycle(int'(last_due / 16) + 2);
      scoreboard.timer.advance(16 * longint'(bus.cycle));
      scoreboard.take_timer_problems();

      // where each list starts, in the timer's count and in the model's
      starts = "";
      for (int k = 0; k < followed; k++) begin
        longint offset;
        offset = list[k].start[0][x] - list[k].first_edge[0][x];
        starts = {starts, (k == 0) ? "" : (k + 1 == followed) ? " and " : ", ", $sformatf("%0d", offset)};
        if (offset != longint'(offset_of[k]) || list[k].carried_over[0][x] != (k > 0)
            || sample[k].offset[0][x] != offset)
          fail($sformatf("case %s: list %0d starts %0d edges after j0 (model %0d), not %0d", name, k + 1, offset,
                         sample[k].offset[0][x], offset_of[k]));
        if (sample[k].mismatches > 0) fail($sformatf("case %s: list %0d differs from the model", name, k + 1));
      end

      // the group, frozen at its nominal instants in the first two lists
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < slots; i++) begin
          wanted = pattern_instant(angle_of, j0 + k * slots + i, angle_at[k]);
          word = mp3c_tb_scoreboard::seen_slot(sample[k], 0, first + i, position);
          instant = longint'(word[32:9]);
          if (!sample[k].frozen[0][first + i] || instant != sample[k].nominal[0][first + i] || instant != wanted)
            fail($sformatf("case %s: list %0d slot %0d is %s, not frozen at %0d", name, k + 1, i,
                           mp3c_tb_scoreboard::describe(word), wanted));
        end

      // From the third list on, slot i is cut where c - d + i reaches T_x, and the bound
      // is the nominal instant of edge j0 + T_x of the list's own sample. The fifth list's
      // slot stays at its nominal instant without error, and goes to F or to the bound
      // where a first iteration reaches.
      positions = "";
      for (int k = 2; k < followed; k++) begin
        j0_of = pattern_first_edge(angle_of, angle_at[k]);
        bound = pattern_instant(angle_of, j0_of + ((offset_of[k] + slots < lead) ? offset_of[k] + slots : lead),
                                angle_at[k]);
        if (sample[k].bound[0][x] != bound)
          fail($sformatf("case %s: list %0d has the bound %0d in the model, not %0d", name, k + 1,
                         sample[k].bound[0][x], bound));
        for (int i = 0; i < slots; i++) begin
          word = mp3c_tb_scoreboard::seen_slot(sample[k], 0, first + i, position);
          instant = longint'(word[32:9]);
          if (offset_of[k] + i >= lead) begin
            if (word[6:5] != NO_LEVEL)
              fail($sformatf("case %s: list %0d slot %0d is %s, where the slot is cut", name, k + 1, i,
                             mp3c_tb_scoreboard::describe(word)));
            continue;
          end
          nominal = pattern_instant(angle_of, j0_of + offset_of[k] + i, angle_at[k]);
          wanted = -1;
          if (variant == HOLD)
            wanted = nominal;
          else if (variant == LATER && offset_of[k] + i + 1 == lead && bound - nominal < FIRST_STEP_REACH)
            wanted = bound;
          else if (variant == EARLIER && i == 0 && nominal - freeze < FIRST_STEP_REACH)
            wanted = freeze;
          if (word[6:5] == NO_LEVEL || (wanted >= 0 && instant != wanted))
            fail($sformatf("case %s: list %0d slot %0d is %s, not at %0d", name, k + 1, i,
                           mp3c_tb_scoreboard::describe(word), wanted));
          positions = {positions, $sformatf(", list %0d slot %0d at %0d, bound %0d", k + 1, i, instant, bound)};
        end
      end

      // Every edge of the group switches once where frozen. Edges after it switch at most
      // once, and with reach the first two of them, which the fifth list and the one after
      // it hold, switch once or wait to.
      for (int i = 0; i <= lead + slots; i++) begin
        held = list[0].start[0][x] + i;
        found = scoreboard.timer.switches_of(0, x, list[0].segment[0][x], held, due);
        waiting = scoreboard.timer.waiting_of(0, x, list[0].segment[0][x], held);
        if (i < 2 * slots) begin
          word = mp3c_tb_scoreboard::seen_slot(sample[i / slots], 0, first + i % slots, position);
          expected_due = list[i / slots].instant_zero + longint'(word[32:9]);
          if (found != 1 || waiting != 0 || due != expected_due)
            fail($sformatf("case %s: edge %0d switches %0d times, the last at %0d, not once at %0d", name, held,
                           found, due, expected_due));
        end else if (found + waiting > 1 || (reach && i < lead + 2 && found + waiting != 1)) begin
          fail($sformatf("case %s: edge %0d switches %0d times and waits %0d times", name, held, found, waiting));
        end
      end
      $display("case %s: lists start %s edges after j0, the group switched once each where frozen%s", name, starts,
               positions);
    endtask

    // Lists on a phase with a single entry at angle 2, two slots a phase, so that
    // T_x = 2n = 2. Its edges come in pairs 4 units apart around the half turns, and the
    // two edges of a pair step the same way, so a large error pulls both to F, the second
    // by halving its distance to the first. The phase angle stays past the entry's edge in
    // the first or third quarter, half a turn or more behind the pairs. Strobes 256 cycles
    // apart (D = 4096) let the timer take the first list's pulled pair whole, so the second
    // list starts 2 edges on (c = 2, d = 0), at j0 + T_x with both slots cut. The third
    // sample puts the angle on the pair's first edge, and its list starts one edge on
    // (c = 0, d = -1): slot 0 takes the next pair's first edge and slot 1 is cut, so the
    // bound is that pair's second edge. Its error drives slot 0 up to that bound.
    task automatic two_lists_pulled(int x, int quarter, int pulse_of [2], int pulse);
      int phase_start [3] = '{0, 21845, 43691};
      int angle_of [$] = '{2};
      int offset_of [3];
      int alpha_error [4];
      int beta_error [4];
      int first;
      int lead;
      int alpha;
      int next;
      int position;
      int size;
      int step;
      int found;
      longint angle_at [3];
      longint j0;
      longint angle;
      longint due;
      longint instant;
      longint bound [3];
      string name;
      string starts;
      string pulled;
      mp3c_tb_sample sample [3];
      mp3c_tb_timer_list list [3];
      logic [32:0] word;

      first = mp3c_tb_timer::first_slot(x);
      lead = mp3c_tb_timer::lead_limit(x, angle_of.size());
      alpha = QUARTER_ANGLE - 100 + 2 * QUARTER_ANGLE * quarter;
      two_lists_row(x, angle_of, 820, pulse_of);
      write_register(FLUX_SCALE_ADDRESS, 32'd65535);
      write_register(SOLVER_ADDRESS, 32'h0800);
      name = $sformatf("S1 two lists pulled, phase %s, angle %0d", mp3c_tb_timer::phase_name(x), alpha);

      j0 = pattern_first_edge(angle_of, alpha);
      pattern_edge(angle_of, j0, angle, step);
      angle_at = '{alpha, alpha + 32, angle};
      offset_of = '{0, 2, 1};
      bound[0] = pattern_instant(angle_of, j0 + 2, angle_at[0]);
      bound[1] = pattern_instant(angle_of, j0 + 2, angle_at[1]);
      bound[2] = pattern_instant(angle_of, j0 + 3, angle_at[2]);

      // the first list's pair pulled earlier, then the third list's slot driven later
      next = bus.cycle + 20;
      for (int i = 0; i < 3; i++) begin
        pattern_edge(angle_of, (i < 2) ? j0 : j0 + 2, angle, step);
        size = (i < 2) ? -PULLED_ERROR * step : PULLED_ERROR * step;
        for (int s = 0; s < 4; s++) begin
          alpha_error[s] = (x == 0) ? size : 0;
          beta_error[s] = (x == 0) ? 0 : (x == 1) ? size : -size;
        end
        scoreboard.case_name[next] = $sformatf("%s, list %0d", name, i + 1);
        scoreboard.case_target[next] = -1;
        plan(next, sample_data(pulse, 31 * 32, 65535, int'((angle_at[i] + phase_start[x]) % 65536), alpha_error,
                               beta_error));
        next = next + PULLED_SPACING;
      end
      wait_quiet();

      for (int k = 0; k < 3; k++) begin
        string key;
        key = $sformatf("%s, list %0d", name, k + 1);
        if (!scoreboard.case_sample.exists(key)) begin
          fail({"case ", name, ": a sample of the pass did not complete"});
          return;
        end
        sample[k] = scoreboard.case_sample[key];
        list[k] = scoreboard.timer.lists[sample[k].number];
      end
      scoreboard.timer.advance(16 * longint'(bus.cycle));
      scoreboard.take_timer_problems();

      starts = "";
      for (int k = 0; k < 3; k++) begin
        longint offset;
        offset = list[k].start[0][x] - list[k].first_edge[0][x];
        starts = {starts, (k == 0) ? "" : (k == 2) ? " and " : ", ", $sformatf("%0d", offset)};
        if (offset != longint'(offset_of[k]) || list[k].carried_over[0][x] != (k > 0)
            || sample[k].offset[0][x] != offset)
          fail($sformatf("case %s: list %0d starts %0d edges after j0 (model %0d), not %0d", name, k + 1, offset,
                         sample[k].offset[0][x], offset_of[k]));
        if (sample[k].mismatches > 0) fail($sformatf("case %s: list %0d differs from the model", name, k + 1));
        if (sample[k].bound[0][x] != bound[k])
          fail($sformatf("case %s: list %0d has the bound %0d in the model, not %0d", name, k + 1,
                         sample[k].bound[0][x], bound[k]));
      end

      // the first list: pulled to F and below F + D, each edge switched once there
      pulled = "";
      for (int i = 0; i < 2; i++) begin
        word = mp3c_tb_scoreboard::seen_slot(sample[0], 0, first + i, position);
        instant = longint'(word[32:9]);
        pulled = {pulled, (pulled == "") ? "" : " and ", $sformatf("%0d", instant)};
        found = scoreboard.timer.switches_of(0, x, list[0].segment[0][x], list[0].start[0][x] + i, due);
        if (sample[0].frozen[0][first + i] || (i == 0 && instant != 820) || instant >= 820 + 16 * PULLED_SPACING
            || found != 1 || due != list[0].instant_zero + instant)
          fail($sformatf("case %s: list 1 slot %0d is %s, switched %0d times, the last at %0d", name, i,
                         mp3c_tb_scoreboard::describe(word), found, due - list[0].instant_zero));
      end

      // the second list cut whole, the third's slot 1 cut and its slot 0 at the bound
      for (int k = 1; k < 3; k++)
        for (int i = 0; i < 2; i++) begin
          word = mp3c_tb_scoreboard::seen_slot(sample[k], 0, first + i, position);
          if (offset_of[k] + i >= lead && word[6:5] != NO_LEVEL)
            fail($sformatf("case %s: list %0d slot %0d is %s, where the slot is cut", name, k + 1, i,
                           mp3c_tb_scoreboard::describe(word)));
        end
      word = mp3c_tb_scoreboard::seen_slot(sample[2], 0, first, position);
      if (word[6:5] == NO_LEVEL || longint'(word[32:9]) != bound[2])
        fail($sformatf("case %s: list 3 slot 0 is %s, not at the bound %0d", name,
                       mp3c_tb_scoreboard::describe(word), bound[2]));
      found = scoreboard.timer.switches_of(0, x, list[0].segment[0][x], list[0].start[0][x] + 2, due);
      if (found != 0 || scoreboard.timer.waiting_of(0, x, list[0].segment[0][x], list[0].start[0][x] + 2) != 1)
        fail($sformatf("case %s: edge %0d, which list 3 holds, switched %0d times and is not waiting once", name,
                       list[0].start[0][x] + 2, found));
      $display("case %s: lists start %s edges after j0, the pair pulled to %s, %s %0d", name, starts, pulled,
               "list 2 cut, list 3's slot 0 at the bound", word[32:9]);
    endtask

    // Lists on a phase with two entries, 18 and 17 units before the end of the quarter,
    // two slots a phase, so that T_x = 2n = 4. The phase angle stands on the second entry
    // in the first or third quarter, so no entry of its quarter lies ahead. Edges j0 and
    // j0 + 1 lie 34 and 35 units on, and j0 + 2 to j0 + 5 about half a turn on, two each
    // side of the end of the next quarter but one. F lies just above the nominal instant of
    // j0 + 1, so the timer takes the first list whole, and the second starts 2 edges on
    // (c = 2, d = 0) with its bound on j0 + 4. Its two edges step opposite ways, and a large
    // error pulls slot 0 to F and drives slot 1 up to that bound. The timer takes slot 0,
    // and the third list starts 3 edges on (c = 1, d = -2): slot 0 holds j0 + 3 at the
    // bound, again j0 + 4, and slot 1 is cut.
    task automatic two_entries_taken(int x, int quarter, int pulse_of [2], int pulse);
      int phase_start [3] = '{0, 21845, 43691};
      int angle_of [$] = '{QUARTER_ANGLE - 18, QUARTER_ANGLE - 17};
      // c - d of each list
      int offset_of [3] = '{0, 2, 3};
      int alpha_error [4];
      int beta_error [4];
      int slots;
      int first;
      int lead;
      int freeze;
      int alpha;
      int next;
      int position;
      int size;
      int step;
      int pulled_step;
      int found;
      int waiting;
      longint angle_at [3];
      longint j0;
      longint angle;
      longint held;
      longint due;
      longint last_due;
      longint expected_due;
      longint instant;
      longint wanted;
      longint bound [3];
      string name;
      string starts;
      string positions;
      mp3c_tb_sample sample [3];
      mp3c_tb_timer_list list [3];
      logic [32:0] word;

      slots = mp3c_tb_timer::slot_count(x);
      first = mp3c_tb_timer::first_slot(x);
      lead = mp3c_tb_timer::lead_limit(x, angle_of.size());
      freeze = 128 * (33 + slots) + 64;
      alpha = QUARTER_ANGLE - 17 + 2 * QUARTER_ANGLE * quarter;
      two_lists_row(x, angle_of, freeze, pulse_of);
      write_register(FLUX_SCALE_ADDRESS, 32'd65535);
      write_register(SOLVER_ADDRESS, 32'h0800);
      name = $sformatf("S1 two lists taken, two entries, phase %s, angle %0d", mp3c_tb_timer::phase_name(x), alpha);

      j0 = pattern_first_edge(angle_of, alpha);
      angle_at = '{alpha, alpha + 8, alpha + 16};
      for (int k = 0; k < 3; k++)
        bound[k] = pattern_instant(angle_of, j0 + ((offset_of[k] + slots < lead) ? offset_of[k] + slots : lead),
                                   angle_at[k]);

      // One error for all three lists: it delays j0 + 3 and pulls j0 + 2, which step the
      // other way. The first list is frozen and does not move.
      pattern_edge(angle_of, j0 + 3, angle, step);
      pattern_edge(angle_of, j0 + 2, angle, pulled_step);
      if (pulled_step != -step) begin
        fail($sformatf("case %s: edges %0d and %0d step the same way", name, j0 + 2, j0 + 3));
        return;
      end
      size = PULLED_ERROR * step;
      for (int s = 0; s < 4; s++) begin
        alpha_error[s] = (x == 0) ? size : 0;
        beta_error[s] = (x == 0) ? 0 : (x == 1) ? size : -size;
      end
      next = bus.cycle + 20;
      for (int i = 0; i < 3; i++) begin
        scoreboard.case_name[next] = $sformatf("%s, list %0d", name, i + 1);
        scoreboard.case_target[next] = -1;
        plan(next, sample_data(pulse, 31 * 32, 65535, int'((angle_at[i] + phase_start[x]) % 65536), alpha_error,
                               beta_error));
        next = next + 64;
      end
      wait_quiet();

      for (int k = 0; k < 3; k++) begin
        string key;
        key = $sformatf("%s, list %0d", name, k + 1);
        if (!scoreboard.case_sample.exists(key)) begin
          fail({"case ", name, ": a sample of the pass did not complete"});
          return;
        end
        sample[k] = scoreboard.case_sample[key];
        list[k] = scoreboard.timer.lists[sample[k].number];
      end

      // the edges up to j0 + 2 come due before the checks
      last_due = -1;
      for (int i = 0; i < 3; i++) begin
        due = scoreboard.timer.due_of(0, x, list[0].segment[0][x], list[0].start[0][x] + i);
        if (due > last_due && due < 16 * longint'(bus.cycle + 400)) last_due = due;
      end
      if (last_due >= 16 * longint'(bus.cycle)) to_cycle(int'(last_due / 16) + 2);
      scoreboard.timer.advance(16 * longint'(bus.cycle));
      scoreboard.take_timer_problems();

      // where each list starts, in the timer's count and in the model's, and its bound
      starts = "";
      for (int k = 0; k < 3; k++) begin
        longint offset;
        offset = list[k].start[0][x] - list[k].first_edge[0][x];
        starts = {starts, (k == 0) ? "" : (k == 2) ? " and " : ", ", $sformatf("%0d", offset)};
        if (offset != longint'(offset_of[k]) || list[k].carried_over[0][x] != (k > 0)
            || sample[k].offset[0][x] != offset)
          fail($sformatf("case %s: list %0d starts %0d edges after j0 (model %0d), not %0d", name, k + 1, offset,
                         sample[k].offset[0][x], offset_of[k]));
        if (sample[k].mismatches > 0) fail($sformatf("case %s: list %0d differs from the model", name, k + 1));
        if (sample[k].bound[0][x] != bound[k])
          fail($sformatf("case %s: list %0d has the bound %0d in the model, not %0d", name, k + 1,
                         sample[k].bound[0][x], bound[k]));
      end

      // Slot i of list k holds edge j0 + o + i, or is cut where o + i reaches T_x. The
      // first list is frozen at its nominal instants, the second's slot 0 is pulled to F,
      // and the last slot before the cut lies on the bound, the nominal of j0 + 4.
      positions = "";
      for (int k = 0; k < 3; k++)
        for (int i = 0; i < slots; i++) begin
          word = mp3c_tb_scoreboard::seen_slot(sample[k], 0, first + i, position);
          instant = longint'(word[32:9]);
          if (offset_of[k] + i >= lead) begin
            if (word[6:5] != NO_LEVEL)
              fail($sformatf("case %s: list %0d slot %0d is %s, where the slot is cut", name, k + 1, i,
                             mp3c_tb_scoreboard::describe(word)));
            positions = {positions, $sformatf(", list %0d slot %0d cut", k + 1, i)};
            continue;
          end
          if (k == 0) wanted = pattern_instant(angle_of, j0 + i, angle_at[0]);
          else if (offset_of[k] + i + 1 == lead) wanted = bound[k];
          else wanted = freeze;
          if (word[6:5] == NO_LEVEL || instant != wanted || sample[k].frozen[0][first + i] != (k == 0))
            fail($sformatf("case %s: list %0d slot %0d is %s, not %s at %0d", name, k + 1, i,
                           mp3c_tb_scoreboard::describe(word), (k == 0) ? "frozen" : "movable", wanted));
          positions = {positions, $sformatf(", list %0d slot %0d at %0d", k + 1, i, instant)};
        end

      // Edges j0 to j0 + 2 switch once each where the lists left them, j0 + 3 waits once
      // at the third list's bound, and the timer never holds j0 + 4 or j0 + 5.
      for (int i = 0; i < 6; i++) begin
        held = list[0].start[0][x] + i;
        found = scoreboard.timer.switches_of(0, x, list[0].segment[0][x], held, due);
        waiting = scoreboard.timer.waiting_of(0, x, list[0].segment[0][x], held);
        if (i < 3) begin
          word = mp3c_tb_scoreboard::seen_slot(sample[i / 2], 0, first + i % 2, position);
          expected_due = list[i / 2].instant_zero + longint'(word[32:9]);
          if (found != 1 || waiting != 0 || due != expected_due)
            fail($sformatf("case %s: edge %0d switches %0d times, the last at %0d, not once at %0d", name, held,
                           found, due, expected_due));
        end else if (found != 0 || waiting != ((i == 3) ? 1 : 0)) begin
          fail($sformatf("case %s: edge %0d switches %0d times and waits %0d times, not %0d", name, held, found,
                         waiting, (i == 3) ? 1 : 0));
        end
      end
      $display("case %s: lists start %s edges after j0, bounds %0d, %0d and %0d%s", name, starts, bound[0], bound[1],
               bound[2], positions);
    endtask
  endclass

endpackage
