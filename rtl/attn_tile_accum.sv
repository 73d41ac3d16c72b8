// -----------------------------------------------------------------------------
// attn_tile_accum.sv : P.V accumulators and shadow of one row
// -----------------------------------------------------------------------------

module attn_tile_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  weight_in,
  input  logic [5:0]   shift_in,
  input  logic         capture_valid,
  input  logic         term_valid,
  input  logic         acc_valid,
  input  logic         acc_first,
  input  logic         copy,
  input  logic [3:0]   value_sign,
  input  logic [15:0]  value_mantissa,
  input  logic [15:0]  value_exponent,
  output logic [175:0] shadow
);

  // ---------------------------------------------------------------------------
  // T11 : weight and shift capture
  // ---------------------------------------------------------------------------

  logic        capture_enable;
  logic        capture_clk;
  logic [15:0] weight;
  logic [5:0]  shift;

  assign capture_enable = capture_valid || !rst_n;

  attn_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    weight <= weight_in;
    shift  <= shift_in;
  end

  // ---------------------------------------------------------------------------
  // T12 : signed terms aligned to LSB 2^-24
  // ---------------------------------------------------------------------------

  logic        term_enable;
  logic        term_clk;
  logic [19:0] magnitude [4];
  logic [20:0] product   [4];
  logic [34:0] term      [4];
  logic [5:0]  term_shift;
  logic        term_clear;

  assign term_enable = term_valid || !rst_n;

  attn_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_comb begin
    for (int dim = 0; dim < 4; dim++) begin
      magnitude[dim] = {4'd0, weight} * {16'd0, value_mantissa[4*dim +: 4]};
      if (value_sign[dim]) begin
        product[dim] = 21'd0 - {1'b0, magnitude[dim]};
      end else begin
        product[dim] = {1'b0, magnitude[dim]};
      end
    end
  end

  always_ff @(posedge term_clk) begin
    for (int dim = 0; dim < 4; dim++) begin
      term[dim] <= {{14{product[dim][20]}}, product[dim]} << value_exponent[4*dim +: 4];
    end
    term_shift <= shift;
    term_clear <= (shift == 6'd63);
  end

  // ---------------------------------------------------------------------------
  // T13 : rescale and accumulate
  // ---------------------------------------------------------------------------

  logic               acc_enable;
  logic               acc_clk;
  logic               restart;
  logic signed [43:0] acc      [4];
  logic signed [43:0] rescaled [4];

  assign acc_enable = acc_valid || !rst_n;
  assign restart    = acc_first || term_clear;

  attn_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // Shift 63 clears like a first key; shifts of 44 to 62 leave only the sign
  always_comb begin
    for (int dim = 0; dim < 4; dim++) begin
      if (restart) begin
        rescaled[dim] = '0;
      end else begin
        rescaled[dim] = acc[dim] >>> term_shift;
      end
    end
  end

  always_ff @(posedge acc_clk) begin
    for (int dim = 0; dim < 4; dim++) begin
      acc[dim] <= rescaled[dim] + {{9{term[dim][34]}}, term[dim]};
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow copy
  // ---------------------------------------------------------------------------

  logic        shadow_enable;
  logic        shadow_clk;
  logic [43:0] shadow_acc [4];

  assign shadow_enable = copy || !rst_n;

  attn_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int dim = 0; dim < 4; dim++) begin
      shadow_acc[dim] <= acc[dim];
    end
  end

  for (genvar dim = 0; dim < 4; dim++) begin : g_shadow
    assign shadow[44*dim +: 44] = shadow_acc[dim];
  end

endmodule
