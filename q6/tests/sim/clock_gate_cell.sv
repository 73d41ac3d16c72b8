// -----------------------------------------------------------------------------
// clock_gate_cell.sv : behavioural clock gate cell for Verilator runs
// -----------------------------------------------------------------------------

// The kit's model relies on specify-block delays that Verilator drops, so
// the standalone runs use this latch and AND instead. Sign-off brings its
// own model of the cell, so no bench list of sign-off names this file.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open_latch;

  always_latch begin
    if (!CLK) open_latch = ENA || SE;
  end

  assign GCLK = CLK && open_latch;

endmodule
