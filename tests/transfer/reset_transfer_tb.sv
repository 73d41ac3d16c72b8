// -----------------------------------------------------------------------------
// reset_transfer_tb.sv : register transfers caught by minimum-length resets
// -----------------------------------------------------------------------------

module reset_transfer_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          CFG_PERIOD    = 10000;
  localparam int          RESET_CYCLES  = 4;
  localparam int          CLEAR_CYCLES  = 6;
  localparam int          LEAD_CYCLES   = 6;
  localparam int          ACK_LIMIT     = 100;
  localparam int          EDGE_GUARD    = 20;
  localparam int          REL_SLOTS     = 1024;
  localparam int          PHASE_FIRST   = -2;
  localparam int          PHASE_LAST    = 36;

  localparam logic [7:0]  ADDR_NODES    = 8'h04;
  localparam logic [31:0] NODES_RESET   = 32'h0000_00FF;
  localparam logic [31:0] NODES_PRESET  = 32'h0000_005A;
  localparam logic [31:0] NODES_WRITTEN = 32'h0000_00C3;

  // reset cases
  localparam int CASE_CORE = 0;
  localparam int CASE_CFG  = 1;
  localparam int CASE_BOTH = 2;

  // outcomes
  localparam int AFTER    = 0;
  localparam int FIRST    = 1;
  localparam int KEPT     = 2;
  localparam int ENDED    = 3;
  localparam int LOST     = 4;
  localparam int UNACKED  = 5;
  localparam int ACKED    = 6;
  localparam int OUTCOMES = 7;

  localparam int HOST_REQUEST = 0;
  localparam int HOST_RELEASE = 1;
  localparam int HOST_DONE    = 2;
  localparam int HOST_DROPPED = 3;

  string case_name [3] = '{"core_rst_n alone", "cfg_rst_n alone", "Both, at minimum length"};
  string case_key  [3] = '{"core", "cfg", "both"};
  string op_name   [2] = '{"write", "read"};

  string outcome_key  [OUTCOMES] = '{"after", "first", "kept", "ended", "lost", "unacked", "acked"};
  string outcome_text [OUTCOMES] = '{
    "Performed once after the reset, acknowledged",
    "Performed once in the first core cycle after the reset, acknowledged",
    "Performed once before the reset, acknowledged after the reset began",
    "Performed once before the reset, acknowledged before it",
    "Not performed, no acknowledge",
    "Performed once, no acknowledge",
    "Performed once, acknowledged"
  };

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          ld_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          ctl_done;
  wire          ctl_stall;
  wire  [36:0]  scan_out;

  mushroom_attn dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .ld_valid   (1'b0),
    .ld_tag     (3'd0),
    .ld_data    (128'd0),
    .ld_ready   (ld_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b1),
    .ctl_start  (1'b0),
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
  // Settings
  // ---------------------------------------------------------------------------

  int    core_period  = 1176;
  int    phase_count  = 0;
  int    steps [3]    = '{2, 4, 16};
  int    min_runs     = 8;
  int    rel_limit    = -1;
  bit    trace        = 1'b0;
  bit    host_rise    = 1'b1;
  bit    drop_at_fall = 1'b0;
  string cases        = "core,cfg,both";
  string expect_text  = "";
  string report_path  = "reset_transfer.rpt";
  string host_text    = "rise";
  string drop_text    = "rise";
  int    report       = 0;
  int    failures     = 0;
  bit    clocks_on    = 1'b0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Simulation time as a signed count of ps
  function automatic longint now();
    return longint'($time);
  endfunction

  // core_align moves the next rising core edge to a given time by stretching
  // one low phase, so that each run starts at a chosen phase against cfg_clk.
  longint core_align = -1;

  initial begin
    wait (clocks_on);
    forever begin
      if (core_align > now()) #(core_align - now());
      core_align = -1;
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(CFG_PERIOD / 2) cfg_clk = 1'b1;
      #(CFG_PERIOD / 2) cfg_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Each monitor records the start time of the cycle that a sampling edge
  // ends, and the run turns times into cycle numbers afterwards. The host
  // acts at the same edges, so nothing is counted there.
  longint core_edge = 0;
  longint cfg_edge  = 0;
  bit     watching  = 1'b0;
  string  watch_fault;

  longint access_starts     [$];
  longint core_reset_starts [$];
  longint cfg_reset_starts  [$];
  longint request_start;
  longint seen_start;
  longint cfg_sync_start;

  always @(posedge core_clk) begin
    if (watching) begin
      if ($isunknown(dut.u_regs.access) || $isunknown(dut.u_reset.core_rst))
        watch_fault = "unknown access or core reset";
      if (dut.u_regs.access === 1'b1) access_starts.push_back(core_edge);
      if (dut.u_reset.core_rst === 1'b1) core_reset_starts.push_back(core_edge);
      if (dut.u_reg_cfg.cfg_req === 1'b1 && request_start < 0) request_start = core_edge;
      if (dut.u_regs.request_seen === 1'b1 && seen_start < 0) seen_start = core_edge;
    end
    core_edge = now();
  end

  always @(posedge cfg_clk) begin
    if (watching) begin
      if ($isunknown(dut.u_reset.cfg_rst) || $isunknown(reg_ack))
        watch_fault = "unknown cfg reset or reg_ack";
      if (dut.u_reset.cfg_rst === 1'b1) cfg_reset_starts.push_back(cfg_edge);
      if (dut.u_reset.cfg_rst_sync === 1'b1 && cfg_sync_start < 0) cfg_sync_start = cfg_edge;
    end
    cfg_edge = now();
  end

  function automatic void watch_start();
    access_starts.delete();
    core_reset_starts.delete();
    cfg_reset_starts.delete();
    request_start  = -1;
    seen_start     = -1;
    cfg_sync_start = -1;
    watch_fault    = "";
    watching       = 1'b1;
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  // Cycle of a recorded start time against the cycle of t0, "-" if none
  function automatic string cycle_text(input longint start, input longint origin, input longint period,
                                       input longint base);
    return (start < 0) ? "-" : $sformatf("%0d", floor_div(start - origin, period) - base);
  endfunction

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  // A run that stops making progress, with or without a clock, ends the
  // simulation.
  longint progress_time = 0;
  longint stall_limit   = longint'(20 * ACK_LIMIT) * CFG_PERIOD;

  initial begin
    wait (clocks_on);
    forever begin
      #(stall_limit);
      if (now() - progress_time > stall_limit) hang("no progress");
    end
  end

  // Only the first failures are printed, because a fault in the design can
  // fail every run of a sweep.
  localparam int PRINTED_FAILURES = 40;

  function automatic void fail(input string message);
    failures++;
    if (failures > PRINTED_FAILURES) return;
    $display("reset_transfer_tb: FAIL %s", message);
    if (report != 0) $fdisplay(report, "FAIL %s", message);
  endfunction

  task automatic hang(input string message);
    fail($sformatf("hang: %s at %0d ps", message, now()));
    finish_report();
  endtask

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------

  // The host is synchronous to cfg_clk. It drives the pins with nonblocking
  // assignments and samples reg_ack at its edge, the rising one unless
  // +host_edge=fall is given.
  task automatic host_edge();
    if (host_rise) @(posedge cfg_clk);
    else           @(negedge cfg_clk);
  endtask

  // Four-phase transfer outside a reset
  task automatic plain_transfer(input bit write, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    host_edge();
    reg_write <= write;
    reg_addr  <= ADDR_NODES;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    cycles = 0;
    do begin
      host_edge();
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b1) hang("no reg_ack for a transfer outside a reset");
    rdata = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      host_edge();
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b0) hang("reg_ack stuck high after a transfer outside a reset");
  endtask

  // Both resets held longer than the minimum, so that every run starts alike
  task automatic clear_port();
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CLEAR_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        reg_req  <= 1'b0;
        repeat (CLEAR_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge cfg_clk);
    if (dut.u_reset.core_rst !== 1'b0 || dut.u_reset.cfg_rst !== 1'b0 || reg_ack !== 1'b0)
      hang("port not idle after a long reset");
  endtask

  // ---------------------------------------------------------------------------
  // One run
  // ---------------------------------------------------------------------------

  // Distance of a time from the nearest edge of a clock
  function automatic longint edge_distance(input longint at, input longint origin, input longint spacing);
    longint phase;
    phase = (at - origin) % spacing;
    if (phase < 0) phase += spacing;
    return (phase < spacing - phase) ? phase : spacing - phase;
  endfunction

  int    run_rel;
  int    run_outcome;
  string run_fault;
  int    transfer_cfg;
  int    transfer_core;

  // A transfer raised at the host edge t0, with the reset pins of the case
  // falling at t0 + offset. Without a case (-1) it runs with no reset and
  // measures the length of a transfer.
  task automatic run_one(input int kind, input bit write, input int phase, input longint offset);
    longint      t0;
    longint      core_origin;
    longint      fall;
    longint      core_rise;
    longint      cfg_rise;
    longint      ack_time;
    longint      quiet_until;
    longint      t0_core;
    longint      t0_cfg;
    longint      access;
    longint      core_first;
    longint      core_last;
    longint      cfg_first;
    longint      cfg_last;
    logic [31:0] preset;
    logic [31:0] rdata;
    logic [31:0] final_value;
    logic [31:0] expected;
    int          state;
    int          cycles;
    bit          acked;
    bit          stray;
    bit          core_reset;
    bit          cfg_reset;
    bit          after_core_reset;

    progress_time = now();
    core_reset  = (kind == CASE_CORE || kind == CASE_BOTH);
    cfg_reset   = (kind == CASE_CFG  || kind == CASE_BOTH);
    run_fault   = "";
    run_outcome = -1;
    run_rel     = 0;

    clear_port();
    plain_transfer(1'b1, NODES_PRESET, preset);

    // Phase and pin times
    host_edge();
    t0 = now() + LEAD_CYCLES * CFG_PERIOD;
    core_origin = t0 + phase;
    core_origin -= ((core_origin - (now() + core_period)) / core_period) * core_period;
    core_align = core_origin;
    @(posedge core_clk);
    if (now() != core_origin) hang("core_clk did not take its phase");

    // A pin edge is kept clear of its clock's edges, where its sampling
    // would depend on the order of events in one time step.
    fall = t0 + offset;
    for (int nudge = 0; nudge < 8; nudge++) begin
      if ((!core_reset || edge_distance(fall, core_origin, core_period) >= EDGE_GUARD) &&
          (!cfg_reset  || edge_distance(fall, 0, CFG_PERIOD / 2) >= EDGE_GUARD)) break;
      fall += 2 * EDGE_GUARD + 1;
    end
    core_rise = fall + RESET_CYCLES * core_period;
    cfg_rise  = fall + RESET_CYCLES * CFG_PERIOD;

    watch_start();
    acked       = 1'b0;
    stray       = 1'b0;
    ack_time    = -1;
    rdata       = 'x;
    state       = HOST_REQUEST;
    quiet_until = -1;

    fork
      if (kind >= 0 && core_reset) begin
        #(fall - now()) core_rst_n = 1'b0;
        #(core_rise - now()) core_rst_n = 1'b1;
      end
      if (kind >= 0 && cfg_reset) begin
        #(fall - now()) cfg_rst_n = 1'b0;
        #(cfg_rise - now()) cfg_rst_n = 1'b1;
      end
      begin
        while (now() < t0) host_edge();
        reg_write <= write;
        reg_addr  <= ADDR_NODES;
        reg_wdata <= write ? NODES_WRITTEN : 32'h0;
        reg_req   <= 1'b1;
        cycles = 0;

        // The host drops reg_req during a cfg reset, at its last edge before
        // the pin rises (with +drop=fall at its first edge after the pin
        // falls), and never at the edge that raised it. The drop may then
        // come after the pin rises, but still inside the internal reset, so
        // a request is never held through the reset.
        while (quiet_until < 0 || now() < quiet_until) begin
          host_edge();
          cycles++;
          if (cycles > 4 * ACK_LIMIT) begin
            hang("run does not settle");
            break;
          end
          case (state)
            HOST_REQUEST: begin
              if (reg_ack === 1'b1) begin
                acked    = 1'b1;
                ack_time = now();
                rdata    = reg_rdata;
                reg_req <= 1'b0;
                state    = HOST_RELEASE;
              end else if (kind >= 0 && cfg_reset && cfg_rise > t0 &&
                           (drop_at_fall ? now() >= fall : now() + CFG_PERIOD >= cfg_rise)) begin
                reg_req <= 1'b0;
                state    = HOST_DROPPED;
              end else if (cycles >= ACK_LIMIT) begin
                reg_req <= 1'b0;
                state    = HOST_DROPPED;
              end
            end
            HOST_RELEASE: begin
              if (reg_ack === 1'b0) begin
                state = HOST_DONE;
              end else if (cycles >= 2 * ACK_LIMIT) begin
                hang("reg_ack does not fall after reg_req fell");
                break;
              end
            end
            default: begin
              if (reg_ack !== 1'b0) stray = 1'b1;
            end
          endcase
          if (kind < 0 && state == HOST_DONE && quiet_until < 0) begin
            transfer_cfg  = int'((now() - t0) / CFG_PERIOD);
            transfer_core = int'(floor_div(now() - core_origin, core_period) -
                                 floor_div(t0 - core_origin, core_period));
            quiet_until   = now();
          end
          if (kind >= 0 && quiet_until < 0 && (state == HOST_DONE || state == HOST_DROPPED) &&
              now() > cfg_rise && now() > core_rise)
            quiet_until = now() + (transfer_cfg + 4) * CFG_PERIOD;
        end
      end
    join
    watching = 1'b0;

    plain_transfer(1'b0, 32'h0, final_value);

    // Cycle numbers: core cycles count from the core edge at core_origin,
    // cfg cycles from the first rising cfg_clk edge.
    t0_core    = floor_div(t0 - core_origin, core_period);
    t0_cfg     = floor_div(t0 - CFG_PERIOD / 2, CFG_PERIOD);
    access     = (access_starts.size() > 0) ? floor_div(access_starts[0] - core_origin, core_period) : -1;
    core_first = (core_reset_starts.size() > 0) ? floor_div(core_reset_starts[0] - core_origin, core_period) : -1;
    core_last  = (core_reset_starts.size() > 0) ? floor_div(core_reset_starts[$] - core_origin, core_period) : -1;
    cfg_first  = (cfg_reset_starts.size() > 0) ? floor_div(cfg_reset_starts[0] - CFG_PERIOD / 2, CFG_PERIOD) : -1;
    cfg_last   = (cfg_reset_starts.size() > 0) ? floor_div(cfg_reset_starts[$] - CFG_PERIOD / 2, CFG_PERIOD) : -1;

    if (kind < 0) begin
      if (access_starts.size() != 1 || !acked || stray || rdata !== NODES_PRESET || final_value !== NODES_PRESET)
        fail($sformatf("transfer without reset at phase %0d ps: %0d accesses, ack %0b, read %08h",
                       phase, access_starts.size(), acked, rdata));
      return;
    end

    // Reset seen and its length
    if (watch_fault != "") run_fault = watch_fault;
    if (core_reset && (core_reset_starts.size() != RESET_CYCLES || core_last - core_first + 1 != RESET_CYCLES))
      run_fault = $sformatf("core reset of %0d cycles", core_reset_starts.size());
    if (cfg_reset && (cfg_reset_starts.size() != RESET_CYCLES || cfg_last - cfg_first + 1 != RESET_CYCLES))
      run_fault = $sformatf("cfg reset of %0d cycles", cfg_reset_starts.size());
    if (!cfg_reset && cfg_reset_starts.size() != 0) run_fault = "cfg reset in a core case";
    if (!core_reset && core_reset_starts.size() != 0) run_fault = "core reset in a cfg case";
    run_rel = (kind == CASE_CORE) ? int'(core_first - t0_core) : int'(cfg_first - t0_cfg);

    // Outcome
    after_core_reset = core_reset && access_starts.size() > 0 && access > core_last;
    if (stray) begin
      run_outcome = -1;
    end else if (kind == CASE_CORE) begin
      if (access_starts.size() == 1 && acked) begin
        if (access < core_first)
          run_outcome = (ack_time < core_reset_starts[0]) ? ENDED : KEPT;
        else if (access == core_last + 1)
          run_outcome = FIRST;
        else if (access > core_last + 1)
          run_outcome = AFTER;
      end
    end else begin
      if (access_starts.size() == 0 && !acked)      run_outcome = LOST;
      else if (access_starts.size() == 1 && !acked) run_outcome = UNACKED;
      else if (access_starts.size() == 1 && acked)  run_outcome = ACKED;
    end

    // Data against the cycle of the access
    if (acked && !write && access_starts.size() == 1) begin
      expected = after_core_reset ? NODES_RESET : NODES_PRESET;
      if (rdata !== expected)
        run_fault = $sformatf("read returned %08h, expected %08h", rdata, expected);
    end
    if (write && access_starts.size() == 1)
      expected = (core_reset && !after_core_reset) ? NODES_RESET : NODES_WRITTEN;
    else
      expected = core_reset ? NODES_RESET : NODES_PRESET;
    if (final_value !== expected)
      run_fault = $sformatf("NODES read back %08h, expected %08h", final_value, expected);

    if (trace || run_outcome < 0 || run_fault != "") begin
      $write("reset_transfer_tb: run %s %s, phase %0d ps, pins at %0d ps: rel %0d; core cycles: ",
             case_key[kind], op_name[write ? 0 : 1], phase, fall - t0, run_rel);
      $write("cfg_req %s, request_seen %s, access %s (%0d in all), core_rst %s to %s; ",
             cycle_text(request_start, core_origin, core_period, t0_core),
             cycle_text(seen_start, core_origin, core_period, t0_core),
             cycle_text((access_starts.size() > 0) ? access_starts[0] : -1, core_origin, core_period, t0_core),
             access_starts.size(),
             cycle_text((core_reset_starts.size() > 0) ? core_reset_starts[0] : -1, core_origin, core_period, t0_core),
             cycle_text((core_reset_starts.size() > 0) ? core_reset_starts[$] : -1, core_origin, core_period, t0_core));
      $display("cfg cycles: cfg_rst_sync %s; ack %s, stray %0b; %s %s",
               cycle_text(cfg_sync_start, CFG_PERIOD / 2, CFG_PERIOD, t0_cfg),
               acked ? $sformatf("at %0d ps", ack_time - t0) : "none", stray,
               run_outcome < 0 ? "unclassified" : outcome_key[run_outcome], run_fault);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tally and ranges
  // ---------------------------------------------------------------------------

  int tally   [3][2][REL_SLOTS][OUTCOMES];
  int runs    [3][2][REL_SLOTS];
  int outside [3];
  int rel_end [3];
  bit ran     [3];

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic bit case_has(input int kind, input int outcome);
    return (kind == CASE_CORE) ? (outcome <= ENDED) : (outcome >= LOST);
  endfunction

  function automatic void record(input int kind, input int op);
    if (run_fault != "" || run_outcome < 0) begin
      fail($sformatf("%s, %s at rel %0d not classified: %s", case_name[kind], op_name[op], run_rel,
                     run_fault != "" ? run_fault : "no outcome of the table fits"));
      return;
    end
    if (run_rel < 0 || run_rel > rel_end[kind]) begin
      outside[kind]++;
      return;
    end
    tally[kind][op][run_rel][run_outcome]++;
    runs[kind][op][run_rel]++;
  endfunction

  // Contiguous stretches of the rels at which an outcome was seen, for one
  // operation or (op -1) for both: "a to b", or "a and later" where it
  // holds to the end of the sweep
  function automatic string ranges(input int kind, input int op, input int outcome);
    string text;
    int    first;
    bit    seen;
    text  = "";
    first = -1;
    for (int rel = 0; rel <= rel_end[kind] + 1; rel++) begin
      seen = 1'b0;
      if (rel <= rel_end[kind])
        for (int which = 0; which < 2; which++)
          if ((op < 0 || op == which) && tally[kind][which][rel][outcome] > 0) seen = 1'b1;
      if (seen && first < 0) first = rel;
      if (!seen && first >= 0) begin
        if (text != "") text = {text, ", "};
        if (rel - 1 == rel_end[kind]) text = {text, $sformatf("%0d and later", first)};
        else if (rel - 1 == first)    text = {text, $sformatf("%0d", first)};
        else                          text = {text, $sformatf("%0d to %0d", first, rel - 1)};
        first = -1;
      end
    end
    return (text == "") ? "never" : text;
  endfunction

  // Expected stretch of an outcome from +expect: a comma-separated list of
  // "case.outcome:a-b", or "case.outcome:a-" for "a and later". A bound at
  // or past the end of the sweep also reads as "and later".
  function automatic string expected_range(input int kind, input int outcome, output bit found);
    string item;
    string key;
    string bounds;
    int    start;
    int    dash;
    int    low;
    int    high;
    found = 1'b0;
    key   = {case_key[kind], ".", outcome_key[outcome], ":"};
    start = 0;
    for (int at = 0; at <= expect_text.len(); at++) begin
      if (at == expect_text.len() || expect_text[at] == ",") begin
        item  = expect_text.substr(start, at - 1);
        start = at + 1;
        if (item.len() > key.len() && item.substr(0, key.len() - 1) == key) begin
          bounds = item.substr(key.len(), item.len() - 1);
          dash   = -1;
          for (int position = 0; position < bounds.len(); position++)
            if (bounds[position] == "-") dash = position;
          found = 1'b1;
          if (dash <= 0) return {"unreadable ", bounds};
          low = bounds.substr(0, dash - 1).atoi();
          if (dash == bounds.len() - 1) return $sformatf("%0d and later", low);
          high = bounds.substr(dash + 1, bounds.len() - 1).atoi();
          if (high >= rel_end[kind]) return $sformatf("%0d and later", low);
          return (high == low) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
        end
      end
    end
    return "";
  endfunction

  // Every item of +expect must name an outcome of a reset case.
  function automatic void unknown_expectations();
    string item;
    string key;
    int    start;
    bit    known;
    start = 0;
    for (int at = 0; at <= expect_text.len(); at++) begin
      if (at == expect_text.len() || expect_text[at] == ",") begin
        item  = expect_text.substr(start, at - 1);
        start = at + 1;
        known = 1'b0;
        for (int kind = 0; kind < 3; kind++)
          for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
            key = {case_key[kind], ".", outcome_key[outcome], ":"};
            if (case_has(kind, outcome) && item.len() > key.len() && item.substr(0, key.len() - 1) == key)
              known = 1'b1;
          end
        if (!known) fail($sformatf("+expect item '%s' names no outcome", item));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  // A run can only change where a rising core edge meets an edge that the
  // cfg side or the host acts on, from two cfg cycles before t0 to well past
  // the end of the slowest run. These points cut the core period into
  // classes, and one phase in the middle of each class stands for the whole
  // class. +phases=N takes N even phases instead.
  int phase_list [$];

  function automatic void make_phases();
    longint spacing;
    longint points [$];
    longint unique_points [$];
    spacing = host_rise ? CFG_PERIOD : CFG_PERIOD / 2;
    phase_list.delete();
    if (phase_count > 0) begin
      for (int index = 0; index < phase_count; index++)
        phase_list.push_back(((2 * index + 1) * core_period) / (2 * phase_count));
      return;
    end
    for (int mark = PHASE_FIRST * CFG_PERIOD / spacing; mark <= PHASE_LAST * CFG_PERIOD / spacing; mark++) begin
      longint point;
      point = (mark * spacing) % core_period;
      if (point < 0) point += core_period;
      points.push_back(point);
    end
    points.sort();
    foreach (points[index])
      if (index == 0 || points[index] != points[index - 1]) unique_points.push_back(points[index]);
    foreach (unique_points[index]) begin
      longint next;
      next = (index + 1 < unique_points.size()) ? unique_points[index + 1] : unique_points[0] + core_period;
      if (next - unique_points[index] >= 2) phase_list.push_back(int'((unique_points[index] + next) / 2 % core_period));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sweep of one reset case
  // ---------------------------------------------------------------------------

  task automatic run_case(input int kind);
    longint low;
    longint high;
    longint step;
    int     count;
    string  line;
    string  entry;

    // The sweep runs from about rel -1 to two cfg cycles past the end of a
    // transfer without reset.
    if (kind == CASE_CORE) begin
      rel_end[kind] = transfer_core + (2 * CFG_PERIOD + core_period - 1) / core_period;
      low  = -3 * core_period;
      high = longint'(rel_end[kind] + 1) * core_period;
      step = core_period / steps[kind];
    end else begin
      rel_end[kind] = transfer_cfg + 2;
      low  = -4 * CFG_PERIOD;
      high = longint'(rel_end[kind] - 1) * CFG_PERIOD;
      step = CFG_PERIOD / steps[kind];
    end
    if (rel_limit >= 0) rel_end[kind] = rel_limit;
    if (rel_end[kind] >= REL_SLOTS) begin
      fail($sformatf("%s: rel up to %0d is beyond the tally", case_name[kind], rel_end[kind]));
      return;
    end

    count = 0;
    for (longint offset = low + step / 2; offset <= high; offset += step)
      foreach (phase_list[index])
        for (int op = 0; op < 2; op++) begin
          run_one(kind, op == 0, phase_list[index], offset);
          record(kind, op);
          count++;
        end

    $fdisplay(report, "");
    $fdisplay(report, "%s: %0d runs, rel in %s cycles to the first cycle of %s", case_name[kind], count,
              kind == CASE_CORE ? "core_clk" : "cfg_clk", kind == CASE_CORE ? "core_rst" : "cfg_rst");
    $fdisplay(report, "");
    $fdisplay(report, "   rel  %s  read", pad("write", 40));
    for (int rel = 0; rel <= rel_end[kind]; rel++) begin
      line = $sformatf("  %4d", rel);
      for (int op = 0; op < 2; op++) begin
        entry = "";
        for (int outcome = 0; outcome < OUTCOMES; outcome++)
          if (tally[kind][op][rel][outcome] > 0)
            entry = {entry, (entry == "") ? "" : ", ",
                     $sformatf("%s %0d", outcome_key[outcome], tally[kind][op][rel][outcome])};
        if (runs[kind][op][rel] < min_runs) begin
          fail($sformatf("%s, %s at rel %0d: %0d runs, fewer than %0d", case_name[kind], op_name[op], rel,
                         runs[kind][op][rel], min_runs));
          entry = {entry, (entry == "") ? "" : ", ", "too few runs"};
        end
        line = {line, "  ", pad(entry, 40)};
      end
      $fdisplay(report, "%s", line);
    end
    $fdisplay(report, "  (%0d runs fell outside rel 0 to %0d)", outside[kind], rel_end[kind]);

    for (int outcome = 0; outcome < OUTCOMES; outcome++)
      if (case_has(kind, outcome))
        for (int op = 0; op < 2; op++)
          if (ranges(kind, op, outcome) == "never")
            fail($sformatf("%s: outcome '%s' never seen for a %s", case_name[kind], outcome_text[outcome],
                           op_name[op]));
  endtask

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  task automatic finish_report();
    string measured;
    string expected;
    string mismatches [$];
    bit    found;
    if (report != 0) begin
      $fdisplay(report, "");
      $fdisplay(report, "Ranges of rel for each outcome");
      $fdisplay(report, "");
      $fdisplay(report, "  %s %s %s Outcome", pad("Reset", 24), pad("write", 16), pad("read", 16));
      for (int kind = 0; kind < 3; kind++) begin
        if (!ran[kind]) continue;
        for (int outcome = 0; outcome < OUTCOMES; outcome++)
          if (case_has(kind, outcome))
            $fdisplay(report, "  %s %s %s %s", pad(case_name[kind], 24), pad(ranges(kind, 0, outcome), 16),
                      pad(ranges(kind, 1, outcome), 16), outcome_text[outcome]);
      end
      if (expect_text != "") begin
        $fdisplay(report, "");
        $fdisplay(report, "Expected ranges, for write and read together");
        $fdisplay(report, "");
        $fdisplay(report, "  %s %s %s Outcome", pad("Reset", 24), pad("expected", 16), pad("measured", 16));
        for (int kind = 0; kind < 3; kind++) begin
          if (!ran[kind]) continue;
          for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
            if (!case_has(kind, outcome)) continue;
            expected = expected_range(kind, outcome, found);
            if (!found) continue;
            measured = ranges(kind, -1, outcome);
            $fdisplay(report, "  %s %s %s %s", pad(case_name[kind], 24), pad(expected, 16), pad(measured, 16),
                      outcome_text[outcome]);
            if (measured != expected)
              mismatches.push_back($sformatf("%s: '%s' at rel %s, expected %s", case_name[kind],
                                             outcome_text[outcome], measured, expected));
          end
        end
        $fdisplay(report, "");
        foreach (mismatches[index]) fail(mismatches[index]);
        unknown_expectations();
      end
      $fdisplay(report, "");
      if (failures > PRINTED_FAILURES)
        $fdisplay(report, "FAIL %0d more failures, not printed", failures - PRINTED_FAILURES);
      $fdisplay(report, "reset_transfer_tb: %s", failures == 0 ? "PASS" : $sformatf("FAIL (%0d)", failures));
      $fclose(report);
      report = 0;
    end
    if (failures == 0) begin
      $display("reset_transfer_tb: PASS");
    end else begin
      $display("reset_transfer_tb: FAIL (%0d)", failures);
      $error("reset_transfer_tb: %0d failures", failures);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    int count;
    int least_cfg;
    int most_cfg;
    int least_core;
    int most_core;
    bit chosen;

    void'($value$plusargs("period_ps=%d", core_period));
    void'($value$plusargs("phases=%d", phase_count));
    void'($value$plusargs("core_steps=%d", steps[CASE_CORE]));
    void'($value$plusargs("cfg_steps=%d", steps[CASE_CFG]));
    void'($value$plusargs("both_steps=%d", steps[CASE_BOTH]));
    void'($value$plusargs("min_runs=%d", min_runs));
    void'($value$plusargs("rel_end=%d", rel_limit));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("expect=%s", expect_text));
    void'($value$plusargs("report=%s", report_path));
    void'($value$plusargs("host_edge=%s", host_text));
    void'($value$plusargs("drop=%s", drop_text));
    trace        = $test$plusargs("trace");
    host_rise    = (host_text == "rise");
    drop_at_fall = (drop_text == "fall");

    report = $fopen(report_path, "w");
    if (report == 0) begin
      $display("reset_transfer_tb: FAIL cannot write %s", report_path);
      $fatal(1, "no report");
    end
    if (core_period < 4 * EDGE_GUARD || core_period > CFG_PERIOD || phase_count < 0 ||
        steps[CASE_CORE] < 1 || steps[CASE_CFG] < 1 || steps[CASE_BOTH] < 1 ||
        (host_text != "rise" && host_text != "fall") || (drop_text != "rise" && drop_text != "fall")) begin
      fail($sformatf("settings out of range: period %0d ps, %0d phases, steps %0d %0d %0d, host edge %s, drop %s",
                     core_period, phase_count, steps[CASE_CORE], steps[CASE_CFG], steps[CASE_BOTH],
                     host_text, drop_text));
      finish_report();
    end
    make_phases();

    $fdisplay(report, "Register transfers caught by a reset");
    $fdisplay(report, "");
    $fdisplay(report, "core_clk %0d ps, cfg_clk %0d ps, %0d phases of core_clk, resets of %0d cycles of their clock",
              core_period, CFG_PERIOD, phase_list.size(), RESET_CYCLES);
    $fdisplay(report, "The host acts at %s cfg_clk edges and drops reg_req in a cfg reset at its %s edge %s.",
              host_rise ? "rising" : "falling", drop_at_fall ? "first" : "last",
              drop_at_fall ? "after the pin falls" : "before the pin rises");
    clocks_on = 1'b1;

    // Length of a transfer without reset, over all phases
    least_cfg  = 1 << 30;
    least_core = 1 << 30;
    most_cfg   = 0;
    most_core  = 0;
    transfer_cfg = 0;
    foreach (phase_list[index]) begin
      run_one(-1, 1'b0, phase_list[index], 0);
      if (transfer_cfg > most_cfg)    most_cfg   = transfer_cfg;
      if (transfer_cfg < least_cfg)   least_cfg  = transfer_cfg;
      if (transfer_core > most_core)  most_core  = transfer_core;
      if (transfer_core < least_core) least_core = transfer_core;
    end
    transfer_cfg  = most_cfg;
    transfer_core = most_core;
    $fdisplay(report, "A transfer without reset ends %0d to %0d cfg_clk cycles (%0d to %0d core_clk cycles) after reg_req rises.",
              least_cfg, most_cfg, least_core, most_core);

    count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      chosen = 1'b0;
      for (int at = 0; at + case_key[kind].len() <= cases.len(); at++)
        if (cases.substr(at, at + case_key[kind].len() - 1) == case_key[kind] &&
            (at == 0 || cases[at - 1] == ",") &&
            (at + case_key[kind].len() == cases.len() || cases[at + case_key[kind].len()] == ","))
          chosen = 1'b1;
      if (!chosen) continue;
      ran[kind] = 1'b1;
      count++;
      run_case(kind);
    end
    if (count == 0) fail($sformatf("no reset case in '%s'", cases));
    finish_report();
  end

endmodule
