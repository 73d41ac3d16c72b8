// -----------------------------------------------------------------------------
// q6_reset_tb.sv : q6 resets from random states at minimum length
// -----------------------------------------------------------------------------

module q6_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          ROWS           = 6;
  localparam int          BLOCK_BEATS    = 4 * ROWS;
  localparam int          CODES_BEATS    = 128;
  localparam int          CORE_RESET_MIN = 4;
  localparam int          CFG_RESET_MIN  = 4;
  localparam int          CFG_PERIOD_PS  = 10000;
  localparam int          CFG_OFFSET_PS  = 3217;
  localparam int          ACK_LIMIT      = 150;
  localparam longint      CYCLE_LIMIT    = 400000;

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_NODES      = 8'h04;
  localparam logic [7:0]  ADDR_BLOCKS     = 8'h08;
  localparam logic [7:0]  ADDR_STATUS     = 8'h0C;
  localparam logic [7:0]  ADDR_ERRORS     = 8'h10;
  localparam logic [7:0]  ADDR_DONE       = 8'h14;
  localparam logic [7:0]  ADDR_LOAD_WAITS = 8'h18;
  localparam logic [7:0]  ADDR_OUT_WAITS  = 8'h1C;

  localparam logic [31:0] ID_VALUE    = 32'h4D41_0026;
  localparam logic [31:0] NODES_RESET = 32'h0000_00FF;
  localparam logic [31:0] ST_RUNNING  = 32'h01;
  localparam logic [31:0] ST_BANK_A   = 32'h04;
  localparam logic [31:0] ST_STALL    = 32'h20;

  localparam logic [2:0]  TAG_K     = 3'd0;
  localparam logic [2:0]  TAG_V     = 3'd1;
  localparam logic [2:0]  TAG_Q     = 3'd2;
  localparam logic [2:0]  TAG_CODES = 3'd3;
  localparam logic [2:0]  TAG_BIAS  = 3'd4;

  // K = 0 and V = 1.0 with a zero bias table give exactly 1.0 in every result
  localparam logic [127:0] ONE_V   = {16{8'h38}};
  localparam logic [127:0] ONE_OUT = {8{16'h3F80}};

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

  mushroom_attn_q6 dut (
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
  // Clocks, settings and random numbers
  // ---------------------------------------------------------------------------

  real    period_ns   = 1.176;
  int     period_ps   = 1176;
  longint core_cycle  = 0;
  longint cfg_cycle   = 0;
  int     seed        = 1;
  int     rounds      = 12;
  bit     early_core  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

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

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $display("  (core cycle %0d, cfg cycle %0d, %0.3f ns)", core_cycle, cfg_cycle, $realtime);
      $error("%s", reason);
    end
    $finish;
  endfunction

  always @(negedge core_clk) if (core_cycle > CYCLE_LIMIT) fail("watchdog: run too long");

  // ---------------------------------------------------------------------------
  // Reset windows
  // ---------------------------------------------------------------------------

  // Pins change at a falling edge of their own clock, in cycle F (fall) and
  // R (rise). The outputs of a domain must be quiet from cycle F+3 to R+2.
  longint core_fall = 0;
  longint core_rise = -1;
  longint cfg_fall  = 0;
  longint cfg_rise  = -1;
  int     core_resets = 0;
  int     cfg_resets  = 0;
  int     core_open   = -1;
  bit     checking    = 1'b0;

  function automatic bit core_quiet(input longint cycle);
    return cycle >= core_fall + 3 && (core_rise < 0 || cycle <= core_rise + 2);
  endfunction

  function automatic bit cfg_quiet(input longint cycle);
    return cycle >= cfg_fall + 3 && (cfg_rise < 0 || cycle <= cfg_rise + 2);
  endfunction

  // unknown allowed only around a reset
  function automatic bit core_disturbed(input longint cycle);
    return cycle >= core_fall && (core_rise < 0 || cycle <= core_rise + 3);
  endfunction

  function automatic bit cfg_disturbed(input longint cycle);
    return cycle >= cfg_fall && (cfg_rise < 0 || cycle <= cfg_rise + 3);
  endfunction

  always @(negedge core_clk) begin
    if (checking && core_quiet(core_cycle) &&
        (ld_ready !== 1'b0 || out_valid !== 1'b0 || ctl_done !== 1'b0 || ctl_stall !== 1'b0))
      fail($sformatf("core in reset, but ld_ready %b out_valid %b ctl_done %b ctl_stall %b",
                     ld_ready, out_valid, ctl_done, ctl_stall));
    if (checking && !core_disturbed(core_cycle) && $isunknown({ld_ready, out_valid, ctl_done, ctl_stall}))
      fail("control output unknown");
  end

  always @(negedge cfg_clk) begin
    if (checking && cfg_quiet(cfg_cycle) && reg_ack !== 1'b0) fail("reg_ack high while the cfg side is in reset");
    if (checking && !cfg_disturbed(cfg_cycle) && $isunknown(reg_ack)) fail("reg_ack unknown");
  end

  bit flush_request = 1'b0;

  task automatic core_pin_fall();
    @(negedge core_clk);
    flush_request = 1'b1;
    core_rst_n = 1'b0;
    core_fall  = core_cycle;
    core_rise  = -1;
    core_resets++;
  endtask

  task automatic core_pin_rise(input int cycles);
    while (core_cycle < core_fall + cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise  = core_cycle;
  endtask

  task automatic cfg_pin_fall();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_fall  = cfg_cycle;
    cfg_rise  = -1;
    cfg_resets++;
  endtask

  task automatic cfg_pin_rise(input int cycles);
    while (cfg_cycle < cfg_fall + cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_rise  = cfg_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Load port, control and output port
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]   tag;
    logic [127:0] data;
  } beat_t;

  beat_t  load_queue[$];
  bit     offered    = 1'b0;
  bit     ready_seen = 1'b0;
  longint beats_taken = 0;
  longint first_taken = -1;

  // load driver
  always @(negedge core_clk) begin
    if (offered && ready_seen) begin
      void'(load_queue.pop_front());
      beats_taken++;
      if (first_taken < 0) first_taken = core_cycle - 1;
    end
    if (flush_request) begin
      load_queue.delete();
      flush_request = 1'b0;
    end
    offered = load_queue.size() > 0;
    ld_valid = offered;
    if (offered) begin
      ld_tag  = load_queue[0].tag;
      ld_data = load_queue[0].data;
    end else begin
      ld_tag  = 3'(random_word());
      ld_data = random_data();
    end
    ready_seen = (ld_ready === 1'b1);
  end

  task automatic drain_load();
    while (load_queue.size() > 0) @(negedge core_clk);
  endtask

  task automatic start_pulse();
    @(negedge core_clk);
    ctl_start = 1'b1;
    @(negedge core_clk);
    ctl_start = 1'b0;
  endtask

  // output sink, compared in known jobs
  bit           compare_out = 1'b0;
  int           out_count   = 0;
  int           done_count  = 0;

  always @(negedge core_clk) begin
    if (out_valid === 1'b1 && out_ready && !core_quiet(core_cycle)) begin
      if (compare_out && out_data !== ONE_OUT)
        fail($sformatf("output beat %0d is %032h, expected %032h", out_count, out_data, ONE_OUT));
      out_count++;
    end
    if (ctl_done === 1'b1 && !core_quiet(core_cycle)) done_count++;
  end

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------

  logic [31:0] nodes_written  = NODES_RESET;
  logic [31:0] blocks_written = '0;
  bit          port_busy      = 1'b0;

  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    longint start;
    port_busy = 1'b1;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    start     = cfg_cycle;
    do @(negedge cfg_clk);
    while (reg_ack !== 1'b1 && cfg_cycle - start < ACK_LIMIT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for a %s of %02h", write ? "write" : "read", address));
    rdata   = reg_rdata;
    reg_req = 1'b0;
    do @(negedge cfg_clk);
    while (reg_ack !== 1'b0 && cfg_cycle - start < 2 * ACK_LIMIT);
    if (reg_ack !== 1'b0) fail("reg_ack stuck high");
    reg_addr  = 8'(random_word());
    reg_wdata = random_word();
    port_busy = 1'b0;
    if (write && address[7:2] == ADDR_NODES[7:2])  nodes_written  = {24'h0, wdata[7:0]};
    if (write && address[7:2] == ADDR_BLOCKS[7:2]) blocks_written = {16'h0, wdata[15:0]};
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_transfer(1'b0, address, '0, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h read %08h, expected %08h", what, address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  // The register port is idle when the traffic ends, so that a cfg reset
  // catches no transfer.
  task automatic scramble(input int cycles);
    longint stop;
    compare_out = 1'b0;
    stop = core_cycle + cycles;
    fork
      while (core_cycle < stop) begin
        if (load_queue.size() < 8) load_queue.push_back('{tag: 3'(random_word()), data: random_data()});
        @(negedge core_clk);
        if (random_word() % 50 == 0) begin
          ctl_start = 1'b1;
          @(negedge core_clk);
          ctl_start = 1'b0;
        end
        out_ready = (random_word() % 4 != 0);
      end
      while (core_cycle < stop - 200) reg_write_word(8'(random_range(0, 7) * 4), random_word());
    join
    out_ready = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Checks after a reset
  // ---------------------------------------------------------------------------

  // A K beat offered from the pin's rise must be taken in the first cycle
  // after the reset, and in the same cycle after every core reset.
  task automatic first_core_cycle(input string what);
    int opened;
    wait (core_rise >= 0);
    first_taken = -1;
    load_queue.push_back('{tag: TAG_K, data: '0});
    while (first_taken < 0 && core_cycle < core_rise + 20) @(negedge core_clk);
    if (first_taken < 0) fail($sformatf("%s: no beat taken within 20 cycles of the core pin rising", what));
    opened = int'(first_taken - core_rise);
    if (core_open < 0) begin
      core_open = opened;
      $display("q6_reset_tb: the port takes its first beat %0d cycles after the core pin rises", opened);
      if (opened > 3) fail($sformatf("%s: first beat taken %0d cycles after the pin rose, more than 3", what, opened));
    end else if (opened != core_open) begin
      fail($sformatf("%s: first beat taken %0d cycles after the pin rose, %0d after an earlier reset",
                     what, opened, core_open));
    end
  endtask

  task automatic core_values(input string what, input logic [31:0] status);
    reg_expect(ADDR_ID,         ID_VALUE,    what);
    reg_expect(ADDR_NODES,      NODES_RESET, what);
    reg_expect(ADDR_BLOCKS,     '0,          what);
    reg_expect(ADDR_ERRORS,     '0,          what);
    reg_expect(ADDR_DONE,       '0,          what);
    reg_expect(ADDR_STATUS,     status,      what);
    reg_expect(ADDR_LOAD_WAITS, '0,          what);
    reg_expect(ADDR_OUT_WAITS,  '0,          what);
    nodes_written  = NODES_RESET;
    blocks_written = '0;
  endtask

  // read raised as the cfg pin rises
  task automatic first_cfg_read(input string what);
    logic [31:0] data;
    longint      start;
    wait (cfg_rise >= 0);
    if (reg_rdata !== '0) fail($sformatf("%s: reg_rdata %08h after a cfg reset", what, reg_rdata));
    reg_write = 1'b0;
    reg_addr  = ADDR_ID;
    reg_req   = 1'b1;
    start     = cfg_cycle;
    while (reg_ack !== 1'b1 && cfg_cycle - start < ACK_LIMIT) @(negedge cfg_clk);
    if (reg_ack !== 1'b1) fail($sformatf("%s: no reg_ack for a read raised as the cfg reset ended", what));
    data    = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge cfg_clk);
    if (data !== ID_VALUE) fail($sformatf("%s: first read after the cfg reset returned %08h", what, data));
  endtask

  // ---------------------------------------------------------------------------
  // One job of known results
  // ---------------------------------------------------------------------------

  // One block of 256 keys on bank A, whose first K beat was taken in the
  // first cycle after the reset.
  task automatic known_job(input string what);
    int beats_before;
    int done_before;
    beats_before = out_count;
    done_before  = done_count;
    compare_out  = 1'b1;
    for (int beat = 0; beat < 64; beat++) load_queue.push_back('{tag: TAG_BIAS, data: '0});
    drain_load();
    reg_write_word(ADDR_NODES, 32'hFF);
    reg_write_word(ADDR_BLOCKS, 32'h0);
    for (int beat = 0; beat < 512; beat++) begin
      if (beat > 0) load_queue.push_back('{tag: TAG_K, data: '0});
      load_queue.push_back('{tag: TAG_V, data: ONE_V});
    end
    drain_load();
    reg_expect(ADDR_STATUS, ST_BANK_A, {what, ": STATUS with bank A loaded"});
    start_pulse();
    for (int beat = 0; beat < CODES_BEATS; beat++) load_queue.push_back('{tag: TAG_CODES, data: random_data()});
    for (int beat = 0; beat < 2 * ROWS; beat++) load_queue.push_back('{tag: TAG_Q, data: random_data() & {16{8'h77}}});
    drain_load();
    while (done_count == done_before && core_cycle < core_rise + 20000) @(negedge core_clk);
    if (done_count == done_before) fail($sformatf("%s: no ctl_done for the known job", what));
    repeat (20) @(negedge core_clk);
    if (out_count - beats_before != BLOCK_BEATS)
      fail($sformatf("%s: %0d output beats, expected %0d", what, out_count - beats_before, BLOCK_BEATS));
    reg_expect(ADDR_ERRORS, '0,    {what, ": ERRORS after the known job"});
    reg_expect(ADDR_DONE,   32'd1, {what, ": BLOCKS_DONE after the known job"});
    compare_out = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Reset cases
  // ---------------------------------------------------------------------------

  // A ctl_start in the last cycle before the port opens is ignored, and one
  // in the first cycle after it is queued and stalls with its bank empty. A
  // second reset clears that job.
  task automatic core_alone(input string what, input bit start_first);
    core_pin_fall();
    core_pin_rise(CORE_RESET_MIN);
    fork
      first_core_cycle(what);
      begin
        while (core_cycle < core_rise + core_open - (start_first ? 0 : 1)) @(negedge core_clk);
        ctl_start = 1'b1;
        @(negedge core_clk);
        ctl_start = 1'b0;
      end
    join
    core_values(what, start_first ? ST_STALL | ST_RUNNING : 32'h0);
    if (start_first) begin
      core_pin_fall();
      core_pin_rise(CORE_RESET_MIN);
      first_core_cycle({what, ", again"});
      core_values({what, ", again"}, 32'h0);
    end
    known_job(what);
  endtask

  // cfg pin alone
  task automatic cfg_alone(input string what);
    logic [31:0] nodes;
    logic [31:0] blocks;
    nodes  = nodes_written;
    blocks = blocks_written;
    cfg_pin_fall();
    cfg_pin_rise(CFG_RESET_MIN);
    first_cfg_read(what);
    reg_expect(ADDR_NODES,  nodes,  {what, ": NODES kept through a cfg reset"});
    reg_expect(ADDR_BLOCKS, blocks, {what, ": BLOCKS kept through a cfg reset"});
  endtask

  // both pins, falling within one core cycle
  task automatic both_together(input string what);
    cfg_pin_fall();
    core_pin_fall();
    fork
      begin
        core_pin_rise(CORE_RESET_MIN);
        first_core_cycle(what);
      end
      begin
        cfg_pin_rise(CFG_RESET_MIN);
        first_cfg_read(what);
      end
    join
    core_values(what, 32'h0);
    known_job(what);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // The core pin rises with the cfg pin at power-up, because a core that
  // leaves reset first can perform the cfg side's power-up request.
  // +early_core lets it rise after its own minimum length to show that.
  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    early_core = $test$plusargs("early_core");
    random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (random_state == 0) random_state = 32'h1;
    $display("q6_reset_tb: seed %0d, %0d rounds, core period %0d ps%s", seed, rounds, period_ps,
             early_core ? ", core pin released after its own minimum" : "");

    checking    = 1'b1;
    core_resets = 1;
    cfg_resets  = 1;
    if (early_core) begin
      fork
        cfg_pin_rise(CFG_RESET_MIN);
        core_pin_rise(CORE_RESET_MIN);
      join_none
    end else begin
      cfg_pin_rise(CFG_RESET_MIN);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_rise  = core_cycle;
    end
    fork
      first_core_cycle("power-up");
      first_cfg_read("power-up");
    join
    wait fork;
    core_values("power-up", 32'h0);
    known_job("power-up");

    for (int round = 0; round < rounds; round++) begin
      string what;
      scramble(random_range(300, 1500));
      case (round % 4)
        0: begin what = $sformatf("round %0d, core alone", round); core_alone(what, 1'b1); end
        1: begin what = $sformatf("round %0d, cfg alone", round);  cfg_alone(what); end
        2: begin what = $sformatf("round %0d, both together", round); both_together(what); end
        default: begin what = $sformatf("round %0d, core alone, start one cycle early", round); core_alone(what, 1'b0); end
      endcase
      $display("q6_reset_tb: %s passed at core cycle %0d", what, core_cycle);
    end

    $display("q6_reset_tb: %0d core resets, %0d cfg resets, %0d known beats compared", core_resets, cfg_resets,
             out_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
