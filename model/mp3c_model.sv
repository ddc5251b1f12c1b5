// Bit-exact reference model of the Karun-MP3C sample path
package mp3c_model_pkg;
  import mp3c_pkg::*;

  class mp3c_model;
    localparam longint TURN = 65536;
    localparam longint INSTANT_LIMIT = 64'sd1 << INSTANT_BITS;
    localparam logic [23:0] NO_INSTANT = 24'hFFFFFF;
    localparam longint NOMINAL_FLOOR = -(64'sd1 << INSTANT_BITS);
    localparam longint SPACING_LIMIT = (64'sd1 << 20) - 1;
    localparam real PI = 3.14159265358979323846;

    // table contents, SRAM t word w
    logic [31:0] tables [TABLES][512];

    // results of the last run_sample, per lane s
    logic [32:0] words [4][EDGE_SLOTS];
    bit          residual_over [4];

    // intermediate values per lane s and slot i, 0xFFFFFF where the slot is empty
    longint      nominal [4][EDGE_SLOTS];
    bit          empty [4][EDGE_SLOTS];
    bit          frozen [4][EDGE_SLOTS];
    bit          carried [4][EDGE_SLOTS];
    longint      initial_position [4][EDGE_SLOTS];
    logic [23:0] position [4][ITERATIONS+1][EDGE_SLOTS];
    longint      residual [4][3];

    // blend and reciprocal, shared by all lanes
    longint      blended_angle [ENTRIES];
    logic [3:0]  code [ENTRIES];
    longint      blended_amplitude;
    longint      blended_phase;
    longint      scaled_amplitude;
    longint      reciprocal;
    longint      shift;
    bit          stopped;

    // lane values
    longint      error [4][3];
    longint      bound [4][3];
    longint      instant [4][EDGE_SLOTS];
    longint      step [4][EDGE_SLOTS];
    logic [1:0]  level [4][EDGE_SLOTS];
    longint      current [4][EDGE_SLOTS];

    // carry-over of each lane's last list, per phase x
    bit          carry_valid [4];
    bit          carry_stopped [4];
    logic [3:0]  carry_pulse [4];
    int          carry_entries [4][3];
    longint      carry_start [4][3];
    longint      carry_alpha [4][3];
    longint      carry_turn [4][3];
    longint      carry_position [4][EDGE_SLOTS];
    bit          carry_empty [4][EDGE_SLOTS];

    // carry-over of the last run_sample, per lane s and phase x
    bit          carry_holds [4][3];
    longint      carry_passed [4][3];
    longint      carry_taken [4][3];
    longint      carry_offset [4][3];
    longint      carry_spacing;

    // entries serving the phase being selected
    local int     served;
    local longint served_angle [ENTRIES];
    local longint served_step [ENTRIES];
    local longint served_sum [ENTRIES];

    // fixed tables
    longint      sine_quarter [257];
    longint      seed [64];

    function new();
      foreach (tables[t, w]) tables[t][w] = '0;
      reset_carry();

      for (int k = 0; k <= 256; k++)
        sine_quarter[k] = longint'($floor(32767.0 * $sin(2.0 * PI * real'(k) / 1024.0) + 0.5));

      // floor(2^31 / D + 1/2) is floor((2^32 + D) / 2D), kept in integers to round halves exactly
      for (int i = 0; i < 64; i++) begin
        longint divisor;
        divisor = 32768 + 512 * longint'(i) + 256;
        seed[i] = ((64'sd1 << 32) + divisor) / (2 * divisor);
      end
    endfunction

    function void write_word(int table_index, int word, logic [31:0] data, logic [3:0] strobe);
      if (table_index < 0 || table_index >= TABLES || word < 0 || word >= 512) return;
      for (int b = 0; b < 4; b++)
        if (strobe[b]) tables[table_index][word][8*b +: 8] = data[8*b +: 8];
    endfunction

    function logic [31:0] read_word(int table_index, int word);
      if (table_index < 0 || table_index >= TABLES || word < 0 || word >= 512) return '0;
      return tables[table_index][word];
    endfunction

    // slot layout
    static function int phase_first(int x);
      case (x)
        0: return 0;
        1: return SLOTS_A;
        default: return SLOTS_A + SLOTS_B;
      endcase
    endfunction

    static function int phase_slots(int x);
      case (x)
        0: return SLOTS_A;
        1: return SLOTS_B;
        default: return SLOTS_C;
      endcase
    endfunction

    static function int slot_phase(int i);
      if (i < SLOTS_A) return 0;
      if (i < SLOTS_A + SLOTS_B) return 1;
      return 2;
    endfunction

    static function longint lane_offset(int s);
      case (s)
        0: return 0;
        1: return 2731;
        2: return 5461;
        default: return 8192;
      endcase
    endfunction

    static function longint phase_offset(int x);
      case (x)
        0: return 0;
        1: return 21845;
        default: return 43691;
      endcase
    endfunction

    static function longint wrap_angle(longint value);
      return value & (TURN - 1);
    endfunction

    static function longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    static function longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    static function longint blend(longint a, longint b, longint f);
      return a + (((b - a) * f) >>> 5);
    endfunction

    // a core reset forgets every lane's last list
    function void reset_carry();
      for (int s = 0; s < 4; s++) begin
        carry_valid[s] = 1'b0;
        carry_stopped[s] = 1'b0;
        carry_pulse[s] = '0;
        for (int x = 0; x < 3; x++) begin
          carry_entries[s][x] = 0;
          carry_start[s][x] = 0;
          carry_alpha[s][x] = 0;
          carry_turn[s][x] = 0;
        end
        for (int i = 0; i < EDGE_SLOTS; i++) begin
          carry_position[s][i] = 0;
          carry_empty[s][i] = 1'b1;
        end
      end
    endfunction

    // spacing: core cycles since the last accepted strobe, ignored after a reset
    function void run_sample(logic [189:0] obs_data,
                             logic [15:0] freeze, logic [4:0] step_shift, logic [4:0] penalty_shift,
                             logic [15:0] flux_scale, logic [23:0] residual_limit, longint spacing);
      longint theta_0;
      longint scale;

      if (spacing < 0) spacing = 0;
      carry_spacing = 16 * ((spacing > SPACING_LIMIT) ? SPACING_LIMIT : spacing);

      read_rows(obs_data[189:186], obs_data[185:176]);
      compute_reciprocal(obs_data[175:160]);

      scale = longint'(flux_scale);
      scaled_amplitude = (blended_amplitude * scale) >>> 8;

      theta_0 = longint'(obs_data[159:144]);
      for (int s = 0; s < 4; s++) begin
        longint theta;
        longint est_alpha;
        longint est_beta;
        theta = wrap_angle(theta_0 - lane_offset(s));
        est_alpha = (longint'($signed(obs_data[36*s +: 18])) * scale) >>> 8;
        est_beta = (longint'($signed(obs_data[36*s+18 +: 18])) * scale) >>> 8;

        select_edges(s, theta, longint'(freeze), obs_data[189:186]);
        flux_error(s, theta, est_alpha, est_beta);
        iterate(s, longint'(freeze), int'(step_shift), int'(penalty_shift), longint'(residual_limit));
        reorder(s);
        keep_list(s, obs_data[189:186]);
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

    // the list just sent becomes the next sample's old list
    function void keep_list(int s, logic [3:0] pulse);
      carry_valid[s] = 1'b1;
      carry_stopped[s] = stopped;
      carry_pulse[s] = pulse;
      for (int i = 0; i < EDGE_SLOTS; i++) begin
        carry_position[s][i] = current[s][i];
        carry_empty[s][i] = empty[s][i];
      end
    endfunction

    // row reads and blend
    function void read_rows(logic [3:0] pulse, logic [9:0] modulation);
      logic [4:0] m;
      logic [4:0] m_next;
      logic [8:0] row;
      logic [8:0] row_next;
      longint f;
      longint a;
      longint b;
      longint difference;

      m = modulation[9:5];
      m_next = (m == 5'd31) ? 5'd31 : m + 5'd1;
      f = longint'(modulation[4:0]);
      row = {pulse, m};
      row_next = {pulse, m_next};

      for (int k = 0; k < ENTRIES; k++) begin
        a = longint'(tables[k/2][row][16*(k%2) +: 16]);
        b = longint'(tables[k/2][row_next][16*(k%2) +: 16]);
        blended_angle[k] = blend(a, b, f);
        code[k] = tables[8 + k/8][row][4*(k%8) +: 4];
      end

      a = longint'(tables[10][row][16:0]);
      b = longint'(tables[10][row_next][16:0]);
      blended_amplitude = blend(a, b, f);

      // the phase blends the short way round
      a = longint'(tables[11][row][15:0]);
      difference = longint'($signed(tables[11][row_next][15:0] - tables[11][row][15:0]));
      blended_phase = wrap_angle(a + ((difference * f) >>> 5));
    endfunction

    // speed reciprocal
    function void compute_reciprocal(logic [15:0] speed);
      logic [15:0] normalized;
      longint seed_value;
      longint product;
      longint complement;

      stopped = (speed == 16'd0);
      reciprocal = 0;
      shift = 0;
      if (stopped) return;

      normalized = speed;
      while (!normalized[15]) begin
        normalized = normalized << 1;
        shift++;
      end

      // one Newton step from the seed
      seed_value = seed[normalized[14:9]];
      product = longint'(normalized) * seed_value;
      complement = (64'sd1 << 32) - product;
      reciprocal = (seed_value * (complement >>> 15)) >>> 16;
    endfunction

    // edge j of the phase whose served entries are loaded
    function void edge_of(longint j, output longint angle, output longint edge_step, output longint edge_level);
      longint n;
      longint quarter_count;
      longint turn;
      int r;
      int mirrored;

      n = longint'(served);
      quarter_count = floor_div(j, n);
      r = int'(j - n * quarter_count);
      turn = floor_div(quarter_count, 4);
      mirrored = served - 1 - r;

      case (floor_mod(quarter_count, 4))
        0: begin
          angle = served_angle[r];
          edge_step = served_step[r];
          edge_level = served_sum[r];
        end
        1: begin
          angle = TURN / 2 - served_angle[mirrored];
          edge_step = -served_step[mirrored];
          edge_level = (mirrored == 0) ? 0 : served_sum[mirrored - 1];
        end
        2: begin
          angle = TURN / 2 + served_angle[r];
          edge_step = -served_step[r];
          edge_level = -served_sum[r];
        end
        default: begin
          angle = TURN - served_angle[mirrored];
          edge_step = served_step[mirrored];
          edge_level = (mirrored == 0) ? 0 : -served_sum[mirrored - 1];
        end
      endcase
      angle += turn * TURN;
    endfunction

    function longint instant_of(longint delta);
      return (delta * reciprocal * (64'sd1 << shift)) >>> 8;
    endfunction

    // edge selection, carry-over and initial positions
    function void select_edges(int s, longint theta, longint freeze, logic [3:0] pulse);
      for (int x = 0; x < 3; x++) begin
        longint alpha;
        longint first_edge;
        longint angle;
        longint edge_step;
        longint edge_level;
        longint sum;
        longint turn_edges;
        longint passed;
        longint taken;
        longint offset;
        longint lead;
        longint moved;
        longint first_edge_counted;
        int entries_before;
        int first;
        int slots;

        alpha = wrap_angle(theta - phase_offset(x));
        first = phase_first(x);
        slots = phase_slots(x);

        // turns of the phase angle, which moves the short way between samples
        if (carry_valid[s]) begin
          moved = longint'($signed(16'(alpha - carry_alpha[s][x])));
          if (carry_alpha[s][x] + moved >= TURN) carry_turn[s][x]++;
          if (carry_alpha[s][x] + moved < 0) carry_turn[s][x]--;
        end else begin
          carry_turn[s][x] = 0;
        end
        carry_alpha[s][x] = alpha;

        served = 0;
        sum = 0;
        for (int k = 0; k < ENTRIES; k++)
          if (code[k][3] || code[k][1:0] == 2'(x)) begin
            served_angle[served] = blended_angle[k];
            served_step[served] = code[k][2] ? -1 : 1;
            sum += served_step[served];
            served_sum[served] = sum;
            served++;
          end

        for (int i = first; i < first + slots; i++) begin
          empty[s][i] = 1'b1;
          frozen[s][i] = 1'b0;
          carried[s][i] = 1'b0;
          instant[s][i] = INSTANT_LIMIT - 1;
          initial_position[s][i] = INSTANT_LIMIT - 1;
          step[s][i] = 0;
          level[s][i] = LEVEL_EMPTY;
          nominal[s][i] = longint'(NO_INSTANT);
        end
        bound[s][x] = INSTANT_LIMIT - 1;
        carry_holds[s][x] = 1'b0;
        carry_passed[s][x] = 0;
        carry_taken[s][x] = 0;
        carry_offset[s][x] = 0;
        entries_before = carry_entries[s][x];
        carry_entries[s][x] = served;
        if (served == 0 || stopped) continue;

        // j0, edges of turn 0 at or before the phase angle
        turn_edges = 4 * longint'(served);
        first_edge = 0;
        for (longint j = 0; j < turn_edges; j++) begin
          edge_of(j, angle, edge_step, edge_level);
          if (angle <= alpha) first_edge++;
        end

        // lead limit T_x
        lead = 2 * longint'(slots);
        if (lead > 2 * longint'(served)) lead = 2 * longint'(served);

        // carry-over from the last list of this phase, edges numbered across the counted turns
        // and d from -(T_x + n) to c + 2n + n_x
        first_edge_counted = turn_edges * carry_turn[s][x] + first_edge;
        passed = first_edge_counted - carry_start[s][x];
        taken = 0;
        if (carry_valid[s] && !carry_stopped[s] && carry_pulse[s] == pulse && entries_before == served) begin
          for (int i = first; i < first + slots; i++)
            if (!carry_empty[s][i] && carry_position[s][i] - carry_spacing < freeze) taken++;
          carry_holds[s][x] = passed >= -(lead + longint'(served))
                              && passed <= taken + 2 * longint'(served) + longint'(slots);
        end
        if (!carry_holds[s][x]) taken = 0;
        offset = carry_holds[s][x] ? taken - passed : 0;
        carry_passed[s][x] = carry_holds[s][x] ? passed : 0;
        carry_taken[s][x] = taken;
        carry_offset[s][x] = offset;
        carry_start[s][x] = first_edge_counted + offset;

        // slots, then the bound edge
        // Only a row that breaks the table rules can put edge j0 or a later one
        // at or before the phase angle. Such an edge counts as overflowed.
        for (int i = 0; i <= slots; i++) begin
          longint t;
          longint start;
          longint place;
          place = offset + longint'(i);
          if (i < slots && place >= lead) continue;
          if (i == slots && place > lead) place = lead;
          edge_of(first_edge + place, angle, edge_step, edge_level);
          if (angle > alpha || place < 0) t = instant_of(angle - alpha);
          else t = INSTANT_LIMIT;
          if (t < NOMINAL_FLOOR) t = NOMINAL_FLOOR;

          // a list that starts more than n_x edges before j0 has its bound edge behind the angle
          if (i == slots) begin
            if (t < INSTANT_LIMIT) bound[s][x] = (t < 0) ? 0 : t;
          end else if (t < INSTANT_LIMIT) begin
            // a passed edge that the old list did not hold leaves at once
            start = (t < 0) ? 0 : t;
            if (carry_holds[s][x] && taken + i < slots && !carry_empty[s][first + int'(taken) + i]) begin
              carried[s][first + i] = 1'b1;
              start = carry_position[s][first + int'(taken) + i] - carry_spacing;
            end
            empty[s][first + i] = 1'b0;
            instant[s][first + i] = t;
            initial_position[s][first + i] = start;
            step[s][first + i] = edge_step;
            level[s][first + i] = 2'(edge_level);
            nominal[s][first + i] = t;
          end
        end

        // carried slots lowered to the next non-empty slot, or to H_x, last slot first
        for (int i = first + slots - 1; i >= first; i--) begin
          longint ceiling;
          if (!carried[s][i]) continue;
          ceiling = bound[s][x];
          for (int k = i + 1; k < first + slots; k++)
            if (!empty[s][k]) begin
              ceiling = initial_position[s][k];
              break;
            end
          if (initial_position[s][i] > ceiling) initial_position[s][i] = ceiling;
        end

        for (int i = first; i < first + slots; i++)
          frozen[s][i] = !empty[s][i] && initial_position[s][i] < freeze;
      end
    endfunction

    // quarter-wave sine, index of 10 bits
    function longint sine(longint index);
      int k;
      k = int'(index % 256);
      case (index / 256)
        0: return sine_quarter[k];
        1: return sine_quarter[256 - k];
        2: return -sine_quarter[k];
        default: return -sine_quarter[256 - k];
      endcase
    endfunction

    // flux error in abc
    function void flux_error(int s, longint theta, longint est_alpha, longint est_beta);
      longint beta;
      longint index;
      longint g;
      longint c0;
      longint s0;
      longint c;
      longint sn;
      longint e_alpha;
      longint e_beta;

      beta = wrap_angle(theta + blended_phase);
      index = beta >>> 6;
      g = beta % 64;
      c0 = sine((index + 256) % 1024);
      s0 = sine(index);

      c = c0 - ((s0 * g * 3217) >>> 25);
      sn = s0 + ((c0 * g * 3217) >>> 25);

      e_alpha = ((scaled_amplitude * c) >>> 15) - est_alpha;
      e_beta = ((scaled_amplitude * sn) >>> 15) - est_beta;

      error[s][0] = e_alpha;
      error[s][1] = (-16384 * e_alpha + 28378 * e_beta) >>> 15;
      error[s][2] = -error[s][0] - error[s][1];
    endfunction

    // D_x of every phase from the current positions
    function void drive(int s, output longint d [3]);
      longint correction [3];
      for (int x = 0; x < 3; x++) correction[x] = 0;
      for (int i = 0; i < EDGE_SLOTS; i++) begin
        int x;
        x = slot_phase(i);
        if (!empty[s][i]) correction[x] += step[s][i] * (current[s][i] - instant[s][i]);
      end
      for (int x = 0; x < 3; x++)
        d[x] = 3 * error[s][x] - 2 * correction[x] + correction[(x+1)%3] + correction[(x+2)%3];
    endfunction

    // projected-gradient iterations
    function void iterate(int s, longint freeze, int step_shift, int penalty_shift, longint residual_limit);
      longint d [3];
      longint updated [EDGE_SLOTS];

      // An empty slot sits at 0xFFFFFF. That matters only as the previous slot of a
      // non-empty one, which takes a row that breaks the table rules.
      for (int i = 0; i < EDGE_SLOTS; i++) begin
        current[s][i] = initial_position[s][i];
        position[s][0][i] = empty[s][i] ? NO_INSTANT : 24'(current[s][i]);
      end

      for (int iteration = 1; iteration <= ITERATIONS; iteration++) begin
        drive(s, d);

        for (int i = 0; i < EDGE_SLOTS; i++) begin
          int x;
          longint gradient;
          longint base;
          longint low;
          longint high;

          updated[i] = current[s][i];
          if (empty[s][i] || frozen[s][i]) continue;
          x = slot_phase(i);

          gradient = (step[s][i] * d[x]) >>> step_shift;
          base = current[s][i] - ((current[s][i] - instant[s][i]) >>> penalty_shift);

          if (i == phase_first(x) || empty[s][i-1])
            low = freeze;
          else
            low = max2(freeze, (current[s][i-1] + current[s][i]) >>> 1);

          if (i == phase_first(x) + phase_slots(x) - 1 || empty[s][i+1])
            high = bound[s][x];
          else
            high = (current[s][i] + current[s][i+1]) >>> 1;

          updated[i] = min2(max2(base + gradient, low), high);
        end

        // every slot moves from the positions before the iteration

        for (int i = 0; i < EDGE_SLOTS; i++) begin
          current[s][i] = updated[i];
          position[s][iteration][i] = empty[s][i] ? NO_INSTANT : 24'(current[s][i]);
        end
      end

      // residual from the final positions
      drive(s, d);
      residual_over[s] = 1'b0;
      for (int x = 0; x < 3; x++) begin
        residual[s][x] = d[x];
        if (d[x] > residual_limit || -d[x] > residual_limit) residual_over[s] = 1'b1;
      end
    endfunction

    // output order: non-empty by final position then slot, empty slots last
    function bit goes_before(int s, int i, int j);
      if (empty[s][i] != empty[s][j]) return !empty[s][i];
      if (empty[s][i]) return i < j;
      if (current[s][i] != current[s][j]) return current[s][i] < current[s][j];
      return i < j;
    endfunction

    function void reorder(int s);
      for (int i = 0; i < EDGE_SLOTS; i++) begin
        int rank;
        logic [23:0] word_instant;
        rank = 0;
        for (int j = 0; j < EDGE_SLOTS; j++)
          if (j != i && goes_before(s, j, i)) rank++;
        word_instant = empty[s][i] ? NO_INSTANT : 24'(current[s][i]);
        words[s][rank] = {word_instant, 2'(slot_phase(i)), level[s][i], 5'(i)};
      end
    endfunction
  endclass
endpackage
