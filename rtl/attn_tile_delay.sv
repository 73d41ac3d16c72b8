// -----------------------------------------------------------------------------
// attn_tile_delay.sv : value delay line with valid and first markers
// -----------------------------------------------------------------------------

module attn_tile_delay #(
  parameter int STAGES = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              valid_in,
  input  logic              first_in,
  input  logic [31:0]       data_in,
  output logic [STAGES:1]   valid,
  output logic              first_out,
  output logic [31:0]       data_out
);

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_first;
  logic [31:0]     stage_data [STAGES+1];

  assign stage_data[0] = data_in;

  // ---------------------------------------------------------------------------
  // Markers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], valid_in};
      stage_first <= {stage_first[STAGES-1:1], first_in};
    end
  end

  // ---------------------------------------------------------------------------
  // Data, one clock gate per stage
  // ---------------------------------------------------------------------------

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [31:0] data;
    logic        stage_enable;
    logic        stage_clk;

    if (stage == 1) begin : g_head
      assign stage_enable = valid_in || !rst_n;
    end else begin : g_body
      assign stage_enable = stage_valid[stage-1] || !rst_n;
    end

    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[stage-1];
    end

    assign stage_data[stage] = data;
  end

  assign valid     = stage_valid;
  assign first_out = stage_first[STAGES];
  assign data_out  = stage_data[STAGES];

endmodule
