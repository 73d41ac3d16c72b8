// -----------------------------------------------------------------------------
// attn_out.sv : result packing and output port
// -----------------------------------------------------------------------------

module attn_out (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rst_sync,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic         result_last,
  input  logic [15:0]  result_data,
  output logic         credit_return,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  output logic         block_done
);

  localparam int QUEUE_DEPTH = 2;

  // ---------------------------------------------------------------------------
  // Packing, eight results per beat
  // ---------------------------------------------------------------------------

  logic [15:0]  lane [7];
  logic [2:0]   lane_index;
  logic         beat_ready;
  logic [127:0] beat_data;

  assign beat_ready = result_valid && (lane_index == 3'd7);
  assign beat_data  = {result_data, lane[6], lane[5], lane[4], lane[3], lane[2], lane[1], lane[0]};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_index <= 3'd0;
    end else if (result_valid) begin
      lane_index <= lane_index + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 7; index++) begin
      if (result_valid && (lane_index == 3'(index))) begin
        lane[index] <= result_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat queue in the band
  // ---------------------------------------------------------------------------

  logic [127:0] queue_data [QUEUE_DEPTH];
  logic         queue_last [QUEUE_DEPTH];
  logic         queue_read;
  logic         queue_write;
  logic [1:0]   queue_count;
  logic [1:0]   mouth_credits;
  logic         send;
  logic         send_valid;
  logic         send_last;
  logic [127:0] send_data;
  logic         taken;
  logic         taken_seen;

  // The mouth holds two beats and reports each beat taken one cycle later.
  assign send = (queue_count != 2'd0) && (mouth_credits != 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_read    <= 1'b0;
      queue_write   <= 1'b0;
      queue_count   <= 2'd0;
      mouth_credits <= 2'(QUEUE_DEPTH);
      send_valid    <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (beat_ready) begin
        queue_write <= ~queue_write;
      end
      if (send) begin
        queue_read <= ~queue_read;
      end
      queue_count   <= queue_count + {1'b0, beat_ready} - {1'b0, send};
      mouth_credits <= mouth_credits - {1'b0, send} + {1'b0, taken_seen};
      send_valid    <= send;
      credit_return <= send;
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic         entry_enable;
    logic         entry_clk;
    logic [127:0] entry_data;
    logic         entry_last;

    assign entry_enable = (beat_ready && (queue_write == 1'(index))) || core_rst;

    attn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_data;
      entry_last <= result_last;
    end

    assign queue_data[index] = entry_data;
    assign queue_last[index] = entry_last;
  end

  always_ff @(posedge core_clk) begin
    send_data <= queue_data[queue_read];
    send_last <= queue_last[queue_read];
  end

  // ---------------------------------------------------------------------------
  // Pin registers (placed at the north channel mouth)
  // ---------------------------------------------------------------------------

  logic         out_last;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         head_load;

  assign taken     = out_valid && out_ready;
  assign head_load = taken || !out_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst_sync) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      taken_seen <= 1'b0;
      block_done <= 1'b0;
    end else begin
      taken_seen <= taken;
      block_done <= taken && out_last;
      if (head_load) begin
        out_valid  <= skid_valid || send_valid;
        skid_valid <= skid_valid && send_valid;
      end else begin
        skid_valid <= skid_valid || send_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      out_data <= skid_valid ? skid_data : send_data;
      out_last <= skid_valid ? skid_last : send_last;
    end
    if ((head_load && skid_valid) || (!head_load && !skid_valid)) begin
      skid_data <= send_data;
      skid_last <= send_last;
    end
  end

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

  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !(beat_ready && (queue_count == 2'(QUEUE_DEPTH)) && !send));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !(send_valid && skid_valid && !head_load));

endmodule
