// -----------------------------------------------------------------------------
// attn_load.sv : load port, beat decode and codes staging
// -----------------------------------------------------------------------------

module attn_load #(
  parameter int ROWS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rst_sync,
  input  logic         scan_en,

  input  logic         ld_valid,
  input  logic [2:0]   ld_tag,
  input  logic [127:0] ld_data,
  output logic         ld_ready,

  input  logic [1:0]   kv_bank_full,
  input  logic         job_running,
  input  logic         block_start,
  input  logic         next_job_ready,
  output logic         kv_bank_loaded,
  output logic         kv_bank_loaded_id,

  output logic         kv_write_valid,
  output logic         kv_write_bank,
  output logic         kv_write_value,
  output logic         kv_write_high,
  output logic [7:0]   kv_write_addr,
  output logic [127:0] kv_write_data,

  output logic [7:0]   q_launch_valid,
  output logic [2:0]   q_launch_row,
  output logic [127:0] q_launch_data,
  output logic         q_complete,
  output logic         q_complete_next,

  output logic         codes_head_valid,
  output logic [127:0] codes_head_data,
  input  logic         codes_pop,
  output logic [1:0]   codes_taken_next,

  output logic         bias_write_valid,
  output logic [7:0]   bias_write_addr,
  output logic [31:0]  bias_write_data,

  output logic         error_tag,
  output logic         error_kv,
  output logic         error_q,
  output logic         error_codes,
  output logic         error_bias
);

  localparam logic [2:0] TAG_KEY   = 3'd0;
  localparam logic [2:0] TAG_VALUE = 3'd1;
  localparam logic [2:0] TAG_QUERY = 3'd2;
  localparam logic [2:0] TAG_CODES = 3'd3;
  localparam logic [2:0] TAG_BIAS  = 3'd4;

  localparam int BUFFER_DEPTH   = 3;
  localparam int STAGING_DEPTH  = 8;
  localparam int QUERY_BEATS    = 2 * ROWS;
  // Q beats wait this long after a block start, so that the first key has
  // switched the Q set in every tile before the idle set is written again.
  localparam int QUERY_HOLD     = 4;
  // A Q or codes beat with no room waits this long for the next block to be
  // ready by itself before it is dropped, which covers the few cycles that a
  // ctl_start or a bank's last K/V beat needs to reach the sequencer.
  localparam int SETTLE_CYCLES  = 8;

  // ---------------------------------------------------------------------------
  // Pin registers (placed at the south channel mouth)
  // ---------------------------------------------------------------------------

  logic         mouth_valid;
  logic [2:0]   mouth_tag;
  logic [127:0] mouth_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mouth_valid <= 1'b0;
    end else begin
      mouth_valid <= ld_valid && ld_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    mouth_tag  <= ld_tag;
    mouth_data <= ld_data;
  end

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------

  logic [2:0]   buffer_tag  [BUFFER_DEPTH];
  logic [127:0] buffer_data [BUFFER_DEPTH];
  logic [1:0]   buffer_read;
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_count;
  logic         head_valid;
  logic [2:0]   head_tag;
  logic [127:0] head_data;
  logic         pop;

  assign head_valid = (buffer_count != 2'd0);

  always_comb begin
    head_tag  = buffer_tag[0];
    head_data = buffer_data[0];
    for (int index = 1; index < BUFFER_DEPTH; index++) begin
      if (buffer_read == 2'(index)) begin
        head_tag  = buffer_tag[index];
        head_data = buffer_data[index];
      end
    end
  end

  function automatic logic [1:0] wrap_increment(input logic [1:0] index);
    return (index == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      buffer_read  <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (mouth_valid) begin
        buffer_write <= wrap_increment(buffer_write);
      end
      if (pop) begin
        buffer_read <= wrap_increment(buffer_read);
      end
      buffer_count <= buffer_count + {1'b0, mouth_valid} - {1'b0, pop};
    end
  end

  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_buffer
    logic         entry_enable;
    logic         entry_clk;
    logic [2:0]   entry_tag;
    logic [127:0] entry_data;

    assign entry_enable = (mouth_valid && (buffer_write == 2'(index))) || core_rst;

    attn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag  <= mouth_tag;
      entry_data <= mouth_data;
    end

    assign buffer_tag[index]  = entry_tag;
    assign buffer_data[index] = entry_data;
  end

  // The ready flop cannot see ld_valid, so it assumes a beat in every cycle
  // in which it is high: one beat in the mouth, one offered, one spare.
  logic [2:0] ready_load;

  assign ready_load = 3'(buffer_count) + 3'(mouth_valid) + 3'(ld_ready) + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst_sync) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= (ready_load <= 3'(BUFFER_DEPTH) + 3'(pop));
    end
  end

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  logic        load_bank;
  logic [9:0]  key_count;
  logic [9:0]  value_count;
  logic [3:0]  query_count;
  logic [2:0]  query_hold;
  logic [5:0]  codes_count;
  logic [3:0]  staging_count;
  logic [5:0]  bias_beat;
  logic [1:0]  bias_word;

  logic        kv_take;
  logic        query_take;
  logic        codes_take;
  logic        bias_take;
  logic        drop_tag;
  logic        drop_kv;
  logic        drop_query;
  logic        drop_codes;
  logic        drop_bias;
  logic        is_value;
  logic        count_full;
  logic        query_wait;
  logic [1:0]  codes_ahead;
  logic [1:0]  codes_taken;
  logic        next_ready;
  logic        blocked;
  logic        settled;
  logic [3:0]  settle_count;

  assign is_value    = (head_tag == TAG_VALUE);
  assign count_full  = is_value ? value_count[9] : key_count[9];
  assign query_wait  = block_start || (query_hold != 3'd0);
  assign codes_ahead = codes_taken - {1'b0, block_start};
  assign next_ready  = next_job_ready && q_complete && (codes_taken != 2'd0);
  assign settled     = (settle_count == 4'(SETTLE_CYCLES - 1));

  always_comb begin
    pop        = 1'b0;
    kv_take    = 1'b0;
    query_take = 1'b0;
    codes_take = 1'b0;
    bias_take  = 1'b0;
    drop_tag   = 1'b0;
    drop_kv    = 1'b0;
    drop_query = 1'b0;
    drop_codes = 1'b0;
    drop_bias  = 1'b0;

    if (head_valid) begin
      case (head_tag)
        TAG_KEY, TAG_VALUE: begin
          pop = 1'b1;
          // a 513th K or V beat for one bank is dropped like a beat for a bank in use
          if (kv_bank_full[load_bank] || count_full) begin
            drop_kv = 1'b1;
          end else begin
            kv_take = 1'b1;
          end
        end
        TAG_QUERY: begin
          if (!query_wait) begin
            if (!q_complete) begin
              pop        = 1'b1;
              query_take = 1'b1;
            end else if (!next_ready && settled) begin
              pop        = 1'b1;
              drop_query = 1'b1;
            end
          end
        end
        TAG_CODES: begin
          if (codes_ahead == 2'd2) begin
            if (!next_ready && settled) begin
              pop        = 1'b1;
              drop_codes = 1'b1;
            end
          end else if (staging_count != 4'(STAGING_DEPTH)) begin
            pop        = 1'b1;
            codes_take = 1'b1;
          end
        end
        TAG_BIAS: begin
          // a beat already begun is finished even if a job is queued meanwhile
          if (job_running && (bias_word == 2'd0)) begin
            pop       = 1'b1;
            drop_bias = 1'b1;
          end else begin
            bias_take = 1'b1;
            pop       = (bias_word == 2'd3);
          end
        end
        default: begin
          pop      = 1'b1;
          drop_tag = 1'b1;
        end
      endcase
    end
  end

  // settle count of a beat that has no room
  assign blocked = head_valid && !next_ready &&
                   (((head_tag == TAG_QUERY) && q_complete && !query_wait) ||
                    ((head_tag == TAG_CODES) && (codes_ahead == 2'd2)));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_count <= 4'd0;
    end else if (!blocked || pop) begin
      settle_count <= 4'd0;
    end else begin
      settle_count <= settle_count + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_tag   <= 1'b0;
      error_kv    <= 1'b0;
      error_q     <= 1'b0;
      error_codes <= 1'b0;
      error_bias  <= 1'b0;
    end else begin
      error_tag   <= drop_tag;
      error_kv    <= drop_kv;
      error_q     <= drop_query;
      error_codes <= drop_codes;
      error_bias  <= drop_bias;
    end
  end

  // ---------------------------------------------------------------------------
  // K and V bank writes
  // ---------------------------------------------------------------------------

  logic [9:0] key_count_next;
  logic [9:0] value_count_next;
  logic       bank_done;

  assign key_count_next   = key_count + 10'((kv_take && !is_value) ? 1 : 0);
  assign value_count_next = value_count + 10'((kv_take && is_value) ? 1 : 0);
  assign bank_done        = key_count_next[9] && value_count_next[9];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      load_bank         <= 1'b0;
      key_count         <= 10'd0;
      value_count       <= 10'd0;
      kv_write_valid    <= 1'b0;
      kv_bank_loaded    <= 1'b0;
      kv_bank_loaded_id <= 1'b0;
    end else begin
      kv_write_valid    <= kv_take;
      kv_bank_loaded    <= bank_done;
      kv_bank_loaded_id <= load_bank;
      if (bank_done) begin
        load_bank   <= ~load_bank;
        key_count   <= 10'd0;
        value_count <= 10'd0;
      end else begin
        key_count   <= key_count_next;
        value_count <= value_count_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    kv_write_bank  <= load_bank;
    kv_write_value <= is_value;
    kv_write_high  <= is_value ? value_count[0] : key_count[0];
    kv_write_addr  <= is_value ? value_count[8:1] : key_count[8:1];
    kv_write_data  <= head_data;
  end

  // ---------------------------------------------------------------------------
  // Q launch towards the tiles
  // ---------------------------------------------------------------------------

  logic query_last;

  assign query_last      = query_take && (query_count == 4'(QUERY_BEATS - 1));
  assign q_complete_next = (q_complete && !block_start) || query_last;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      query_count    <= 4'd0;
      query_hold     <= 3'd0;
      q_complete     <= 1'b0;
      q_launch_valid <= 8'd0;
    end else begin
      q_complete <= q_complete_next;
      if (query_last) begin
        query_count <= 4'd0;
      end else if (query_take) begin
        query_count <= query_count + 4'd1;
      end
      if (block_start) begin
        query_hold <= 3'(QUERY_HOLD);
      end else if (query_hold != 3'd0) begin
        query_hold <= query_hold - 3'd1;
      end
      // beat n holds dims 16(n & 1) .. +15 of row n >> 1
      q_launch_valid <= {{4{query_take && query_count[0]}}, {4{query_take && !query_count[0]}}};
    end
  end

  always_ff @(posedge core_clk) begin
    q_launch_row  <= query_count[3:1];
    q_launch_data <= head_data;
  end

  // ---------------------------------------------------------------------------
  // Codes staging FIFO
  // ---------------------------------------------------------------------------

  logic [127:0] staging [STAGING_DEPTH];
  logic [2:0]   staging_read;
  logic [2:0]   staging_write;
  logic         codes_block_done;

  assign codes_head_valid = (staging_count != 4'd0);
  assign codes_head_data  = staging[staging_read];
  assign codes_block_done = codes_take && (codes_count == 6'd63);
  assign codes_taken_next = codes_taken + {1'b0, codes_block_done} - {1'b0, block_start};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      staging_read  <= 3'd0;
      staging_write <= 3'd0;
      staging_count <= 4'd0;
      codes_count   <= 6'd0;
      codes_taken   <= 2'd0;
    end else begin
      if (codes_take) begin
        staging_write <= staging_write + 3'd1;
        codes_count   <= codes_count + 6'd1;
      end
      if (codes_pop) begin
        staging_read <= staging_read + 3'd1;
      end
      staging_count <= staging_count + {3'd0, codes_take} - {3'd0, codes_pop};
      codes_taken   <= codes_taken_next;
    end
  end

  for (genvar index = 0; index < STAGING_DEPTH; index++) begin : g_staging
    logic         entry_enable;
    logic         entry_clk;
    logic [127:0] entry_data;

    assign entry_enable = (codes_take && (staging_write == 3'(index))) || core_rst;

    attn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= head_data;
    end

    assign staging[index] = entry_data;
  end

  // ---------------------------------------------------------------------------
  // Bias table writes, one word per cycle
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bias_beat        <= 6'd0;
      bias_word        <= 2'd0;
      bias_write_valid <= 1'b0;
    end else begin
      bias_write_valid <= bias_take;
      if (bias_take) begin
        bias_word <= bias_word + 2'd1;
        if (bias_word == 2'd3) begin
          bias_beat <= bias_beat + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    bias_write_addr <= {bias_beat, bias_word};
    bias_write_data <= head_data[32*bias_word +: 32];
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
                   buffer_count <= 2'(BUFFER_DEPTH));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !mouth_valid || ((buffer_count < 2'(BUFFER_DEPTH)) || pop));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !codes_pop || codes_head_valid);
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !kv_take || !kv_bank_full[load_bank]);
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) codes_taken <= 2'd2);

endmodule
