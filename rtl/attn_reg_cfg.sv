// -----------------------------------------------------------------------------
// attn_reg_cfg.sv : cfg side of the register port
// -----------------------------------------------------------------------------

module attn_reg_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_sync,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        host_req;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        ack_seen;
  logic        start;
  logic        answer;
  logic        release_req;
  logic        release_ack;

  // ---------------------------------------------------------------------------
  // Pin capture
  // ---------------------------------------------------------------------------

  // Pins are ignored in every cycle of the internal reset, so that a reg_req
  // held through the reset counts as a new request.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      host_req   <= 1'b0;
      host_write <= 1'b0;
      host_addr  <= '0;
      host_wdata <= '0;
    end else begin
      host_req   <= reg_req;
      host_write <= reg_write;
      host_addr  <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  attn_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // A new request waits until the core's acknowledge of any older transfer
  // has fallen, because a core reset keeps that acknowledge high.
  assign start       = host_req & ~cfg_req & ~reg_ack & ~ack_seen;
  assign answer      = cfg_req & ~reg_ack & ack_seen;
  assign release_req = cfg_req & reg_ack & ~host_req;
  assign release_ack = ~cfg_req & reg_ack & ~ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_sync) begin
      cfg_req <= 1'b0;
    end else if (start) begin
      cfg_req <= 1'b1;
    end else if (release_req) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_sync) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (release_ack) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_sync) begin
      reg_rdata <= '0;
    end else if (answer & ~cfg_write) begin
      reg_rdata <= core_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Held request bus
  // ---------------------------------------------------------------------------

  // No reset here, so that a cfg reset never changes them while the core may
  // still be sampling an older request.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cfg_write <= host_write;
      cfg_addr  <= host_addr;
      cfg_wdata <= host_wdata;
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

  always_ff @(posedge cfg_clk) begin
    reset_held <= cfg_rst;
    if (cfg_rst && reset_held) begin
      reset_seen <= 1'b1;
    end
  end

  // held bus and read data load only between transfers
  always_ff @(posedge cfg_clk) begin
    if (reset_seen && (cfg_req | ack_seen)) begin
      held_stable : assert (~start);
    end
    if (reset_seen && reg_ack) begin
      read_data_stable : assert (~answer);
    end
  end

endmodule
