// -----------------------------------------------------------------------------
// attn_center.sv : row reduction, running maximum and weights
// -----------------------------------------------------------------------------

module attn_center #(
  parameter int ROWS = 4
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               scan_en,

  input  logic               launch_valid,
  input  logic               launch_first,
  input  logic               launch_last,

  input  logic [39*ROWS-1:0] ps_score [8],
  input  logic [32*ROWS-1:0] bias_word,

  output logic [16*ROWS-1:0] bc_weight,
  output logic [6*ROWS-1:0]  bc_shift,
  output logic               bc_copy,

  input  logic               shadow_release,
  output logic               shadow_busy,
  output logic               shadow_busy_next,
  output logic [24*ROWS-1:0] sum_shadow
);

  // ---------------------------------------------------------------------------
  // Key markers, by edge after the K/V read (s+2 .. s+10)
  // ---------------------------------------------------------------------------

  logic [10:2] stage_valid;
  logic [10:2] stage_first;
  logic [10:2] stage_last;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[9:2], launch_valid};
      stage_first <= {stage_first[9:2], launch_first};
      stage_last  <= {stage_last[9:2], launch_last};
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow copy
  // ---------------------------------------------------------------------------

  logic copy_pending;
  logic copy_issue;
  logic last_at_t9;

  // The copy goes out in a slot after the block's last key has passed T9, so
  // the tiles copy the accumulators after that key's update.
  assign last_at_t9       = stage_valid[10] && stage_last[10];
  assign copy_issue       = copy_pending && !shadow_busy;
  assign shadow_busy_next = (shadow_busy && !shadow_release) || copy_issue;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_pending <= 1'b0;
      shadow_busy  <= 1'b0;
      bc_copy      <= 1'b0;
    end else begin
      copy_pending <= last_at_t9 || (copy_pending && !copy_issue);
      shadow_busy  <= shadow_busy_next;
      bc_copy      <= copy_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath clock gate
  // ---------------------------------------------------------------------------

  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = (|stage_valid[10:5]) || copy_pending || core_rst;

  attn_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [8*39-1:0] partial;

    for (genvar tile = 0; tile < 8; tile++) begin : g_tile
      assign partial[39*tile +: 39] = ps_score[tile][39*row +: 39];
    end

    attn_center_row u_row (
      .clk          (datapath_clk),
      .partial      (partial),
      .bias         (bias_word[32*row +: 32]),
      .score_valid  (stage_valid[7]),
      .score_first  (stage_first[7]),
      .weight_valid (stage_valid[10]),
      .weight_first (stage_first[10]),
      .copy         (copy_issue),
      .weight       (bc_weight[16*row +: 16]),
      .shift        (bc_shift[6*row +: 6]),
      .sum_shadow   (sum_shadow[24*row +: 24])
    );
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

  // a second block never reaches T9 while an older copy waits
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !stage_valid[10] || (!copy_pending || copy_issue));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !shadow_release || shadow_busy);

endmodule
