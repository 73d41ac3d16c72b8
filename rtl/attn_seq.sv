// -----------------------------------------------------------------------------
// attn_seq.sv : job queue, block start and key issue
// -----------------------------------------------------------------------------

module attn_seq (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_rst_sync,

  input  logic        ctl_start,
  output logic        ctl_done,
  output logic        ctl_stall,

  input  logic [7:0]  nodes_m1,
  input  logic [15:0] blocks_m1,
  output logic        error_start,
  output logic        job_running,
  output logic        job_second,

  input  logic        kv_bank_loaded,
  input  logic        kv_bank_loaded_id,
  output logic [1:0]  kv_bank_full,

  input  logic        q_complete,
  input  logic        q_complete_next,
  input  logic        codes_ready,
  input  logic        codes_ready_next,
  input  logic        shadow_busy,
  input  logic        shadow_busy_next,
  input  logic        copy_issued,
  input  logic        block_done,
  output logic        block_start,
  output logic        next_job_ready,

  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_addr,
  output logic        fetch_bank,

  output logic        launch_valid,
  output logic        launch_first,
  output logic        launch_last,
  output logic [7:0]  launch_addr,
  output logic        launch_codes_bank
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // job queue, two slots, head is the oldest job
  logic [1:0]  job_valid;
  logic [1:0]  job_bank;
  logic [7:0]  job_nodes_m1   [2];
  logic [1:0]  job_more;
  logic [1:0]  job_final;
  logic [1:0]  job_closing;
  logic [15:0] job_start_left [2];
  logic [15:0] job_done_left  [2];
  logic        job_head;
  logic        job_parity;

  // block issue
  logic        issue_active;
  logic [7:0]  issue_key;
  logic [7:0]  issue_nodes_m1;
  logic        issue_bank;
  logic        issue_job_last;
  logic        issue_codes_bank;
  logic        codes_parity;
  logic [1:0]  uncopied;

  // read request (edge s-1), read (edge s)
  logic        request_first;
  logic        request_last;
  logic        request_job_last;
  logic        request_codes_bank;
  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_last;
  logic [7:0]  fetch_addr;
  logic        fetch_codes_bank;

  logic        start_pulse;
  logic        ctl_start_seen;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  logic [1:0]  job_valid_next;
  logic [1:0]  job_bank_next;
  logic [7:0]  job_nodes_m1_next   [2];
  logic [1:0]  job_more_next;
  logic [1:0]  job_final_next;
  logic [1:0]  job_closing_next;
  logic [15:0] job_start_left_next [2];
  logic [15:0] job_done_left_next  [2];
  logic        job_head_next;
  logic        job_parity_next;
  logic        issue_active_next;
  logic [1:0]  kv_bank_full_next;
  logic [1:0]  uncopied_next;

  logic        start_slot;
  logic        start_slot_next;
  logic        start_ok;
  logic        start_ok_next;
  logic        start;
  logic        push;
  logic        push_slot;
  logic        queue_full;
  logic        done_now;
  logic        release_now;

  // Start rule, applied alike to the present state and to the next state so
  // that ctl_stall can be a flop and still match the decision of its cycle.
  function automatic logic start_slot_of(input logic [1:0] valid, input logic [1:0] more,
                                         input logic head);
    if (valid[head] && more[head]) begin
      return head;
    end
    return ~head;
  endfunction

  function automatic logic rule_ok(input logic [1:0] valid, input logic [1:0] more,
                                   input logic [1:0] bank, input logic slot,
                                   input logic [1:0] bank_full, input logic q_done,
                                   input logic codes_done, input logic busy,
                                   input logic [1:0] pending, input logic just_started,
                                   input logic in_reset);
    return valid[slot] && more[slot] && bank_full[bank[slot]] && q_done && codes_done &&
           ((pending == 2'd0) || (!busy && (pending == 2'd1))) && !just_started && !in_reset;
  endfunction

  // present decision
  assign start_slot = start_slot_of(job_valid, job_more, job_head);
  assign start_ok   = rule_ok(job_valid, job_more, job_bank, start_slot, kv_bank_full,
                              q_complete, codes_ready, shadow_busy, uncopied, start_pulse,
                              core_rst);
  assign start      = start_ok && !issue_active;

  // queue push and pop
  assign queue_full  = &job_valid;
  assign push        = ctl_start_seen && !queue_full;
  assign push_slot   = job_valid[job_head] ? ~job_head : job_head;
  assign done_now    = block_done && job_valid[job_head] && job_closing[job_head];

  // bank release at the last read of a job
  assign release_now = read_valid && request_last && request_job_last;

  always_comb begin
    job_valid_next      = job_valid;
    job_bank_next       = job_bank;
    job_nodes_m1_next   = job_nodes_m1;
    job_more_next       = job_more;
    job_final_next      = job_final;
    job_closing_next    = job_closing;
    job_start_left_next = job_start_left;
    job_done_left_next  = job_done_left;
    job_head_next       = job_head;
    job_parity_next     = job_parity;

    // block completion, oldest job first; job_closing marks its last block
    if (block_done && job_valid[job_head]) begin
      job_done_left_next[job_head] = job_done_left[job_head] - 16'd1;
      job_closing_next[job_head]   = (job_done_left[job_head] == 16'd1);
    end
    if (done_now) begin
      job_valid_next[job_head] = 1'b0;
      job_head_next            = ~job_head;
    end

    // block start; job_final marks a job whose next block is its last
    if (start) begin
      job_start_left_next[start_slot] = job_start_left[start_slot] - 16'd1;
      job_more_next[start_slot]       = !job_final[start_slot];
      job_final_next[start_slot]      = (job_start_left[start_slot] == 16'd1);
    end

    // new job
    if (push) begin
      job_valid_next[push_slot]      = 1'b1;
      job_bank_next[push_slot]       = job_parity;
      job_nodes_m1_next[push_slot]   = nodes_m1;
      job_more_next[push_slot]       = 1'b1;
      job_start_left_next[push_slot] = blocks_m1;
      job_final_next[push_slot]      = (blocks_m1 == 16'd0);
      job_done_left_next[push_slot]  = blocks_m1;
      job_closing_next[push_slot]    = (blocks_m1 == 16'd0);
      job_parity_next                = ~job_parity;
    end
  end

  always_comb begin
    issue_active_next = issue_active;
    if (start) begin
      issue_active_next = (job_nodes_m1[start_slot] != 8'd0);
    end else if (issue_active && (issue_key == issue_nodes_m1)) begin
      issue_active_next = 1'b0;
    end
  end

  always_comb begin
    kv_bank_full_next = kv_bank_full;
    if (release_now) begin
      kv_bank_full_next[read_bank] = 1'b0;
    end
    if (kv_bank_loaded) begin
      kv_bank_full_next[kv_bank_loaded_id] = 1'b1;
    end
  end

  assign uncopied_next = uncopied + {1'b0, start} - {1'b0, copy_issued};

  // decision of the next cycle
  assign start_slot_next = start_slot_of(job_valid_next, job_more_next, job_head_next);
  assign start_ok_next   = rule_ok(job_valid_next, job_more_next, job_bank_next, start_slot_next,
                                   kv_bank_full_next, q_complete_next, codes_ready_next,
                                   shadow_busy_next, uncopied_next, start, core_rst_sync);

  // ---------------------------------------------------------------------------
  // Control port
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ctl_start_seen <= 1'b0;
    end else begin
      ctl_start_seen <= ctl_start;
    end
  end

  // Port flops drop with core_rst_sync, so they are low from the first cycle of core_rst.
  always_ff @(posedge core_clk) begin
    if (core_rst_sync) begin
      ctl_done  <= 1'b0;
      ctl_stall <= 1'b0;
    end else begin
      ctl_done  <= done_now && !core_rst;
      ctl_stall <= job_valid_next[start_slot_next] && job_more_next[start_slot_next] &&
                   !issue_active_next && !start_ok_next;
    end
  end

  // Next block's job queued with its bank full: with its Q and codes taken it
  // will start without further load beats, so later Q and codes beats wait.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      next_job_ready <= 1'b0;
    end else begin
      next_job_ready <= job_valid_next[start_slot_next] && job_more_next[start_slot_next] &&
                        kv_bank_full_next[job_bank_next[start_slot_next]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_start <= 1'b0;
    end else begin
      error_start <= ctl_start_seen && queue_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue and bank registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      job_valid    <= 2'b00;
      job_more     <= 2'b00;
      job_head     <= 1'b0;
      job_parity   <= 1'b0;
      kv_bank_full <= 2'b00;
      uncopied     <= 2'd0;
      start_pulse  <= 1'b0;
    end else begin
      job_valid    <= job_valid_next;
      job_more     <= job_more_next;
      job_head     <= job_head_next;
      job_parity   <= job_parity_next;
      kv_bank_full <= kv_bank_full_next;
      uncopied     <= uncopied_next;
      start_pulse  <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    job_bank       <= job_bank_next;
    job_nodes_m1   <= job_nodes_m1_next;
    job_start_left <= job_start_left_next;
    job_final      <= job_final_next;
    job_closing    <= job_closing_next;
    job_done_left  <= job_done_left_next;
  end

  assign block_start = start_pulse;
  assign job_running = |job_valid;
  assign job_second  = &job_valid;

  // ---------------------------------------------------------------------------
  // Key issue
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_active <= 1'b0;
      codes_parity <= 1'b0;
      read_valid   <= 1'b0;
      request_first <= 1'b0;
      request_last  <= 1'b0;
    end else begin
      issue_active <= issue_active_next;
      if (start) begin
        codes_parity <= ~codes_parity;
      end
      read_valid    <= start || issue_active;
      request_first <= start;
      request_last  <= start ? (job_nodes_m1[start_slot] == 8'd0) :
                       (issue_active && (issue_key == issue_nodes_m1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      issue_key          <= 8'd1;
      issue_nodes_m1     <= job_nodes_m1[start_slot];
      issue_bank         <= job_bank[start_slot];
      issue_job_last     <= job_final[start_slot];
      issue_codes_bank   <= codes_parity;
      read_addr          <= 8'd0;
      read_bank          <= job_bank[start_slot];
      request_job_last   <= job_final[start_slot];
      request_codes_bank <= codes_parity;
    end else begin
      issue_key          <= issue_key + 8'd1;
      read_addr          <= issue_key;
      read_bank          <= issue_bank;
      request_job_last   <= issue_job_last;
      request_codes_bank <= issue_codes_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and launch stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fetch_valid  <= 1'b0;
      fetch_first  <= 1'b0;
      fetch_last   <= 1'b0;
      launch_valid <= 1'b0;
      launch_first <= 1'b0;
      launch_last  <= 1'b0;
    end else begin
      fetch_valid  <= read_valid;
      fetch_first  <= read_valid && request_first;
      fetch_last   <= read_valid && request_last;
      launch_valid <= fetch_valid;
      launch_first <= fetch_first;
      launch_last  <= fetch_last;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_addr        <= read_addr;
    fetch_bank        <= read_bank;
    fetch_codes_bank  <= request_codes_bank;
    launch_addr       <= fetch_addr;
    launch_codes_bank <= fetch_codes_bank;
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

  // a block starts only with its bank loaded and never while keys are issued
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) !start || !issue_active);
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !read_valid || kv_bank_full[read_bank]);
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) uncopied <= 2'd2);
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !copy_issued || (uncopied != 2'd0));
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0))
                   !kv_bank_loaded || !kv_bank_full[kv_bank_loaded_id]);

  // ctl_stall shows the decision of its own cycle
  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0) || (core_rst_sync !== 1'b0))
                   ctl_stall == (job_valid[start_slot] && job_more[start_slot] && !issue_active &&
                                 !start_ok));

endmodule
