// Control port: AXI4-Lite slave, configuration registers and table requests
//
// The slave serves one transfer at a time. It sees the valid signals in an
// idle cycle, or in the cycle in which a response is taken, and raises the
// matching ready in the next cycle, so no port output depends on a port input
// within a cycle. Register accesses are answered here. A table access is handed
// to the core domain at the edge that takes it and stays pending until the core
// acknowledges it, over resets of either domain. The slave takes nothing new
// while one is pending and the core domain runs. Through a core reset it serves
// register transfers, and the first one forgets what is pending: that access
// is one whose response a control reset has abandoned, or one left over from
// power-up.
module mp3c_ctl
  import mp3c_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // the core domain's reset now and one and two core edges later
  input  logic [2:0]       core_rst_ahead_n,

  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [15:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  output logic             enable,
  output logic [15:0]      freeze,
  output logic [4:0]       step_shift,
  output logic [4:0]       penalty_shift,
  output logic [15:0]      flux_scale,
  output logic [23:0]      residual_limit,
  input  logic [31:0]      samples,
  input  logic [15:0]      drops,
  input  logic [3:0][15:0] residuals,

  output logic             table_request,
  output logic             table_pending,
  output logic             table_write,
  output logic [3:0]       table_select,
  output logic [8:0]       table_address,
  output logic [31:0]      table_write_data,
  output logic [3:0]       table_strobes,
  input  logic             table_acknowledge,
  input  logic [31:0]      table_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4D50_3343;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    READ_LOOKUP,
    TABLE_ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  state_t      next_transfer;
  logic        free;
  logic        write_taken;
  logic        read_taken;
  logic        table_taken;
  logic        core_rst_n;
  logic        core_steady;
  logic        core_held;
  logic        core_running;
  logic        core_released;
  logic [15:2] address;
  logic        pending;
  logic        request;
  logic        error;
  logic [31:0] read_data;
  logic [31:0] register_value;

  // 0x8000 to 0xDFFF
  function automatic logic table_space(logic [15:13] byte_address);
    return byte_address[15] && byte_address[14:13] != 2'b11;
  endfunction

  function automatic logic register_space(logic [15:2] byte_address);
    case (byte_address)
      14'h0, 14'h1, 14'h2, 14'h3, 14'h4, 14'h5, 14'h6: return 1'b1;
      14'h8, 14'h9, 14'hC, 14'hD, 14'hE, 14'hF: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // The core domain at this control edge and the next two core edges: out of
  // reset at all three, or in reset at all three. A transfer seen at this edge
  // is taken at the second.
  assign core_rst_n = core_rst_ahead_n[0];
  assign core_steady = &core_rst_ahead_n;
  assign core_held = ~|core_rst_ahead_n;

  // transfer sequencing
  assign free = ((state == IDLE)
                 || (state == WRITE_RESPONSE && s_axi_bready)
                 || (state == READ_RESPONSE && s_axi_rready))
              && ((!pending && !request) || core_held);
  assign write_taken = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_taken = s_axi_arready && s_axi_arvalid;
  assign table_taken = (write_taken && table_space(s_axi_awaddr[15:13]))
                     || (read_taken && table_space(s_axi_araddr[15:13]));

  // A write offered together with a read goes first. A table transfer is seen
  // only where the core domain is out of reset until the edge that takes it,
  // and a read may pass a table write that waits for the core.
  always_comb begin
    if (s_axi_awvalid && s_axi_wvalid && (core_steady || !table_space(s_axi_awaddr[15:13]))) begin
      next_transfer = WRITE_TAKE;
    end else if (s_axi_arvalid && (core_steady || !table_space(s_axi_araddr[15:13]))) begin
      next_transfer = READ_TAKE;
    end else begin
      next_transfer = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      error <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        WRITE_TAKE: begin
          if (!write_taken) begin
            state <= IDLE;
          end else if (table_space(s_axi_awaddr[15:13])) begin
            state <= TABLE_ACCESS;
          end else begin
            error <= !register_space(s_axi_awaddr[15:2]);
            state <= WRITE_RESPONSE;
          end
        end

        READ_TAKE: begin
          if (!read_taken) begin
            state <= IDLE;
          end else if (table_space(s_axi_araddr[15:13])) begin
            state <= TABLE_ACCESS;
          end else begin
            state <= READ_LOOKUP;
          end
        end

        READ_LOOKUP: begin
          read_data <= register_value;
          error <= !register_space(address);
          state <= READ_RESPONSE;
        end

        TABLE_ACCESS: begin
          if (request && table_acknowledge) begin
            error <= 1'b0;
            if (table_write) begin
              state <= WRITE_RESPONSE;
            end else begin
              read_data <= table_read_data;
              state <= READ_RESPONSE;
            end
          end
        end

        default: begin
          if (free) begin
            state <= next_transfer;
          end
        end
      endcase
    end
  end

  // latched transfer
  always_ff @(posedge clk) begin
    if (write_taken) begin
      address <= s_axi_awaddr[15:2];
      table_write <= 1'b1;
      table_write_data <= s_axi_wdata;
      table_strobes <= s_axi_wstrb;
    end else if (read_taken) begin
      address <= s_axi_araddr[15:2];
      table_write <= 1'b0;
    end
  end

  assign table_select = address[14:11];
  assign table_address = address[10:2];

  // Table hand-over. Neither reset clears pending and request, so an access that
  // has been taken reaches port 0 whatever the resets do. The core drops its
  // acknowledge only after seeing the last request fall, so a new request waits
  // for that. The core issues whatever is pending at the first edge after its
  // reset, so we forget it there unless a transfer waits for the response. A
  // register transfer taken through a core reset forgets it too, so that the
  // core never issues it: the slave takes such a transfer only while nothing
  // waits for a table response, and the core is in reset at the taking edge.
  // Either is where both flags first become known after power-up.
  always_ff @(posedge clk) begin
    core_running <= core_rst_n;
  end

  assign core_released = core_rst_n && !core_running;

  always_ff @(posedge clk) begin
    if (table_taken) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else if ((core_released && state != TABLE_ACCESS) || write_taken || read_taken) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (request && table_acknowledge) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (pending && !table_acknowledge) begin
      request <= 1'b1;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      freeze <= FREEZE_RESET;
      step_shift <= STEP_SHIFT_RESET;
      penalty_shift <= PENALTY_SHIFT_RESET;
      flux_scale <= FLUX_SCALE_RESET;
      residual_limit <= RESIDUAL_LIMIT_RESET;
    end else if (write_taken) begin
      case (s_axi_awaddr[15:2])
        14'h2: begin
          enable <= s_axi_wstrb[0] ? s_axi_wdata[0] : enable;
        end
        14'h3: begin
          freeze[7:0] <= s_axi_wstrb[0] ? s_axi_wdata[7:0] : freeze[7:0];
          freeze[15:8] <= s_axi_wstrb[1] ? s_axi_wdata[15:8] : freeze[15:8];
        end
        14'h4: begin
          step_shift <= s_axi_wstrb[0] ? s_axi_wdata[4:0] : step_shift;
          penalty_shift <= s_axi_wstrb[1] ? s_axi_wdata[12:8] : penalty_shift;
        end
        14'h5: begin
          flux_scale[7:0] <= s_axi_wstrb[0] ? s_axi_wdata[7:0] : flux_scale[7:0];
          flux_scale[15:8] <= s_axi_wstrb[1] ? s_axi_wdata[15:8] : flux_scale[15:8];
        end
        14'h6: begin
          residual_limit[7:0] <= s_axi_wstrb[0] ? s_axi_wdata[7:0] : residual_limit[7:0];
          residual_limit[15:8] <= s_axi_wstrb[1] ? s_axi_wdata[15:8] : residual_limit[15:8];
          residual_limit[23:16] <= s_axi_wstrb[2] ? s_axi_wdata[23:16] : residual_limit[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // register reads; the counters are read across from the core domain
  always_comb begin
    case (address)
      14'h0: register_value = BLOCK_ID;
      14'h1: register_value = 32'(EDGE_SLOTS);
      14'h2: register_value = {31'b0, enable};
      14'h3: register_value = {16'b0, freeze};
      14'h4: register_value = {19'b0, penalty_shift, 3'b0, step_shift};
      14'h5: register_value = {16'b0, flux_scale};
      14'h6: register_value = {8'b0, residual_limit};
      14'h8: register_value = samples;
      14'h9: register_value = {16'b0, drops};
      14'hC: register_value = {16'b0, residuals[0]};
      14'hD: register_value = {16'b0, residuals[1]};
      14'hE: register_value = {16'b0, residuals[2]};
      14'hF: register_value = {16'b0, residuals[3]};
      default: register_value = '0;
    endcase
  end

  // Outputs fall as soon as the synchronized reset is asserted, one edge
  // before the state register clears, so nothing is offered while the domain
  // is in reset.
  assign s_axi_awready = (state == WRITE_TAKE) && rst_n;
  assign s_axi_wready = (state == WRITE_TAKE) && rst_n;
  assign s_axi_arready = (state == READ_TAKE) && rst_n;
  assign s_axi_bvalid = (state == WRITE_RESPONSE) && rst_n;
  assign s_axi_rvalid = (state == READ_RESPONSE) && rst_n;
  // OKAY or SLVERR
  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};
  assign s_axi_rdata = read_data;
  assign table_request = request;
  assign table_pending = pending;

endmodule
