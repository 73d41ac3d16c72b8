// -----------------------------------------------------------------------------
// q6_tile_gating_tb.sv : q6 tile clock gates and held outputs
// -----------------------------------------------------------------------------

module q6_tile_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import q6_gating_pkg::*;

  localparam longint TIME_LIMIT_CYCLES = 400000;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic               core_clk     = 1'b0;
  logic               core_rst_n   = 1'b0;
  logic               scan_en      = 1'b0;
  logic [3:0]         scan_in      = '0;
  wire  [3:0]         scan_out;
  logic               kv_valid     = 1'b0;
  logic               kv_first     = 1'b0;
  logic [31:0]        kv_k         = '0;
  logic [31:0]        kv_v         = '0;
  logic               q_valid      = 1'b0;
  logic [2:0]         q_row        = '0;
  logic [31:0]        q_data       = '0;
  wire  [39*ROWS-1:0] ps_score;
  logic [16*ROWS-1:0] bc_weight    = '0;
  logic [6*ROWS-1:0]  bc_shift     = '0;
  logic               bc_copy      = 1'b0;
  logic               acc_rd_valid = 1'b0;
  logic [2:0]         acc_rd_row   = '0;
  logic [1:0]         acc_rd_dim   = '0;
  wire  [43:0]        acc_rd_data;
  wire                nan_seen;

  attn_tile_q6 dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .kv_valid     (kv_valid),
    .kv_first     (kv_first),
    .kv_k         (kv_k),
    .kv_v         (kv_v),
    .q_valid      (q_valid),
    .q_row        (q_row),
    .q_data       (q_data),
    .ps_score     (ps_score),
    .bc_weight    (bc_weight),
    .bc_shift     (bc_shift),
    .bc_copy      (bc_copy),
    .acc_rd_valid (acc_rd_valid),
    .acc_rd_row   (acc_rd_row),
    .acc_rd_dim   (acc_rd_dim),
    .acc_rd_data  (acc_rd_data),
    .nan_seen     (nan_seen)
  );

  // ---------------------------------------------------------------------------
  // Clock and settings
  // ---------------------------------------------------------------------------

  real    period_ns      = 1.176;
  int     period_ps      = 1176;
  longint core_cycle     = 0;
  int     seed           = 1;
  longint run_cycles     = 20000;
  int     reset_permille = 1;
  int     read_permille  = 200;
  int     idle_permille  = 20;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("reset_permille=%d", reset_permille));
    void'($value$plusargs("read_permille=%d", read_permille));
    void'($value$plusargs("idle_permille=%d", idle_permille));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic bit random_chance(int permille);
    return (random_word() % 1000) < permille;
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int port_faults = 0;

  function automatic void port_fault(input string text);
    if (port_faults < 20) $display("q6_gating: FAIL %s at core cycle %0d", text, core_cycle);
    port_faults++;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic at the tile pins
  // ---------------------------------------------------------------------------

  // Every data pin takes new random bits in every cycle, valid or not, so
  // that a register loaded without work changes.
  int     keys_left   = 0;
  int     idle_left   = 0;
  int     reset_left  = 3;
  bit     traffic_on  = 1'b0;
  longint resets_done = 0;

  always @(negedge core_clk) begin
    if (traffic_on) begin
      // tile reset
      if (reset_left == 0 && random_chance(reset_permille)) begin
        reset_left = random_range(1, 4);
        resets_done++;
      end
      core_rst_n = (reset_left == 0);
      if (reset_left > 0) reset_left--;

      // keys
      kv_first = 1'b0;
      if (keys_left == 0 && idle_left == 0) begin
        keys_left = random_chance(50) ? 256 : random_range(1, 64);
        idle_left = random_chance(idle_permille) ? random_range(40, 300) : random_range(0, 12);
        kv_valid  = 1'b1;
        kv_first  = 1'b1;
        keys_left--;
      end else if (keys_left > 0 && !random_chance(30)) begin
        kv_valid = 1'b1;
        keys_left--;
      end else begin
        kv_valid = 1'b0;
        if (keys_left == 0 && idle_left > 0) idle_left--;
      end
      kv_k = random_word();
      kv_v = random_word();

      // Q writes, rows 0 to 5 only
      q_valid = random_chance(100);
      q_row   = q_valid ? 3'(random_range(0, ROWS - 1)) : 3'(random_word());
      q_data  = random_word();

      // broadcast
      for (int row = 0; row < ROWS; row++) begin
        bc_weight[16*row +: 16] = 16'(random_word());
        bc_shift[6*row +: 6]    = 6'(random_word());
      end
      bc_copy = random_chance(20);

      // shadow reads
      acc_rd_valid = random_chance(read_permille);
      acc_rd_row   = acc_rd_valid ? 3'(random_range(0, ROWS - 1)) : 3'(random_word());
      acc_rd_dim   = 2'(random_word());
      scan_in      = 4'(random_word());
    end
  end

  // ---------------------------------------------------------------------------
  // Unit activity from the tile pins
  // ---------------------------------------------------------------------------

  // A tile reset clears the markers of the model as it clears the tile's.
  bit [STAGES+2:1] key_stage   = '0;
  bit [2:1]        copy_stage  = '0;
  bit              read_stage  = 1'b0;
  bit              query_valid = 1'b0;
  bit [2:0]        query_row   = '0;
  bit              first_valid = 1'b0;
  bit              active_set  = 1'b0;
  bit              reset_held  = 1'b0;
  int              next_slot   = 0;

  always @(posedge core_clk) begin
    bit current_set;

    // work due at this edge
    judged      = judged || (core_rst_n === 1'b0 && reset_held);
    in_reset    = (core_rst_n !== 1'b1);
    reset_held  = (core_rst_n === 1'b0);
    current_set = active_set ^ first_valid;
    key_work    = key_stage;
    for (int row = 0; row < ROWS; row++) begin
      set_work[0][row] = query_valid && (query_row == 3'(row)) && current_set;
      set_work[1][row] = query_valid && (query_row == 3'(row)) && !current_set;
    end
    shadow_work = copy_stage[2];
    read_work   = read_stage;
    ring_slot   = next_slot;

    // markers after this edge
    query_row = q_row;
    if (in_reset) begin
      key_stage   = '0;
      copy_stage  = '0;
      read_stage  = 1'b0;
      query_valid = 1'b0;
      first_valid = 1'b0;
      active_set  = 1'b0;
      next_slot   = 0;
    end else begin
      key_stage   = {key_stage[STAGES+1:1], kv_valid === 1'b1};
      copy_stage  = {copy_stage[1], bc_copy === 1'b1};
      read_stage  = (acc_rd_valid === 1'b1);
      query_valid = (q_valid === 1'b1);
      first_valid = (kv_valid === 1'b1) && (kv_first === 1'b1);
      active_set  = current_set;
      next_slot   = (next_slot + 1) % STAGES;
    end
  end

  // ---------------------------------------------------------------------------
  // Held outputs
  // ---------------------------------------------------------------------------

  // acc_rd_data changes only at its read edge, ps_score only at T3
  logic [43:0]        read_before  = '0;
  logic [39*ROWS-1:0] score_before = '0;
  longint             read_holds   = 0;
  longint             score_holds  = 0;
  longint             read_changes = 0;

  always @(negedge core_clk) begin
    if (judged && !in_reset) begin
      if (!read_work) begin
        read_holds++;
        if (acc_rd_data !== read_before)
          port_fault($sformatf("acc_rd_data changed from %011h to %011h with no read due", read_before, acc_rd_data));
      end else if (acc_rd_data !== read_before) begin
        read_changes++;
      end
      if (!key_work[3]) begin
        score_holds++;
        if (ps_score !== score_before) port_fault("ps_score changed with no valid key at T3");
      end
    end
    if (judged && $isunknown({acc_rd_data, ps_score, nan_seen}) && !in_reset)
      port_fault("output unknown out of reset");
    read_before  = acc_rd_data;
    score_before = ps_score;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  initial begin : main
    int     faults;
    int     total;
    longint checked;

    random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (random_state == 0) random_state = 32'h1;
    $display("q6_tile_gating_tb: seed %0d, %0d cycles, core period %0d ps, resets %0d in 1000 cycles",
             seed, run_cycles, period_ps, reset_permille);

    // power-up reset, then traffic
    repeat (3) @(negedge core_clk);
    traffic_on = 1'b1;
    while (core_cycle < run_cycles && core_cycle < TIME_LIMIT_CYCLES) @(negedge core_clk);

    // quiet tail
    traffic_on   = 1'b0;
    core_rst_n   = 1'b1;
    kv_valid     = 1'b0;
    q_valid      = 1'b0;
    bc_copy      = 1'b0;
    acc_rd_valid = 1'b0;
    repeat (40) @(negedge core_clk);

    // census: one watch for each gate of the rule table
    faults = 0;
    if (unknown_gates > 0) faults++;
    foreach (enrolled[gate]) begin
      if (enrolled[gate] != 1) begin
        report($sformatf("%s: %0d clock gates under one name", gate, enrolled[gate]));
        faults++;
      end
    end
    if (enrolled.num() != expected_gates()) begin
      report($sformatf("%0d clock gates watched, the rule table names %0d", enrolled.num(), expected_gates()));
      faults++;
    end

    // edges by kind
    total   = 0;
    checked = 0;
    $display("q6_gating: %s %5s %11s %9s %10s %8s %6s %7s %5s %4s", padded("kind", 12), "gates",
             "reset_edges", "reset_due", "work_edges", "work_due", "extra", "missing", "other", "idle");
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("q6_gating: %s %5d %11d %9d %10d %8d %6d %7d %5d %4d", padded(kind_name(kind), 12),
               gates[kind], reset_seen[kind], reset_expected[kind], work_seen[kind], work_expected[kind],
               extra[kind], missing[kind], other[kind], gates[kind] - worked[kind]);
      total   += gates[kind];
      faults  += failed_gates[kind];
      checked += reset_expected[kind] + work_expected[kind];
      if (gates[kind] != worked[kind]) begin
        report($sformatf("%0d %s gates never had work in this run", gates[kind] - worked[kind], kind_name(kind)));
        faults++;
      end
    end
    if (messages > MESSAGE_LIMIT) $display("q6_gating: %0d more failures not listed", messages - MESSAGE_LIMIT);
    if (total == 0 || checked == 0) faults++;

    $display("q6_gating: held outputs: acc_rd_data held in %0d cycles and changed in %0d read edges, ps_score held in %0d cycles",
             read_holds, read_changes, score_holds);
    if (read_holds == 0 || read_changes == 0 || score_holds == 0) begin
      report("held outputs not exercised");
      faults++;
    end
    $display("q6_gating: %0d gates, %0d failing, %0d expected edges, %0d port faults, %0d tile resets",
             total, faults, checked, port_faults, resets_done);
    if (resets_done == 0) faults++;
    if (faults != 0 || port_faults != 0) begin
      $display("BENCH FAIL %0d failing gates, %0d port faults", faults, port_faults);
      $error("clock gating failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

bind ICGx1_ASAP7_75t_L q6_gate_watch u_watch (
  .clk         (CLK),
  .test_enable (SE),
  .gated_clk   (GCLK)
);
