// -----------------------------------------------------------------------------
// attn_regs.sv : register file and core side of the crossing
// -----------------------------------------------------------------------------

module attn_regs #(
  parameter int ROWS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        cfg_req,
  input  logic        cfg_write,
  // address bits 1:0 and write bits 31:16 unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        core_ack,
  output logic [31:0] core_rdata,

  input  logic [5:0]  status,
  input  logic [6:0]  err_set,
  input  logic        block_done,
  output logic [7:0]  nodes_m1,
  output logic [15:0] blocks_m1
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_NODES       = 8'h04;
  localparam logic [7:0]  ADDR_BLOCKS      = 8'h08;
  localparam logic [7:0]  ADDR_STATUS      = 8'h0C;
  localparam logic [7:0]  ADDR_ERRORS      = 8'h10;
  localparam logic [7:0]  ADDR_BLOCKS_DONE = 8'h14;

  localparam logic [31:0] ID_VALUE         = {16'h4D41, 12'h000, 4'(ROWS)};
  localparam logic [7:0]  NODES_RESET      = 8'hFF;
  localparam logic [15:0] BLOCKS_RESET     = 16'h0000;

  logic        request_seen;
  logic        access;
  logic        write_access;
  logic [5:0]  word;
  logic [31:0] read_data;
  logic [6:0]  errors;
  logic [6:0]  error_clear;
  logic [31:0] blocks_done;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  attn_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (cfg_req),
    .q   (request_seen)
  );

  // The held cfg bus is read only in an access, at least two core cycles after
  // it settled, so it crosses without a synchronizer.
  assign access       = request_seen & ~core_ack & ~core_rst;
  assign write_access = access & cfg_write;
  assign word         = cfg_addr[7:2];

  // core_ack and core_rdata have no reset and hold during a core reset. An
  // access performed just before the reset is then still acknowledged, and a
  // pending one is performed once the reset ends.
  always_ff @(posedge core_clk) begin
    if (access) begin
      core_ack <= 1'b1;
    end else if (~request_seen & ~core_rst) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    case (word)
      ADDR_ID[7:2]          : read_data = ID_VALUE;
      ADDR_NODES[7:2]       : read_data = {24'h000000, nodes_m1};
      ADDR_BLOCKS[7:2]      : read_data = {16'h0000, blocks_m1};
      ADDR_STATUS[7:2]      : read_data = {26'h0000000, status};
      ADDR_ERRORS[7:2]      : read_data = {25'h0000000, errors};
      ADDR_BLOCKS_DONE[7:2] : read_data = blocks_done;
      default               : read_data = 32'h00000000;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      nodes_m1 <= NODES_RESET;
    end else if (write_access & (word == ADDR_NODES[7:2])) begin
      nodes_m1 <= cfg_wdata[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      blocks_m1 <= BLOCKS_RESET;
    end else if (write_access & (word == ADDR_BLOCKS[7:2])) begin
      blocks_m1 <= cfg_wdata[15:0];
    end
  end

  // new errors win over a clear of the same bit
  assign error_clear = (write_access & (word == ADDR_ERRORS[7:2])) ? cfg_wdata[6:0] : 7'h00;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      errors <= 7'h00;
    end else begin
      errors <= (errors & ~error_clear) | err_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Block counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      blocks_done <= 32'h00000000;
    end else if (block_done) begin
      blocks_done <= blocks_done + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A random power-up state is not judged: the checks start with the first
  // reset held for two cycles. The flags have start values and feed only
  // assertions, so synthesis drops them.
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= core_rst;
    if (core_rst && reset_held) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && core_ack) begin
      read_data_held : assert (~access);
    end
    if (reset_seen && core_rst) begin
      no_access_in_reset : assert (~access);
    end
  end

endmodule
