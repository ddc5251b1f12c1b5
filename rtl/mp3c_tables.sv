// Pattern tables: twelve SRAMs, row reads of the sample path and the table port
//
// Port 1 reads row m at edge 3 and row m+1 at edge 4 of a sample from a
// registered row address, and capture registers at the SRAM pins take the
// read data at the next rising edge. Port 0 serves the control port's table
// requests by a four-phase handshake. It is held off whenever a port-1 read
// is due at the next edge, which the sample valid flags tell two edges ahead.
// At the first edge after a reset it issues the access that the control port
// holds pending, if any, whether or not its request is raised yet.
// A readback word is captured at its SRAM's pins and merged a cycle later
// with those of the other SRAMs on the same port-0 channel, so each channel
// carries a single word towards the control port.
module mp3c_tables
  import mp3c_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sample_valid,
  input  logic [3:0]       pulse,
  input  logic [4:0]       row,

  output logic             row_captured,
  output logic             next_row_captured,
  output logic [7:0][31:0] angle_words,
  output logic [63:0]      code_words,
  output logic [16:0]      amplitude_word,
  output logic [15:0]      phase_word,

  input  logic             table_request,
  input  logic             table_pending,
  input  logic             table_write,
  input  logic [3:0]       table_select,
  input  logic [8:0]       table_address,
  input  logic [31:0]      table_write_data,
  input  logic [3:0]       table_strobes,
  output logic             table_acknowledge,
  output logic [31:0]      table_read_data
);

  logic                     row_read;
  logic                     next_row_read;
  logic                     port1_select;
  logic [ROW_BITS-1:0]      port1_address;
  logic [4:0]               next_row;
  logic                     capture;
  logic [TABLES-1:0][31:0]  port1_read_data;

  logic [TABLES-1:0]        port0_select;
  logic                     port0_write;
  logic [3:0]               port0_mask;
  logic [ROW_BITS-1:0]      port0_address;
  logic [31:0]              port0_write_data;
  logic [TABLES-1:0][31:0]  port0_read_data;
  logic [TABLES-1:0]        readback_capture;
  logic [TABLES-1:0]        readback_merge;
  logic [TABLES-1:0][31:0]  readback;
  logic [2:0][31:0]         channel_readback;
  logic [2:0]               readback_channel;
  logic                     operation_done;
  logic                     response_ready;
  logic                     port0_busy;
  logic                     port1_ahead;
  logic                     restart;
  logic                     issue;

  // Port-0 channel of SRAM t. The floorplan places the SRAMs three to a row
  // from the south in the dictionary order of their instance names, so SRAMs
  // 0 to 2 face the south channel with port 0, 3 to 8 the write channel and
  // 9 to 11 the north channel.
  function automatic int channel_of(int t);
    if (t < 3) begin
      return 0;
    end else if (t < 9) begin
      return 1;
    end
    return 2;
  endfunction

  // row reads
  assign next_row = (row == 5'd31) ? row : row + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read <= 1'b0;
      next_row_read <= 1'b0;
      port1_select <= 1'b0;
      capture <= 1'b0;
      row_captured <= 1'b0;
      next_row_captured <= 1'b0;
    end else begin
      row_read <= sample_valid;
      next_row_read <= row_read;
      port1_select <= sample_valid | row_read;
      capture <= port1_select;
      row_captured <= next_row_read;
      next_row_captured <= row_captured;
    end
  end

  // The input register holds the sample, so the address can reload every
  // cycle: row m at edge 2, row m+1 from edge 3 on.
  always_ff @(posedge clk) begin
    port1_address <= sample_valid ? {pulse, row} : {pulse, next_row};
  end

  // table port
  assign port1_ahead = sample_valid | row_read;
  assign port0_busy = (|port0_select) | operation_done | response_ready;
  assign issue = (table_request | (restart & table_pending))
               & ~table_acknowledge & ~port0_busy & ~port1_ahead;

  // The control port forgets a pending access once it sees the reset end, so
  // the first edge after a reset issues it. Nothing holds it off there, because
  // the reset clears the acknowledge, port 0's pipeline and the sample flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port0_select <= '0;
      readback_capture <= '0;
      readback_merge <= '0;
      operation_done <= 1'b0;
      response_ready <= 1'b0;
      table_acknowledge <= 1'b0;
    end else begin
      port0_select <= issue ? TABLES'(1) << table_select : '0;
      readback_capture <= port0_select & {TABLES{~port0_write}};
      readback_merge <= readback_capture;
      operation_done <= |port0_select;
      response_ready <= operation_done;
      if (response_ready) begin
        table_acknowledge <= 1'b1;
      end else if (!table_request) begin
        table_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      port0_write <= table_write;
      port0_mask <= table_strobes;
      port0_address <= table_address;
      port0_write_data <= table_write_data;
      readback_channel <= 3'b001 << channel_of(int'(table_select));
    end
  end

  always_comb begin
    table_read_data = '0;
    for (int c = 0; c < 3; c++) begin
      if (readback_channel[c]) begin
        table_read_data |= channel_readback[c];
      end
    end
  end

  // Port 0 never shares an edge with a port-1 read. Both selects are
  // registered from terms that exclude each other, so only the state at
  // power-up can show both, and the check starts one edge later.
  assert property (@(posedge clk) ##1 (((|port0_select) && (port1_select || row_read)) !== 1'b1));

  // SRAMs 0-7 angles, 8-9 codes, 10 amplitude, 11 phase
  mp3c_sram u_sram0 (
    .clk              (clk),
    .port0_select     (port0_select[0]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[0]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[0])
  );

  mp3c_sram u_sram1 (
    .clk              (clk),
    .port0_select     (port0_select[1]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[1]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[1])
  );

  mp3c_sram u_sram2 (
    .clk              (clk),
    .port0_select     (port0_select[2]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[2]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[2])
  );

  mp3c_sram u_sram3 (
    .clk              (clk),
    .port0_select     (port0_select[3]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[3]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[3])
  );

  mp3c_sram u_sram4 (
    .clk              (clk),
    .port0_select     (port0_select[4]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[4]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[4])
  );

  mp3c_sram u_sram5 (
    .clk              (clk),
    .port0_select     (port0_select[5]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[5]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[5])
  );

  mp3c_sram u_sram6 (
    .clk              (clk),
    .port0_select     (port0_select[6]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[6]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[6])
  );

  mp3c_sram u_sram7 (
    .clk              (clk),
    .port0_select     (port0_select[7]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[7]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[7])
  );

  mp3c_sram u_sram8 (
    .clk              (clk),
    .port0_select     (port0_select[8]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[8]),
    .port1_select     (row_read),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[8])
  );

  mp3c_sram u_sram9 (
    .clk              (clk),
    .port0_select     (port0_select[9]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[9]),
    .port1_select     (row_read),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[9])
  );

  mp3c_sram u_sram10 (
    .clk              (clk),
    .port0_select     (port0_select[10]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[10]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[10])
  );

  mp3c_sram u_sram11 (
    .clk              (clk),
    .port0_select     (port0_select[11]),
    .port0_write      (port0_write),
    .port0_mask       (port0_mask),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data[11]),
    .port1_select     (port1_select),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data[11])
  );

  // capture at the SRAM pins
  for (genvar t = 0; t < 8; t++) begin : g_angle_capture
    logic capture_clk;
    logic [31:0] captured;

    mp3c_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= port1_read_data[t];
    end

    assign angle_words[t] = captured;
  end

  // codes come from row m only
  for (genvar t = 8; t < 10; t++) begin : g_code_capture
    logic capture_clk;
    logic [31:0] captured;

    mp3c_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_row_read),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= port1_read_data[t];
    end

    assign code_words[32*(t-8) +: 32] = captured;
  end

  logic amplitude_clk;
  logic phase_clk;

  mp3c_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    amplitude_word <= port1_read_data[10][16:0];
  end

  mp3c_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_word <= port1_read_data[11][15:0];
  end

  // readback capture
  for (genvar t = 0; t < TABLES; t++) begin : g_readback
    logic readback_clk;
    logic [31:0] captured;

    mp3c_clock_gate u_gate (
      .clk         (clk),
      .enable      (readback_capture[t]),
      .test_enable (scan_en),
      .gated_clk   (readback_clk)
    );

    always_ff @(posedge readback_clk) begin
      captured <= port0_read_data[t];
    end

    assign readback[t] = captured;
  end

  // one merged readback register on each port-0 channel
  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic channel_clk;
    logic merge;
    logic [31:0] merged;
    logic [31:0] held;

    always_comb begin
      merge = 1'b0;
      merged = '0;
      for (int t = 0; t < TABLES; t++) begin
        if (channel_of(t) == c && readback_merge[t]) begin
          merge = 1'b1;
          merged |= readback[t];
        end
      end
    end

    mp3c_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      held <= merged;
    end

    assign channel_readback[c] = held;
  end

endmodule
