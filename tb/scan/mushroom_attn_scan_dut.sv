// -----------------------------------------------------------------------------
// mushroom_attn_scan_dut.sv : top netlist under the scan shift bench
// -----------------------------------------------------------------------------

module scan_dut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out
);

  // Both clocks run at the shift period and in phase, and data inputs are
  // held low. In shift mode every flop takes SI.
  mushroom_attn u_top (
    .core_clk   (clk),
    .cfg_clk    (clk),
    .core_rst_n (rst_n),
    .cfg_rst_n  (rst_n),
    .ld_valid   (1'b0),
    .ld_tag     ('0),
    .ld_data    ('0),
    .ld_ready   (),
    .out_valid  (),
    .out_data   (),
    .out_ready  (1'b0),
    .ctl_start  (1'b0),
    .ctl_done   (),
    .ctl_stall  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
