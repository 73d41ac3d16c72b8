// -----------------------------------------------------------------------------
// powerup_tb.sv : register port at power-up, core released first
// -----------------------------------------------------------------------------

// A netlist is flat, so its access term is watched only where a net is
// named, inverted where the change carries its complement.
`ifndef POWERUP_NETLIST
`define POWERUP_ACCESS dut.u_regs.access
`elsif POWERUP_ACCESS_NET
`ifdef POWERUP_ACCESS_LOW
`define POWERUP_ACCESS (~dut.`POWERUP_ACCESS_NET)
`else
`define POWERUP_ACCESS dut.`POWERUP_ACCESS_NET
`endif
`endif

module powerup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // derivative q6
`ifdef POWERUP_Q6
  localparam int          ROWS           = 6;
`else
  localparam int          ROWS           = 4;
`endif
  localparam int          CORE_RESET_MIN = 4;
  localparam int          CFG_RESET_MIN  = 4;
  localparam int          CFG_PERIOD_PS  = 10000;
  localparam int          ACK_LIMIT      = 150;
  localparam int          SETTLE_CYCLES  = 3;
  localparam longint      CYCLE_LIMIT    = 20000;
  localparam int          REGISTERS      = 8;

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_NODES      = 8'h04;
  localparam logic [7:0]  ADDR_BLOCKS     = 8'h08;
  localparam logic [7:0]  ADDR_STATUS     = 8'h0C;
  localparam logic [7:0]  ADDR_ERRORS     = 8'h10;
  localparam logic [7:0]  ADDR_DONE       = 8'h14;
  localparam logic [7:0]  ADDR_LOAD_WAITS = 8'h18;
  localparam logic [7:0]  ADDR_OUT_WAITS  = 8'h1C;

  string       register_name  [REGISTERS] = '{"ID", "NODES", "BLOCKS", "STATUS", "ERRORS", "BLOCKS_DONE",
                                              "LOAD_WAITS", "OUTPUT_WAITS"};
  logic [7:0]  register_addr  [REGISTERS] = '{ADDR_ID, ADDR_NODES, ADDR_BLOCKS, ADDR_STATUS, ADDR_ERRORS,
                                              ADDR_DONE, ADDR_LOAD_WAITS, ADDR_OUT_WAITS};
  logic [31:0] register_reset [REGISTERS] = '{32'h0, 32'h0000_00FF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  // Written data of the directed case, unlike each reset value. A write of
  // ERRORS clears bits that the core reset has already cleared, so it shows
  // only at the access itself and never in the read-back. Revision 0 has no
  // wait counters, so there 0x18 and 0x1C are unused addresses.
  logic [31:0] register_data  [REGISTERS] = '{32'h0, 32'h0000_005A, 32'h0000_1234, 32'h0, 32'h0000_007F, 32'h0,
                                              32'h2468_ACE1, 32'h1357_9BDF};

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

`ifdef POWERUP_Q6
  mushroom_attn_q6 dut (
`else
  mushroom_attn dut (
`endif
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

  string  case_name     = "directed";
  string  start_name    = "deposit";
  string  target_name   = "NODES";
  int     target        = 1;
  int     revision      = 2;
  int     seed          = 1;
  int     cfg_offset_ps = 3217;
  real    period_ns     = 1.176;
  int     period_ps     = 1176;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  longint core_cycle = 0;
  longint cfg_cycle  = 0;
  bit     clocks_on  = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(real'(cfg_offset_ps) / 1000.0);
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
  // Verdict
  // ---------------------------------------------------------------------------

  string access_fault   = "";
  string readback_fault = "";
  int    mismatches     = 0;

  function automatic void finish_run();
    if (access_fault == "" && readback_fault == "") begin
      $display("BENCH PASS");
    end else begin
      if (access_fault != "" && readback_fault != "")
        $display("BENCH FAIL %s; %s", readback_fault, access_fault);
      else
        $display("BENCH FAIL %s%s", readback_fault, access_fault);
      $error("powerup_tb: failed");
    end
    $finish;
  endfunction

  function automatic void abort(input string reason);
    $display("BENCH FAIL %s (core cycle %0d, cfg cycle %0d, %0.3f ns)", reason, core_cycle, cfg_cycle, $realtime);
    $error("powerup_tb: %s", reason);
    $finish;
  endfunction

  always @(negedge core_clk) if (core_cycle > CYCLE_LIMIT) abort("watchdog: run too long");

  // ---------------------------------------------------------------------------
  // Reset pins
  // ---------------------------------------------------------------------------

  // Pins change at a falling edge of their own clock. A rise cycle of -1
  // means the pin is low.
  longint core_rise = -1;
  longint cfg_rise  = -1;

  task automatic core_pin_fall();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_rise  = -1;
  endtask

  task automatic core_pin_rise();
    core_rst_n = 1'b1;
    core_rise  = core_cycle;
  endtask

  task automatic cfg_pin_fall();
    cfg_rst_n = 1'b0;
    cfg_rise  = -1;
  endtask

  task automatic cfg_pin_rise();
    cfg_rst_n = 1'b1;
    cfg_rise  = cfg_cycle;
  endtask

  // Both pins low from the start. The core pin rises after its own minimum
  // length while the cfg pin stays low for its own.
  task automatic core_first(input longint core_from, input longint cfg_from);
    fork
      begin
        while (core_cycle < core_from + CORE_RESET_MIN) @(negedge core_clk);
        core_pin_rise();
      end
      begin
        while (cfg_cycle < cfg_from + CFG_RESET_MIN) @(negedge cfg_clk);
        cfg_pin_rise();
      end
    join
    if (core_rise < 0 || cfg_rise < 0) abort("bench: a reset pin did not rise");
    while (core_cycle <= core_rise + SETTLE_CYCLES) @(negedge core_clk);
    while (cfg_cycle <= cfg_rise + SETTLE_CYCLES) @(negedge cfg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Access watch
  // ---------------------------------------------------------------------------

  // The window runs from the end of the core reset, at most three cycles
  // after its pin rises, for as long as the cfg pin is low. Its start is
  // taken at the earliest end, two cycles after the pin, and the access term
  // is sampled at the falling edge before the rising edge that acts on it.
  bit     watching      = 1'b0;
  longint access_cycle  = -1;
  longint unknown_cycle = -1;
  int     accesses      = 0;

  function automatic bit window_open();
    return core_rise >= 0 && core_cycle >= core_rise + 2 && cfg_rst_n === 1'b0;
  endfunction

`ifndef POWERUP_NETLIST
  function automatic string access_text();
    string kind;
    kind = dut.u_reg_cfg.cfg_write ? "write" : "read";
    return $sformatf("%s of %02h, data %08h", kind, {dut.u_regs.word, 2'b00}, dut.u_reg_cfg.cfg_wdata);
  endfunction
`else
  function automatic string access_text();
    return "the named net";
  endfunction
`endif

`ifdef POWERUP_ACCESS
  always @(negedge core_clk) begin
    if (watching && core_rise >= 0 && core_cycle >= core_rise + 2) begin
      if (window_open() && `POWERUP_ACCESS !== 1'b0) begin
        if ($isunknown(`POWERUP_ACCESS)) begin
          if (unknown_cycle < 0) begin
            unknown_cycle = core_cycle;
            access_fault  = $sformatf("access unknown in core cycle %0d with the cfg pin low", core_cycle);
          end
        end else begin
          accesses++;
          if (access_cycle < 0) begin
            access_cycle = core_cycle;
            access_fault = $sformatf("spurious access in core cycle %0d with the cfg pin low (%s)", core_cycle,
                                     access_text());
          end
          $display("powerup_tb: access in core cycle %0d with the cfg pin low, %s", core_cycle, access_text());
        end
      end else if (!window_open() && $isunknown(`POWERUP_ACCESS) && unknown_cycle < 0) begin
        unknown_cycle = core_cycle;
        access_fault  = $sformatf("access unknown in core cycle %0d after both resets", core_cycle);
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Directed start state
  // ---------------------------------------------------------------------------

  // Deposited at time 0, before the first clock edge, and overwritten by the
  // design from its first edge on. The request of a visible write is pending
  // (request level, both synchronizer stages, write, address and data), the
  // core has not acknowledged it, the core reset acts from the first edge and
  // the cfg reset acts as late as its synchronizer allows.
  task automatic deposit_start();
`ifdef POWERUP_NETLIST
    abort("bench: a netlist has no names to deposit into, use +start=ports");
`else
    dut.u_reg_cfg.cfg_req            = 1'b1;
    dut.u_reg_cfg.cfg_write          = 1'b1;
    dut.u_reg_cfg.cfg_addr           = register_addr[target];
    dut.u_reg_cfg.cfg_wdata          = register_data[target];
    dut.u_reg_cfg.reg_ack            = 1'b0;
    dut.u_reg_cfg.host_req           = 1'b0;
    dut.u_reg_cfg.u_ack_sync.stage1  = 1'b0;
    dut.u_reg_cfg.u_ack_sync.q       = 1'b0;
    dut.u_regs.u_req_sync.stage1     = 1'b1;
    dut.u_regs.u_req_sync.q          = 1'b1;
    dut.u_regs.core_ack              = 1'b0;
    dut.u_reset.u_core_sync.stage1   = 1'b0;
    dut.u_reset.u_core_sync.q        = 1'b0;
    dut.u_reset.core_rst             = 1'b1;
    dut.u_reset.u_cfg_sync.stage1    = 1'b1;
    dut.u_reset.u_cfg_sync.q         = 1'b1;
    dut.u_reset.cfg_rst              = 1'b0;
    // The guard's pin synchronizer starts at its worst, reading released.
`ifdef POWERUP_PIN_SYNC
    dut.u_regs.u_cfg_pin_sync.stage1 = 1'b1;
    dut.u_regs.u_cfg_pin_sync.q      = 1'b1;
`endif
`endif
  endtask

  // The same state made at the pins: after a clean power-up the core pin
  // falls, a write is raised while the core is in reset, and the cfg pin
  // falls once the request level has risen. The core pin then rises after
  // its own minimum length, counted from the cfg pin's fall.
  task automatic ports_start(output longint core_from, output longint cfg_from);
    fork
      begin
        while (cfg_cycle < CFG_RESET_MIN) @(negedge cfg_clk);
        cfg_pin_rise();
        @(negedge core_clk);
        core_pin_rise();
      end
    join
    while (core_cycle <= core_rise + SETTLE_CYCLES) @(negedge core_clk);
    while (cfg_cycle <= cfg_rise + SETTLE_CYCLES) @(negedge cfg_clk);
    reg_expect_quiet(ADDR_ID);

    core_pin_fall();
    repeat (2) @(negedge cfg_clk);
    reg_write = 1'b1;
    reg_addr  = register_addr[target];
    reg_wdata = register_data[target];
    reg_req   = 1'b1;

    // host_req, then the request level, one cfg_clk edge each
    repeat (3) @(negedge cfg_clk);
    if (reg_ack !== 1'b0) abort("bench: reg_ack rose for a write raised in a core reset");
    cfg_pin_fall();
    reg_req   = 1'b0;
    cfg_from  = cfg_cycle;
    @(negedge core_clk);
    core_from = core_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    longint start;
    @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr  = address;
    reg_wdata = '0;
    reg_req   = 1'b1;
    start     = cfg_cycle;
    do @(negedge cfg_clk);
    while (reg_ack !== 1'b1 && cfg_cycle - start < ACK_LIMIT);
    if (reg_ack !== 1'b1) abort($sformatf("no reg_ack for a read of %02h", address));
    data    = reg_rdata;
    reg_req = 1'b0;
    do @(negedge cfg_clk);
    while (reg_ack !== 1'b0 && cfg_cycle - start < 2 * ACK_LIMIT);
    if (reg_ack !== 1'b0) abort("reg_ack stuck high");
  endtask

  task automatic reg_expect_quiet(input logic [7:0] address);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== register_reset[address[7:2]])
      abort($sformatf("bench: %s read %08h after a clean power-up", register_name[address[7:2]], data));
  endtask

  function automatic bit writable(input int index);
    return register_data[index] != '0 && (revision >= 1 || register_addr[index] < ADDR_LOAD_WAITS);
  endfunction

  // Every register of the map against its reset value. A known change of a
  // writable register names the spurious write, ahead of unknown values and
  // of read-only registers and unused addresses.
  task automatic read_back();
    logic [31:0] data;
    string       found [3];
    string       kinds [3] = '{"spurious write", "register unknown", "wrong value"};
    int          kind;
    for (int index = 0; index < REGISTERS; index++) begin
      reg_read(register_addr[index], data);
      if (data !== register_reset[index]) begin
        mismatches++;
        $display("powerup_tb: %s (%02h) read %08h, expected %08h%s", register_name[index], register_addr[index],
                 data, register_reset[index],
                 access_cycle >= 0 ? $sformatf(", access in core cycle %0d", access_cycle) : "");
        if ($isunknown(data))                 kind = 1;
        else if (writable(index))             kind = 0;
        else                                  kind = 2;
        if (found[kind] == "")
          found[kind] = $sformatf("%s read %08h, expected %08h", register_name[index], data, register_reset[index]);
      end
    end
    for (kind = 0; kind < 3 && readback_fault == ""; kind++)
      if (found[kind] != "") readback_fault = $sformatf("%s: %s", kinds[kind], found[kind]);
    if (mismatches > 1) readback_fault = $sformatf("%s (%0d registers differ)", readback_fault, mismatches);
    $display("powerup_tb: %0d of %0d registers differ from their reset values", mismatches, REGISTERS);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin : main
    longint core_from;
    longint cfg_from;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("start=%s", start_name));
    void'($value$plusargs("register=%s", target_name));
    void'($value$plusargs("revision=%d", revision));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    // revision of the register map
    if (revision < 0 || revision > 3) abort($sformatf("bench: no register map revision %0d", revision));
    if (ROWS != 4 && revision < 2) abort($sformatf("bench: q6 has no register map revision %0d", revision));
    register_reset[0] = 32'h4D41_0000 | (revision << 4) | ROWS;
    if (revision == 0) begin
      register_name[6] = "unused";
      register_name[7] = "unused";
    end

    // The random case draws the cfg_clk phase from its seed.
    random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (random_state == 0) random_state = 32'h1;
    if (case_name == "random") cfg_offset_ps = 1 + random_word() % (CFG_PERIOD_PS - 1);
    void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));

    target = -1;
    for (int index = 0; index < REGISTERS; index++)
      if (register_name[index] == target_name) target = index;
    if (case_name == "directed" && (target < 0 || !writable(target)))
      abort($sformatf("bench: %s is no writable register of revision %0d", target_name, revision));
    if (case_name != "directed" && case_name != "random" && case_name != "unknown")
      abort($sformatf("bench: unknown case %s", case_name));
    if (start_name != "deposit" && start_name != "ports") abort($sformatf("bench: unknown start %s", start_name));

    $display("powerup_tb: case %s%s, revision %0d, ROWS %0d, seed %0d, core period %0d ps, cfg_clk offset %0d ps",
             case_name, case_name == "directed" ? $sformatf(" (%s, start %s)", target_name, start_name) : "",
             revision, ROWS, seed, period_ps, cfg_offset_ps);

    if (case_name == "directed" && start_name == "deposit") deposit_start();
    watching  = 1'b1;
    clocks_on = 1'b1;

    if (case_name == "directed" && start_name == "ports") begin
      ports_start(core_from, cfg_from);
    end else begin
      core_from = 0;
      cfg_from  = 0;
    end
    core_first(core_from, cfg_from);
    $display("powerup_tb: core pin rose in core cycle %0d, cfg pin in cfg cycle %0d (core cycle %0d)",
             core_rise, cfg_rise, core_cycle);
    read_back();
`ifdef POWERUP_ACCESS
    $display("powerup_tb: %0d accesses seen with the cfg pin low", accesses);
`endif
    finish_run();
  end

endmodule
