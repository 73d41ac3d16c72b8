// -----------------------------------------------------------------------------
// attn_norm.sv : shadow readout and result normalization
// -----------------------------------------------------------------------------

module attn_norm #(
  parameter int ROWS = 4
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               scan_en,

  input  logic               shadow_busy,
  output logic               shadow_release,
  input  logic [24*ROWS-1:0] sum_shadow,

  output logic [7:0]         acc_rd_valid,
  output logic [2:0]         acc_rd_row,
  output logic [1:0]         acc_rd_dim,
  input  logic [43:0]        acc_rd_data [8],

  input  logic               credit_return,
  output logic               result_valid,
  output logic               result_last,
  output logic [15:0]        result_data
);

  localparam int ENTRIES        = 32 * ROWS;
  // The tiles copy their accumulators four edges after bc_copy leaves the
  // center, so reading starts only after this many cycles of shadow_busy.
  localparam int START_DELAY    = 4;
  // Results that the output feeder can hold: two beats of eight.
  localparam int CREDITS        = 16;
  localparam int DIVIDE_STAGES  = 9;

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------

  logic       copy_done;
  logic       reading;
  logic [2:0] delay;
  logic [7:0] entry;
  logic [4:0] credits;
  logic       issue;
  logic       issue_last;

  assign issue      = reading && (credits != 5'd0);
  assign issue_last = issue && (entry == 8'(ENTRIES - 1));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy_done <= 1'b0;
      reading   <= 1'b0;
      delay     <= 3'd0;
      entry     <= 8'd0;
      credits   <= 5'(CREDITS);
    end else begin
      if (!shadow_busy) begin
        copy_done <= 1'b0;
        delay     <= 3'd0;
      end else if (!copy_done && !reading) begin
        delay <= delay + 3'd1;
        if (delay == 3'(START_DELAY - 1)) begin
          reading <= 1'b1;
          entry   <= 8'd0;
        end
      end
      if (issue) begin
        entry <= entry + 8'd1;
      end
      if (issue_last) begin
        reading   <= 1'b0;
        copy_done <= 1'b1;
      end
      credits <= credits - 5'(issue) + (credit_return ? 5'd8 : 5'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Requests to the tiles, row-major
  // ---------------------------------------------------------------------------

  logic       request_valid;
  logic [2:0] request_tile;
  logic       request_last;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
      request_last  <= 1'b0;
      acc_rd_valid  <= 8'd0;
    end else begin
      request_valid <= issue;
      request_last  <= issue_last;
      acc_rd_valid  <= issue ? (8'd1 << entry[4:2]) : 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    acc_rd_row   <= entry[7:5];
    acc_rd_dim   <= entry[1:0];
    request_tile <= entry[4:2];
  end

  // ---------------------------------------------------------------------------
  // Tile latency and capture
  // ---------------------------------------------------------------------------

  // The tile answers two edges after the request is at its pins.
  logic [2:1] wait_valid;
  logic [2:1] wait_last;
  logic [2:0] wait_tile [2:1];
  logic [2:0] wait_row  [2:1];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wait_valid <= 2'b00;
      wait_last  <= 2'b00;
    end else begin
      wait_valid <= {wait_valid[1], request_valid};
      wait_last  <= {wait_last[1], request_last};
    end
  end

  always_ff @(posedge core_clk) begin
    wait_tile[1] <= request_tile;
    wait_tile[2] <= wait_tile[1];
    wait_row[1]  <= acc_rd_row;
    wait_row[2]  <= wait_row[1];
  end

  logic [DIVIDE_STAGES:0] pipe_valid;
  logic [DIVIDE_STAGES:0] pipe_last;
  logic                   datapath_enable;
  logic                   datapath_clk;
  logic [43:0]            acc_captured;
  logic [23:0]            sum_captured;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pipe_valid     <= '0;
      pipe_last      <= '0;
      shadow_release <= 1'b0;
    end else begin
      pipe_valid     <= {pipe_valid[DIVIDE_STAGES-1:0], wait_valid[2]};
      pipe_last      <= {pipe_last[DIVIDE_STAGES-1:0], wait_valid[2] && wait_last[2]};
      shadow_release <= wait_valid[2] && wait_last[2];
    end
  end

  assign datapath_enable = wait_valid[2] || (|pipe_valid[DIVIDE_STAGES-1:0]) || core_rst;

  attn_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic [23:0] sum_selected;

  always_comb begin
    sum_selected = sum_shadow[23:0];
    for (int row = 1; row < ROWS; row++) begin
      if (wait_row[2] == 3'(row)) begin
        sum_selected = sum_shadow[24*row +: 24];
      end
    end
  end

  // the shadow sums stay put until shadow_release
  always_ff @(posedge datapath_clk) begin
    acc_captured <= acc_rd_data[wait_tile[2]];
    sum_captured <= sum_selected;
  end

  // ---------------------------------------------------------------------------
  // Divide and round
  // ---------------------------------------------------------------------------

  attn_norm_divide u_divide (
    .clk    (datapath_clk),
    .acc    (acc_captured),
    .sum    (sum_captured),
    .result (result_data)
  );

  assign result_valid = pipe_valid[DIVIDE_STAGES];
  assign result_last  = pipe_last[DIVIDE_STAGES];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A random power-up state is not judged: the checks start with the first
  // reset held for two cycles. The flags have start values and feed only
  // assertions, so synthesis drops them.
  bit reset_held = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_held <= core_rst;
    if (core_rst && reset_held) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) credits <= 5'(CREDITS));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) !reading || shadow_busy);

endmodule
