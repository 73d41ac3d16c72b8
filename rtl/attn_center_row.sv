// -----------------------------------------------------------------------------
// attn_center_row.sv : one row of score, maximum and weight
// -----------------------------------------------------------------------------

module attn_center_row (
  input  logic           clk,

  input  logic [8*39-1:0] partial,
  input  logic [31:0]     bias,
  input  logic            score_valid,
  input  logic            score_first,
  input  logic            weight_valid,
  input  logic            weight_first,
  input  logic            copy,

  output logic [15:0]     weight,
  output logic [5:0]      shift,
  output logic [23:0]     sum_shadow
);

  // ---------------------------------------------------------------------------
  // T4 partial scores, T5 row score plus bias
  // ---------------------------------------------------------------------------

  logic [8*39-1:0]    partial_captured;
  logic signed [42:0] score;
  logic signed [42:0] score_sum;

  always_comb begin
    score_sum = 43'(signed'(bias));
    for (int tile = 0; tile < 8; tile++) begin
      score_sum = score_sum + 43'(signed'(partial_captured[39*tile +: 39]));
    end
  end

  always_ff @(posedge clk) begin
    partial_captured <= partial;
    score            <= score_sum;
  end

  // ---------------------------------------------------------------------------
  // T6 running maximum
  // ---------------------------------------------------------------------------

  logic signed [24:0] maximum;
  logic signed [24:0] score_floor;
  logic signed [25:0] rise;
  logic signed [25:0] fall;
  logic               greater;
  logic               new_maximum;
  logic [17:0]        fraction;
  logic [5:0]         down_shift;
  logic [5:0]         rescale;

  function automatic logic [5:0] saturate(input logic signed [25:0] value);
    return (value[25:6] != 20'd0) ? 6'd63 : value[5:0];
  endfunction

  assign score_floor = score[42:18];
  assign rise        = 26'(score_floor) - 26'(maximum);
  assign fall        = 26'(maximum) - 26'(score_floor);
  assign greater     = (score_floor > maximum);
  assign new_maximum = score_first || greater;

  // Only the compare and the select close the loop through the maximum.
  always_ff @(posedge clk) begin
    if (score_valid && new_maximum) begin
      maximum <= score_floor;
    end
  end

  always_ff @(posedge clk) begin
    fraction   <= score[17:0];
    down_shift <= new_maximum ? 6'd0 : saturate(fall);
    rescale    <= (score_first || !greater) ? 6'd0 : saturate(rise);
  end

  // ---------------------------------------------------------------------------
  // T7 table read and interpolation product
  // ---------------------------------------------------------------------------

  logic [21:0] table_base;
  logic [21:0] table_next;
  logic [14:0] table_step;
  logic [14:0] step_product;
  logic [21:0] base;
  logic [14:0] interpolation;
  logic [5:0]  down_shift_t7;
  logic [5:0]  rescale_t7;

  attn_exp2_table u_table (
    .index (fraction[17:12]),
    .base  (table_base),
    .next  (table_next)
  );

  // neighbouring entries differ by less than 2^15
  assign table_step   = 15'(table_next - table_base);
  assign step_product = 15'((27'(table_step) * 27'(fraction[11:0])) >> 12);

  always_ff @(posedge clk) begin
    base          <= table_base;
    interpolation <= step_product;
    down_shift_t7 <= down_shift;
    rescale_t7    <= rescale;
  end

  // ---------------------------------------------------------------------------
  // T8 weight
  // ---------------------------------------------------------------------------

  logic [16:0] power_scaled;
  logic [15:0] probability;
  logic [5:0]  rescale_t8;

  assign power_scaled = 17'((base + 22'(interpolation)) >> 5);

  always_ff @(posedge clk) begin
    probability <= (down_shift_t7 > 6'd16) ? 16'd0 : 16'(power_scaled >> down_shift_t7);
    rescale_t8  <= rescale_t7;
  end

  // ---------------------------------------------------------------------------
  // T9 broadcast launch and running sum
  // ---------------------------------------------------------------------------

  logic [23:0] running_sum;

  always_ff @(posedge clk) begin
    weight <= probability;
    shift  <= rescale_t8;
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      running_sum <= weight_first ? 24'(probability) : (running_sum >> rescale_t8) + 24'(probability);
    end
  end

  // the shadow takes the sum from before this edge's update
  always_ff @(posedge clk) begin
    if (copy) begin
      sum_shadow <= running_sum;
    end
  end

endmodule
