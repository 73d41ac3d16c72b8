// -----------------------------------------------------------------------------
// reset_errors_tb.sv : core reset clears ERRORS after each protocol error
// -----------------------------------------------------------------------------

module reset_errors_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          CFG_PERIOD_PS  = 10000;
  localparam int          CFG_OFFSET_PS  = 3217;
  localparam int          POWER_CYCLES   = 8;
  localparam int          CLEAN_CYCLES   = 6;
  localparam int          RESET_CYCLES   = 4;
  localparam int          LEAD_CYCLES    = 8;
  localparam int          SETTLE_CYCLES  = 24;
  localparam int          GAP_CYCLES     = 8;
  localparam int          DRAIN_CYCLES   = 80;
  localparam int          START_GAP      = 16;
  localparam int          CODES_AHEAD    = 16;
  localparam int          FIRST_DELAY    = -2;
  localparam int          VARIANTS       = 6;
  localparam int          ACK_LIMIT      = 100;
  localparam int          DONE_LIMIT     = 4000;
  localparam longint      PROGRESS_LIMIT = 5000;
  localparam longint      CYCLE_LIMIT    = 1000000;

  localparam int          KV_BEATS       = 512;
  localparam int          Q_BEATS        = 8;
  localparam int          CODES_BEATS    = 64;
  localparam int          BIAS_BEATS     = 64;

  localparam logic [7:0]  ADDR_ERRORS    = 8'h10;

  localparam logic [2:0]  TAG_K          = 3'd0;
  localparam logic [2:0]  TAG_V          = 3'd1;
  localparam logic [2:0]  TAG_Q          = 3'd2;
  localparam logic [2:0]  TAG_CODES      = 3'd3;
  localparam logic [2:0]  TAG_BIAS       = 3'd4;

  localparam logic [7:0]  NAN_POS        = 8'h7F;
  localparam logic [7:0]  NAN_NEG        = 8'hFF;

  // cases, in the order of the ERRORS bits
  localparam int CASE_TAG   = 0;
  localparam int CASE_KV    = 1;
  localparam int CASE_Q     = 2;
  localparam int CASE_CODES = 3;
  localparam int CASE_BIAS  = 4;
  localparam int CASE_START = 5;
  localparam int CASE_NAN   = 6;
  localparam int CASES      = 7;

  string       case_key        [CASES] = '{"tag", "kv", "q", "codes", "bias", "start", "nan"};
  logic [31:0] case_bit        [CASES] = '{32'h01, 32'h02, 32'h04, 32'h08, 32'h10, 32'h20, 32'h40};
  int          case_variants   [CASES] = '{4, 6, 2, 2, 3, 1, 1};
  int          case_last_delay [CASES] = '{21, 21, 29, 29, 29, 18, 33};

  string variant_text [CASES][VARIANTS] = '{
    '{"tag 5", "tag 6", "tag 7", "tag 7 behind a bias beat", "", ""},
    '{"513th K beat", "513th V beat", "K beat, both banks full", "V beat, both banks full",
      "513th K beat behind a bias beat", "V beat, both banks full, behind a bias beat"},
    '{"9th Q beat", "9th Q beat behind a bias beat", "", "", "", ""},
    '{"129th codes beat", "129th codes beat behind a bias beat", "", "", "", ""},
    '{"bias beat, job queued", "bias beat with the ctl_start", "bias beat behind waiting codes beats", "", "", ""},
    '{"third ctl_start", "", "", "", "", ""},
    '{"NaN in K and V of key 0", "", "", "", "", ""}
  };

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
  logic         out_ready  = 1'b1;
  logic         ctl_start  = 1'b0;
  wire          ctl_done;
  wire          ctl_stall;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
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
    .scan_en    (1'b0),
    .scan_in    (37'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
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

  // The cfg clock starts at an odd offset, away from the core edges.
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
  // Verdict and watchdog
  // ---------------------------------------------------------------------------

  longint last_progress = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $display("  (core cycle %0d, cfg cycle %0d, %0.3f ns)", core_cycle, cfg_cycle, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  always @(negedge core_clk) begin
    if (core_cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: nothing moved for %0d core cycles", PROGRESS_LIMIT));
    if (core_cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run longer than %0d core cycles", CYCLE_LIMIT));
  end

  // ---------------------------------------------------------------------------
  // Payloads
  // ---------------------------------------------------------------------------

  // Own generator, so that no simulator seed moves the data.
  int unsigned random_state = 32'h6C07_8965;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ---------------------------------------------------------------------------
  // Load port and control
  // ---------------------------------------------------------------------------

  // Called at a falling core edge. ld_ready is a flop output, so its value
  // here decides the next rising edge. The task returns at the falling edge
  // after the rising edge that takes the beat. with_start raises ctl_start
  // for that edge, and with_pin pulls the reset pin down half a cycle ahead.
  task automatic offer(input logic [2:0] tag, input logic [127:0] data, input bit with_start = 1'b0,
                       input bit with_pin = 1'b0);
    int waited;
    ld_valid = 1'b1;
    ld_tag   = tag;
    ld_data  = data;
    waited   = 0;
    while (ld_ready !== 1'b1) begin
      if (core_rst_n !== 1'b1) fail($sformatf("beat with tag %0d not taken ahead of the core reset", tag));
      @(negedge core_clk);
      waited++;
      if (waited > int'(PROGRESS_LIMIT))
        fail($sformatf("ld_ready low for %0d cycles with tag %0d offered", waited, tag));
    end
    ctl_start = with_start;
    if (with_pin) core_rst_n = 1'b0;
    @(negedge core_clk);
    ctl_start = 1'b0;
    progress();
  endtask

  task automatic idle(input int cycles);
    ld_valid  = 1'b0;
    ctl_start = 1'b0;
    repeat (cycles) @(negedge core_clk);
  endtask

  // ctl_start is sampled at the rising edge inside the pulse.
  task automatic pulse_start(input bit with_pin = 1'b0);
    ctl_start = 1'b1;
    if (with_pin) core_rst_n = 1'b0;
    @(negedge core_clk);
    ctl_start = 1'b0;
    progress();
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic read_errors(output logic [31:0] value);
    int waited;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr  = ADDR_ERRORS;
    reg_wdata = '0;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack within %0d cfg cycles for a read of ERRORS", ACK_LIMIT));
    value   = reg_rdata;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack still high %0d cfg cycles after reg_req fell", ACK_LIMIT));
    progress();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // both resets asserted from time zero
  task automatic power_up();
    repeat (POWER_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (LEAD_CYCLES) @(negedge core_clk);
    progress();
  endtask

  task automatic clean_reset();
    @(negedge core_clk);
    ld_valid   = 1'b0;
    ctl_start  = 1'b0;
    core_rst_n = 1'b0;
    repeat (CLEAN_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (LEAD_CYCLES) @(negedge core_clk);
    progress();
  endtask

  // Called at the falling edge after the error. For a negative delay the
  // pin is already low.
  task automatic reset_after(input int delay);
    ld_valid  = 1'b0;
    ctl_start = 1'b0;
    if (delay >= 0) begin
      repeat (delay) @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge core_clk);
    end else begin
      if (core_rst_n !== 1'b0) fail($sformatf("core reset pin not low at d=%0d", delay));
      repeat (RESET_CYCLES + delay) @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    progress();
  endtask

  // ---------------------------------------------------------------------------
  // Stimuli
  // ---------------------------------------------------------------------------

  // Each raise task ends at the falling edge after the rising edge that
  // takes the error beat or samples the error's ctl_start. With a lead of 1
  // or 2 the reset pin falls that many cycles before that edge. The error is
  // still taken, because the reset acts two to three cycles after the pin.
  int lead = 0;

  // A bias beat just ahead holds the head for four cycles, which delays the
  // drop of the error beat by as much.
  task automatic trigger_beat(input logic [2:0] tag, input bit behind_bias, input bit with_start = 1'b0);
    if (lead == 2 && !behind_bias) begin
      core_rst_n = 1'b0;
      @(negedge core_clk);
    end
    if (behind_bias) offer(TAG_BIAS, '0, 1'b0, lead == 2);
    offer(tag, random_data(), with_start, lead == 1);
  endtask

  task automatic trigger_start();
    if (lead == 2) begin
      core_rst_n = 1'b0;
      @(negedge core_clk);
    end
    pulse_start(lead == 1);
  endtask

  // tags 5, 6 and 7, then 7 behind a bias beat
  task automatic raise_tag(input int variant);
    trigger_beat(3'(5 + ((variant < 3) ? variant : 2)), variant == 3);
  endtask

  // 513th K or V beat, or both banks full
  task automatic raise_kv(input int variant);
    logic [2:0] tag;
    tag = (variant inside {0, 2, 4}) ? TAG_K : TAG_V;
    if (variant inside {0, 1, 4}) begin
      for (int beat = 0; beat < KV_BEATS; beat++) offer(tag, random_data());
    end else begin
      for (int beat = 0; beat < 4 * KV_BEATS; beat++) offer((beat % 2 == 0) ? TAG_K : TAG_V, random_data());
    end
    idle(GAP_CYCLES);
    trigger_beat(tag, variant >= 4);
  endtask

  // Q of block 0 complete, no job
  task automatic raise_q(input int variant);
    for (int beat = 0; beat < Q_BEATS; beat++) offer(TAG_Q, random_data());
    idle(GAP_CYCLES);
    trigger_beat(TAG_Q, variant == 1);
  endtask

  // Codes of blocks 0 and 1 taken, no job. The staging FIFO drains first,
  // so that the error beat waits only for the next block.
  task automatic raise_codes(input int variant);
    for (int beat = 0; beat < 2 * CODES_BEATS; beat++) offer(TAG_CODES, random_data());
    idle(DRAIN_CYCLES);
    trigger_beat(TAG_CODES, variant == 1);
  endtask

  // One job queued. The bias beat comes on an idle port, with the
  // ctl_start, or behind codes beats that wait for room in the staging FIFO.
  task automatic raise_bias(input int variant);
    case (variant)
      0: begin
        pulse_start();
        idle(GAP_CYCLES);
        trigger_beat(TAG_BIAS, 1'b0);
      end
      1: begin
        trigger_beat(TAG_BIAS, 1'b0, 1'b1);
      end
      default: begin
        pulse_start();
        idle(GAP_CYCLES);
        for (int beat = 0; beat < CODES_AHEAD; beat++) offer(TAG_CODES, random_data());
        offer(TAG_BIAS, random_data());
      end
    endcase
  endtask

  task automatic raise_start();
    pulse_start();
    idle(GAP_CYCLES);
    pulse_start();
    idle(GAP_CYCLES);
    trigger_start();
  endtask

  // zero bias table, kept through core resets
  task automatic load_bias();
    for (int beat = 0; beat < BIAS_BEATS; beat++) offer(TAG_BIAS, '0);
    idle(GAP_CYCLES);
  endtask

  // Block 0 of 256 keys, all data zero but a NaN in K and in V of key 0.
  // The ctl_start comes last, so the block starts two cycles after it.
  task automatic raise_nan();
    int codes;
    for (int beat = 0; beat < Q_BEATS; beat++) offer(TAG_Q, '0);
    codes = 0;
    for (int beat = 0; beat < KV_BEATS; beat++) begin
      if (beat % 3 == 0 && codes < CODES_BEATS) begin
        offer(TAG_CODES, '0);
        codes++;
      end
      offer(TAG_K, (beat == 0) ? 128'(NAN_POS) : '0);
      offer(TAG_V, (beat == 0) ? 128'(NAN_NEG) << 8 : '0);
    end
    while (codes < CODES_BEATS) begin
      offer(TAG_CODES, '0);
      codes++;
    end
    idle(START_GAP);
    trigger_start();
  endtask

  task automatic raise(input int kind, input int variant);
    case (kind)
      CASE_TAG:   raise_tag(variant);
      CASE_KV:    raise_kv(variant);
      CASE_Q:     raise_q(variant);
      CASE_CODES: raise_codes(variant);
      CASE_BIAS:  raise_bias(variant);
      CASE_START: raise_start();
      default:    raise_nan();
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // One case
  // ---------------------------------------------------------------------------

  int sweep_first = FIRST_DELAY;
  int sweep_last  = -1;
  int resets_done = 0;

  function automatic string case_text(input int kind, input int variant);
    return {case_key[kind], " (", variant_text[kind][variant], ")"};
  endfunction

  // The bias beat behind waiting codes beats is taken at an edge that the
  // testbench learns only from ld_ready, so the pin cannot fall ahead of it.
  function automatic bit lead_allowed(input int kind, input int variant);
    return !(kind == CASE_BIAS && variant == 2);
  endfunction

  task automatic wait_done(input string name);
    int waited;
    waited = 0;
    while (ctl_done !== 1'b1 && waited < DONE_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (ctl_done !== 1'b1) fail($sformatf("%s control: no ctl_done within %0d cycles", name, DONE_LIMIT));
    progress();
  endtask

  task automatic run_case(input int kind);
    logic [31:0] value;
    int          last;
    int          runs;
    string       name;
    string       noun;

    if (kind == CASE_NAN) begin
      clean_reset();
      load_bias();
    end

    // Control without reset
    lead = 0;
    for (int variant = 0; variant < case_variants[kind]; variant++) begin
      name = case_text(kind, variant);
      clean_reset();
      raise(kind, variant);
      idle(SETTLE_CYCLES);
      if (kind == CASE_NAN) wait_done(name);
      read_errors(value);
      if (value !== case_bit[kind])
        fail($sformatf("%s control: ERRORS read %08h without a reset, expected %08h", name, value, case_bit[kind]));
    end

    // Sweep: minimum-length core reset at d
    last = (sweep_last >= 0 && sweep_last < case_last_delay[kind]) ? sweep_last : case_last_delay[kind];
    runs = 0;
    for (int delay = sweep_first; delay <= last; delay++)
      for (int variant = 0; variant < case_variants[kind]; variant++) begin
        if (delay < 0 && !lead_allowed(kind, variant)) continue;
        name = case_text(kind, variant);
        lead = (delay < 0) ? -delay : 0;
        clean_reset();
        raise(kind, variant);
        reset_after(delay);
        lead = 0;
        runs++;
        read_errors(value);
        if (value !== '0)
          fail($sformatf("%s d=%0d: ERRORS read %08h after the core reset, expected 00000000", name, delay, value));
      end
    resets_done += runs;
    noun = (case_variants[kind] == 1) ? "stimulus" : "stimuli";
    $display("reset_errors_tb: case %s, %0d %s, control ERRORS %02h, %0d resets at d = %0d to %0d, ERRORS 0",
             case_key[kind], case_variants[kind], noun, case_bit[kind], runs, sweep_first, last);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // True when name is an item of a comma-separated list
  function automatic bit listed(input string list, input string name);
    int start;
    start = 0;
    for (int at = 0; at <= list.len(); at++)
      if (at == list.len() || list[at] == ",") begin
        if (at > start && list.substr(start, at - 1) == name) return 1'b1;
        start = at + 1;
      end
    return 1'b0;
  endfunction

  initial begin
    string cases;
    int    count;

    cases = "tag,kv,q,codes,bias,start,nan";
    void'($value$plusargs("case=%s", cases));
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
    if (sweep_first < FIRST_DELAY) fail($sformatf("sweep_first %0d is below %0d", sweep_first, FIRST_DELAY));

    power_up();
    count = 0;
    for (int kind = 0; kind < CASES; kind++)
      if (listed(cases, case_key[kind])) begin
        run_case(kind);
        count++;
      end
    if (count == 0) fail($sformatf("no case in '%s'", cases));
    $display("reset_errors_tb: %0d cases, %0d resets after an error, core_clk %0d ps", count, resets_done,
             core_period_ps);
    $display("BENCH PASS");
    $finish;
  end

endmodule
