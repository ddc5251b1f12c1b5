// PWM timer of the testbench, which switches each phase from the lists that the lanes send
package mp3c_tb_timer_pkg;
  import mp3c_pkg::*;
  import mp3c_model_pkg::*;
  import mp3c_tb_sample_pkg::*;

  // An edge waiting in the timer. Numbers count the pattern's edges across turns,
  // and times are in sixteenths of a core cycle from cycle 0.
  typedef struct {
    int         lane;
    int         phase;
    longint     number;
    longint     due;
    logic [1:0] level;
    int         segment;
    int         sample;
    int         position;
    longint     instant;
    bit         frozen;
    bit         listed;
  } timed_edge_t;

  // What the timer knows of one sample: its pattern and where each list starts
  class mp3c_tb_timer_list;
    int         sample;
    longint     instant_zero;
    longint     arrival;
    longint     freeze;
    bit         fresh;
    bit         stopped;
    logic [3:0] pulse;
    bit         arrived;

    int         entries [3];
    int         sum [3][ENTRIES];
    longint     first_edge [4][3];
    longint     start [4][3];
    bit         carried_over [4][3];
    int         segment [4][3];

    function new(int sample);
      this.sample = sample;
      arrived = 1'b0;
      foreach (start[s, x]) begin
        start[s][x] = 0;
        first_edge[s][x] = 0;
        carried_over[s][x] = 1'b0;
        segment[s][x] = 0;
      end
    endfunction
  endclass

  class mp3c_tb_timer;
    localparam longint TURN = 65536;
    localparam longint LAST_TIME = 64'h3FFF_FFFF_FFFF_FFFF;
    localparam int LATENCY = 46;
    localparam logic [1:0] NO_LEVEL = 2'b10;
    localparam longint LANE_OFFSET [4] = '{0, 2731, 5461, 8192};
    localparam longint PHASE_OFFSET [3] = '{0, 21845, 43691};

    string problems [$];
    int    problem_count = 0;

    // Waiting and switched edges of all lanes and phases. Verilator keeps no queue
    // inside an array of a class, so each is one queue.
    timed_edge_t pending [$];
    timed_edge_t switched [$];

    // per lane s and phase x, and the switchings of the last list taken
    longint      next_edge [4][3];
    int          segment [4][3];
    int          listed_sample [4][3];
    int          switched_of_list [4][3];

    mp3c_tb_timer_list lists [int];
    mp3c_tb_timer_list started;
    mp3c_tb_timer_list arrived;

    // phase angle of system 0, counted across turns
    longint theta_turns;
    int     theta_last;

    // figures
    int switch_count = 0;
    int carried_count = 0;
    int frozen_count = 0;
    int lists_carried = 0;
    int lists_new_pattern = 0;
    int lost_at_breaks = 0;
    int lists_behind = 0;
    int lists_ahead = 0;
    int lists_far_behind = 0;
    int lists_at_limit = 0;
    int lists_from_limit = 0;
    int lists_past_limit = 0;
    int lists_from_behind = 0;
    int lists_cut = 0;
    int lists_partly_cut = 0;
    int edges_past_limit = 0;
    int edges_left_over = 0;
    int lists_by_offset [int];
    int lists_wrapped = 0;
    int twice_at_wraps = 0;
    int lost_at_wraps = 0;

    function new();
      started = null;
      arrived = null;
      theta_turns = 0;
      theta_last = -1;
      foreach (next_edge[s, x]) begin
        next_edge[s][x] = 0;
        segment[s][x] = 0;
        listed_sample[s][x] = -1;
        switched_of_list[s][x] = 0;
      end
    endfunction

    static function longint floor_div(longint a, longint b);
      longint q;
      q = a / b;
      if (q * b != a && ((a < 0) != (b < 0))) q--;
      return q;
    endfunction

    static function longint floor_mod(longint a, longint b);
      return a - b * floor_div(a, b);
    endfunction

    static function string phase_name(int x);
      return (x == 0) ? "a" : (x == 1) ? "b" : "c";
    endfunction

    static function int first_slot(int x);
      return (x == 0) ? 0 : (x == 1) ? SLOTS_A : SLOTS_A + SLOTS_B;
    endfunction

    static function int slot_count(int x);
      return (x == 0) ? SLOTS_A : (x == 1) ? SLOTS_B : SLOTS_C;
    endfunction

    // lead limit T_x of a phase with n entries
    static function int lead_limit(int x, int n);
      return (2 * slot_count(x) < 2 * n) ? 2 * slot_count(x) : 2 * n;
    endfunction

    function void problem(string text);
      problems.push_back(text);
      problem_count++;
    endfunction

    // Level after edge j of phase x, per the table of the Edge selection section
    static function logic [1:0] level_of(mp3c_tb_timer_list list, int x, longint j);
      longint n;
      longint quarter_count;
      int r;
      int mirrored;
      int level;
      n = longint'(list.entries[x]);
      quarter_count = floor_div(j, n);
      r = int'(j - n * quarter_count);
      mirrored = int'(n) - 1 - r;
      case (floor_mod(quarter_count, 4))
        0: level = list.sum[x][r];
        1: level = (mirrored == 0) ? 0 : list.sum[x][mirrored - 1];
        2: level = -list.sum[x][r];
        default: level = (mirrored == 0) ? 0 : -list.sum[x][mirrored - 1];
      endcase
      return 2'(level);
    endfunction

    // Switches every waiting edge that is due before time t, earliest first. Edges
    // due at the same time switch as they came: an older list first, and the words of
    // one list in the order they left the lane.
    function void advance(longint t);
      forever begin
        int pick;
        timed_edge_t item;
        pick = -1;
        foreach (pending[i])
          if (pending[i].due < t) begin
            if (pick < 0) pick = i;
            else if (pending[i].due < pending[pick].due ||
                     (pending[i].due == pending[pick].due && pending[i].sample < pending[pick].sample) ||
                     (pending[i].due == pending[pick].due && pending[i].sample == pending[pick].sample
                      && pending[i].position < pending[pick].position))
              pick = i;
          end
        if (pick < 0) break;
        item = pending[pick];
        pending.delete(pick);
        switch_edge(item);
      end
    endfunction

    function void switch_edge(timed_edge_t item);
      string where;
      int s;
      int x;
      s = item.lane;
      x = item.phase;
      where = $sformatf("lane %0d phase %s", s, phase_name(x));
      if (item.segment == segment[s][x]) begin
        if (item.number < next_edge[s][x])
          problem($sformatf("%s: edge %0d switches at %0d after edge %0d", where, item.number, item.due,
                            next_edge[s][x] - 1));
        else if (item.number > next_edge[s][x])
          problem($sformatf("%s: edge %0d switches at %0d, but edge %0d before it never switched", where,
                            item.number, item.due, next_edge[s][x]));
        next_edge[s][x] = item.number + 1;
      end
      if (item.sample == listed_sample[s][x]) switched_of_list[s][x]++;
      switched.push_back(item);
      switch_count++;
    endfunction

    // At the sample's instant 0: the pattern it will use, and the freeze of the
    // waiting edges that lie below its freeze window.
    function void sample_start(mp3c_tb_sample sample, mp3c_model tables);
      mp3c_tb_timer_list list;
      logic [3:0] code [ENTRIES];
      longint angle [ENTRIES];
      longint served [3][ENTRIES];
      int pulse;
      int m;
      int f;
      int row;
      int row_next;
      int theta;

      list = new(sample.number);
      list.instant_zero = 16 * longint'(sample.strobe + 1);
      list.arrival = 16 * longint'(sample.strobe + LATENCY + EDGE_SLOTS);
      list.freeze = longint'(sample.freeze);
      list.fresh = sample.fresh;
      list.pulse = sample.data[189:186];
      list.stopped = (sample.data[175:160] == 16'd0);

      // A list is taken whole, so each sample's list must be in before the next
      // sample's instant 0, 52 cycles after its strobe.
      if (started != null)
        if (!started.arrived)
          problem($sformatf("sample %0d starts before the list of sample %0d has arrived", sample.number,
                            started.sample));
      advance(list.instant_zero);

      // blended angles and the codes of row m
      pulse = int'(sample.data[189:186]);
      m = int'(sample.data[185:181]);
      f = int'(sample.data[180:176]);
      row = pulse * 32 + m;
      row_next = pulse * 32 + ((m == 31) ? 31 : m + 1);
      for (int k = 0; k < ENTRIES; k++) begin
        longint a;
        longint b;
        a = longint'(tables.read_word(k / 2, row) >> (16 * (k % 2))) & 64'hFFFF;
        b = longint'(tables.read_word(k / 2, row_next) >> (16 * (k % 2))) & 64'hFFFF;
        angle[k] = a + floor_div((b - a) * longint'(f), 32);
        code[k] = 4'(tables.read_word(8 + k / 8, row) >> (4 * (k % 8)));
      end
      for (int x = 0; x < 3; x++) begin
        int level;
        level = 0;
        list.entries[x] = 0;
        for (int k = 0; k < ENTRIES; k++)
          if (code[k][3] || int'(code[k][1:0]) == x) begin
            level += code[k][2] ? -1 : 1;
            served[x][list.entries[x]] = angle[k];
            list.sum[x][list.entries[x]] = level;
            list.entries[x]++;
          end
      end

      // the phase angle moves the short way between samples
      theta = int'(sample.data[159:144]);
      if (theta_last < 0) theta_turns = longint'(theta);
      else theta_turns += longint'($signed(16'(theta - theta_last)));
      theta_last = theta;

      for (int s = 0; s < 4; s++)
        for (int x = 0; x < 3; x++) begin
          longint alpha;
          longint turns;
          longint count;
          int n;
          n = list.entries[x];
          if (n == 0) continue;
          alpha = theta_turns - LANE_OFFSET[s] - PHASE_OFFSET[x];
          turns = floor_div(alpha, TURN);
          count = 0;
          for (int j = 0; j < 4 * n; j++) begin
            int q;
            int r;
            longint edge_angle;
            q = j / n;
            r = j % n;
            case (q)
              0: edge_angle = served[x][r];
              1: edge_angle = TURN / 2 - served[x][n - 1 - r];
              2: edge_angle = TURN / 2 + served[x][r];
              default: edge_angle = TURN - served[x][n - 1 - r];
            endcase
            if (edge_angle <= alpha - turns * TURN) count++;
          end
          list.first_edge[s][x] = 4 * longint'(n) * turns + count;
        end

      // freeze at instant 0
      foreach (pending[i])
        if (!pending[i].frozen && pending[i].due - list.instant_zero < list.freeze) begin
          pending[i].frozen = 1'b1;
          frozen_count++;
        end

      lists[sample.number] = list;
      started = list;
    endfunction

    // When the new list is in: the old list's other edges are dropped, and every
    // non-empty slot of the new one is set to switch at its instant, or at once.
    function void sample_arrive(mp3c_tb_sample sample);
      mp3c_tb_timer_list list;
      if (!lists.exists(sample.number)) begin
        problem($sformatf("sample %0d arrives without an instant 0", sample.number));
        return;
      end
      list = lists[sample.number];
      advance(list.arrival);
      for (int s = 0; s < 4; s++)
        for (int x = 0; x < 3; x++) take_list(list, sample, s, x);
      list.arrived = 1'b1;
      arrived = list;
    endfunction

    function void take_list(mp3c_tb_timer_list list, mp3c_tb_sample sample, int s, int x);
      timed_edge_t dropped [$];
      timed_edge_t item;
      logic [32:0] slot_word [SLOTS_A];
      int slot_position [SLOTS_A];
      longint listed [$];
      string where;
      bit same_pattern;
      bit carry;
      longint start;
      longint passed;
      longint taken;
      longint open;
      longint limit;
      int n;
      int slots;
      int lead;
      int offset;

      where = $sformatf("lane %0d phase %s", s, phase_name(x));
      n = list.entries[x];
      slots = slot_count(x);
      lead = lead_limit(x, n);
      limit = list.first_edge[s][x] + lead;

      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].lane == s && pending[i].phase == x && !pending[i].frozen) begin
          item = pending[i];
          dropped.push_front(item);
          pending.delete(i);
        end

      // the first edge that the timer has neither switched nor frozen
      open = next_edge[s][x];
      foreach (pending[i])
        if (pending[i].lane == s && pending[i].phase == x && pending[i].segment == segment[s][x]
            && pending[i].number >= open)
          open = pending[i].number + 1;

      // the specification's conditions for carry-over
      same_pattern = 1'b0;
      if (arrived != null)
        same_pattern = !list.fresh && !arrived.stopped && !list.stopped && arrived.pulse == list.pulse
                       && arrived.entries[x] == n && n > 0;
      // d is j0 - b with both counted across turns, from -(T_x + n) to c + 2n + n_x, where c
      // counts the edges of the old list that the timer switched or froze
      carry = 1'b0;
      if (same_pattern) begin
        passed = list.first_edge[s][x] - arrived.start[s][x];
        taken = (listed_sample[s][x] == arrived.sample) ? switched_of_list[s][x] : 0;
        foreach (pending[i])
          if (pending[i].lane == s && pending[i].phase == x && pending[i].sample == arrived.sample) taken++;
        carry = (passed >= -longint'(lead + n) && passed <= taken + 2 * longint'(n) + longint'(slots));
      end

      if (carry) begin
        start = open;
        if (start < list.first_edge[s][x] - 2 * n - slots || start > limit + slots + n)
          problem($sformatf("%s: sample %0d continues at edge %0d, %0d edges from its first edge %0d", where,
                            list.sample, start, start - list.first_edge[s][x], list.first_edge[s][x]));
        lists_carried++;
        if (start < list.first_edge[s][x]) lists_behind++;
        if (start > list.first_edge[s][x]) lists_ahead++;
        if (start < list.first_edge[s][x] - slots) lists_far_behind++;
        if (start == limit) lists_at_limit++;
        if (start > limit) lists_past_limit++;
        if (passed == -longint'(lead)) lists_from_limit++;
        if (passed < -longint'(lead)) lists_from_behind++;
        offset = int'(start - list.first_edge[s][x]);
        lists_by_offset[offset] = lists_by_offset.exists(offset) ? lists_by_offset[offset] + 1 : 1;
      end else begin
        segment[s][x]++;
        start = list.first_edge[s][x];
        next_edge[s][x] = start;
        if (same_pattern) lists_wrapped++;
        else if (arrived != null && !list.fresh) lists_new_pattern++;
      end
      list.start[s][x] = start;
      list.carried_over[s][x] = carry;
      listed_sample[s][x] = list.sample;
      switched_of_list[s][x] = 0;
      list.segment[s][x] = segment[s][x];
      if (n > 0 && start + slots > limit) begin
        lists_cut++;
        if (start < limit) lists_partly_cut++;
      end

      for (int i = 0; i < slots; i++) begin
        slot_word[i] = {24'hFFFFFF, 2'(x), NO_LEVEL, 5'(first_slot(x) + i)};
        slot_position[i] = EDGE_SLOTS;
        for (int w = 0; w < EDGE_SLOTS; w++)
          if (int'(sample.seen[s][w][4:0]) == first_slot(x) + i) begin
            slot_word[i] = sample.seen[s][w];
            slot_position[i] = w;
          end
      end

      for (int i = 0; i < slots; i++) begin
        logic [32:0] word;
        longint number;
        longint instant;
        longint next_instant;
        word = slot_word[i];
        if (word[6:5] == NO_LEVEL) continue;
        if (n == 0) begin
          problem($sformatf("%s: sample %0d sends slot %0d of a phase with no entries", where, list.sample, i));
          continue;
        end
        number = start + i;
        instant = longint'(word[32:9]);
        if (number >= limit) begin
          edges_past_limit++;
          problem($sformatf("%s: slot %0d of sample %0d sends edge %0d, at or past edge %0d = j0 + %0d", where, i,
                            list.sample, number, limit, lead));
        end
        listed.push_back(number);
        if (word[6:5] != level_of(list, x, number))
          problem($sformatf("%s: slot %0d of sample %0d goes to level %b, but its edge %0d goes to %b", where, i,
                            list.sample, word[6:5], number, level_of(list, x, number)));
        // A carried edge may come back inside the window only where it was lowered to
        // the next edge of the list, or to the bound H_x after the last.
        next_instant = sample.bound[s][x];
        for (int k = slots - 1; k > i; k--)
          if (slot_word[k][6:5] != NO_LEVEL) next_instant = longint'(slot_word[k][32:9]);
        if (carry)
          foreach (dropped[d])
            if (dropped[d].number == number) begin
              dropped[d].listed = 1'b1;
              carried_count++;
              if (instant < list.freeze && instant != next_instant)
                problem({$sformatf("%s: edge %0d, sent by sample %0d at %0d, ", where, number, dropped[d].sample,
                                   dropped[d].instant),
                         $sformatf("comes back from sample %0d at %0d, inside the freeze window %0d", list.sample,
                                   instant, list.freeze)});
            end
        if (!carry && same_pattern && number < open && taken_before(s, x, segment[s][x] - 1, number))
          twice_at_wraps++;
        item.lane = s;
        item.phase = x;
        item.number = number;
        item.due = list.instant_zero + instant;
        if (item.due < list.arrival) item.due = list.arrival;
        item.level = word[6:5];
        item.segment = segment[s][x];
        item.sample = list.sample;
        item.position = slot_position[i];
        item.instant = instant;
        item.frozen = 1'b0;
        item.listed = 1'b0;
        pending.push_back(item);
      end

      // Edges of the old list that the new one does not hold. Where the specification
      // gives no carry-over they are left out of the check and counted. An edge at or
      // past j0 + T_x, which an angle that moved back leaves ahead of the list, waits
      // for a later list.
      foreach (dropped[d])
        if (carry) begin
          if (!dropped[d].listed && dropped[d].number >= limit)
            edges_left_over++;
          else if (!dropped[d].listed)
            problem($sformatf(
                "%s: edge %0d, sent by sample %0d at %0d, is dropped by sample %0d and never switches", where,
                dropped[d].number, dropped[d].sample, dropped[d].instant, list.sample));
        end else if (same_pattern) begin
          bit again;
          again = 1'b0;
          foreach (listed[k])
            if (listed[k] == dropped[d].number) again = 1'b1;
          if (!again) lost_at_wraps++;
        end else begin
          lost_at_breaks++;
        end
    endfunction

    // the end of the run: every edge still waiting switches
    function void finish();
      advance(LAST_TIME);
    endfunction

    function void report();
      string offsets;
      int low;
      int high;
      $display("timer: %0d edges switched, %0d frozen at an instant 0, %0d held over into a new list",
               switch_count, frozen_count, carried_count);
      $display("timer: %0d lists carried over, %0d of them starting before their first edge and %0d after it",
               lists_carried, lists_behind, lists_ahead);
      offsets = "";
      low = 0;
      high = 0;
      foreach (lists_by_offset[o]) begin
        int key;
        key = o;
        if (key < low) low = key;
        if (key > high) high = key;
      end
      for (int o = low; o <= high; o++)
        if (lists_by_offset.exists(o))
          offsets = {offsets, (offsets == "") ? "" : ", ", $sformatf("%0d at %0d", lists_by_offset[o], o)};
      $display("timer: carried lists by their start less j0: %s; %0d of them at j0 + T_x and %0d past it, %s, %s",
               offsets, lists_at_limit, lists_past_limit,
               $sformatf("%0d with d = -T_x and %0d with d below it", lists_from_limit, lists_from_behind),
               $sformatf("%0d more than n_x before j0", lists_far_behind));
      $display("timer: %0d lists with cut slots, %0d of them with slots that are not cut; %s", lists_cut,
               lists_partly_cut, $sformatf("%0d edges sent at or past j0 + T_x, %0d old edges left there %s",
                                           edges_past_limit, edges_left_over, "for a later list"));
      $display("timer: %0d lists on a new pulse number or after a stop, dropping %0d edges", lists_new_pattern,
               lost_at_breaks);
      $display("timer: %0d lists without carry-over because d lies outside -(T_x + n) to c + 2n + n_x, %s",
               lists_wrapped, $sformatf("switching %0d edges twice and dropping %0d", twice_at_wraps, lost_at_wraps));
    endfunction

    // whether an edge of lane s and phase x has switched, or waits frozen
    function bit taken_before(int s, int x, int in_segment, longint number);
      longint due;
      if (switches_of(s, x, in_segment, number, due) > 0) return 1'b1;
      foreach (pending[i])
        if (pending[i].lane == s && pending[i].phase == x && pending[i].number == number
            && pending[i].segment == in_segment && pending[i].frozen)
          return 1'b1;
      return 1'b0;
    endfunction

    // when a waiting edge of lane s and phase x is due, or -1 if none waits
    function longint due_of(int s, int x, int in_segment, longint number);
      foreach (pending[i])
        if (pending[i].lane == s && pending[i].phase == x && pending[i].number == number
            && pending[i].segment == in_segment)
          return pending[i].due;
      return -1;
    endfunction

    // entries of one edge of lane s and phase x that wait in the timer
    function int waiting_of(int s, int x, int in_segment, longint number);
      int count;
      count = 0;
      foreach (pending[i])
        if (pending[i].lane == s && pending[i].phase == x && pending[i].number == number
            && pending[i].segment == in_segment)
          count++;
      return count;
    endfunction

    // switchings of one edge of lane s and phase x, and the time of the last one
    function int switches_of(int s, int x, int in_segment, longint number, output longint due);
      int count;
      count = 0;
      due = -1;
      foreach (switched[i])
        if (switched[i].lane == s && switched[i].phase == x && switched[i].number == number
            && switched[i].segment == in_segment) begin
          count++;
          due = switched[i].due;
        end
      return count;
    endfunction
  endclass

endpackage
