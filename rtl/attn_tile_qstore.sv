// -----------------------------------------------------------------------------
// attn_tile_qstore.sv : two query sets, in use and next
// -----------------------------------------------------------------------------

module attn_tile_qstore #(
  parameter int ROWS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic [2:0]         write_row,
  input  logic [31:0]        write_data,
  input  logic               switch_set,
  output logic [32*ROWS-1:0] query
);

  // ---------------------------------------------------------------------------
  // Set pointer
  // ---------------------------------------------------------------------------

  // The switch takes effect while the first key waits in the T0 register, so
  // it feeds T1 from the new set, and a write presented at the pins together
  // with kv_first or later goes to the set that the block frees.
  logic active_set;
  logic current_set;

  assign current_set = active_set ^ switch_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
    end else begin
      active_set <= current_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Query registers
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [31:0] set0;
    logic [31:0] set1;
    logic        row_write;
    logic        set0_enable;
    logic        set1_enable;
    logic        set0_clk;
    logic        set1_clk;

    assign row_write   = write_valid && (write_row == 3'(row));
    assign set0_enable = (row_write && current_set) || !rst_n;
    assign set1_enable = (row_write && !current_set) || !rst_n;

    attn_clock_gate u_set0_gate (
      .clk         (clk),
      .enable      (set0_enable),
      .test_enable (scan_en),
      .gated_clk   (set0_clk)
    );

    attn_clock_gate u_set1_gate (
      .clk         (clk),
      .enable      (set1_enable),
      .test_enable (scan_en),
      .gated_clk   (set1_clk)
    );

    always_ff @(posedge set0_clk) begin
      set0 <= write_data;
    end

    always_ff @(posedge set1_clk) begin
      set1 <= write_data;
    end

    assign query[32*row +: 32] = current_set ? set1 : set0;
  end

  // checks start after two cycles of reset; the flags feed only assertions
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held) begin
      reset_seen <= 1'b1;
    end
  end

  // Row index within range
  assert property (@(posedge clk) disable iff (!reset_seen || (rst_n !== 1'b1)) !write_valid || (write_row < 3'(ROWS)));

endmodule
