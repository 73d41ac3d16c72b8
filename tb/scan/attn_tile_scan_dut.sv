// -----------------------------------------------------------------------------
// attn_tile_scan_dut.sv : tile netlist under the scan shift bench
// -----------------------------------------------------------------------------

module scan_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Data inputs are held low. In shift mode every flop takes SI.
  attn_tile u_tile (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .kv_valid     (1'b0),
    .kv_first     (1'b0),
    .kv_k         ('0),
    .kv_v         ('0),
    .q_valid      (1'b0),
    .q_row        ('0),
    .q_data       ('0),
    .ps_score     (),
    .bc_weight    ('0),
    .bc_shift     ('0),
    .bc_copy      (1'b0),
    .acc_rd_valid (1'b0),
    .acc_rd_row   ('0),
    .acc_rd_dim   ('0),
    .acc_rd_data  (),
    .nan_seen     ()
  );

endmodule
