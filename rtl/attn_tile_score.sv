// -----------------------------------------------------------------------------
// attn_tile_score.sv : partial Q.K score of one row
// -----------------------------------------------------------------------------

module attn_tile_score (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        key_valid,
  input  logic        product_valid,
  input  logic        aligned_valid,
  input  logic [31:0] query,
  input  logic [3:0]  key_sign,
  input  logic [15:0] key_mantissa,
  input  logic [15:0] key_exponent,
  output logic        query_nan,
  output logic [38:0] score
);

  // ---------------------------------------------------------------------------
  // Query decode
  // ---------------------------------------------------------------------------

  logic [3:0]  query_sign;
  logic [15:0] query_mantissa;
  logic [15:0] query_exponent;
  logic [3:0]  query_nan_dim;

  for (genvar dim = 0; dim < 4; dim++) begin : g_decode
    attn_tile_fp8_decode u_decode (
      .operand  (query[8*dim +: 8]),
      .sign     (query_sign[dim]),
      .mantissa (query_mantissa[4*dim +: 4]),
      .exponent (query_exponent[4*dim +: 4]),
      .nan      (query_nan_dim[dim])
    );
  end

  assign query_nan = |query_nan_dim;

  // ---------------------------------------------------------------------------
  // T1 : signed mantissa products and exponent sums
  // ---------------------------------------------------------------------------

  logic       product_enable;
  logic       product_clk;
  logic [7:0] magnitude     [4];
  logic [8:0] product       [4];
  logic [4:0] product_shift [4];

  assign product_enable = key_valid || !rst_n;

  attn_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_comb begin
    for (int dim = 0; dim < 4; dim++) begin
      magnitude[dim] = {4'd0, query_mantissa[4*dim +: 4]} * {4'd0, key_mantissa[4*dim +: 4]};
    end
  end

  always_ff @(posedge product_clk) begin
    for (int dim = 0; dim < 4; dim++) begin
      if (query_sign[dim] ^ key_sign[dim]) begin
        product[dim] <= 9'd0 - {1'b0, magnitude[dim]};
      end else begin
        product[dim] <= {1'b0, magnitude[dim]};
      end
      product_shift[dim] <= {1'b0, query_exponent[4*dim +: 4]} + {1'b0, key_exponent[4*dim +: 4]};
    end
  end

  // ---------------------------------------------------------------------------
  // T2 : products aligned to LSB 2^-18
  // ---------------------------------------------------------------------------

  logic        aligned_enable;
  logic        aligned_clk;
  logic [36:0] aligned [4];

  assign aligned_enable = product_valid || !rst_n;

  attn_clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (aligned_enable),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    for (int dim = 0; dim < 4; dim++) begin
      aligned[dim] <= {{28{product[dim][8]}}, product[dim]} << product_shift[dim];
    end
  end

  // ---------------------------------------------------------------------------
  // T3 : sum of four dimensions
  // ---------------------------------------------------------------------------

  logic score_enable;
  logic score_clk;

  assign score_enable = aligned_valid || !rst_n;

  attn_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= {{2{aligned[0][36]}}, aligned[0]}
           + {{2{aligned[1][36]}}, aligned[1]}
           + {{2{aligned[2][36]}}, aligned[2]}
           + {{2{aligned[3][36]}}, aligned[3]};
  end

endmodule
