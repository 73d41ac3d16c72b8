// -----------------------------------------------------------------------------
// mushroom_attn_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------

module mushroom_attn_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          ROWS            = 4;
  localparam int          BLOCK_BEATS     = 4 * ROWS;
  localparam int          STIM_DEPTH      = 1 << 16;
  localparam int          EXPECT_DEPTH    = 1 << 14;
  localparam int          META_DEPTH      = 16;
  localparam int          MAX_JOBS        = 256;
  localparam int          MAX_BLOCKS      = 1024;
  localparam int          QUEUE_LIMIT     = 32;
  localparam longint      PROGRESS_LIMIT  = 6000;
  localparam longint      CYCLE_LIMIT     = 300000;
  localparam int          ACK_LIMIT       = 150;
  localparam int          CORE_RESET_MIN  = 4;
  localparam int          CFG_RESET_MIN   = 4;
  localparam int          CFG_PERIOD_PS   = 10000;
  localparam int          CFG_OFFSET_PS   = 3217;
  localparam int          BLOCK_CYCLES    = 256;

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_NODES      = 8'h04;
  localparam logic [7:0]  ADDR_BLOCKS     = 8'h08;
  localparam logic [7:0]  ADDR_STATUS     = 8'h0C;
  localparam logic [7:0]  ADDR_ERRORS     = 8'h10;
  localparam logic [7:0]  ADDR_DONE       = 8'h14;

  localparam logic [31:0] ID_VALUE        = 32'h4D41_0000 | ROWS;
  localparam logic [31:0] NODES_RESET     = 32'h0000_00FF;

  localparam logic [31:0] ERR_TAG         = 32'h01;
  localparam logic [31:0] ERR_KV          = 32'h02;
  localparam logic [31:0] ERR_Q           = 32'h04;
  localparam logic [31:0] ERR_CODES       = 32'h08;
  localparam logic [31:0] ERR_BIAS        = 32'h10;
  localparam logic [31:0] ERR_START       = 32'h20;
  localparam logic [31:0] ERR_NAN         = 32'h40;
  localparam logic [31:0] ERR_ALL         = 32'h7F;

  localparam logic [31:0] ST_RUNNING      = 32'h01;
  localparam logic [31:0] ST_QUEUED       = 32'h02;
  localparam logic [31:0] ST_BANK_A       = 32'h04;
  localparam logic [31:0] ST_BANK_B       = 32'h08;
  localparam logic [31:0] ST_STALL        = 32'h20;

  localparam logic [2:0]  TAG_K           = 3'd0;
  localparam logic [2:0]  TAG_V           = 3'd1;
  localparam logic [2:0]  TAG_Q           = 3'd2;
  localparam logic [2:0]  TAG_CODES       = 3'd3;
  localparam logic [2:0]  TAG_BIAS        = 3'd4;

  localparam int          HOST_IDLE       = 0;
  localparam int          HOST_REQUEST    = 1;
  localparam int          HOST_RELEASE    = 2;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         ld_valid   = 1'b0;
  logic [2:0]   ld_tag     = '0;
  logic [127:0] ld_data    = '0;
  wire          ld_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  logic         out_ready  = 1'b0;
  logic         ctl_start  = 1'b0;
  wire          ctl_done;
  wire          ctl_stall;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic [36:0]  scan_in    = '0;
  wire  [36:0]  scan_out;

  mushroom_attn dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .ld_valid   (ld_valid),
    .ld_tag     (ld_tag),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .ctl_start  (ctl_start),
    .ctl_done   (ctl_done),
    .ctl_stall  (ctl_stall),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and cycle counters
  // ---------------------------------------------------------------------------

  real    period_ns      = 1.176;
  int     core_period_ps = 1176;
  longint core_cycle     = 0;
  longint cfg_cycle      = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(core_period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // The cfg clock starts at an odd offset so that its edges never meet the core edges.
  initial begin
    #(real'(CFG_OFFSET_PS) / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(real'(CFG_PERIOD_PS / 2) / 1000.0);
      cfg_clk = 1'b0;
      #(real'(CFG_PERIOD_PS / 2) / 1000.0);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk)  cfg_cycle  <= cfg_cycle + 1;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so that both simulators draw the same sequence for a seed.
  int unsigned random_state = 32'h2545_F491;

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

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  bit     failed        = 1'b0;
  longint last_progress = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $display("  (core cycle %0d, cfg cycle %0d, %0.3f ns)", core_cycle, cfg_cycle, $realtime);
      $error("%s", reason);
    end
    $finish;
  endfunction

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Run selection and timing knobs
  // ---------------------------------------------------------------------------

  string       test_name      = "workload";
  string       case_name      = "";
  int unsigned seed           = 1;
  bit          codes_spaced   = 1'b0;
  int          gap_permille   = 0;
  int          gap_max        = 1;
  int          ready_permille = 1000;
  bit          ready_phases   = 1'b0;
  int          hold_every     = 0;
  int          hold_min       = 0;
  int          hold_max       = 0;
  bit          q_paced        = 1'b0;

  // ---------------------------------------------------------------------------
  // Test case files
  // ---------------------------------------------------------------------------

  logic [143:0] stim_mem   [STIM_DEPTH];
  logic [127:0] expect_mem [EXPECT_DEPTH];
  logic [31:0]  meta_mem   [META_DEPTH];
  int           stim_lines    = 0;
  int           expect_beats  = 0;
  int           expect_jobs   = 0;
  logic [31:0]  expect_errors = '0;

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fail($sformatf("test case file %s is missing", path));
    $fclose(descriptor);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "stim.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "meta.hex"});
    foreach (stim_mem[i])   stim_mem[i]   = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    foreach (meta_mem[i])   meta_mem[i]   = '1;
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "meta.hex"}, meta_mem);

    // stimulus ends with opcode 00
    stim_lines = -1;
    for (int line = 0; line < STIM_DEPTH; line++) begin
      if (stim_mem[line][143:136] === 8'h00) begin
        stim_lines = line;
        break;
      end
      if (!(stim_mem[line][143:136] inside {8'h01, 8'h02, 8'h03, 8'h04, 8'h05}))
        fail($sformatf("%sstim.hex line %0d: unknown command %h", folder, line + 1, stim_mem[line]));
    end
    if (stim_lines < 0) fail($sformatf("%sstim.hex has no end command", folder));

    // counts from meta.hex
    for (int word = 0; word < 5; word++)
      if ($isunknown(meta_mem[word]) || meta_mem[word] === '1)
        fail($sformatf("%smeta.hex word %0d is missing", folder, word));
    expect_beats  = meta_mem[0];
    expect_jobs   = meta_mem[1];
    expect_errors = meta_mem[2];
    if (expect_beats % BLOCK_BEATS != 0 || expect_beats >= EXPECT_DEPTH)
      fail($sformatf("%smeta.hex: %0d beats is not a whole number of blocks", folder, expect_beats));
    for (int beat = 0; beat < expect_beats; beat++)
      if ($isunknown(expect_mem[beat]) || expect_mem[beat] === '1)
        fail($sformatf("%sexpect.hex has fewer than %0d beats", folder, expect_beats));
    if (expect_mem[expect_beats] !== '1)
      fail($sformatf("%sexpect.hex has more than %0d beats", folder, expect_beats));
    $display("case %s: %0d commands, %0d beats, %0d jobs, ERRORS %02h, first job N %0d blocks %0d",
             name, stim_lines, expect_beats, expect_jobs, expect_errors, meta_mem[3], meta_mem[4]);
  endtask

  // ---------------------------------------------------------------------------
  // Reset pins and their quiet windows
  // ---------------------------------------------------------------------------

  // Pins fall and rise at a falling edge of their own clock. After a fall in cycle F the
  // registered outputs must be 0 from cycle F+3 (two synchronizer stages, then the output
  // register) up to cycle R+2 after the rise in cycle R. A rise cycle of -1 means the pin is low.
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  longint cfg_fall_cycle  = 0;
  longint cfg_rise_cycle  = -1;
  int     core_resets     = 0;
  int     cfg_resets      = 0;

  function automatic bit core_quiet(longint cycle);
    return cycle >= core_fall_cycle + 3 && (core_rise_cycle < 0 || cycle <= core_rise_cycle + 2);
  endfunction

  function automatic bit core_disturbed(longint cycle);
    return cycle >= core_fall_cycle && (core_rise_cycle < 0 || cycle <= core_rise_cycle + 3);
  endfunction

  function automatic bit cfg_quiet(longint cycle);
    return cycle >= cfg_fall_cycle + 3 && (cfg_rise_cycle < 0 || cycle <= cfg_rise_cycle + 2);
  endfunction

  function automatic bit cfg_disturbed(longint cycle);
    return cycle >= cfg_fall_cycle && (cfg_rise_cycle < 0 || cycle <= cfg_rise_cycle + 3);
  endfunction

  // ---------------------------------------------------------------------------
  // Bookkeeping of jobs, beats and register values
  // ---------------------------------------------------------------------------

  bit           out_sink          = 1'b0;
  bit           expect_from_list  = 1'b0;
  logic [127:0] block_pattern     [MAX_BLOCKS];

  int           jobs_accepted     = 0;
  int           jobs_ignored      = 0;
  int           done_count        = 0;
  int           blocks_accepted   = 0;
  int           job_end_beat      [MAX_JOBS];
  int           job_first_block   [MAX_JOBS];
  int           block_job         [MAX_BLOCKS];
  int           beat_count        = 0;
  int           blocks_since_reset = 0;
  int           beats_loaded      = 0;
  int           q_beats_loaded    = 0;
  longint       last_beat_cycle   = -100;
  longint       last_start_cycle  = -100;
  longint       last_done_cycle   = -100;

  logic [31:0]  model_nodes       = NODES_RESET;
  logic [31:0]  model_blocks      = '0;

  longint       completion_cycle  [MAX_BLOCKS];
  bit           completion_pause  [MAX_BLOCKS];
  bit           completion_stall  [MAX_BLOCKS];
  bit           host_pause        = 1'b0;
  bit           pause_seen        = 1'b0;
  bit           stall_seen        = 1'b0;

  function automatic void clear_bookkeeping();
    jobs_accepted   = 0;
    jobs_ignored    = 0;
    done_count      = 0;
    blocks_accepted = 0;
    beat_count      = 0;
    beats_loaded    = 0;
    q_beats_loaded  = 0;
    pause_seen      = 1'b0;
    stall_seen      = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM activity
  // ---------------------------------------------------------------------------

  // The macro models count the edges, reads and writes of each instance. A
  // block of N keys reads each K/V macro of its job's bank, its codes bank and
  // every bias replica N times, and nothing else reads an SRAM.
  int     kv_slot      [2][4];
  int     codes_slot   [2];
  int     bias_slot    [ROWS];
  bit     slots_found  = 1'b0;

  int     jobs_numbered   = 0;
  int     blocks_numbered = 0;
  longint kv_through      [MAX_BLOCKS][2];
  longint codes_through   [MAX_BLOCKS][2];
  longint bias_through    [MAX_BLOCKS];

  int unsigned kv_base    [2][4];
  int unsigned codes_base [2];
  int unsigned bias_base  [ROWS];

  int unsigned kv_edges_seen  [2][4];
  int unsigned kv_access_seen [2][4];
  int unsigned kv_reads_seen  [2][4];
  int unsigned codes_reads_seen [2];
  int unsigned bias_reads_seen  [ROWS];
  bit          kv_reset_edge  [2];

  function automatic int index_after(input string text, input string key);
    for (int at = 0; at + key.len() < text.len(); at++)
      if (text.substr(at, at + key.len() - 1) == key) return int'(text.getc(at + key.len())) - 48;
    return -1;
  endfunction

  function automatic void find_slots();
    int bank;
    int slice;
    int row;
    int found;
    found = 0;
    foreach (kv_slot[b, s]) kv_slot[b][s] = -1;
    foreach (codes_slot[b]) codes_slot[b] = -1;
    foreach (bias_slot[r])  bias_slot[r]  = -1;

    foreach (fakeram_256x128_counts::instance_name[slot]) begin
      bank  = index_after(fakeram_256x128_counts::instance_name[slot], "g_bank[");
      slice = index_after(fakeram_256x128_counts::instance_name[slot], "g_slice[");
      if (bank inside {[0:1]} && slice inside {[0:3]} && kv_slot[bank][slice] < 0) begin
        kv_slot[bank][slice] = slot;
        found++;
      end else begin
        fail($sformatf("unknown K/V macro %s", fakeram_256x128_counts::instance_name[slot]));
      end
    end

    foreach (fakeram7_256x32_counts::instance_name[slot]) begin
      bank = index_after(fakeram7_256x32_counts::instance_name[slot], "g_codes[");
      row  = index_after(fakeram7_256x32_counts::instance_name[slot], "g_bias[");
      if (bank inside {[0:1]} && row < 0 && codes_slot[bank] < 0) begin
        codes_slot[bank] = slot;
        found++;
      end else if (row inside {[0:ROWS-1]} && bank < 0 && bias_slot[row] < 0) begin
        bias_slot[row] = slot;
        found++;
      end else begin
        fail($sformatf("unknown 256x32 macro %s", fakeram7_256x32_counts::instance_name[slot]));
      end
    end

    if (found != 10 + ROWS)
      fail($sformatf("%0d SRAM macros found, %0d expected", found, 10 + ROWS));
    slots_found = 1'b1;
  endfunction

  function automatic int unsigned kv_reads(input int bank, input int slice);
    return fakeram_256x128_counts::reads[kv_slot[bank][slice]];
  endfunction

  function automatic int unsigned codes_reads(input int bank);
    return fakeram7_256x32_counts::reads[codes_slot[bank]];
  endfunction

  function automatic int unsigned bias_reads(input int row);
    return fakeram7_256x32_counts::reads[bias_slot[row]];
  endfunction

  // Expected reads of a play, summed block by block in start order
  function automatic void expect_block_reads(input int block, input int keys);
    int bank;
    int codes;
    bank  = jobs_numbered % 2;
    codes = blocks_numbered % 2;
    blocks_numbered++;
    if (block >= MAX_BLOCKS) fail($sformatf("block %0d is beyond the bench's %0d", block, MAX_BLOCKS));
    for (int side = 0; side < 2; side++) begin
      kv_through[block][side]    = (block > 0 ? kv_through[block - 1][side] : 0) + (side == bank ? keys : 0);
      codes_through[block][side] = (block > 0 ? codes_through[block - 1][side] : 0) + (side == codes ? keys : 0);
    end
    bias_through[block] = (block > 0 ? bias_through[block - 1] : 0) + keys;
  endfunction

  function automatic void mark_reads_base();
    foreach (kv_base[b, s]) kv_base[b][s] = kv_reads(b, s);
    foreach (codes_base[b]) codes_base[b] = codes_reads(b);
    foreach (bias_base[r])  bias_base[r]  = bias_reads(r);
  endfunction

  // Reads since the start of the play lie between the counts through blocks
  // low and high; with no block yet the count is 0.
  function automatic void check_reads(input int low, input int high, input string what);
    longint least;
    longint most;
    longint seen;
    for (int bank = 0; bank < 2; bank++) begin
      least = low < 0 ? 0 : kv_through[low][bank];
      most  = high < 0 ? 0 : kv_through[high][bank];
      for (int slice = 0; slice < 4; slice++) begin
        seen = kv_reads(bank, slice) - kv_base[bank][slice];
        if (seen < least || seen > most)
          fail($sformatf("%s: K/V bank %0d slice %0d read %0d times, expected %0d to %0d",
                         what, bank, slice, seen, least, most));
      end
      least = low < 0 ? 0 : codes_through[low][bank];
      most  = high < 0 ? 0 : codes_through[high][bank];
      seen  = codes_reads(bank) - codes_base[bank];
      if (seen < least || seen > most)
        fail($sformatf("%s: codes bank %0d read %0d times, expected %0d to %0d",
                       what, bank, seen, least, most));
    end
    least = low < 0 ? 0 : bias_through[low];
    most  = high < 0 ? 0 : bias_through[high];
    for (int row = 0; row < ROWS; row++) begin
      seen = bias_reads(row) - bias_base[row];
      if (seen < least || seen > most)
        fail($sformatf("%s: bias replica %0d read %0d times, expected %0d to %0d",
                       what, row, seen, least, most));
    end
  endfunction

  // A block's last result is taken only after all of its reads. At most two
  // later blocks can have started by then (start rule 4).
  function automatic void check_block_reads(input int block);
    int last;
    last = blocks_accepted - 1;
    check_reads(block, block + 2 < last ? block + 2 : last, $sformatf("block %0d", block));
  endfunction

  function automatic void check_play_reads(input string what);
    check_reads(blocks_accepted - 1, blocks_accepted - 1, what);
    $display("%s: K/V reads %0d and %0d, codes reads %0d and %0d, bias reads %0d per replica",
             what, kv_reads(0, 0) - kv_base[0][0], kv_reads(1, 0) - kv_base[1][0],
             codes_reads(0) - codes_base[0], codes_reads(1) - codes_base[1], bias_reads(0) - bias_base[0]);
  endfunction

  // A K/V bank clock gives an edge only with a read or write of the bank, or
  // in a core reset, and at least once in every core reset. Accesses issued
  // before the reset reaches the sequencer land up to the fourth edge after
  // the core pin falls, so the reset is judged from the fifth edge on, where
  // no SRAM may be read.
  function automatic bit core_reset_settled(input longint cycle);
    return cycle >= core_fall_cycle + 5 && (core_rise_cycle < 0 || cycle <= core_rise_cycle + 3);
  endfunction

  always @(negedge core_clk) begin
    int unsigned edges;
    int unsigned accesses;
    int unsigned reads;
    int unsigned slot;
    if (slots_found) begin
      reads = 0;
      for (int bank = 0; bank < 2; bank++) begin
        edges    = 0;
        accesses = 0;
        for (int slice = 0; slice < 4; slice++) begin
          slot = kv_slot[bank][slice];
          edges    += fakeram_256x128_counts::edges[slot] - kv_edges_seen[bank][slice];
          accesses += fakeram_256x128_counts::reads[slot] + fakeram_256x128_counts::writes[slot]
                      - kv_access_seen[bank][slice];
          reads    += fakeram_256x128_counts::reads[slot] - kv_reads_seen[bank][slice];
          kv_edges_seen[bank][slice]  = fakeram_256x128_counts::edges[slot];
          kv_access_seen[bank][slice] = fakeram_256x128_counts::reads[slot]
                                        + fakeram_256x128_counts::writes[slot];
          kv_reads_seen[bank][slice]  = fakeram_256x128_counts::reads[slot];
        end
        if (edges != 0 && core_reset_settled(core_cycle)) kv_reset_edge[bank] = 1'b1;
        if (edges != 0 && accesses == 0 && !core_disturbed(core_cycle))
          fail($sformatf("K/V bank %0d clock ran in a cycle with no access", bank));
        if (core_rise_cycle >= 0 && core_cycle == core_rise_cycle + 4) begin
          if (!kv_reset_edge[bank]) fail($sformatf("K/V bank %0d clock gave no edge in the core reset", bank));
          kv_reset_edge[bank] = 1'b0;
        end
      end

      for (int bank = 0; bank < 2; bank++) begin
        reads += codes_reads(bank) - codes_reads_seen[bank];
        codes_reads_seen[bank] = codes_reads(bank);
      end
      for (int row = 0; row < ROWS; row++) begin
        reads += bias_reads(row) - bias_reads_seen[row];
        bias_reads_seen[row] = bias_reads(row);
      end
      if (reads != 0 && core_reset_settled(core_cycle))
        fail($sformatf("%0d SRAM reads in a cycle of the core reset", reads));
    end
  end

  // ---------------------------------------------------------------------------
  // Trace of port events (+trace)
  // ---------------------------------------------------------------------------

  bit   trace       = 1'b0;
  logic trace_ready = 1'b0;
  logic trace_valid = 1'b0;
  logic trace_stall = 1'b0;

  always @(negedge core_clk) begin
    if (trace) begin
      if (ld_ready !== trace_ready || out_valid !== trace_valid || ctl_stall !== trace_stall)
        $display("trace %0d: ld_ready %b out_valid %b ctl_stall %b (beats loaded %0d, taken %0d)",
                 core_cycle, ld_ready, out_valid, ctl_stall, beats_loaded, beat_count);
      if (ctl_done === 1'b1) $display("trace %0d: ctl_done", core_cycle);
      if (ctl_start === 1'b1) $display("trace %0d: ctl_start", core_cycle);
    end
    trace_ready = ld_ready;
    trace_valid = out_valid;
    trace_stall = ctl_stall;
  end

  // ---------------------------------------------------------------------------
  // Load port driver
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]   tag;
    logic [127:0] data;
  } beat_t;

  beat_t  load_queue[$];
  bit     head_offered     = 1'b0;
  bit     offered_prev     = 1'b0;
  bit     injected_prev    = 1'b0;
  bit     ready_prev       = 1'b0;
  logic [2:0] tag_prev     = '0;
  int     gap_left         = 0;
  longint last_codes_cycle = -100;
  longint last_bias_cycle  = -100;
  bit     flush_request    = 1'b0;
  bit     inject_armed     = 1'b0;
  longint inject_cycle     = 0;
  beat_t  inject_beat;

  // Codes beats of the workload are spaced four cycles apart. With +q_paced, the Q of block m
  // waits until the last result of block m-2 has been taken: block m-1 has then started, so
  // the idle Q set is free whatever out_ready did. Without it, a stream that places a Q beat
  // before the start of the block ahead is proved loses that beat to ERRORS.Q under a long
  // out_ready hold.
  function automatic bit beat_allowed(input logic [2:0] tag);
    int block;
    if (codes_spaced && tag == TAG_CODES && core_cycle < last_codes_cycle + 4) return 1'b0;
    if (q_paced && tag == TAG_Q) begin
      block = q_beats_loaded / (2 * ROWS);
      if (block >= 2) begin
        if (beat_count < (block - 1) * BLOCK_BEATS) return 1'b0;
        if (beat_count == (block - 1) * BLOCK_BEATS && core_cycle < last_beat_cycle + 8) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A beat offered in a cycle is taken at the next rising edge when ld_ready is high in that
  // cycle. Outputs are registered, so ld_ready read at the falling edge is the one that counts.
  always @(negedge core_clk) begin
    if (offered_prev && ready_prev) begin
      if (injected_prev) begin
        inject_armed = 1'b0;
      end else begin
        void'(load_queue.pop_front());
        head_offered = 1'b0;
        beats_loaded++;
        if (tag_prev == TAG_CODES) last_codes_cycle = core_cycle - 1;
        if (tag_prev == TAG_Q)     q_beats_loaded++;
        if (tag_prev == TAG_BIAS)  last_bias_cycle  = core_cycle - 1;
      end
      progress();
    end

    if (flush_request) begin
      load_queue.delete();
      head_offered  = 1'b0;
      gap_left      = 0;
      flush_request = 1'b0;
    end

    injected_prev = 1'b0;
    if (inject_armed && core_cycle >= inject_cycle && !head_offered) begin
      if (ld_ready !== 1'b1) fail("ld_ready low in the cycle of an injected beat on an idle port");
      ld_valid      = 1'b1;
      ld_tag        = inject_beat.tag;
      ld_data       = inject_beat.data;
      injected_prev = 1'b1;
    end else if (load_queue.size() > 0 && !head_offered && gap_left == 0 &&
                 gap_permille > 0 && random_chance(gap_permille)) begin
      gap_left = random_range(1, gap_max);
    end

    if (!injected_prev) begin
      if (gap_left > 0) begin
        gap_left--;
        ld_valid = 1'b0;
      end else if (load_queue.size() > 0 && (head_offered || beat_allowed(load_queue[0].tag))) begin
        ld_valid     = 1'b1;
        ld_tag       = load_queue[0].tag;
        ld_data      = load_queue[0].data;
        head_offered = 1'b1;
      end else begin
        ld_valid = 1'b0;
      end
      if (!ld_valid) begin
        ld_tag  = 3'(random_word());
        ld_data = random_data();
      end
    end

    offered_prev = ld_valid;
    tag_prev     = ld_tag;
    ready_prev   = (ld_ready === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------

  bit     port_busy       = 1'b0;
  int     host_phase      = HOST_IDLE;
  int     host_phase_edge = HOST_IDLE;
  bit     host_read       = 1'b0;
  realtime host_end_time  = -1.0;

  task automatic port_acquire();
    while (port_busy) @(negedge cfg_clk);
    port_busy = 1'b1;
  endtask

  task automatic port_release();
    port_busy = 1'b0;
  endtask

  // Four-phase transfer on the pins; the caller holds the port. A transfer that follows
  // another starts in the same falling edge that saw reg_ack low (back to back).
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    longint start;
    if ($realtime != host_end_time) @(negedge cfg_clk);
    reg_write  = write;
    reg_addr   = address;
    reg_wdata  = wdata;
    reg_req    = 1'b1;
    host_read  = !write;
    host_phase = HOST_REQUEST;
    start      = cfg_cycle;

    do @(negedge cfg_clk);
    while (reg_ack !== 1'b1 && cfg_cycle - start < ACK_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d cfg cycles (%s of %02h)", ACK_LIMIT,
                     write ? "write" : "read", address));
    rdata      = reg_rdata;
    reg_req    = 1'b0;
    host_phase = HOST_RELEASE;
    start      = cfg_cycle;

    do @(negedge cfg_clk);
    while (reg_ack !== 1'b0 && cfg_cycle - start < ACK_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high %0d cfg cycles after reg_req fell", ACK_LIMIT));
    host_phase    = HOST_IDLE;
    reg_write     = random_word() % 2;
    reg_addr      = 8'(random_word());
    reg_wdata     = random_word();
    host_end_time = $realtime;
    if (trace)
      $display("trace %0d: register %s %02h %08h", core_cycle, write ? "write" : "read", address,
               write ? wdata : rdata);
    progress();
  endtask

  function automatic void track_write(input logic [7:0] address, input logic [31:0] data);
    if (address[7:2] == ADDR_NODES[7:2])  model_nodes  = {24'h0, data[7:0]};
    if (address[7:2] == ADDR_BLOCKS[7:2]) model_blocks = {16'h0, data[15:0]};
  endfunction

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    port_acquire();
    reg_transfer(1'b1, address, data, unused);
    track_write(address, data);
    port_release();
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    port_acquire();
    reg_transfer(1'b0, address, '0, data);
    port_release();
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h read %08h, expected %08h", what, address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Register port checks (cfg_clk)
  // ---------------------------------------------------------------------------

  logic        ack_prev     = 1'b0;
  bit          cfg_checking = 1'b0;

  always @(posedge cfg_clk) host_phase_edge <= host_phase;

  always @(negedge cfg_clk) begin
    if (cfg_cycle >= 3) begin
      if ($isunknown(reg_ack) && !cfg_disturbed(cfg_cycle))
        fail("reg_ack unknown");
      if (cfg_quiet(cfg_cycle) && reg_ack !== 1'b0)
        fail("reg_ack high while the cfg domain is in reset");
      // The cfg side runs on for two cycles after its reset pin falls, so an acknowledge may
      // still rise there; the quiet window above takes it away again.
      if (reg_ack === 1'b1 && ack_prev !== 1'b1) begin
        if (host_phase_edge != HOST_REQUEST && !cfg_disturbed(cfg_cycle))
          fail("reg_ack rose with no request pending");
      end
      if (reg_ack === 1'b0 && ack_prev === 1'b1 && host_phase_edge == HOST_REQUEST &&
          !cfg_disturbed(cfg_cycle))
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && host_read && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack is high for a read");
    end
    ack_prev     = reg_ack;
    cfg_checking = cfg_cycle >= 3 && !cfg_disturbed(cfg_cycle);
  end

  read_data_held: assert property (
    @(posedge cfg_clk) disable iff (!cfg_checking)
      reg_ack && host_read |=> !reg_ack || $stable(reg_rdata))
    else fail($sformatf("reg_rdata changed to %08h while reg_ack was high", reg_rdata));

  // ---------------------------------------------------------------------------
  // Output port and core control checks (core_clk)
  // ---------------------------------------------------------------------------

  int hold_left       = 0;
  int hold_block      = -1;
  bit core_checking   = 1'b0;
  int phase_permille  = 1000;

  function automatic logic [127:0] expected_beat(input int index);
    if (expect_from_list) return block_pattern[index / BLOCK_BEATS];
    return expect_mem[index];
  endfunction

  function automatic void report_mismatch(input int index, input logic [127:0] expected,
                                          input logic [127:0] seen);
    int    offset_in_block;
    string lanes;
    offset_in_block = index % BLOCK_BEATS;
    lanes  = "";
    for (int lane = 0; lane < 8; lane++)
      if (seen[16*lane +: 16] !== expected[16*lane +: 16])
        lanes = {lanes, $sformatf(" dim %0d %04h/%04h", 8 * (offset_in_block % 4) + lane,
                                  expected[16*lane +: 16], seen[16*lane +: 16])};
    fail($sformatf("output beat %0d (block %0d, row %0d) expected %032h seen %032h; expected/seen:%s",
                   index, index / BLOCK_BEATS, offset_in_block / 4, expected, seen, lanes));
  endfunction

  function automatic void block_complete(input int block);
    if (block < MAX_BLOCKS) begin
      completion_cycle[block] = core_cycle;
      completion_pause[block] = pause_seen;
      completion_stall[block] = stall_seen;
    end
    pause_seen = 1'b0;
    stall_seen = 1'b0;
    blocks_since_reset++;
    if (!out_sink) check_block_reads(block);
  endfunction

  function automatic void take_beat();
    logic [127:0] expected;
    if (!out_sink) begin
      if (beat_count >= blocks_accepted * BLOCK_BEATS)
        fail($sformatf("output beat %0d offered, but the accepted jobs hold only %0d beats",
                       beat_count, blocks_accepted * BLOCK_BEATS));
      expected = expected_beat(beat_count);
      if (out_data !== expected) report_mismatch(beat_count, expected, out_data);
    end
    beat_count++;
    last_beat_cycle = core_cycle;
    if (beat_count % BLOCK_BEATS == 0) block_complete(beat_count / BLOCK_BEATS - 1);
    progress();
  endfunction

  function automatic bit ready_policy();
    if (ready_phases && core_cycle % 64 == 0) begin
      case (random_word() % 4)
        0: phase_permille = 100;
        1: phase_permille = 500;
        2: phase_permille = 900;
        default: phase_permille = 1000;
      endcase
    end
    if (ready_phases) return random_chance(phase_permille);
    return random_chance(ready_permille);
  endfunction

  always @(negedge core_clk) begin
    bit disturbed;
    disturbed = core_disturbed(core_cycle);

    // outputs quiet in reset, known otherwise
    if (core_cycle >= 3) begin
      if (core_quiet(core_cycle) &&
          (ld_ready !== 1'b0 || out_valid !== 1'b0 || ctl_done !== 1'b0 || ctl_stall !== 1'b0))
        fail($sformatf("core in reset but ld_ready %b out_valid %b ctl_done %b ctl_stall %b",
                       ld_ready, out_valid, ctl_done, ctl_stall));
      if (!disturbed && $isunknown({ld_ready, out_valid, ctl_done, ctl_stall}))
        fail($sformatf("control output unknown: ld_ready %b out_valid %b ctl_done %b ctl_stall %b",
                       ld_ready, out_valid, ctl_done, ctl_stall));
    end

    // ctl_done: one pulse per job, one or two cycles after its last beat
    if (core_cycle >= 3 && !disturbed) begin
      if (ctl_done === 1'b1) begin
        if (!out_sink) begin
          if (done_count >= jobs_accepted)
            fail("ctl_done with no job outstanding");
          else if (beat_count != job_end_beat[done_count])
            fail($sformatf("ctl_done after beat %0d, but job %0d ends with beat %0d",
                           beat_count, done_count, job_end_beat[done_count]));
          else if (core_cycle - last_beat_cycle > 2)
            fail($sformatf("ctl_done %0d cycles after the last beat of job %0d",
                           core_cycle - last_beat_cycle, done_count));
        end
        done_count++;
        last_done_cycle = core_cycle;
        progress();
      end else if (!out_sink && done_count < jobs_accepted &&
                   beat_count == job_end_beat[done_count] && core_cycle - last_beat_cycle > 2) begin
        fail($sformatf("no ctl_done for job %0d after its last beat", done_count));
      end
    end

    // output port: hold, compare, stability
    if (hold_left > 0) begin
      out_ready = 1'b0;
      hold_left--;
    end else begin
      out_ready = ready_policy();
    end
    if (disturbed) out_ready = 1'b0;

    if (out_valid === 1'b1 && !disturbed) begin
      if (hold_every > 0 && beat_count % BLOCK_BEATS == 0 && hold_block != beat_count / BLOCK_BEATS) begin
        hold_block = beat_count / BLOCK_BEATS;
        if (hold_block % hold_every == 0) begin
          hold_left = random_range(hold_min, hold_max) - 1;
          out_ready = 1'b0;
        end
      end
      if (out_ready) take_beat();
    end

    // ctl_stall: low with no job and once the last block has started
    if (ctl_stall === 1'b1 && !disturbed && !out_sink && core_cycle > last_start_cycle + 3) begin
      if (jobs_accepted == done_count)
        fail("ctl_stall high with no job outstanding");
      else if (blocks_accepted > 0 && beat_count > (blocks_accepted - 1) * BLOCK_BEATS)
        fail("ctl_stall high after the last block of the queued jobs started");
    end
    if (ctl_stall === 1'b1) stall_seen = 1'b1;
    if (host_pause) pause_seen = 1'b1;

    // ld_ready: high whenever no job is outstanding. Bias and codes beats carry four words
    // each and are written one word a cycle, so the port may pause for a few cycles after a
    // bias beat and until the codes staging FIFO (32 words) has drained.
    if (!disturbed && !out_sink && core_cycle >= 3 && jobs_accepted == done_count &&
        core_cycle > last_bias_cycle + 12 && core_cycle > last_codes_cycle + 40 &&
        core_cycle > last_start_cycle + 3 && core_cycle > last_done_cycle + 3 && ld_ready !== 1'b1)
      fail("ld_ready low with no job outstanding");

    core_checking = core_cycle >= 3 && !core_disturbed(core_cycle);
  end

  beat_held: assert property (
    @(posedge core_clk) disable iff (!core_checking)
      out_valid && !out_ready |=> out_valid && $stable(out_data))
    else fail($sformatf("out_valid fell or out_data changed before beat %0d was taken", beat_count));

  done_pulse: assert property (
    @(posedge core_clk) disable iff (!core_checking)
      ctl_done |=> !ctl_done)
    else fail("ctl_done high for two cycles");

  // ---------------------------------------------------------------------------
  // Reset drivers
  // ---------------------------------------------------------------------------

  bit stim_abort = 1'b0;
  bit stim_done  = 1'b0;
  int stim_line  = 0;

  // Called at a falling core edge.
  task automatic core_reset_fall();
    core_rst_n      = 1'b0;
    core_fall_cycle = core_cycle;
    core_rise_cycle = -1;
    core_resets++;
    stim_abort      = 1'b1;
    flush_request   = 1'b1;
    clear_bookkeeping();
    blocks_since_reset = 0;
    jobs_numbered   = 0;
    blocks_numbered = 0;
    model_nodes     = NODES_RESET;
    model_blocks    = '0;
    progress();
  endtask

  task automatic core_reset_rise();
    core_rst_n      = 1'b1;
    core_rise_cycle = core_cycle;
    progress();
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_reset_fall();
    if (trace) $display("trace %0d: core reset", core_cycle);
    repeat (cycles) @(negedge core_clk);
    core_reset_rise();
  endtask

  task automatic cfg_reset_fall();
    cfg_rst_n      = 1'b0;
    cfg_fall_cycle = cfg_cycle;
    cfg_rise_cycle = -1;
    cfg_resets++;
  endtask

  task automatic cfg_reset_rise();
    cfg_rst_n      = 1'b1;
    cfg_rise_cycle = cfg_cycle;
  endtask

  task automatic wait_core_settled();
    while (core_rise_cycle < 0 || core_cycle <= core_rise_cycle + 3) @(negedge core_clk);
  endtask

  task automatic wait_cfg_settled();
    while (cfg_rise_cycle < 0 || cfg_cycle <= cfg_rise_cycle + 3) @(negedge cfg_clk);
  endtask

  // Both pins are low from time 0; each rises after its own count of cycles.
  task automatic power_on_reset(input int core_cycles, input int cfg_cycles);
    fork
      begin
        while (core_cycle < core_cycles) @(negedge core_clk);
        core_reset_rise();
      end
      begin
        while (cfg_cycle < cfg_cycles) @(negedge cfg_clk);
        cfg_reset_rise();
      end
    join
    wait_core_settled();
    wait_cfg_settled();
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic push_beat(input logic [2:0] tag, input logic [127:0] data);
    while (load_queue.size() >= QUEUE_LIMIT && !stim_abort) @(negedge core_clk);
    if (!stim_abort) load_queue.push_back('{tag: tag, data: data});
  endtask

  task automatic drain_load();
    while (load_queue.size() > 0 && !stim_abort) @(negedge core_clk);
  endtask

  task automatic issue_start();
    port_acquire();
    @(negedge core_clk);
    if (!stim_abort) begin
      ctl_start        = 1'b1;
      last_start_cycle = core_cycle;
      if (jobs_accepted - done_count >= 2) begin
        jobs_ignored++;
      end else if (jobs_accepted < MAX_JOBS) begin
        job_first_block[jobs_accepted] = blocks_accepted;
        for (int block = blocks_accepted; block < blocks_accepted + model_blocks[15:0] + 1; block++) begin
          if (block < MAX_BLOCKS) block_job[block] = jobs_accepted;
          expect_block_reads(block, model_nodes[7:0] + 1);
        end
        jobs_numbered++;
        blocks_accepted += model_blocks[15:0] + 1;
        job_end_beat[jobs_accepted] = blocks_accepted * BLOCK_BEATS;
        jobs_accepted++;
      end
      @(negedge core_clk);
      ctl_start = 1'b0;
    end
    port_release();
  endtask

  task automatic wait_jobs(input int count);
    while (done_count < count && !stim_abort) @(negedge core_clk);
  endtask

  task automatic exec_stimulus();
    logic [143:0] command;
    logic [31:0]  data;
    stim_done = 1'b0;
    for (int line = 0; line < stim_lines && !stim_abort; line++) begin
      stim_line = line;
      command = stim_mem[line];
      case (command[143:136])
        8'h01: push_beat(command[130:128], command[127:0]);
        8'h02: begin
          drain_load();
          host_pause = 1'b1;
          if (!stim_abort) reg_write_word(command[39:32], command[31:0]);
          host_pause = 1'b0;
        end
        8'h03: begin
          drain_load();
          issue_start();
        end
        8'h04: begin
          drain_load();
          wait_jobs(command[31:0]);
        end
        8'h05: begin
          drain_load();
          host_pause = 1'b1;
          if (!stim_abort) begin
            reg_read_word(command[39:32], data);
            if (!stim_abort && data !== command[31:0])
              fail($sformatf("stim.hex line %0d: register %02h read %08h, expected %08h",
                             line + 1, command[39:32], data, command[31:0]));
          end
          host_pause = 1'b0;
        end
        default: fail($sformatf("stim.hex line %0d: unknown command", line + 1));
      endcase
    end
    drain_load();
    stim_done = 1'b1;
  endtask

  // Starts a play of the loaded case: bench counts restart, the load queue is emptied.
  task automatic begin_play();
    flush_request    = 1'b1;
    while (flush_request) @(negedge core_clk);
    stim_abort       = 1'b0;
    out_sink         = 1'b0;
    expect_from_list = 1'b0;
    hold_block       = -1;
    clear_bookkeeping();
    mark_reads_base();
  endtask

  task automatic finish_play(input string what);
    logic [31:0] status;
    while (beat_count < expect_beats || done_count < jobs_accepted) @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    if (jobs_accepted != expect_jobs)
      fail($sformatf("%s: %0d jobs accepted (%0d starts ignored), meta.hex expects %0d",
                     what, jobs_accepted, jobs_ignored, expect_jobs));
    if (beat_count != expect_beats)
      fail($sformatf("%s: %0d beats taken, %0d expected", what, beat_count, expect_beats));
    check_play_reads({what, ": SRAM reads at the end"});
    reg_expect(ADDR_ERRORS, expect_errors, {what, ": ERRORS at the end"});
    reg_expect(ADDR_DONE, blocks_since_reset, {what, ": BLOCKS_DONE at the end"});
    reg_read_word(ADDR_STATUS, status);
    if ((status & ~(ST_BANK_A | ST_BANK_B)) !== '0)
      fail($sformatf("%s: STATUS %08h at the end, only bank bits may be set", what, status));
    $display("%s: %0d beats compared, %0d jobs, %0d starts ignored, ERRORS %02h",
             what, beat_count, jobs_accepted, jobs_ignored, expect_errors);
  endtask

  task automatic play_case(input string what);
    begin_play();
    exec_stimulus();
    finish_play(what);
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (core_cycle - last_progress > PROGRESS_LIMIT)
      fail({$sformatf("watchdog: nothing moved for %0d core cycles", PROGRESS_LIMIT),
            $sformatf(" (stim line %0d, %0d beats loaded, %0d results taken, %0d of %0d jobs done)",
                      stim_line + 1, beats_loaded, beat_count, done_count, jobs_accepted)});
    if (core_cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run longer than %0d core cycles", CYCLE_LIMIT));
  end

  // ---------------------------------------------------------------------------
  // Throughput figure
  // ---------------------------------------------------------------------------

  // A completion counts when its block is the third or later of its job and neither gap next
  // to it saw the stimulus pause for a register transfer. A gap is measured between two
  // counted completions of the same job. ctl_stall must stay low inside every counted gap.
  function automatic bit completion_counts(input int block);
    int job;
    job = block_job[block];
    if (block - job_first_block[job] < 2) return 1'b0;
    if (completion_pause[block]) return 1'b0;
    if (block + 1 < blocks_accepted && completion_pause[block + 1]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_block_cycles();
    longint largest;
    longint gap;
    int     counted;
    largest = 0;
    counted = 0;
    for (int block = 1; block < blocks_accepted && block < MAX_BLOCKS; block++) begin
      if (block_job[block] != block_job[block - 1]) continue;
      if (!completion_counts(block) || !completion_counts(block - 1)) continue;
      gap = completion_cycle[block] - completion_cycle[block - 1];
      $display("block %0d of job %0d completed %0d cycles after the one before",
               block - job_first_block[block_job[block]], block_job[block], gap);
      if (completion_stall[block]) fail($sformatf("ctl_stall high in steady state before block %0d", block));
      if (gap > largest) largest = gap;
      counted++;
    end
    if (counted == 0) fail("no steady-state block completions to measure");
    $display("FIGURE block_cycles %0d", largest);
    if (largest > BLOCK_CYCLES)
      fail($sformatf("block_cycles %0d exceeds %0d", largest, BLOCK_CYCLES));
  endtask

  // ---------------------------------------------------------------------------
  // Register checks without traffic
  // ---------------------------------------------------------------------------

  task automatic expect_reset_values(input string what);
    reg_expect(ADDR_ID,     ID_VALUE,    what);
    reg_expect(ADDR_NODES,  NODES_RESET, what);
    reg_expect(ADDR_BLOCKS, '0,          what);
    reg_expect(ADDR_STATUS, '0,          what);
    reg_expect(ADDR_ERRORS, '0,          what);
    reg_expect(ADDR_DONE,   '0,          what);
  endtask

  task automatic register_access_checks();
    expect_reset_values("reset values");

    // byte address bits 1:0 are ignored
    reg_expect(8'h01, ID_VALUE,    "address bits 1:0");
    reg_expect(8'h02, ID_VALUE,    "address bits 1:0");
    reg_expect(8'h07, NODES_RESET, "address bits 1:0");

    // reserved addresses read 0
    for (int address = 8'h18; address < 256; address += 4)
      reg_expect(8'(address), '0, "reserved address");

    // read-write fields and their widths
    reg_write_word(ADDR_NODES, 32'hFFFF_FF5A);
    reg_expect(ADDR_NODES, 32'h0000_005A, "NODES width");
    reg_write_word(8'h06, 32'h0000_003C);
    reg_expect(ADDR_NODES, 32'h0000_003C, "NODES through address 06");
    reg_write_word(ADDR_BLOCKS, 32'hABCD_1234);
    reg_expect(ADDR_BLOCKS, 32'h0000_1234, "BLOCKS width");
    reg_write_word(ADDR_BLOCKS, 32'h0000_EDCB);
    reg_expect(ADDR_BLOCKS, 32'h0000_EDCB, "BLOCKS width");

    // read-only registers ignore writes
    reg_write_word(ADDR_ID,     32'hFFFF_FFFF);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_DONE,   32'hFFFF_FFFF);
    reg_write_word(ADDR_ERRORS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID,     ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, '0,       "STATUS after a write");
    reg_expect(ADDR_DONE,   '0,       "BLOCKS_DONE after a write");
    reg_expect(ADDR_ERRORS, '0,       "ERRORS after a write of ones");

    // reserved addresses ignore writes
    for (int address = 8'h18; address < 256; address += 4)
      reg_write_word(8'(address), 32'hFFFF_FFFF);
    for (int address = 8'h18; address < 256; address += 4)
      reg_expect(8'(address), '0, "reserved address after a write");
    reg_expect(ADDR_NODES,  32'h0000_003C, "NODES after reserved writes");
    reg_expect(ADDR_BLOCKS, 32'h0000_EDCB, "BLOCKS after reserved writes");
    reg_expect(ADDR_ERRORS, '0,            "ERRORS after reserved writes");
  endtask

  // ---------------------------------------------------------------------------
  // Crafted job sequence for STATUS, ERRORS and ctl_stall
  // ---------------------------------------------------------------------------

  // Bank A carries V = 0 and bank B V = 1.0 (E4M3 38) with K = 0 and a zero bias table, so
  // every result of a block on bank A is +0 and every one on bank B is exactly 1.0 (3F80).
  localparam logic [127:0] ZERO_BEAT = '0;
  localparam logic [127:0] ONE_V     = {16{8'h38}};
  localparam logic [127:0] NAN_Q     = {{15{8'h00}}, 8'h7F};
  localparam logic [127:0] ZERO_OUT  = '0;
  localparam logic [127:0] ONE_OUT   = {8{16'h3F80}};

  task automatic load_bank(input logic [127:0] value);
    for (int beat = 0; beat < 512; beat++) begin
      push_beat(TAG_K, ZERO_BEAT);
      push_beat(TAG_V, value);
    end
    drain_load();
  endtask

  task automatic expect_errors_now(input logic [31:0] value, input string what);
    repeat (8) @(negedge core_clk);
    reg_expect(ADDR_ERRORS, value, what);
  endtask

  task automatic expect_stall(input logic value, input string what);
    repeat (4) @(negedge core_clk);
    if (ctl_stall !== value) fail($sformatf("%s: ctl_stall %b, expected %b", what, ctl_stall, value));
  endtask

  task automatic wait_beats(input int count);
    while (beat_count < count) @(negedge core_clk);
  endtask

  task automatic reads_during_job(input int until_beats);
    while (beat_count < until_beats) begin
      reg_expect(ADDR_ID,     ID_VALUE,     "ID during a job");
      reg_expect(ADDR_NODES,  model_nodes,  "NODES during a job");
      reg_expect(ADDR_BLOCKS, model_blocks, "BLOCKS during a job");
    end
  endtask

  task automatic crafted_jobs();
    logic [31:0] errors;
    begin_play();
    expect_from_list = 1'b1;
    block_pattern[0] = ZERO_OUT;
    block_pattern[1] = ZERO_OUT;
    block_pattern[2] = ONE_OUT;
    block_pattern[3] = ONE_OUT;

    // banks and bias table
    for (int beat = 0; beat < 64; beat++) push_beat(TAG_BIAS, ZERO_BEAT);
    load_bank(ZERO_BEAT);
    reg_expect(ADDR_STATUS, ST_BANK_A, "STATUS with bank A loaded");
    load_bank(ONE_V);
    reg_expect(ADDR_STATUS, ST_BANK_A | ST_BANK_B, "STATUS with both banks loaded");

    // each protocol error sets its own bit
    errors = '0;
    push_beat(TAG_K, ZERO_BEAT);
    drain_load();
    errors |= ERR_KV;
    expect_errors_now(errors, "K beat with both banks full");
    push_beat(3'd5, random_data());
    push_beat(3'd6, random_data());
    push_beat(3'd7, random_data());
    drain_load();
    errors |= ERR_TAG;
    expect_errors_now(errors, "reserved tags");
    for (int beat = 0; beat < 2 * ROWS + 1; beat++) push_beat(TAG_Q, ZERO_BEAT);
    drain_load();
    errors |= ERR_Q;
    expect_errors_now(errors, "Q beat for a block two ahead");
    for (int beat = 0; beat < 129; beat++) push_beat(TAG_CODES, ZERO_BEAT);
    drain_load();
    errors |= ERR_CODES;
    expect_errors_now(errors, "codes beat for a third block");
    reg_expect(ADDR_STATUS, ST_BANK_A | ST_BANK_B, "STATUS after dropped beats");

    // job 0: two blocks on bank A, Q of block 1 held back
    reg_write_word(ADDR_NODES, 32'h3);
    reg_write_word(ADDR_BLOCKS, 32'h1);
    expect_stall(1'b0, "before the first start");
    issue_start();
    wait_beats(BLOCK_BEATS);
    repeat (300) @(negedge core_clk);
    expect_stall(1'b1, "job 0 waiting for the Q of block 1");
    reg_expect(ADDR_STATUS, ST_RUNNING | ST_BANK_A | ST_BANK_B | ST_STALL, "STATUS of a stalled job");
    reg_expect(ADDR_DONE, 32'd1, "BLOCKS_DONE after one block");

    push_beat(TAG_BIAS, ZERO_BEAT);
    drain_load();
    errors |= ERR_BIAS;
    expect_errors_now(errors, "bias beat during a job");

    // job 1 queued behind it, a third start refused
    issue_start();
    reg_expect(ADDR_STATUS, ST_RUNNING | ST_QUEUED | ST_BANK_A | ST_BANK_B | ST_STALL,
               "STATUS with a second job queued");
    issue_start();
    errors |= ERR_START;
    expect_errors_now(errors, "start with two jobs queued");
    if (jobs_ignored != 1) fail("bench expected the third start to be ignored");

    // block 1 with a NaN in its Q finishes job 0
    for (int beat = 0; beat < 2 * ROWS; beat++) push_beat(TAG_Q, beat == 3 ? NAN_Q : ZERO_BEAT);
    drain_load();
    wait_jobs(1);
    errors |= ERR_NAN;
    expect_errors_now(errors, "NaN in Q");
    repeat (50) @(negedge core_clk);
    expect_stall(1'b1, "job 1 waiting for its Q and codes");
    reg_expect(ADDR_STATUS, ST_RUNNING | ST_BANK_B | ST_STALL, "STATUS with job 1 at the head");
    reg_expect(ADDR_DONE, 32'd2, "BLOCKS_DONE after job 0");

    // job 1 runs both blocks on bank B while the register port reads
    fork
      begin
        // The Q of block 3 follows the codes of block 2 at once, so it waits at the port
        // until block 2 has started and its Q switch has reached the tiles.
        for (int beat = 0; beat < 2 * ROWS; beat++) push_beat(TAG_Q, ZERO_BEAT);
        for (int beat = 0; beat < 64; beat++) push_beat(TAG_CODES, ZERO_BEAT);
        for (int beat = 0; beat < 2 * ROWS; beat++) push_beat(TAG_Q, ZERO_BEAT);
        drain_load();
        wait_beats(2 * BLOCK_BEATS + 1);
        for (int beat = 0; beat < 64; beat++) push_beat(TAG_CODES, ZERO_BEAT);
        drain_load();
      end
      reads_during_job(3 * BLOCK_BEATS);
    join
    wait_jobs(2);
    repeat (50) @(negedge core_clk);
    expect_stall(1'b0, "after both jobs");
    reg_expect(ADDR_STATUS, '0,    "STATUS after both jobs");
    reg_expect(ADDR_DONE,   32'd4, "BLOCKS_DONE after both jobs");
    reg_expect(ADDR_ERRORS, errors, "ERRORS after both jobs");
    if (beat_count != 4 * BLOCK_BEATS) fail("crafted jobs: wrong number of beats");
    check_play_reads("crafted jobs: SRAM reads");

    // write-one-to-clear, bit by bit
    reg_write_word(ADDR_ERRORS, '0);
    reg_expect(ADDR_ERRORS, errors, "ERRORS after writing 0");
    reg_write_word(ADDR_ERRORS, ~ERR_ALL);
    reg_expect(ADDR_ERRORS, errors, "ERRORS after writing reserved bits");
    for (int position = 0; position < 7; position++) begin
      reg_write_word(ADDR_ERRORS, 32'h1 << position);
      errors &= ~(32'h1 << position);
      reg_expect(ADDR_ERRORS, errors, $sformatf("ERRORS after clearing bit %0d", position));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Error set in the cycle of its clear
  // ---------------------------------------------------------------------------

  // Trials start at the same phase of both clocks (every lcm of the periods), so the core
  // performs the access in the same cycle each time. A reserved-tag beat is injected k cycles
  // after reg_req rises. A read of ERRORS shows 1 exactly when the error was set before the
  // access; a clear must then lose against an error set in the access cycle itself.
  int trial_period = 1;

  function automatic int greatest_divisor(input int first, input int second);
    while (second != 0) begin
      int rest;
      rest   = first % second;
      first  = second;
      second = rest;
    end
    return first;
  endfunction

  task automatic phase_trial(input bit clear, input int offset, output bit error_bit);
    logic [31:0] data;
    port_acquire();
    reg_transfer(1'b1, ADDR_ERRORS, ERR_ALL, data);
    reg_transfer(1'b0, ADDR_ERRORS, '0, data);
    if (data !== '0) fail($sformatf("ERRORS %08h after clearing all bits", data));
    do @(negedge cfg_clk);
    while (cfg_cycle % trial_period != 0);
    inject_beat  = '{tag: 3'd7, data: random_data()};
    inject_cycle = core_cycle + offset;
    inject_armed = 1'b1;
    host_end_time = $realtime;
    if (clear) reg_transfer(1'b1, ADDR_ERRORS, ERR_TAG, data);
    else       reg_transfer(1'b0, ADDR_ERRORS, '0, data);
    while (inject_armed) @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    if (clear) reg_transfer(1'b0, ADDR_ERRORS, '0, data);
    port_release();
    if ($isunknown(data[0])) fail("ERRORS.TAG unknown");
    error_bit = data[0];
  endtask

  task automatic same_cycle_set_and_clear();
    int low;
    int high;
    int middle;
    bit seen;
    bit cleared_early;
    bit kept_same;
    bit kept_late;
    trial_period = core_period_ps / greatest_divisor(CFG_PERIOD_PS, core_period_ps);
    if (trial_period > 400)
      fail($sformatf("clock periods repeat only every %0d cfg cycles", trial_period));

    low  = 0;
    high = 96;
    phase_trial(1'b0, low, seen);
    if (!seen) fail("an error set as reg_req rose was not seen by the read");
    phase_trial(1'b0, high, seen);
    if (seen) fail($sformatf("read performed more than %0d core cycles after reg_req", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      phase_trial(1'b0, middle, seen);
      if (seen) low = middle;
      else      high = middle;
    end

    phase_trial(1'b1, low, cleared_early);
    phase_trial(1'b1, low + 1, kept_same);
    phase_trial(1'b1, low + 2, kept_late);
    $display("error injected at +%0d is the last one a read sees; after a clear: %b %b %b",
             low, cleared_early, kept_same, kept_late);
    if (cleared_early) fail("W1C did not clear an error set one cycle before the access");
    if (!kept_same)  fail("error set in the cycle of its W1C was lost");
    if (!kept_late) fail("error set one cycle after its W1C was lost");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset during register transfers
  // ---------------------------------------------------------------------------

  int transfer_core_cycles = 0;

  task automatic measure_transfer();
    logic [31:0] data;
    longint      start;
    port_acquire();
    @(negedge cfg_clk);
    host_end_time = $realtime;
    start = core_cycle;
    reg_transfer(1'b0, ADDR_ID, '0, data);
    transfer_core_cycles = int'(core_cycle - start);
    port_release();
    if (data !== ID_VALUE) fail($sformatf("ID read %08h", data));
    $display("a register transfer takes %0d core cycles", transfer_core_cycles);
  endtask

  task automatic core_reset_in_transfer(input bit write, input int offset);
    logic [31:0] data;
    logic [31:0] result;
    longint      start;
    reg_write_word(ADDR_NODES, 32'h5A);
    port_acquire();
    repeat (1 + offset % 3) @(negedge cfg_clk);
    host_end_time = $realtime;
    start = core_cycle;
    fork
      reg_transfer(write, ADDR_NODES, 32'hC3, data);
      begin
        while (core_cycle < start + offset) @(negedge core_clk);
        core_reset_pulse(CORE_RESET_MIN);
      end
    join
    wait_core_settled();
    reg_transfer(1'b0, ADDR_NODES, '0, result);
    port_release();
    if (write) begin
      if (result !== 32'hC3 && result !== NODES_RESET)
        fail($sformatf("write caught by a core reset at +%0d left NODES %08h", offset, result));
    end else begin
      if (data !== 32'h5A && data !== NODES_RESET)
        fail($sformatf("read caught by a core reset at +%0d returned %08h", offset, data));
      if (result !== NODES_RESET)
        fail($sformatf("NODES %08h after a core reset at +%0d", result, offset));
    end
    model_nodes = result;
  endtask

  // Access in the first cycle after the pin rises: held until the core leaves reset.
  task automatic access_after_core_reset();
    logic [31:0] data;
    reg_write_word(ADDR_NODES, 32'h11);
    port_acquire();
    core_reset_pulse(CORE_RESET_MIN);
    reg_transfer(1'b0, ADDR_NODES, '0, data);
    if (data !== NODES_RESET) fail($sformatf("read right after a core reset returned %08h", data));
    core_reset_pulse(CORE_RESET_MIN);
    reg_transfer(1'b1, ADDR_NODES, 32'h3C, data);
    reg_transfer(1'b0, ADDR_NODES, '0, data);
    if (data !== 32'h3C) fail($sformatf("write right after a core reset read back %08h", data));
    model_nodes = 32'h3C;
    port_release();
  endtask

  // ---------------------------------------------------------------------------
  // cfg reset during register transfers
  // ---------------------------------------------------------------------------

  int transfer_cfg_cycles = 0;

  // Variant 0 drops reg_req with the reset, variant 1 keeps it high (a new request after the
  // reset), variant 2 raises a fresh read in the first cycle after the reset.
  task automatic cfg_reset_in_transfer(input int variant, input int offset);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    bit          acked;
    bit          held;
    longint      start;

    port_acquire();
    previous = model_nodes;
    written  = previous ^ 32'h0000_00A5;
    repeat (1 + (offset + variant) % 4) @(negedge cfg_clk);

    // transfer under way when the reset falls
    reg_write  = 1'b1;
    reg_addr   = ADDR_NODES;
    reg_wdata  = written;
    reg_req    = 1'b1;
    host_read  = 1'b0;
    host_phase = HOST_REQUEST;
    acked      = 1'b0;
    for (int cycle = 1; cycle <= offset; cycle++) begin
      @(negedge cfg_clk);
      if (host_phase == HOST_REQUEST && reg_ack === 1'b1) begin
        reg_req    = 1'b0;
        host_phase = HOST_RELEASE;
        acked      = 1'b1;
      end else if (host_phase == HOST_RELEASE && reg_ack === 1'b0) begin
        host_phase = HOST_IDLE;
      end
    end
    cfg_reset_fall();
    held = (variant == 1 && host_phase == HOST_REQUEST);
    if (trace)
      $display("trace %0d: cfg reset %0d cfg cycles into a write of NODES, variant %0d, host phase %0d",
               core_cycle, offset, variant, host_phase);
    if (!held) begin
      reg_req    = 1'b0;
      host_phase = HOST_IDLE;
    end
    repeat (CFG_RESET_MIN) @(negedge cfg_clk);
    cfg_reset_rise();

    if (held) begin
      // request still high: a new transfer, answered once
      start = cfg_cycle;
      while (reg_ack !== 1'b1 && cfg_cycle - start < ACK_LIMIT) @(negedge cfg_clk);
      if (reg_ack !== 1'b1) fail("request held through a cfg reset got no reg_ack");
      reg_req    = 1'b0;
      host_phase = HOST_RELEASE;
      while (reg_ack !== 1'b0 && cfg_cycle - start < 2 * ACK_LIMIT) @(negedge cfg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack stuck high after a cfg reset");
      host_phase    = HOST_IDLE;
      host_end_time = $realtime;
    end else if (variant == 2) begin
      host_end_time = $realtime;
      reg_transfer(1'b0, ADDR_ID, '0, data);
      if (data !== ID_VALUE) fail($sformatf("read right after a cfg reset returned %08h", data));
    end else begin
      // abandoned transfer: no acknowledge may follow
      repeat (3 * transfer_cfg_cycles + 4) @(negedge cfg_clk);
    end

    // performed at most once, and never after a later write
    reg_transfer(1'b0, ADDR_NODES, '0, data);
    if (held && data !== written)
      fail($sformatf("write held through a cfg reset at +%0d left NODES %08h", offset, data));
    if (data !== previous && data !== written)
      fail($sformatf("write caught by a cfg reset at +%0d left NODES %08h", offset, data));
    reg_transfer(1'b1, ADDR_NODES, previous, data);
    reg_transfer(1'b0, ADDR_NODES, '0, data);
    if (data !== previous)
      fail($sformatf("NODES %08h after restoring %08h (cfg reset at +%0d)", data, previous, offset));
    port_release();
  endtask

  task automatic cfg_reset_sweep();
    logic [31:0] data;
    longint      start;
    port_acquire();
    @(negedge cfg_clk);
    host_end_time = $realtime;
    start = cfg_cycle;
    reg_transfer(1'b0, ADDR_ID, '0, data);
    transfer_cfg_cycles = int'(cfg_cycle - start);
    port_release();
    $display("a register transfer takes %0d cfg cycles", transfer_cfg_cycles);
    for (int offset = 0; offset <= transfer_cfg_cycles + 1; offset++)
      for (int variant = 0; variant < 3; variant++)
        cfg_reset_in_transfer(variant, offset);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic before a reset
  // ---------------------------------------------------------------------------

  task automatic scramble(input int cycles);
    longint stop;
    bit     paced;
    out_sink = 1'b1;
    paced    = q_paced;
    q_paced  = 1'b0;
    stop     = core_cycle + cycles;
    fork
      while (core_cycle < stop) begin
        if (load_queue.size() < QUEUE_LIMIT) push_beat(3'(random_word()), random_data());
        else @(negedge core_clk);
        if (random_chance(20)) begin
          @(negedge core_clk);
          ctl_start = 1'b1;
          @(negedge core_clk);
          ctl_start = 1'b0;
        end
      end
      while (core_cycle < stop - 100) begin
        reg_write_word(8'(random_range(0, 7) * 4), random_word());
      end
    join
    q_paced = paced;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic configure_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (random_state == 0) random_state = 32'h1;
    case (test_name)
      "workload": begin
        case_name    = "workload";
        codes_spaced = 1'b1;
      end
      "backpressure": begin
        case_name      = "backpressure";
        ready_permille = 500;
        hold_every     = 2;
        hold_min       = 300;
        hold_max       = 600;
      end
      "short_blocks": begin
        case_name      = "short_blocks";
        ready_permille = 700;
        hold_every     = 1;
        hold_min       = 150;
        hold_max       = 300;
      end
      "nodes":      begin case_name = "nodes";    ready_permille = 800; end
      "extremes":   begin case_name = "extremes"; ready_permille = 800; end
      "protocol":   case_name = "protocol";
      "random": begin
        case_name    = "random";
        gap_permille = 300;
        gap_max      = 12;
        ready_phases = 1'b1;
      end
      "registers":   case_name = "regs";
      "core_reset":  begin case_name = "short_blocks"; ready_permille = 700; end
      "cfg_reset":   begin case_name = "nodes";        ready_permille = 700; end
      "both_resets": begin case_name = "random";       ready_permille = 700; end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    if ($test$plusargs("q_paced")) q_paced = 1'b1;
    $display("test %s, case %s, seed %0d, core period %0d ps", test_name, case_name, seed,
             core_period_ps);
  endtask

  task automatic run_case_test();
    load_case(case_name);
    power_on_reset(12, 6);
    play_case(test_name);
    if (test_name == "workload") report_block_cycles();
  endtask

  task automatic run_registers();
    power_on_reset(12, 6);
    register_access_checks();
    crafted_jobs();
    same_cycle_set_and_clear();
    @(negedge core_clk);
    core_reset_pulse(CORE_RESET_MIN);
    wait_core_settled();
    expect_reset_values("after a core reset");
    if (case_name != "") begin
      load_case(case_name);
      play_case(case_name);
    end
  endtask

  task automatic run_core_reset();
    int trigger;
    load_case(case_name);
    power_on_reset(12, 6);

    // in the middle of the load stream
    begin_play();
    trigger = stim_lines / 3;
    fork
      exec_stimulus();
      begin
        while (beats_loaded < trigger && !stim_done) @(negedge core_clk);
        core_reset_pulse(CORE_RESET_MIN);
      end
    join

    // in the middle of the output stream, replayed from the first cycle after the reset
    begin_play();
    trigger = expect_beats / 3 + 1;
    fork
      exec_stimulus();
      begin
        while (beat_count < trigger) @(negedge core_clk);
        core_reset_pulse(CORE_RESET_MIN);
      end
    join
    wait_core_settled();
    expect_reset_values("after a core reset in traffic");

    // in every cycle of a register transfer
    access_after_core_reset();
    measure_transfer();
    for (int offset = 0; offset <= transfer_core_cycles + 4; offset++) begin
      core_reset_in_transfer(1'b1, offset);
      core_reset_in_transfer(1'b0, offset);
    end

    // full replay from the first cycle after a reset
    core_reset_pulse(CORE_RESET_MIN);
    play_case("replay after core reset");
  endtask

  task automatic run_cfg_reset();
    load_case(case_name);
    power_on_reset(12, 6);
    begin_play();
    fork
      exec_stimulus();
      cfg_reset_sweep();
    join
    finish_play("case under cfg resets");
  endtask

  task automatic run_both_resets();
    load_case(case_name);

    // together, from the power-up state
    power_on_reset(CORE_RESET_MIN, CFG_RESET_MIN);
    expect_reset_values("after both resets together");
    play_case("after both resets together");

    // cfg first, core inside it
    scramble(1500);
    @(negedge cfg_clk);
    cfg_reset_fall();
    @(negedge cfg_clk);
    core_reset_pulse(CORE_RESET_MIN);
    while (cfg_cycle < cfg_fall_cycle + CFG_RESET_MIN) @(negedge cfg_clk);
    cfg_reset_rise();
    wait_core_settled();
    wait_cfg_settled();
    expect_reset_values("after overlapping resets, cfg first");
    play_case("after overlapping resets, cfg first");

    // core first, cfg falling while it is low: the core pin falls about 3 ns before a cfg
    // falling edge, so that edge lands inside the 4.7 ns core reset
    scramble(1500);
    @(negedge cfg_clk);
    #(real'(CFG_PERIOD_PS - 3000) / 1000.0);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        @(negedge cfg_clk);
        if (core_rst_n !== 1'b0) fail("bench: cfg reset missed the core reset");
        cfg_reset_fall();
        repeat (CFG_RESET_MIN) @(negedge cfg_clk);
        cfg_reset_rise();
      end
    join
    wait_core_settled();
    wait_cfg_settled();
    expect_reset_values("after overlapping resets, core first");
    play_case("after overlapping resets, core first");
  endtask

  initial begin : main
    configure_run();

    // the models enroll at time 0
    #0.1;
    find_slots();
    case (test_name)
      "registers":   run_registers();
      "core_reset":  run_core_reset();
      "cfg_reset":   run_cfg_reset();
      "both_resets": run_both_resets();
      default:       run_case_test();
    endcase
    repeat (20) @(negedge core_clk);
    $display("%0d core cycles, %0d core resets, %0d cfg resets", core_cycle, core_resets, cfg_resets);
    $display("BENCH PASS");
    $finish;
  end

endmodule
