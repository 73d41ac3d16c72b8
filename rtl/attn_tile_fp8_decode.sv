// -----------------------------------------------------------------------------
// attn_tile_fp8_decode.sv : FP8 E4M3 operand decode
// -----------------------------------------------------------------------------

module attn_tile_fp8_decode (
  input  logic [7:0] operand,
  output logic       sign,
  output logic [3:0] mantissa,
  output logic [3:0] exponent,
  output logic       nan
);

  logic [3:0] field;

  assign field = operand[6:3];
  assign sign  = operand[7];
  assign nan   = (operand[6:0] == 7'h7f);

  // NaN is taken as zero, so its mantissa is cleared
  assign mantissa = nan ? 4'd0 : {(field != 4'd0), operand[2:0]};

  // Exponent biased by 9 (0 for subnormals and e = 1, 14 for e = 15)
  assign exponent = (field == 4'd0) ? 4'd0 : field - 4'd1;

endmodule
