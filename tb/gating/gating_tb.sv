// -----------------------------------------------------------------------------
// gating_tb.sv : every gated clock against its unit's activity
// -----------------------------------------------------------------------------

module gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gating_pkg::*;

  localparam int ROWS = 4;

  mushroom_attn_tb bench ();

  wire clk = bench.core_clk;

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  // Each tile is modelled from its own pins. A key sampled at kv_valid at
  // one edge is at depth d at the d-th edge after it, and a tile reset
  // clears every marker.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile

    // pins
    wire       rst_n        = bench.dut.g_tile[tile].u_tile.core_rst_n;
    wire       kv_valid     = bench.dut.g_tile[tile].u_tile.kv_valid;
    wire       kv_first     = bench.dut.g_tile[tile].u_tile.kv_first;
    wire       q_valid      = bench.dut.g_tile[tile].u_tile.q_valid;
    wire [2:0] q_row        = bench.dut.g_tile[tile].u_tile.q_row;
    wire       bc_copy      = bench.dut.g_tile[tile].u_tile.bc_copy;
    wire       acc_rd_valid = bench.dut.g_tile[tile].u_tile.acc_rd_valid;

    // model state
    logic [13:1] key_stage   = '0;
    logic [2:1]  copy_stage  = '0;
    logic        read_stage  = 1'b0;
    logic        query_valid = 1'b0;
    logic [2:0]  query_row   = '0;
    logic        first_valid = 1'b0;
    logic        active_set  = 1'b0;
    logic        reset_held  = 1'b0;

    // outputs of the model
    logic            judged   = 1'b0;
    logic            in_reset = 1'b0;
    logic [13:1]     key_work = '0;
    logic [ROWS-1:0] set0_work;
    logic [ROWS-1:0] set1_work;
    logic            shadow_work;
    logic            read_work;

    always @(posedge clk) begin
      logic current_set;

      // edges due at this core edge
      judged      = judged || ((rst_n === 1'b0) && reset_held);
      in_reset    = (rst_n !== 1'b1);
      reset_held  = (rst_n === 1'b0);
      current_set = active_set ^ first_valid;
      key_work    = key_stage;
      for (int row = 0; row < ROWS; row++) begin
        set0_work[row] = query_valid && (query_row == 3'(row)) && current_set;
        set1_work[row] = query_valid && (query_row == 3'(row)) && !current_set;
      end
      shadow_work = copy_stage[2];
      read_work   = read_stage;

      // markers after this edge
      query_row = q_row;
      if (in_reset) begin
        key_stage   = '0;
        copy_stage  = '0;
        read_stage  = 1'b0;
        query_valid = 1'b0;
        first_valid = 1'b0;
        active_set  = 1'b0;
      end else begin
        key_stage   = {key_stage[12:1], kv_valid === 1'b1};
        copy_stage  = {copy_stage[1], bc_copy === 1'b1};
        read_stage  = (acc_rd_valid === 1'b1);
        query_valid = (q_valid === 1'b1);
        first_valid = (kv_valid === 1'b1) && (kv_first === 1'b1);
        active_set  = current_set;
      end
    end

    // T1 to T3 and T11 to T13 of each row
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      clock_gate_watch #(.KIND(KEY_PIPELINE)) u_product (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.g_row[row].u_score.u_product_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.g_row[row].u_score.u_product_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (key_work[1]),
        .name        ($sformatf("g_tile[%0d].u_tile.g_row[%0d].u_score.u_product_gate", tile, row))
      );

      clock_gate_watch #(.KIND(KEY_PIPELINE)) u_aligned (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.g_row[row].u_score.u_aligned_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.g_row[row].u_score.u_aligned_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (key_work[2]),
        .name        ($sformatf("g_tile[%0d].u_tile.g_row[%0d].u_score.u_aligned_gate", tile, row))
      );

      clock_gate_watch #(.KIND(KEY_PIPELINE)) u_score (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.g_row[row].u_score.u_score_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.g_row[row].u_score.u_score_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (key_work[3]),
        .name        ($sformatf("g_tile[%0d].u_tile.g_row[%0d].u_score.u_score_gate", tile, row))
      );

      clock_gate_watch #(.KIND(KEY_PIPELINE)) u_capture (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_capture_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_capture_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (key_work[11]),
        .name        ($sformatf("g_tile[%0d].u_tile.g_row[%0d].u_accum.u_capture_gate", tile, row))
      );

      clock_gate_watch #(.KIND(KEY_PIPELINE)) u_term (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_term_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_term_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (key_work[12]),
        .name        ($sformatf("g_tile[%0d].u_tile.g_row[%0d].u_accum.u_term_gate", tile, row))
      );

      clock_gate_watch #(.KIND(KEY_PIPELINE)) u_acc (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_acc_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_acc_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (key_work[13]),
        .name        ($sformatf("g_tile[%0d].u_tile.g_row[%0d].u_accum.u_acc_gate", tile, row))
      );

      clock_gate_watch #(.KIND(SHADOW)) u_shadow (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_shadow_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.g_row[row].u_accum.u_shadow_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (shadow_work),
        .name        ($sformatf("g_tile[%0d].u_tile.g_row[%0d].u_accum.u_shadow_gate", tile, row))
      );

      clock_gate_watch #(.KIND(QUERY_SET)) u_set0 (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.u_qstore.g_row[row].u_set0_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.u_qstore.g_row[row].u_set0_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (set0_work[row]),
        .name        ($sformatf("g_tile[%0d].u_tile.u_qstore.g_row[%0d].u_set0_gate", tile, row))
      );

      clock_gate_watch #(.KIND(QUERY_SET)) u_set1 (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.u_qstore.g_row[row].u_set1_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.u_qstore.g_row[row].u_set1_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (set1_work[row]),
        .name        ($sformatf("g_tile[%0d].u_tile.u_qstore.g_row[%0d].u_set1_gate", tile, row))
      );
    end

    // V delay stage k runs at depth k
    for (genvar stage = 1; stage <= 11; stage++) begin : g_stage
      clock_gate_watch #(.KIND(KEY_PIPELINE)) u_stage (
        .clk         (clk),
        .gated_clk   (bench.dut.g_tile[tile].u_tile.u_delay.g_stage[stage].u_gate.gated_clk),
        .test_enable (bench.dut.g_tile[tile].u_tile.u_delay.g_stage[stage].u_gate.test_enable),
        .judged      (judged),
        .in_reset    (in_reset),
        .work        (key_work[stage]),
        .name        ($sformatf("g_tile[%0d].u_tile.u_delay.g_stage[%0d].u_gate", tile, stage))
      );
    end

    clock_gate_watch #(.KIND(READOUT)) u_read (
      .clk         (clk),
      .gated_clk   (bench.dut.g_tile[tile].u_tile.u_read_gate.gated_clk),
      .test_enable (bench.dut.g_tile[tile].u_tile.u_read_gate.test_enable),
      .judged      (judged),
      .in_reset    (in_reset),
      .work        (read_work),
      .name        ($sformatf("g_tile[%0d].u_tile.u_read_gate", tile))
    );
  end

  // ---------------------------------------------------------------------------
  // Top
  // ---------------------------------------------------------------------------

  // The top's units are modelled from the signals at their boundaries, in
  // the top's reset core_rst.
  wire       core_rst       = bench.dut.core_rst;
  wire       read_valid     = bench.dut.read_valid;
  wire       read_bank      = bench.dut.read_bank;
  wire       kv_write_valid = bench.dut.kv_write_valid;
  wire       kv_write_bank  = bench.dut.kv_write_bank;
  wire       launch_valid   = bench.dut.launch_valid;
  wire       launch_last    = bench.dut.launch_last;
  wire       shadow_busy    = bench.dut.shadow_busy;
  wire       request_valid  = |bench.dut.acc_rd_valid;
  wire       ld_valid       = bench.dut.ld_valid;
  wire       ld_ready       = bench.dut.ld_ready;
  wire       codes_take     = bench.dut.u_load.codes_take;
  wire       result_valid   = bench.dut.result_valid;

  // model state
  logic [9:1]  launch_stage  = '0;
  logic [9:1]  last_stage    = '0;
  logic        copy_waiting  = 1'b0;
  logic [11:1] request_stage = '0;
  logic        mouth_valid   = 1'b0;
  logic [1:0]  buffer_write  = '0;
  logic [2:0]  staging_write = '0;
  logic [2:0]  lane_index    = '0;
  logic        queue_write   = 1'b0;
  logic        top_held      = 1'b0;

  // outputs of the model
  logic       top_judged   = 1'b0;
  logic       top_reset    = 1'b0;
  logic [1:0] bank_work;
  logic       center_work;
  logic       norm_work;
  logic [2:0] buffer_work;
  logic [7:0] staging_work;
  logic [1:0] queue_work;

  always @(posedge clk) begin
    logic beat;

    // edges due at this core edge
    top_judged = top_judged || ((core_rst === 1'b1) && top_held);
    top_reset  = (core_rst !== 1'b0);
    top_held   = (core_rst === 1'b1);
    for (int bank = 0; bank < 2; bank++) begin
      bank_work[bank] = ((read_valid === 1'b1) && (read_bank === 1'(bank))) ||
                        ((kv_write_valid === 1'b1) && (kv_write_bank === 1'(bank)));
    end
    center_work  = (|launch_stage[9:4]) || copy_waiting;
    norm_work    = |request_stage[11:2];
    buffer_work  = mouth_valid ? (3'b001 << buffer_write) : 3'b000;
    staging_work = (codes_take === 1'b1) ? (8'b1 << staging_write) : 8'b0;
    beat         = (result_valid === 1'b1) && (lane_index == 3'd7);
    queue_work   = beat ? (2'b01 << queue_write) : 2'b00;

    // markers after this edge
    if (top_reset) begin
      launch_stage  = '0;
      last_stage    = '0;
      copy_waiting  = 1'b0;
      request_stage = '0;
      mouth_valid   = 1'b0;
      buffer_write  = '0;
      staging_write = '0;
      lane_index    = '0;
      queue_write   = 1'b0;
    end else begin
      copy_waiting  = last_stage[9] || (copy_waiting && (shadow_busy === 1'b1));
      launch_stage  = {launch_stage[8:1], launch_valid === 1'b1};
      last_stage    = {last_stage[8:1], (launch_valid === 1'b1) && (launch_last === 1'b1)};
      request_stage = {request_stage[10:1], request_valid === 1'b1};
      if (mouth_valid) buffer_write = (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;
      mouth_valid   = (ld_valid === 1'b1) && (ld_ready === 1'b1);
      if (codes_take === 1'b1) staging_write = staging_write + 3'd1;
      if (beat) queue_write = !queue_write;
      if (result_valid === 1'b1) lane_index = lane_index + 3'd1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    clock_gate_watch #(.KIND(KV_BANK)) u_bank (
      .clk         (clk),
      .gated_clk   (bench.dut.g_bank[bank].u_gate.gated_clk),
      .test_enable (bench.dut.g_bank[bank].u_gate.test_enable),
      .judged      (top_judged),
      .in_reset    (top_reset),
      .work        (bank_work[bank]),
      .name        ($sformatf("g_bank[%0d].u_gate", bank))
    );
  end

  clock_gate_watch #(.KIND(CENTER)) u_center (
    .clk         (clk),
    .gated_clk   (bench.dut.u_center.u_gate.gated_clk),
    .test_enable (bench.dut.u_center.u_gate.test_enable),
    .judged      (top_judged),
    .in_reset    (top_reset),
    .work        (center_work),
    .name        ("u_center.u_gate")
  );

  clock_gate_watch #(.KIND(NORMALIZER)) u_norm (
    .clk         (clk),
    .gated_clk   (bench.dut.u_norm.u_gate.gated_clk),
    .test_enable (bench.dut.u_norm.u_gate.test_enable),
    .judged      (top_judged),
    .in_reset    (top_reset),
    .work        (norm_work),
    .name        ("u_norm.u_gate")
  );

  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
    clock_gate_watch #(.KIND(LOAD_BUFFER)) u_buffer (
      .clk         (clk),
      .gated_clk   (bench.dut.u_load.g_buffer[entry].u_gate.gated_clk),
      .test_enable (bench.dut.u_load.g_buffer[entry].u_gate.test_enable),
      .judged      (top_judged),
      .in_reset    (top_reset),
      .work        (buffer_work[entry]),
      .name        ($sformatf("u_load.g_buffer[%0d].u_gate", entry))
    );
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_staging
    clock_gate_watch #(.KIND(CODES_STAGING)) u_staging (
      .clk         (clk),
      .gated_clk   (bench.dut.u_load.g_staging[entry].u_gate.gated_clk),
      .test_enable (bench.dut.u_load.g_staging[entry].u_gate.test_enable),
      .judged      (top_judged),
      .in_reset    (top_reset),
      .work        (staging_work[entry]),
      .name        ($sformatf("u_load.g_staging[%0d].u_gate", entry))
    );
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    clock_gate_watch #(.KIND(OUTPUT_QUEUE)) u_queue (
      .clk         (clk),
      .gated_clk   (bench.dut.u_out.g_queue[entry].u_gate.gated_clk),
      .test_enable (bench.dut.u_out.g_queue[entry].u_gate.test_enable),
      .judged      (top_judged),
      .in_reset    (top_reset),
      .work        (queue_work[entry]),
      .name        ($sformatf("u_out.g_queue[%0d].u_gate", entry))
    );
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  final begin
    string  prefix;
    string  suffix;
    string  path;
    string  gate;
    int     total;
    int     faults;
    longint checked;

    // every gate of the design has a watch, and every watch a gate
    total   = 0;
    faults  = 0;
    checked = 0;
    prefix  = "gating_tb.bench.dut.";
    suffix  = ".u_census";
    foreach (enrolled[path]) begin
      gate = path.substr(prefix.len(), path.len() - suffix.len() - 1);
      if (path.substr(0, prefix.len() - 1) != prefix || !watched.exists(gate)) begin
        report($sformatf("%s: clock gate without a watch", path));
        faults++;
      end
    end
    foreach (watched[gate]) begin
      if (!enrolled.exists({prefix, gate, suffix})) begin
        report($sformatf("%s: watch without a clock gate", gate));
        faults++;
      end
    end

    // edges by class, in reset and outside it
    $display("clock_gating: %s %5s %11s %9s %10s %8s %6s %7s %5s %4s", padded("class", 17), "gates",
             "reset_edges", "reset_due", "work_edges", "work_due", "extra", "missing", "other", "idle");
    for (int kind = 0; kind < CLASSES; kind++) begin
      $display("clock_gating: %s %5d %11d %9d %10d %8d %6d %7d %5d %4d", padded(class_name(kind), 17),
               gates[kind], reset_seen[kind], reset_expected[kind], work_seen[kind], work_expected[kind],
               extra[kind], missing[kind], unknown[kind], gates[kind] - worked[kind]);
      total   += gates[kind];
      faults  += failed_gates[kind];
      checked += reset_expected[kind] + work_expected[kind];
      if (gates[kind] != worked[kind]) begin
        report($sformatf("%0d %s gates never had work in this run", gates[kind] - worked[kind],
                         class_name(kind)));
        faults++;
      end
    end
    if (messages > MESSAGE_LIMIT) $display("clock_gating: %0d more failures not listed", messages - MESSAGE_LIMIT);

    if (total != enrolled.num() || total == 0 || checked == 0) begin
      report($sformatf("%0d watches for %0d clock gates, %0d edges checked", total, enrolled.num(), checked));
      faults++;
    end
    $display("clock_gating: %0d gates, %0d failing, %0d expected edges %s", total, faults, checked,
             (faults == 0) ? "PASS" : "FAIL");
    if (faults != 0) $error("clock gating failed");
  end

endmodule

bind attn_clock_gate clock_gate_census u_census ();
