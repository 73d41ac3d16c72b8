// -----------------------------------------------------------------------------
// attn_bc_repeater.sv : broadcast repeater registers of one tile column
// -----------------------------------------------------------------------------

module attn_bc_repeater #(
  parameter int ROWS = 4
) (
  input  logic               core_clk,
  input  logic               core_rst,

  input  logic [16*ROWS-1:0] weight_in,
  input  logic [6*ROWS-1:0]  shift_in,
  input  logic               copy_in,

  output logic [16*ROWS-1:0] weight_out,
  output logic [6*ROWS-1:0]  shift_out,
  output logic               copy_out
);

  // T10
  always_ff @(posedge core_clk) begin
    weight_out <= weight_in;
    shift_out  <= shift_in;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_out <= 1'b0;
    end else begin
      copy_out <= copy_in;
    end
  end

endmodule
