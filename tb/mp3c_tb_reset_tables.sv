// Table transfers over resets of either domain, and while the core domain is in reset
package mp3c_tb_reset_tables_pkg;
  import mp3c_pkg::*;
  import mp3c_tb_row_pkg::*;
  import mp3c_tb_scoreboard_pkg::*;
  import mp3c_tb_master_pkg::*;

  // SRAM 11 word 288 (0xDC80) and SRAM 5 word 289 lie in rows of pulse number 10,
  // which no sample of this run reads.
  localparam int UNREAD_TABLE = 11;
  localparam int UNREAD_WORD = 288;
  localparam int SPARE_TABLE = 5;
  localparam int SPARE_WORD = 289;
  localparam logic [31:0] OLD_WORD = 32'h93EB_D969;
  localparam logic [31:0] NEW_WORD = 32'h6C14_2696;

  // transfers offered beside a handed write
  localparam int ID_READ = 0;
  localparam int FREEZE_WRITE = 1;
  localparam int HELD_WORD_READ = 2;

  class mp3c_tb_reset_tables extends mp3c_tb_master;
    logic [15:0] unread_address;
    logic [15:0] spare_address;
    logic [31:0] unread_value;
    logic [31:0] spare_value;
    int          cases = 0;
    logic [15:0] register_list [4] = '{FREEZE_ADDRESS, ID_ADDRESS, SAMPLES_ADDRESS, SOLVER_ADDRESS};

    function new(virtual mp3c_tb_if bus, mp3c_tb_scoreboard scoreboard);
      super.new(bus, scoreboard);
      unread_address = scoreboard.table_address(UNREAD_TABLE, UNREAD_WORD);
      spare_address = scoreboard.table_address(SPARE_TABLE, SPARE_WORD);
    endfunction

    // +reset_tables=control, both, core, take or handed runs one part alone
    task automatic run();
      string part;
      part = "all";
      void'($value$plusargs("reset_tables=%s", part));
      prepare();
      if (part == "all" || part == "control") control_part();
      if (part == "all" || part == "both") both_part();
      if (part == "all" || part == "core") core_part();
      if (part == "all" || part == "take") take_part();
      if (part == "all" || part == "handed") handed_part();
      $display("reset tables: %0d cases", cases);
      wait_quiet();
      check_registers();
      check_counters();
    endtask

    // Reset pins, moved at the falling edge of clk in the current cycle

    function void core_pin_low();
      bus.rst_n = 1'b0;
      scoreboard.core_fall = bus.cycle;
      scoreboard.core_rise = NEVER;
      foreach (scoreboard.flight[i])
        if (scoreboard.flight[i].kill < 0) scoreboard.flight[i].kill = bus.cycle;
      scoreboard.expected_samples = '0;
      scoreboard.expected_drops = '0;
      for (int s = 0; s < 4; s++) begin
        scoreboard.expected_residual[s] = '0;
        scoreboard.residual_known[s] = 1'b1;
      end
    endfunction

    function void core_pin_high();
      bus.rst_n = 1'b1;
      scoreboard.core_rise = bus.cycle;
    endfunction

    // A table write already taken stays in the journal as written, because it must
    // land. A strobe up to two cycles after the fall still meets the old CTRL.enable.
    function void control_pin_low();
      bus.ctl_rst_n = 1'b0;
      scoreboard.ctl_fall = bus.cycle;
      scoreboard.ctl_rise = NEVER;
      abandon = 1'b1;
      master_idle();
      scoreboard.blackout_from.push_back(bus.cycle + 3);
      scoreboard.blackout_to.push_back(bus.cycle + 9);
      scoreboard.config_change(CONFIG_RESET, bus.cycle + 6);
    endfunction

    function void control_pin_high();
      bus.ctl_rst_n = 1'b1;
      scoreboard.ctl_rise = bus.cycle;
      abandon = 1'b0;
    endfunction

    // Timing. Valids raised at the falling edge in a cycle that starts with an edge of
    // ctl_clk (the offer) are taken at edge offer + 4 by an idle slave.

    function int control_cycle_from(int c);
      return (c % 2 == bus.ctl_phase) ? c : c + 1;
    endfunction

    // Port 0 issues a table access held over a core reset at the first core edge after
    // it, edge rise + 5 for rst_n rising in cycle rise. The slave is free again in the
    // first control cycle that begins at that edge or later and out of a control reset
    // (from the second ctl_clk edge after ctl_rst_n rises). A transfer offered in that
    // cycle, or waiting since before it, is seen at its end and taken in the next.
    function int first_free_cycle(int core_rise, int control_rise);
      int free_cycle;
      free_cycle = control_cycle_from(core_rise + 5);
      if (control_cycle_from(control_rise + 1) + 2 > free_cycle) free_cycle = control_cycle_from(control_rise + 1) + 2;
      return free_cycle;
    endfunction

    task automatic write_at(int offer, logic [15:0] address, logic [31:0] data, output logic [1:0] response);
      to_cycle(offer - 1);
      axi_write(address, data, 4'hF, response);
    endtask

    task automatic read_at(int offer, logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      to_cycle(offer - 1);
      axi_read(address, data, response);
    endtask

    function logic [31:0] fresh_word(logic [31:0] previous);
      logic [31:0] value;
      do value = source.word(); while (value == previous);
      return value;
    endfunction

    // Samples of pulse number 1 read rows 0 and 1. Their estimates lie near the
    // reference, so that no edge goes past the next sample.
    function logic [189:0] plain_sample();
      return random_sample(0, source.below(32), 2000);
    endfunction

    // The word as read is returned, so that a lost write does not confuse the next case.
    task automatic expect_word(string what, logic [15:0] address, logic [31:0] written, logic [31:0] previous,
                               output logic [31:0] value);
      logic [1:0] response;
      axi_read(address, value, response);
      if (value === previous)
        fail($sformatf("%s: table write of %h to %h lost, the word reads old %h", what, written, address, value));
      else if (value !== written)
        fail($sformatf("%s: word %h reads %h, written %h over %h", what, address, value, written, previous));
    endtask

    // the first control edge from e on at which the core domain is out of reset at that
    // edge and the next two core edges, where an idle slave sees a table transfer
    function int table_seen_edge(int e);
      while (scoreboard.core_edge_in_reset(e) || scoreboard.core_edge_in_reset(e + 1)
             || scoreboard.core_edge_in_reset(e + 2))
        e += 2;
      return e;
    endfunction

    // A table transfer offered to an idle slave is taken at the control edge after the
    // one that sees it, and never at an edge at which the core domain is in reset.
    function void check_table_take(string what, int offer, int take);
      int expected;
      expected = table_seen_edge(offer + 2) + 2;
      if (scoreboard.core_edge_in_reset(take))
        fail($sformatf("%s: taken at edge %0d, at which the core domain is in reset (rst_n low from cycle %0d to %0d)",
                       what, take, scoreboard.core_fall, scoreboard.core_rise));
      if (take != expected)
        fail($sformatf("%s: offered in cycle %0d, taken at edge %0d, expected edge %0d (rst_n low from cycle %0d to %0d)",
                       what, offer, take, expected, scoreboard.core_fall, scoreboard.core_rise));
    endfunction

    task automatic prepare();
      mp3c_tb_row row;
      logic [1:0] response;
      row = new();
      for (int r = 0; r <= 1; r++) begin
        row.three_level(4, SHARED, 0, r, source);
        load_row(0, r, row);
      end
      unread_value = OLD_WORD;
      axi_write(unread_address, unread_value, 4'hF, response);
      spare_value = source.word();
      axi_write(spare_address, spare_value, 4'hF, response);
      write_register(CTRL_ADDRESS, 32'd1);
    endtask

    // Control reset after a table write

    // The write is taken at edge W, a strobe has its edge 1 at W + 2 + shift, and
    // ctl_rst_n falls in cycle W + fall for hold core cycles.
    task automatic write_then_control_reset(string what, logic [31:0] data, bit strobe, int shift, int fall,
                                            int hold);
      int offer;
      int take;
      int strobe_cycle;
      logic [31:0] previous;
      logic [1:0] response;

      wait_quiet();
      cases++;
      offer = control_cycle_from(bus.cycle + 4);
      take = offer + 4;
      strobe_cycle = take + 1 + shift;
      if (strobe) scoreboard.plan_strobe(strobe_cycle, plain_sample());
      previous = unread_value;
      fork
        write_at(offer, unread_address, data, response);
        begin
          to_cycle(take + fall);
          control_pin_low();
          wait_cycles(hold);
          control_pin_high();
        end
      join
      if (scoreboard.last_write_take != take)
        fail($sformatf("%s: write taken at edge %0d, meant for edge %0d", what, scoreboard.last_write_take, take));

      write_register(CTRL_ADDRESS, 32'd1);
      expect_word(what, unread_address, data, previous, unread_value);
      if (strobe) expect_outcome(strobe_cycle, ACCEPTED, what);
    endtask

    // edges from the take to the response of a table write, with or without the strobe
    task automatic response_delay(bit strobe, output int delay);
      int offer;
      int take;
      logic [1:0] response;
      wait_quiet();
      offer = control_cycle_from(bus.cycle + 4);
      take = offer + 4;
      if (strobe) scoreboard.plan_strobe(take + 1, plain_sample());
      unread_value = fresh_word(unread_value);
      write_at(offer, unread_address, unread_value, response);
      delay = scoreboard.last_write_response - take;
      if (scoreboard.last_write_take != take || delay < 2 || delay > 20)
        fail($sformatf("table write taken at edge %0d answered at edge %0d", scoreboard.last_write_take,
                       scoreboard.last_write_response));
      if (delay < 0) delay = 0;
      if (delay > 20) delay = 20;
    endtask

    task automatic control_part();
      logic [1:0] response;
      int delay;

      unread_value = OLD_WORD;
      axi_write(unread_address, unread_value, 4'hF, response);
      write_then_control_reset("control reset after edge W + 1", NEW_WORD, 1'b1, 0, 1, 8);

      // Edge 1 of the strobe from W - 2 to W + 4. A later strobe would meet the
      // control reset.
      for (int shift = -4; shift <= 2; shift++)
        write_then_control_reset($sformatf("control reset after edge W + 1, strobe edge 1 at W + %0d", 2 + shift),
                                 fresh_word(unread_value), 1'b1, shift, 1, 8);

      // ctl_rst_n falling after each edge of ctl_clk from the take to the response
      for (int strobe = 0; strobe < 2; strobe++) begin
        response_delay(strobe, delay);
        $display("reset tables: a table write %s a strobe is answered %0d edges after its take",
                 strobe ? "with" : "without", delay);
        for (int fall = 0; fall <= delay; fall += 2)
          write_then_control_reset($sformatf("control reset after edge W + %0d%s", fall,
                                             strobe ? ", strobe edge 1 at W + 2" : ""),
                                   fresh_word(unread_value), strobe, 0, fall, 8 - fall % 3);
      end
    endtask

    // Control reset while a core reset holds the write

    // The write is taken at edge W, rst_n falls in cycle W + core_after - 2, so that the
    // core domain is in reset from edge W + core_after + 3, before port 0 issues the
    // write. ctl_rst_n falls in cycle W + core_after + control_after for control_hold
    // cycles, and rst_n rises core_lag cycles after ctl_rst_n (before it when negative).
    // A strobe, when set, has its edge 1 at W + 2, so that its row reads hold the write
    // back until the core reset.
    task automatic write_then_both_resets(int core_after, int control_after, int control_hold, int core_lag,
                                          bit strobe);
      int offer;
      int take;
      int control_fall;
      int control_rise;
      int core_rise;
      int last_rise;
      int read_offer;
      int latest;
      string what;
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] value;
      logic [1:0] response;

      what = $sformatf("core reset from W + %0d, ctl_rst_n %0d later for %0d, rst_n rising %0d after it%s",
                       core_after + 3, control_after, control_hold, core_lag, strobe ? ", strobe edge 1 at W + 2" : "");
      wait_quiet();
      cases++;
      offer = control_cycle_from(bus.cycle + 4);
      take = offer + 4;
      control_fall = take + core_after + control_after;
      control_rise = control_fall + control_hold;
      core_rise = control_rise + core_lag;
      last_rise = (core_rise > control_rise) ? core_rise : control_rise;
      if (strobe) scoreboard.plan_strobe(take + 1, plain_sample());
      previous = unread_value;
      data = fresh_word(previous);
      fork
        write_at(offer, unread_address, data, response);
        begin
          to_cycle(take + core_after - 2);
          core_pin_low();
          to_cycle(control_fall);
          control_pin_low();
          if (core_lag < 0) begin
            to_cycle(core_rise);
            core_pin_high();
            to_cycle(control_rise);
            control_pin_high();
          end else begin
            to_cycle(control_rise);
            control_pin_high();
            to_cycle(core_rise);
            core_pin_high();
          end
        end
      join
      if (scoreboard.last_write_take != take)
        fail($sformatf("%s: write taken at edge %0d, meant for edge %0d", what, scoreboard.last_write_take, take));

      // First transfer after both resets. Where the control reset first clears the
      // slave's registers at the edge that sees the core's release, the slave waits
      // for port 0's response and takes the read one control cycle later.
      read_offer = first_free_cycle(core_rise, control_rise);
      latest = read_offer + 4;
      if (control_cycle_from(control_fall + 1) + 4 >= control_cycle_from(core_rise + 5)
          && control_cycle_from(core_rise + 9) + 4 > latest)
        latest = control_cycle_from(core_rise + 9) + 4;
      read_at(read_offer, ID_ADDRESS, value, response);
      if (scoreboard.read_take > latest || value !== ID_VALUE)
        fail($sformatf("%s: register read offered in cycle %0d taken at edge %0d, not by edge %0d, reading %h", what,
                       read_offer, scoreboard.read_take, latest, value));

      to_cycle(last_rise + 30);
      write_register(CTRL_ADDRESS, 32'd1);
      expect_word(what, unread_address, data, previous, unread_value);
    endtask

    task automatic both_part();
      for (int core_after = 0; core_after <= 2; core_after++)
        for (int control_after = 6; control_after <= 13; control_after++)
          for (int control_hold = 4; control_hold <= 9; control_hold++) begin
            write_then_both_resets(core_after, control_after, control_hold, -(1 + control_after % 3), 1'b0);
            write_then_both_resets(core_after, control_after, control_hold, control_after - 5, 1'b0);
          end
      for (int core_after = 0; core_after <= 2; core_after++)
        for (int control_after = 6; control_after <= 13; control_after += 7)
          for (int control_hold = 4; control_hold <= 9; control_hold += 5) begin
            write_then_both_resets(core_after, control_after, control_hold, -(1 + control_after % 3), 1'b1);
            write_then_both_resets(core_after, control_after, control_hold, control_after - 5, 1'b1);
          end
    endtask

    // Table transfers offered while the core domain is in reset

    // rst_n falls in cycle fall for hold cycles, and a write (or a read when read is
    // set) of the spare word is offered in cycle offer.
    task automatic table_access_in_core_reset(string what, int fall, int hold, int offer, bit read);
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] value;
      logic [1:0] response;
      int take;

      cases++;
      previous = spare_value;
      data = read ? spare_value : fresh_word(previous);
      fork
        begin
          to_cycle(fall);
          core_pin_low();
          to_cycle(fall + hold);
          core_pin_high();
        end
        if (read) read_at(offer, spare_address, value, response);
        else write_at(offer, spare_address, data, response);
      join
      take = read ? scoreboard.read_take : scoreboard.last_write_take;
      if (response !== OKAY) fail($sformatf("%s: answered %b", what, response));
      check_table_take(what, offer, take);
      if (read) begin
        if (value !== spare_value) fail($sformatf("%s: reads %h, expected %h", what, value, spare_value));
      end else begin
        expect_word(what, spare_address, data, previous, spare_value);
      end
    endtask

    // Register accesses are served as usual in a core reset. The counters read 0.
    task automatic registers_in_core_reset();
      int fall;
      int offer;
      logic [31:0] value;
      logic [1:0] response;

      wait_quiet();
      cases++;
      fall = control_cycle_from(bus.cycle + 4);
      fork
        begin
          to_cycle(fall);
          core_pin_low();
          to_cycle(fall + 120);
          core_pin_high();
        end
        begin
          offer = fall + 8;
          write_at(offer, FREEZE_ADDRESS, 32'd1234, response);
          if (scoreboard.last_write_take != offer + 4)
            fail($sformatf("register write offered in the core reset in cycle %0d taken at edge %0d", offer,
                           scoreboard.last_write_take));
          foreach (register_list[i]) begin
            offer = control_cycle_from(bus.cycle + 2);
            read_at(offer, register_list[i], value, response);
            if (scoreboard.read_take != offer + 4)
              fail($sformatf("register read of %h offered in the core reset in cycle %0d taken at edge %0d",
                             register_list[i], offer, scoreboard.read_take));
            if (register_list[i] == SAMPLES_ADDRESS && value !== 32'd0)
              fail($sformatf("SAMPLES reads %0d in the core reset", value));
          end

          // a table read in the same reset waits for its end, and registers follow it
          offer = control_cycle_from(bus.cycle + 2);
          read_at(offer, spare_address, value, response);
          check_table_take("table read after register accesses in the core reset", offer, scoreboard.read_take);
          if (value !== spare_value) fail($sformatf("table read in the core reset returns %h, expected %h", value,
                                                    spare_value));
          expect_read(FREEZE_ADDRESS, 32'd1234);
          write_register(FREEZE_ADDRESS, 32'd820);
        end
      join
    endtask

    // A register read offered while a table write waits for the end of a core reset
    // goes ahead of it.
    task automatic read_ahead_of_waiting_write();
      int fall;
      int write_offer;
      int read_offer;
      int read_take;
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] value;
      logic [1:0] response;
      logic [1:0] read_response;

      wait_quiet();
      cases++;
      fall = control_cycle_from(bus.cycle + 4);
      write_offer = fall + 10;
      read_offer = fall + 16;
      previous = spare_value;
      data = fresh_word(previous);
      read_take = -1;
      fork
        begin
          to_cycle(fall);
          core_pin_low();
          to_cycle(fall + 60);
          core_pin_high();
        end
        write_at(write_offer, spare_address, data, response);
        begin
          read_at(read_offer, ID_ADDRESS, value, read_response);
          read_take = scoreboard.read_take;
        end
      join
      if (read_take != read_offer + 4)
        fail($sformatf("register read offered in cycle %0d beside a table write waiting for the core reset taken at edge %0d",
                       read_offer, read_take));
      if (response !== OKAY) fail($sformatf("table write waiting beside a register read answered %b", response));
      check_table_take("table write waiting beside a register read", write_offer, scoreboard.last_write_take);
      expect_word("table write waiting beside a register read", spare_address, data, previous, spare_value);
    endtask

    task automatic core_part();
      int fall;

      // a write to SRAM 5 offered ten cycles into a core reset of 420 cycles, then
      // register reads
      wait_quiet();
      fall = control_cycle_from(bus.cycle + 4);
      table_access_in_core_reset("table write offered in a long core reset", fall, 420, fall + 10, 1'b0);
      expect_read(ID_ADDRESS, ID_VALUE);
      expect_read(FREEZE_ADDRESS, 32'd820);

      registers_in_core_reset();
      read_ahead_of_waiting_write();

      // Offered from nine cycles before the rise of rst_n to two after it, and from
      // seven before its fall to four after it. Reads move the pin a cycle later, so
      // that both parities of the pin against ctl_clk are met.
      for (int lead = -8; lead <= 2; lead += 2)
        for (int read = 0; read < 2; read++) begin
          wait_quiet();
          fall = control_cycle_from(bus.cycle + 4);
          table_access_in_core_reset($sformatf("table %s offered %0d cycles after the rise of rst_n",
                                               read ? "read" : "write", lead - read), fall, 24 + read,
                                     fall + 24 + lead, read);
        end
      for (int lead = -6; lead <= 4; lead += 2)
        for (int read = 0; read < 2; read++) begin
          wait_quiet();
          fall = control_cycle_from(bus.cycle + 10);
          table_access_in_core_reset($sformatf("table %s offered %0d cycles after the fall of rst_n",
                                               read ? "read" : "write", lead - read), fall + read, 30, fall + lead,
                                     read);
        end
    endtask

    // Table transfers near the start of a core reset

    // A table write (a read when read is set) of the spare word is offered in cycle
    // offer, and rst_n falls in cycle fall for 20 cycles. A sample whose words leave in
    // cycles fall + 1 to fall + 6 shows the edge at which the core domain goes into
    // reset, since its words must run on until then.
    task automatic table_near_core_reset(string what, int offer, int fall, bit read);
      int strobe_cycle;
      int takes;
      int take;
      int rise;
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] value;
      logic [1:0] response;

      cases++;
      strobe_cycle = fall + 1 - LATENCY;
      scoreboard.plan_strobe(strobe_cycle, plain_sample());
      takes = scoreboard.table_takes;
      previous = spare_value;
      data = read ? spare_value : fresh_word(previous);
      fork
        begin
          to_cycle(fall);
          core_pin_low();
          to_cycle(fall + 20);
          core_pin_high();
        end
        if (read) read_at(offer, spare_address, value, response);
        else write_at(offer, spare_address, data, response);
      join
      take = read ? scoreboard.read_take : scoreboard.last_write_take;
      rise = scoreboard.core_rise;
      if (scoreboard.table_takes != takes + 1)
        fail($sformatf("%s: taken %0d times", what, scoreboard.table_takes - takes));
      if (response !== OKAY) fail($sformatf("%s: answered %b", what, response));
      check_table_take(what, offer, take);

      // Taken at the edge before the first reset edge, the write cannot have been
      // issued yet, so port 0 issues it at the first core edge after the reset and
      // the response follows.
      if (!read && take == fall + 4 && scoreboard.last_write_response <= rise + 5)
        fail($sformatf("%s: held write answered at edge %0d, not after its issue at edge %0d", what,
                       scoreboard.last_write_response, rise + 5));

      if (read) begin
        if (value !== spare_value) fail($sformatf("%s: reads %h, expected %h", what, value, spare_value));
      end else begin
        expect_word(what, spare_address, data, previous, spare_value);
      end
      expect_outcome(strobe_cycle, ACCEPTED, what);
    endtask

    // rst_n falling after each core edge from four before the one that would see the
    // transfer to four after the one that would take it
    task automatic take_part();
      int offer;
      string kind;
      write_register(CTRL_ADDRESS, 32'd1);
      for (int read = 0; read < 2; read++)
        for (int lead = -2; lead <= 8; lead++) begin
          if (read) kind = "read";
          else kind = "write";
          wait_quiet();
          offer = control_cycle_from(bus.cycle + 60);
          table_near_core_reset($sformatf("table %s offered in cycle O, rst_n falling in cycle O %s %0d", kind,
                                          (lead < 0) ? "-" : "+", (lead < 0) ? -lead : lead),
                                offer, offer + lead, read);
        end
    endtask

    // Table writes handed to the core domain over resets

    // A table write is offered in the cycle in which rst_n falls, so that it is taken at
    // edge W just before the core domain goes into reset and waits for its end.
    // ctl_rst_n falls in cycle W + 1 for 6 cycles, which abandons the response, and
    // rst_n rises core_after cycles after W. A transfer of the given kind is offered
    // access_offer cycles after W, none when that is negative. Where the core domain is
    // in reset at the edge that sees a register transfer and the next two core edges,
    // the slave takes it and drops the write, which port 0 never issues. Otherwise the
    // transfer waits for port 0 to issue the write at the first core edge after the
    // reset, and the write completes. A read of the written word then returns it new.
    task automatic handed_write(string what, int core_after, int access_offer, int access);
      int offer;
      int take;
      int fall;
      int core_rise;
      int control_rise;
      int seen;
      int access_take;
      int expected;
      bit dropped;
      logic [31:0] data;
      logic [31:0] previous;
      logic [31:0] value;
      logic [1:0] response;
      logic [1:0] access_response;

      wait_quiet();
      cases++;
      offer = control_cycle_from(bus.cycle + 4);
      fall = offer;
      take = offer + 4;
      control_rise = take + 7;
      core_rise = take + core_after;
      if (access_offer >= 0) access_offer = take + access_offer;
      seen = access_offer + 2;
      dropped = access != HELD_WORD_READ && access_offer >= 0 && seen >= fall + 5 && seen + 2 <= core_rise + 4;
      previous = unread_value;
      data = fresh_word(previous);
      access_take = -1;
      fork
        begin
          write_at(offer, unread_address, data, response);
          if (scoreboard.last_write_take != take)
            fail($sformatf("%s: table write taken at edge %0d, meant for edge %0d", what, scoreboard.last_write_take,
                           take));
        end
        begin
          to_cycle(fall);
          core_pin_low();
          to_cycle(take + 1);
          control_pin_low();
          if (core_rise < control_rise) begin
            to_cycle(core_rise);
            core_pin_high();
          end
          to_cycle(control_rise);
          control_pin_high();
          if (core_rise > control_rise) begin
            to_cycle(core_rise);
            core_pin_high();
          end
        end
        if (access_offer >= 0) begin
          case (access)
            FREEZE_WRITE: begin
              write_at(access_offer, FREEZE_ADDRESS, 32'd1234, access_response);
              access_take = scoreboard.last_write_take;
            end
            HELD_WORD_READ: begin
              read_at(access_offer, unread_address, value, access_response);
              access_take = scoreboard.read_take;
              if (value !== data)
                fail($sformatf("%s: word %h reads %h, before the held write %h over %h", what, unread_address, value,
                               data, previous));
            end
            default: begin
              read_at(access_offer, ID_ADDRESS, value, access_response);
              access_take = scoreboard.read_take;
              if (value !== ID_VALUE) fail($sformatf("%s: ID reads %h", what, value));
            end
          endcase
          if (access_response !== OKAY) fail($sformatf("%s: transfer answered %b", what, access_response));
        end
      join

      if (access_offer >= 0) begin
        expected = dropped ? seen + 2 : first_free_cycle(core_rise, control_rise) + 4;
        if (!dropped && access_offer + 4 > expected) expected = access_offer + 4;
        if (access_take != expected)
          fail($sformatf("%s: transfer offered in cycle %0d taken at edge %0d, expected edge %0d", what, access_offer,
                         access_take, expected));
      end

      to_cycle(core_rise + 40);
      if (dropped) begin
        axi_read(unread_address, value, response);
        if (value !== previous)
          fail($sformatf("%s: word %h reads %h, the dropped write %h must leave it at %h", what, unread_address, value,
                         data, previous));
        unread_value = value;
      end else begin
        expect_word(what, unread_address, data, previous, unread_value);
      end
      if (access == FREEZE_WRITE && access_offer >= 0) begin
        expect_read(FREEZE_ADDRESS, 32'd1234);
        write_register(FREEZE_ADDRESS, 32'd820);
      end
    endtask

    // Offsets are core cycles from W. ctl_rst_n rises in cycle W + 7, so the first
    // control cycle out of the control reset begins at edge W + 10.
    task automatic handed_part();
      // no transfer until well after both resets: the write completes
      handed_write("control reset ends first, no transfer", 40, -1, ID_READ);
      handed_write("core reset ends first, no transfer", 2, -1, ID_READ);

      // A read of the written word in the first control cycle out of the control reset
      // is taken once port 0 has issued the write, and reads it new.
      handed_write("control reset ends first, read of the held word", 40, 10, HELD_WORD_READ);
      handed_write("core reset ends first, read of the held word", 2, 10, HELD_WORD_READ);

      // A register transfer in the first control cycle out of the control reset, then
      // transfers seen from two edges before the rise of rst_n to six after it, with
      // rst_n rising at both parities against ctl_clk.
      handed_write("register read in the first control cycle out of the control reset", 40, 10, ID_READ);
      handed_write("register write in the first control cycle out of the control reset", 41, 10, FREEZE_WRITE);
      for (int after = -2; after <= 6; after++) begin
        handed_write($sformatf("register read seen %0d edges after the rise of rst_n", after), 40 + (after & 1),
                     38 + (after & 1) + after, ID_READ);
        handed_write($sformatf("register write seen %0d edges after the rise of rst_n", after), 40 + (after & 1),
                     38 + (after & 1) + after, FREEZE_WRITE);
      end
    endtask

    // Power-up

    // Both pins are low from time 0, and the control port's hand-over holds what the
    // simulator started it with. Where the bench's own start value is all zeros, the
    // design's registers are too and the hand-over is empty. From any other start it
    // may hold an access or not. With +power_up=write or read, ctl_rst_n rises in
    // cycle 10 while rst_n stays low, and that register transfer is offered in the
    // first control cycle out of reset. It must be seen there and taken in the next,
    // and it drops what the hand-over held, so a table write waiting for the end of
    // the core reset is then taken as usual. With +power_up=core, rst_n rises first
    // and ctl_rst_n a cycle later, so that the first control cycle out of reset
    // begins before the first core edge after the core reset, at which port 0 issues
    // what the hand-over holds. A write offered there waits for it.
    task automatic power_up_run();
      string order;
      bit empty;
      int offer;
      int take;
      int core_rise;
      int expected;
      logic [31:0] data;
      logic [31:0] value;
      logic [1:0] response;
      logic [1:0] table_response;

      order = "write";
      void'($value$plusargs("power_up=%s", order));
      empty = (scoreboard.start_value === '0);
      $display("power up: %s first, start value %h", order, scoreboard.start_value);
      scoreboard.handed_open = 1'b1;

      if (order == "core") begin
        core_rise = (10 % 2 == bus.ctl_phase) ? 10 : 11;
        to_cycle(core_rise);
        core_pin_high();
        to_cycle(core_rise + 1);
        control_pin_high();
        offer = control_cycle_from(core_rise + 2) + 2;
        write_at(offer, FREEZE_ADDRESS, 32'd1500, response);
        take = scoreboard.last_write_take;
        expected = (empty || take == offer + 4) ? offer + 4 : control_cycle_from(core_rise + 5) + 4;
        if (take != expected)
          fail($sformatf("power up: first register write offered in cycle %0d taken at edge %0d, expected edge %0d",
                         offer, take, expected));
        else if (take == offer + 4)
          $display("power up: first register write taken at edge %0d, the hand-over held nothing", take);
        else
          $display("power up: first register write taken at edge %0d, after port 0 issued what the hand-over held",
                   take);
      end else if (order == "write" || order == "read") begin
        to_cycle(10);
        control_pin_high();
        offer = control_cycle_from(11) + 2;
        if (order == "read") begin
          read_at(offer, ID_ADDRESS, value, response);
          take = scoreboard.read_take;
          if (value !== ID_VALUE) fail($sformatf("power up: ID reads %h in the core reset", value));
        end else begin
          write_at(offer, FREEZE_ADDRESS, 32'd1500, response);
          take = scoreboard.last_write_take;
        end
        if (take != offer + 4)
          fail($sformatf("power up: register %s offered in cycle %0d, the first control cycle out of reset, taken at edge %0d, expected edge %0d",
                         order, offer, take, offer + 4));
        if (order == "read") write_register(FREEZE_ADDRESS, 32'd1500);
        expect_read(FREEZE_ADDRESS, 32'd1500);

        // a table write offered 8 cycles before rst_n rises
        core_rise = bus.cycle + 20;
        offer = control_cycle_from(core_rise - 8);
        data = source.word();
        fork
          begin
            to_cycle(core_rise);
            core_pin_high();
          end
          write_at(offer, spare_address, data, table_response);
        join
        check_table_take("power up: table write waiting for the end of the core reset", offer,
                         scoreboard.last_write_take);
        if (table_response !== OKAY) fail($sformatf("power up: table write answered %b", table_response));
        axi_read(spare_address, value, table_response);
        if (value !== data) fail($sformatf("power up: word %h reads %h, written %h", spare_address, value, data));
      end else begin
        fail({"power up: unknown order ", order});
        return;
      end
      if (response !== OKAY) fail($sformatf("power up: first register transfer answered %b", response));

      to_cycle(core_rise + 40);
      write_register(FREEZE_ADDRESS, 32'd820);
      expect_read(ID_ADDRESS, ID_VALUE);
    endtask
  endclass

  task automatic power_up(virtual mp3c_tb_if bus, mp3c_tb_scoreboard scoreboard);
    mp3c_tb_reset_tables master;
    master = new(bus, scoreboard);
    master.power_up_run();
  endtask

  task automatic reset_tables(virtual mp3c_tb_if bus, mp3c_tb_scoreboard scoreboard);
    mp3c_tb_reset_tables master;
    master = new(bus, scoreboard);
    master.run();
  endtask

endpackage
