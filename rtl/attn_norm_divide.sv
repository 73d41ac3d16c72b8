// -----------------------------------------------------------------------------
// attn_norm_divide.sv : pipelined divide and BF16 rounding
// -----------------------------------------------------------------------------

module attn_norm_divide (
  input  logic        clk,
  input  logic [43:0] acc,
  input  logic [23:0] sum,
  output logic [15:0] result
);

  // ---------------------------------------------------------------------------
  // N1 magnitude and sum normalization
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] msb_of_44(input logic [43:0] value);
    logic [5:0] position;
    position = 6'd0;
    for (int index = 0; index < 44; index++) begin
      if (value[index]) begin
        position = 6'(index);
      end
    end
    return position;
  endfunction

  function automatic logic [4:0] msb_of_24(input logic [23:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int index = 0; index < 24; index++) begin
      if (value[index]) begin
        position = 5'(index);
      end
    end
    return position;
  endfunction

  logic        sign_n1;
  logic        zero_n1;
  logic [43:0] magnitude_n1;
  logic [23:0] divisor_n1;
  logic [4:0]  sum_msb_n1;
  logic [4:0]  sum_msb;

  assign sum_msb = msb_of_24(sum);

  always_ff @(posedge clk) begin
    sign_n1      <= acc[43];
    zero_n1      <= (acc == 44'd0);
    magnitude_n1 <= acc[43] ? (~acc + 44'd1) : acc;
    divisor_n1   <= sum << (5'd23 - sum_msb);
    sum_msb_n1   <= sum_msb;
  end

  // ---------------------------------------------------------------------------
  // N2 leading one of the magnitude
  // ---------------------------------------------------------------------------

  logic        sign_n2;
  logic        zero_n2;
  logic [43:0] magnitude_n2;
  logic [5:0]  magnitude_msb_n2;
  logic [23:0] divisor_n2;
  logic [4:0]  sum_msb_n2;

  always_ff @(posedge clk) begin
    sign_n2          <= sign_n1;
    zero_n2          <= zero_n1;
    magnitude_n2     <= magnitude_n1;
    magnitude_msb_n2 <= msb_of_44(magnitude_n1);
    divisor_n2       <= divisor_n1;
    sum_msb_n2       <= sum_msb_n1;
  end

  // ---------------------------------------------------------------------------
  // N3 dividend alignment
  // ---------------------------------------------------------------------------

  logic        sign_n3;
  logic        zero_n3;
  logic [32:0] dividend_n3;
  logic        low_sticky_n3;
  logic [6:0]  exponent_n3;
  logic [23:0] divisor_n3;
  logic [43:0] aligned;

  assign aligned = magnitude_n2 << (6'd43 - magnitude_msb_n2);

  always_ff @(posedge clk) begin
    sign_n3       <= sign_n2;
    zero_n3       <= zero_n2;
    dividend_n3   <= aligned[43:11];
    low_sticky_n3 <= (aligned[10:0] != 11'd0);
    exponent_n3   <= 7'(magnitude_msb_n2) - 7'(sum_msb_n2);
    divisor_n3    <= divisor_n2;
  end

  // ---------------------------------------------------------------------------
  // D1 .. D5 restoring division, two quotient bits per stage
  // ---------------------------------------------------------------------------

  // The dividend is below 2^33 and the divisor at least 2^23, so the quotient
  // has at most ten bits and the first partial remainder is below the divisor.
  function automatic logic [24:0] divide_step(input logic [23:0] remainder, input logic bit_in,
                                              input logic [23:0] divisor);
    logic [24:0] trial;
    logic [24:0] difference;
    trial      = {remainder, bit_in};
    difference = trial - {1'b0, divisor};
    if (!difference[24]) begin
      return {1'b1, difference[23:0]};
    end
    return {1'b0, trial[23:0]};
  endfunction

  logic [23:0] remainder [6];
  logic [9:0]  pending   [6];
  logic [9:0]  quotient  [6];
  logic [23:0] divisor   [6];
  logic [6:0]  exponent  [6];
  logic        sign       [6];
  logic        zero       [6];
  logic        low_sticky [6];

  assign remainder[0]  = {1'b0, dividend_n3[32:10]};
  assign pending[0]    = dividend_n3[9:0];
  assign quotient[0]   = 10'd0;
  assign divisor[0]    = divisor_n3;
  assign exponent[0]   = exponent_n3;
  assign sign[0]       = sign_n3;
  assign zero[0]       = zero_n3;
  assign low_sticky[0] = low_sticky_n3;

  for (genvar stage = 1; stage <= 5; stage++) begin : g_divide
    logic [24:0] first_step;
    logic [24:0] second_step;

    assign first_step  = divide_step(remainder[stage-1], pending[stage-1][9], divisor[stage-1]);
    assign second_step = divide_step(first_step[23:0], pending[stage-1][8], divisor[stage-1]);

    always_ff @(posedge clk) begin
      remainder[stage]  <= second_step[23:0];
      pending[stage]    <= {pending[stage-1][7:0], 2'b00};
      quotient[stage]   <= {quotient[stage-1][7:0], first_step[24], second_step[24]};
      divisor[stage]    <= divisor[stage-1];
      exponent[stage]   <= exponent[stage-1];
      sign[stage]       <= sign[stage-1];
      zero[stage]       <= zero[stage-1];
      low_sticky[stage] <= low_sticky[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // R round to nearest even and pack
  // ---------------------------------------------------------------------------

  logic [9:0] final_quotient;
  logic [6:0] fraction;
  logic       round_bit;
  logic       sticky_bit;
  logic [7:0] exponent_field;
  logic [7:0] fraction_rounded;
  logic [7:0] exponent_rounded;

  assign final_quotient = quotient[5];

  // the leading one of the quotient is the hidden bit
  always_comb begin
    if (final_quotient[9]) begin
      fraction       = final_quotient[8:2];
      round_bit      = final_quotient[1];
      sticky_bit     = final_quotient[0] || (remainder[5] != 24'd0) || low_sticky[5];
      exponent_field = {exponent[5][6], exponent[5]} + 8'd118;
    end else begin
      fraction       = final_quotient[7:1];
      round_bit      = final_quotient[0];
      sticky_bit     = (remainder[5] != 24'd0) || low_sticky[5];
      exponent_field = {exponent[5][6], exponent[5]} + 8'd117;
    end
  end

  // a carry out of the fraction leaves it zero and raises the exponent
  assign fraction_rounded = {1'b0, fraction} + 8'(round_bit && (sticky_bit || fraction[0]));
  assign exponent_rounded = exponent_field + 8'(fraction_rounded[7]);

  always_ff @(posedge clk) begin
    result <= zero[5] ? 16'h0000 : {sign[5], exponent_rounded, fraction_rounded[6:0]};
  end

endmodule
