// -----------------------------------------------------------------------------
// mushroom_attn.sv : structural-bias attention engine, top level
// -----------------------------------------------------------------------------

module mushroom_attn #(
  parameter int ROWS = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         ld_valid,
  input  logic [2:0]   ld_tag,
  input  logic [127:0] ld_data,
  output logic         ld_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  input  logic         ctl_start,
  output logic         ctl_done,
  output logic         ctl_stall,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       core_rst_sync;
  logic       core_rst;
  logic [7:0] tile_rst_n;
  logic       cfg_rst_sync;
  logic       cfg_rst;

  attn_reset u_reset (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .core_rst_sync (core_rst_sync),
    .core_rst      (core_rst),
    .tile_rst_n    (tile_rst_n),
    .cfg_rst_sync  (cfg_rst_sync),
    .cfg_rst       (cfg_rst)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [5:0]  status;
  logic [6:0]  err_set;
  logic        block_done;
  logic [7:0]  nodes_m1;
  logic [15:0] blocks_m1;

  attn_reg_cfg u_reg_cfg (
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .cfg_rst_sync (cfg_rst_sync),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  attn_regs #(
    .ROWS (ROWS)
  ) u_regs (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .status     (status),
    .err_set    (err_set),
    .block_done (block_done),
    .nodes_m1   (nodes_m1),
    .blocks_m1  (blocks_m1)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic       error_start;
  logic       job_running;
  logic       job_second;
  logic       kv_bank_loaded;
  logic       kv_bank_loaded_id;
  logic [1:0] kv_bank_full;
  logic       q_complete;
  logic       q_complete_next;
  logic       codes_ready;
  logic       codes_ready_next;
  logic       shadow_busy;
  logic       shadow_busy_next;
  logic       bc_copy_launch;
  logic       block_start;
  logic       next_job_ready;
  logic       read_valid;
  logic       read_bank;
  logic [7:0] read_addr;
  logic       fetch_bank;
  logic       launch_valid;
  logic       launch_first;
  logic       launch_last;
  logic [7:0] launch_addr;
  logic       launch_codes_bank;

  attn_seq u_seq (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_rst_sync     (core_rst_sync),
    .ctl_start         (ctl_start),
    .ctl_done          (ctl_done),
    .ctl_stall         (ctl_stall),
    .nodes_m1          (nodes_m1),
    .blocks_m1         (blocks_m1),
    .error_start       (error_start),
    .job_running       (job_running),
    .job_second        (job_second),
    .kv_bank_loaded    (kv_bank_loaded),
    .kv_bank_loaded_id (kv_bank_loaded_id),
    .kv_bank_full      (kv_bank_full),
    .q_complete        (q_complete),
    .q_complete_next   (q_complete_next),
    .codes_ready       (codes_ready),
    .codes_ready_next  (codes_ready_next),
    .shadow_busy       (shadow_busy),
    .shadow_busy_next  (shadow_busy_next),
    .copy_issued       (bc_copy_launch),
    .block_done        (block_done),
    .block_start       (block_start),
    .next_job_ready    (next_job_ready),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_addr         (read_addr),
    .fetch_bank        (fetch_bank),
    .launch_valid      (launch_valid),
    .launch_first      (launch_first),
    .launch_last       (launch_last),
    .launch_addr       (launch_addr),
    .launch_codes_bank (launch_codes_bank)
  );

  // ---------------------------------------------------------------------------
  // Load feeder
  // ---------------------------------------------------------------------------

  logic         kv_write_valid;
  logic         kv_write_bank;
  logic         kv_write_value;
  logic         kv_write_high;
  logic [7:0]   kv_write_addr;
  logic [127:0] kv_write_data;
  logic [7:0]   q_launch_valid;
  logic [2:0]   q_launch_row;
  logic [127:0] q_launch_data;
  logic         codes_head_valid;
  logic [127:0] codes_head_data;
  logic         codes_pop;
  logic [1:0]   codes_taken_next;
  logic         bias_write_valid;
  logic [7:0]   bias_write_addr;
  logic [31:0]  bias_write_data;
  logic         error_tag;
  logic         error_kv;
  logic         error_q;
  logic         error_codes;
  logic         error_bias;

  attn_load #(
    .ROWS (ROWS)
  ) u_load (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_rst_sync     (core_rst_sync),
    .scan_en           (scan_en),
    .ld_valid          (ld_valid),
    .ld_tag            (ld_tag),
    .ld_data           (ld_data),
    .ld_ready          (ld_ready),
    .kv_bank_full      (kv_bank_full),
    .job_running       (job_running),
    .block_start       (block_start),
    .next_job_ready    (next_job_ready),
    .kv_bank_loaded    (kv_bank_loaded),
    .kv_bank_loaded_id (kv_bank_loaded_id),
    .kv_write_valid    (kv_write_valid),
    .kv_write_bank     (kv_write_bank),
    .kv_write_value    (kv_write_value),
    .kv_write_high     (kv_write_high),
    .kv_write_addr     (kv_write_addr),
    .kv_write_data     (kv_write_data),
    .q_launch_valid    (q_launch_valid),
    .q_launch_row      (q_launch_row),
    .q_launch_data     (q_launch_data),
    .q_complete        (q_complete),
    .q_complete_next   (q_complete_next),
    .codes_head_valid  (codes_head_valid),
    .codes_head_data   (codes_head_data),
    .codes_pop         (codes_pop),
    .codes_taken_next  (codes_taken_next),
    .bias_write_valid  (bias_write_valid),
    .bias_write_addr   (bias_write_addr),
    .bias_write_data   (bias_write_data),
    .error_tag         (error_tag),
    .error_kv          (error_kv),
    .error_q           (error_q),
    .error_codes       (error_codes),
    .error_bias        (error_bias)
  );

  // ---------------------------------------------------------------------------
  // K/V banks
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

  // Bank b holds K dims 0-15, K dims 16-31, V dims 0-15 and V dims 16-31.
  logic [127:0] bank_rdata [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;
    logic bank_enable;
    logic bank_clk;

    assign bank_read   = read_valid && (read_bank == 1'(bank));
    assign bank_write  = kv_write_valid && (kv_write_bank == 1'(bank));
    assign bank_enable = bank_read || bank_write || core_rst;

    attn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic write_here;

      // slice bit 1 selects V, bit 0 the upper sixteen dims
      assign write_here = bank_write && (kv_write_value == slice[1]) && (kv_write_high == slice[0]);

      attn_sram_256x128 u_sram (
        .clk   (bank_clk),
        .ce    (bank_read || write_here),
        .we    (write_here),
        .addr  (write_here ? kv_write_addr : read_addr),
        .wdata (kv_write_data),
        .rdata (bank_rdata[bank][slice])
      );
    end


    // no K/V write to a bank while it is read
    assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) !(bank_read && bank_write));
  end

  // ---------------------------------------------------------------------------
  // K/V launch registers (edge s+1)
  // ---------------------------------------------------------------------------

  logic [255:0] key_launch;
  logic [255:0] value_launch;

  always_ff @(posedge core_clk) begin
    key_launch   <= {bank_rdata[fetch_bank][1], bank_rdata[fetch_bank][0]};
    value_launch <= {bank_rdata[fetch_bank][3], bank_rdata[fetch_bank][2]};
  end

  // ---------------------------------------------------------------------------
  // Bias gather
  // ---------------------------------------------------------------------------

  logic [32*ROWS-1:0] bias_word;

  attn_gather #(
    .ROWS (ROWS)
  ) u_gather (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .launch_valid      (launch_valid),
    .launch_last       (launch_last),
    .launch_addr       (launch_addr),
    .launch_codes_bank (launch_codes_bank),
    .block_start       (block_start),
    .codes_head_valid  (codes_head_valid),
    .codes_head_data   (codes_head_data),
    .codes_pop         (codes_pop),
    .codes_taken_next  (codes_taken_next),
    .codes_ready       (codes_ready),
    .codes_ready_next  (codes_ready_next),
    .bias_write_valid  (bias_write_valid),
    .bias_write_addr   (bias_write_addr),
    .bias_write_data   (bias_write_data),
    .bias_word         (bias_word)
  );

  // ---------------------------------------------------------------------------
  // Center
  // ---------------------------------------------------------------------------

  logic [39*ROWS-1:0] ps_score [8];
  logic [16*ROWS-1:0] bc_weight_launch;
  logic [6*ROWS-1:0]  bc_shift_launch;
  logic               shadow_release;
  logic [24*ROWS-1:0] sum_shadow;

  attn_center #(
    .ROWS (ROWS)
  ) u_center (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .launch_valid     (launch_valid),
    .launch_first     (launch_first),
    .launch_last      (launch_last),
    .ps_score         (ps_score),
    .bias_word        (bias_word),
    .bc_weight        (bc_weight_launch),
    .bc_shift         (bc_shift_launch),
    .bc_copy          (bc_copy_launch),
    .shadow_release   (shadow_release),
    .shadow_busy      (shadow_busy),
    .shadow_busy_next (shadow_busy_next),
    .sum_shadow       (sum_shadow)
  );

  // ---------------------------------------------------------------------------
  // Normalizer and output feeder
  // ---------------------------------------------------------------------------

  logic [7:0]  acc_rd_valid;
  logic [2:0]  acc_rd_row;
  logic [1:0]  acc_rd_dim;
  logic [43:0] acc_rd_data [8];
  logic        credit_return;
  logic        result_valid;
  logic        result_last;
  logic [15:0] result_data;

  attn_norm #(
    .ROWS (ROWS)
  ) u_norm (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .shadow_busy    (shadow_busy),
    .shadow_release (shadow_release),
    .sum_shadow     (sum_shadow),
    .acc_rd_valid   (acc_rd_valid),
    .acc_rd_row     (acc_rd_row),
    .acc_rd_dim     (acc_rd_dim),
    .acc_rd_data    (acc_rd_data),
    .credit_return  (credit_return),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_data    (result_data)
  );

  attn_out u_out (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_rst_sync (core_rst_sync),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_last   (result_last),
    .result_data   (result_data),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .block_done    (block_done)
  );

  // ---------------------------------------------------------------------------
  // Tiles and their broadcast repeaters
  // ---------------------------------------------------------------------------

  logic [7:0] nan_seen;

  // tile t holds dims 4t .. 4t+3; Q beats carry sixteen dims, so tiles t and
  // t+4 share a Q lane
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic [16*ROWS-1:0] bc_weight;
    logic [6*ROWS-1:0]  bc_shift;
    logic               bc_copy;

    attn_bc_repeater #(
      .ROWS (ROWS)
    ) u_repeat (
      .core_clk   (core_clk),
      .core_rst   (core_rst),
      .weight_in  (bc_weight_launch),
      .shift_in   (bc_shift_launch),
      .copy_in    (bc_copy_launch),
      .weight_out (bc_weight),
      .shift_out  (bc_shift),
      .copy_out   (bc_copy)
    );

    // The tile is a hardened block built at its own default ROWS, which must
    // equal the top's, so it is instantiated without a parameter override.
    attn_tile u_tile (
      .core_clk     (core_clk),
      .core_rst_n   (tile_rst_n[tile]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[4*tile +: 4]),
      .scan_out     (scan_out[4*tile +: 4]),
      .kv_valid     (launch_valid),
      .kv_first     (launch_first),
      .kv_k         (key_launch[32*tile +: 32]),
      .kv_v         (value_launch[32*tile +: 32]),
      .q_valid      (q_launch_valid[tile]),
      .q_row        (q_launch_row),
      .q_data       (q_launch_data[32*(tile % 4) +: 32]),
      .ps_score     (ps_score[tile]),
      .bc_weight    (bc_weight),
      .bc_shift     (bc_shift),
      .bc_copy      (bc_copy),
      .acc_rd_valid (acc_rd_valid[tile]),
      .acc_rd_row   (acc_rd_row),
      .acc_rd_dim   (acc_rd_dim),
      .acc_rd_data  (acc_rd_data[tile]),
      .nan_seen     (nan_seen[tile])
    );
  end

  // ---------------------------------------------------------------------------
  // Status and errors
  // ---------------------------------------------------------------------------

  logic error_nan;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_nan <= 1'b0;
    end else begin
      error_nan <= |nan_seen;
    end
  end

  assign err_set = {error_nan, error_start, error_bias, error_codes, error_q, error_kv, error_tag};
  assign status  = {ctl_stall, shadow_busy, kv_bank_full, job_second, job_running};

  // top chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_top_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_top_unused = scan_in[36:32];
  assign scan_out[36:32] = 5'd0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------


  assert property (@(posedge core_clk) disable iff (!reset_seen || (core_rst !== 1'b0)) !(bc_copy_launch && !shadow_busy));

endmodule
