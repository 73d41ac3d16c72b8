// -----------------------------------------------------------------------------
// attn_tile.sv : four-dimension slice of scores and accumulators
// -----------------------------------------------------------------------------

module attn_tile #(
  parameter int ROWS       = 4,
  parameter int ROUND_TRIP = 11
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]         scan_out,
  input  logic               kv_valid,
  input  logic               kv_first,
  input  logic [31:0]        kv_k,
  input  logic [31:0]        kv_v,
  input  logic               q_valid,
  input  logic [2:0]         q_row,
  input  logic [31:0]        q_data,
  output logic [39*ROWS-1:0] ps_score,
  input  logic [16*ROWS-1:0] bc_weight,
  input  logic [6*ROWS-1:0]  bc_shift,
  input  logic               bc_copy,
  input  logic               acc_rd_valid,
  input  logic [2:0]         acc_rd_row,
  input  logic [1:0]         acc_rd_dim,
  output logic [43:0]        acc_rd_data,
  output logic               nan_seen
);

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------

  // Chains are stitched by location after placement, so the RTL ties off
  // scan_out and leaves scan_in unread.
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // T0 input registers
  // ---------------------------------------------------------------------------

  logic        key_valid;
  logic        key_first;
  logic [31:0] key_data;
  logic [31:0] value_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      key_valid <= 1'b0;
      key_first <= 1'b0;
    end else begin
      key_valid <= kv_valid;
      key_first <= kv_first;
    end
  end

  always_ff @(posedge core_clk) begin
    key_data   <= kv_k;
    value_data <= kv_v;
  end

  // checks start after two cycles of reset; the flags feed only assertions
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= !core_rst_n;
    if (!core_rst_n && reset_held) begin
      reset_seen <= 1'b1;
    end
  end

  // kv_first comes only with kv_valid
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst_n !== 1'b1)) !key_first || key_valid);

  // ---------------------------------------------------------------------------
  // Query load
  // ---------------------------------------------------------------------------

  logic               query_valid;
  logic [2:0]         query_row;
  logic [31:0]        query_data;
  logic [32*ROWS-1:0] query;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= q_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    query_row  <= q_row;
    query_data <= q_data;
  end

  attn_tile_qstore #(
    .ROWS (ROWS)
  ) u_qstore (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (query_valid),
    .write_row   (query_row),
    .write_data  (query_data),
    .switch_set  (key_valid && key_first),
    .query       (query)
  );

  // ---------------------------------------------------------------------------
  // Value delay line
  // ---------------------------------------------------------------------------

  logic [ROUND_TRIP:1] stage_valid;
  logic                value_first;
  logic [31:0]         value_delayed;

  attn_tile_delay #(
    .STAGES (ROUND_TRIP)
  ) u_delay (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .valid_in  (key_valid),
    .first_in  (key_first),
    .data_in   (value_data),
    .valid     (stage_valid),
    .first_out (value_first),
    .data_out  (value_delayed)
  );

  // ---------------------------------------------------------------------------
  // Operand decode
  // ---------------------------------------------------------------------------

  logic [3:0]  key_sign;
  logic [15:0] key_mantissa;
  logic [15:0] key_exponent;
  logic [3:0]  key_nan;
  logic [3:0]  value_sign;
  logic [15:0] value_mantissa;
  logic [15:0] value_exponent;
  logic [3:0]  value_nan;

  for (genvar dim = 0; dim < 4; dim++) begin : g_decode
    attn_tile_fp8_decode u_key (
      .operand  (key_data[8*dim +: 8]),
      .sign     (key_sign[dim]),
      .mantissa (key_mantissa[4*dim +: 4]),
      .exponent (key_exponent[4*dim +: 4]),
      .nan      (key_nan[dim])
    );

    attn_tile_fp8_decode u_value (
      .operand  (value_delayed[8*dim +: 8]),
      .sign     (value_sign[dim]),
      .mantissa (value_mantissa[4*dim +: 4]),
      .exponent (value_exponent[4*dim +: 4]),
      .nan      (value_nan[dim])
    );
  end

  // ---------------------------------------------------------------------------
  // Broadcast markers (T11, T12)
  // ---------------------------------------------------------------------------

  logic copy_captured;
  logic copy_pending;
  logic acc_valid;
  logic acc_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_captured <= 1'b0;
      copy_pending  <= 1'b0;
      acc_valid     <= 1'b0;
      acc_first     <= 1'b0;
    end else begin
      copy_captured <= bc_copy;
      copy_pending  <= copy_captured;
      acc_valid     <= stage_valid[ROUND_TRIP];
      acc_first     <= value_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0] query_nan;
  logic [175:0]    shadow [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    attn_tile_score u_score (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .key_valid     (key_valid),
      .product_valid (stage_valid[1]),
      .aligned_valid (stage_valid[2]),
      .query         (query[32*row +: 32]),
      .key_sign      (key_sign),
      .key_mantissa  (key_mantissa),
      .key_exponent  (key_exponent),
      .query_nan     (query_nan[row]),
      .score         (ps_score[39*row +: 39])
    );

    attn_tile_accum u_accum (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .weight_in      (bc_weight[16*row +: 16]),
      .shift_in       (bc_shift[6*row +: 6]),
      .capture_valid  (stage_valid[ROUND_TRIP-1]),
      .term_valid     (stage_valid[ROUND_TRIP]),
      .acc_valid      (acc_valid),
      .acc_first      (acc_first),
      .copy           (copy_pending),
      .value_sign     (value_sign),
      .value_mantissa (value_mantissa),
      .value_exponent (value_exponent),
      .shadow         (shadow[row])
    );
  end

  // ---------------------------------------------------------------------------
  // Shadow readout
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic [2:0]  read_row;
  logic [1:0]  read_dim;
  logic        read_enable;
  logic        read_clk;
  logic [43:0] read_word [32];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= acc_rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_row <= acc_rd_row;
    read_dim <= acc_rd_dim;
  end

  for (genvar row = 0; row < 8; row++) begin : g_read
    for (genvar dim = 0; dim < 4; dim++) begin : g_dim
      if (row < ROWS) begin : g_used
        assign read_word[4*row+dim] = shadow[row][44*dim +: 44];
      end else begin : g_unused
        assign read_word[4*row+dim] = 44'd0;
      end
    end
  end

  assign read_enable = read_valid || !core_rst_n;

  attn_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    acc_rd_data <= read_word[{read_row, read_dim}];
  end

  // ---------------------------------------------------------------------------
  // NaN status
  // ---------------------------------------------------------------------------

  logic nan_score;
  logic nan_value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nan_score <= 1'b0;
      nan_value <= 1'b0;
      nan_seen  <= 1'b0;
    end else begin
      nan_score <= key_valid && ((|key_nan) || (|query_nan));
      nan_value <= stage_valid[ROUND_TRIP] && (|value_nan);
      nan_seen  <= nan_score || nan_value;
    end
  end

endmodule
