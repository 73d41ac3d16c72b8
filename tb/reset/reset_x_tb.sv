// -----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after minimum-length resets
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  // Minimum reset lengths of the Interface specification, section 6.1. The
  // plusargs exist to show that the check fails on a shorter reset.
  int core_cycles  = 4;
  int cfg_cycles   = 4;
  int check_cycles = 400;

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         ld_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         ctl_done;
  logic         ctl_stall;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [36:0]  scan_out;

  mushroom_attn u_dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .ld_valid   (1'b0),
    .ld_tag     (3'd0),
    .ld_data    (128'd0),
    .ld_ready   (ld_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b1),
    .ctl_start  (1'b0),
    .ctl_done   (ctl_done),
    .ctl_stall  (ctl_stall),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (37'd0),
    .scan_out   (scan_out)
  );

  // core_clk at 1.176 ns and cfg_clk at 10 ns, with an offset phase
  always #0.588 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both pins are low from the start and rise between clock edges, each
  // after its number of rising edges of its own clock.
  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("cfg_cycles=%d", cfg_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("reset_x_tb: core_rst_n low for %0d core_clk cycles, cfg_rst_n for %0d cfg_clk cycles",
             core_cycles, cfg_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #0.3 core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_cycles) @(posedge cfg_clk);
        #2 cfg_rst_n = 1'b1;
      end
    join
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  initial begin
    int unknown;

    unknown = 0;
    wait (core_rst_n && cfg_rst_n);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge core_clk);
      if ($isunknown({ld_ready, out_valid, ctl_done, ctl_stall, reg_ack})) begin
        if (unknown < 10)
          $display("reset_x_tb: at %0t ld_ready %b out_valid %b ctl_done %b ctl_stall %b reg_ack %b",
                   $time, ld_ready, out_valid, ctl_done, ctl_stall, reg_ack);
        unknown++;
      end
    end
    if (unknown) $error("reset_x_tb: a control output is unknown in %0d of %0d cycles FAIL", unknown, check_cycles);
    else         $display("reset_x_tb: control outputs known in all %0d cycles after reset PASS", check_cycles);
    $finish;
  end

endmodule
