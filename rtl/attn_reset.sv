// -----------------------------------------------------------------------------
// attn_reset.sv : reset synchronizers and tile reset pipeline
// -----------------------------------------------------------------------------

module attn_reset (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  output logic       core_rst_sync,
  output logic       core_rst,
  output logic [7:0] tile_rst_n,
  output logic       cfg_rst_sync,
  output logic       cfg_rst
);

  logic core_rst_n_sync;
  logic cfg_rst_n_sync;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  // The pin goes straight into the synchronizer, so that nothing but the first
  // stage sees the asynchronous edge.
  attn_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_rst_sync = ~core_rst_n_sync;

  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_sync;
  end

  // one register per tile
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {8{core_rst_n_sync}};
  end

  // ---------------------------------------------------------------------------
  // Cfg domain
  // ---------------------------------------------------------------------------

  attn_sync #(
    .WIDTH (1)
  ) u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign cfg_rst_sync = ~cfg_rst_n_sync;

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= cfg_rst_sync;
  end

endmodule
