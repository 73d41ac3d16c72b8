tb.patch : testbench checks of the wait counters and revision 1

Generated with "diff -ruN a/tb b/tb", a/ holding the tb/ of release 1.0
and b/ the testbench of revision 1. make applies it to a copy in build/eco.

diff -ruN a/tb/mushroom_attn_tb.sv b/tb/mushroom_attn_tb.sv
--- a/tb/mushroom_attn_tb.sv	2026-12-25 15:10:59.141763426 +0000
+++ b/tb/mushroom_attn_tb.sv	2026-12-25 15:10:59.142589536 +0000
@@ -27,6 +27,7 @@
   localparam int          CFG_PERIOD_PS   = 10000;
   localparam int          CFG_OFFSET_PS   = 3217;
   localparam int          BLOCK_CYCLES    = 256;
+  localparam int          WATCH_INTERVAL  = 700;
 
   localparam logic [7:0]  ADDR_ID         = 8'h00;
   localparam logic [7:0]  ADDR_NODES      = 8'h04;
@@ -34,8 +35,13 @@
   localparam logic [7:0]  ADDR_STATUS     = 8'h0C;
   localparam logic [7:0]  ADDR_ERRORS     = 8'h10;
   localparam logic [7:0]  ADDR_DONE       = 8'h14;
-
-  localparam logic [31:0] ID_VALUE        = 32'h4D41_0000 | ROWS;
+  localparam logic [7:0]  ADDR_LOAD_WAITS = 8'h18;
+  localparam logic [7:0]  ADDR_OUT_WAITS  = 8'h1C;
+  localparam logic [7:0]  ADDR_RESERVED   = 8'h20;
+
+  localparam int          REVISION        = 1;
+  localparam logic [31:0] ID_VALUE        = 32'h4D41_0000 | (REVISION << 4) | ROWS;
+  localparam logic [31:0] WAITS_MAX       = 32'hFFFF_FFFF;
   localparam logic [31:0] NODES_RESET     = 32'h0000_00FF;
 
   localparam logic [31:0] ERR_TAG         = 32'h01;
@@ -234,9 +240,13 @@
     $fclose(descriptor);
   endtask
 
+  // The ECO's cases are written again from the patched model into the
+  // patched copy, and +cases names their folder.
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    string cases;
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/";
+    folder = {cases, name, "/"};
     require_file({folder, "stim.hex"});
     require_file({folder, "expect.hex"});
     require_file({folder, "meta.hex"});
@@ -682,6 +692,109 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Wait cycles at the ports
+  // ---------------------------------------------------------------------------
+
+  localparam int LOAD_SIDE   = 0;
+  localparam int OUTPUT_SIDE = 1;
+
+  // Waits of each side in core cycles 0 to c. A cycle is named by core_cycle
+  // before the edge that ends it, as the drivers name it at the falling edge.
+  int     waits_through  [2][CYCLE_LIMIT + 2];
+  longint ack_rise_cycle = -1;
+  bit     ack_seen       = 1'b0;
+
+  // Each counter holds its last written or reset value plus the waits since.
+  // Waits from cycle possible_from on may be counted, and those from
+  // certain_from on up to the read request must be.
+  logic [31:0] waits_base          [2] = '{default: '0};
+  longint      waits_possible_from [2] = '{default: CYCLE_LIMIT + 2};
+  longint      waits_certain_from  [2] = '{default: CYCLE_LIMIT + 2};
+  int          waits_reads         [2] = '{default: 0};
+
+  always @(posedge core_clk) begin
+    longint cycle;
+    int     load_wait;
+    int     output_wait;
+    cycle       = core_cycle;
+    load_wait   = (ld_valid === 1'b1 && ld_ready === 1'b0);
+    output_wait = (out_valid === 1'b1 && out_ready === 1'b0);
+    if (cycle <= CYCLE_LIMIT + 1) begin
+      waits_through[LOAD_SIDE][cycle]   = (cycle > 0 ? waits_through[LOAD_SIDE][cycle - 1] : 0) + load_wait;
+      waits_through[OUTPUT_SIDE][cycle] = (cycle > 0 ? waits_through[OUTPUT_SIDE][cycle - 1] : 0) + output_wait;
+    end
+    if (reg_ack === 1'b1 && !ack_seen) ack_rise_cycle = cycle;
+    ack_seen = (reg_ack === 1'b1);
+  end
+
+  function automatic longint waits_between(input int side, input longint first, input longint last);
+    if (first < 0) first = 0;
+    if (last > core_cycle - 1) last = core_cycle - 1;
+    if (last < first) return 0;
+    return waits_through[side][last] - (first > 0 ? waits_through[side][first - 1] : 0);
+  endfunction
+
+  function automatic longint waits_total(input int side);
+    return waits_between(side, 0, core_cycle - 1);
+  endfunction
+
+  function automatic int waits_side(input logic [7:0] address);
+    if (address[7:2] == ADDR_LOAD_WAITS[7:2]) return LOAD_SIDE;
+    if (address[7:2] == ADDR_OUT_WAITS[7:2])  return OUTPUT_SIDE;
+    return -1;
+  endfunction
+
+  function automatic string waits_name(input int side);
+    return side == LOAD_SIDE ? "LOAD_WAITS" : "OUTPUT_WAITS";
+  endfunction
+
+  function automatic longint saturated(input longint value);
+    return value > longint'(WAITS_MAX) ? longint'(WAITS_MAX) : value;
+  endfunction
+
+  // A write drops every wait that ended before its reg_req rose and keeps
+  // every wait that ended after its reg_ack rose.
+  function automatic void waits_written(input int side, input logic [31:0] value,
+                                        input longint request, input longint acknowledge);
+    waits_base[side]          = value;
+    waits_possible_from[side] = request;
+    waits_certain_from[side]  = acknowledge;
+  endfunction
+
+  // Nothing before the end of a core reset is counted, counts on their way
+  // included. The reset ends two to three cycles after the pin rises.
+  function automatic void waits_cleared_by_reset();
+    for (int side = 0; side < 2; side++) begin
+      waits_base[side]          = '0;
+      waits_possible_from[side] = CYCLE_LIMIT + 2;
+      waits_certain_from[side]  = CYCLE_LIMIT + 2;
+    end
+  endfunction
+
+  function automatic void waits_counting_after_reset();
+    for (int side = 0; side < 2; side++) begin
+      waits_possible_from[side] = core_rise_cycle + 2;
+      waits_certain_from[side]  = core_rise_cycle + 3;
+    end
+  endfunction
+
+  // A read must hold at least the waits that ended before reg_req rose and at
+  // most those that began before reg_ack rose.
+  function automatic void check_waits_read(input int side, input logic [31:0] value,
+                                           input longint request, input longint acknowledge);
+    longint least;
+    longint most;
+    least = saturated(waits_base[side] + waits_between(side, waits_certain_from[side], request - 1));
+    most  = saturated(waits_base[side] + waits_between(side, waits_possible_from[side], acknowledge));
+    waits_reads[side]++;
+    $display("%s read %08h in core cycles %0d to %0d, bound %08h to %08h", waits_name(side), value,
+             request, acknowledge, least, most);
+    if ($isunknown(value) || value < least || value > most)
+      fail($sformatf("%s read %08h, outside the bound %08h to %08h (request in core cycle %0d, acknowledge %0d)",
+                     waits_name(side), value, least, most, request, acknowledge));
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Register port host
   // ---------------------------------------------------------------------------
 
@@ -690,6 +803,7 @@
   int     host_phase_edge = HOST_IDLE;
   bit     host_read       = 1'b0;
   realtime host_end_time  = -1.0;
+  longint last_ack_cycle  = -1;
 
   task automatic port_acquire();
     while (port_busy) @(negedge cfg_clk);
@@ -705,6 +819,8 @@
   task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata);
     longint start;
+    longint request;
+    int     side;
     if ($realtime != host_end_time) @(negedge cfg_clk);
     reg_write  = write;
     reg_addr   = address;
@@ -713,6 +829,7 @@
     host_read  = !write;
     host_phase = HOST_REQUEST;
     start      = cfg_cycle;
+    request    = core_cycle;
 
     do @(negedge cfg_clk);
     while (reg_ack !== 1'b1 && cfg_cycle - start < ACK_LIMIT);
@@ -736,6 +853,15 @@
     if (trace)
       $display("trace %0d: register %s %02h %08h", core_cycle, write ? "write" : "read", address,
                write ? wdata : rdata);
+
+    // wait counters against the waits seen at the ports
+    if (ack_rise_cycle < request) fail("bench: no core edge saw reg_ack rise");
+    last_ack_cycle = ack_rise_cycle;
+    side = waits_side(address);
+    if (side >= 0) begin
+      if (write) waits_written(side, wdata, request, ack_rise_cycle);
+      else       check_waits_read(side, rdata, request, ack_rise_cycle);
+    end
     progress();
   endtask
 
@@ -979,12 +1105,14 @@
     blocks_numbered = 0;
     model_nodes     = NODES_RESET;
     model_blocks    = '0;
+    waits_cleared_by_reset();
     progress();
   endtask
 
   task automatic core_reset_rise();
     core_rst_n      = 1'b1;
     core_rise_cycle = core_cycle;
+    waits_counting_after_reset();
     progress();
   endtask
 
@@ -1127,6 +1255,21 @@
     mark_reads_base();
   endtask
 
+  // out_ready is held high in the workload run, so no output wait may be
+  // counted there once the core reset has ended. A gate-level run can start
+  // with out_valid high before that, so earlier cycles are left out.
+  task automatic read_wait_counters(input string what);
+    logic [31:0] value;
+    reg_read_word(ADDR_LOAD_WAITS, value);
+    if (test_name == "workload") begin
+      if (waits_between(OUTPUT_SIDE, core_rise_cycle + 2, core_cycle - 1) != 0)
+        fail("bench: output waits in the workload run");
+      reg_expect(ADDR_OUT_WAITS, '0, {what, ": OUTPUT_WAITS with out_ready high"});
+    end else begin
+      reg_read_word(ADDR_OUT_WAITS, value);
+    end
+  endtask
+
   task automatic finish_play(input string what);
     logic [31:0] status;
     while (beat_count < expect_beats || done_count < jobs_accepted) @(negedge core_clk);
@@ -1142,6 +1285,7 @@
     reg_read_word(ADDR_STATUS, status);
     if ((status & ~(ST_BANK_A | ST_BANK_B)) !== '0)
       fail($sformatf("%s: STATUS %08h at the end, only bank bits may be set", what, status));
+    read_wait_counters({what, ": wait counters at the end"});
     $display("%s: %0d beats compared, %0d jobs, %0d starts ignored, ERRORS %02h",
              what, beat_count, jobs_accepted, jobs_ignored, expect_errors);
   endtask
@@ -1153,6 +1297,62 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Wait counters in traffic
+  // ---------------------------------------------------------------------------
+
+  function automatic bit traffic_over();
+    return stim_done && beat_count >= expect_beats;
+  endfunction
+
+  // out_ready is held low for three cycles once a beat is offered, on top of
+  // any hold that is running.
+  task automatic saturate_output_waits();
+    longint counted_from;
+    reg_write_word(ADDR_OUT_WAITS, WAITS_MAX - 1);
+    counted_from = last_ack_cycle;
+    while (out_valid !== 1'b1 && !traffic_over()) @(negedge core_clk);
+    if (hold_left < 3) hold_left = 3;
+    while (waits_between(OUTPUT_SIDE, counted_from, core_cycle - 1) < 3) begin
+      if (traffic_over()) fail("bench: fewer than three output waits after the preset of OUTPUT_WAITS");
+      @(negedge core_clk);
+    end
+    reg_expect(ADDR_OUT_WAITS, WAITS_MAX, "OUTPUT_WAITS after saturating");
+    reg_expect(ADDR_OUT_WAITS, WAITS_MAX, "OUTPUT_WAITS read again after saturating");
+    reg_write_word(ADDR_OUT_WAITS, '0);
+    $display("OUTPUT_WAITS saturated after %0d output waits, then cleared",
+             waits_between(OUTPUT_SIDE, counted_from, core_cycle - 1));
+  endtask
+
+  task automatic watch_wait_counters();
+    int     reads;
+    bit     saturated_once;
+    longint next_read;
+    reads          = 0;
+    saturated_once = 1'b0;
+    next_read      = core_cycle + WATCH_INTERVAL;
+    @(negedge core_clk);
+    while (!traffic_over()) begin
+      if (core_cycle >= next_read) begin
+        if (test_name == "backpressure" && !saturated_once && beat_count > 0) begin
+          saturate_output_waits();
+          saturated_once = 1'b1;
+        end
+        if (test_name == "random" && reads == 1) begin
+          reg_write_word(ADDR_LOAD_WAITS, random_word());
+          reg_write_word(ADDR_OUT_WAITS,  random_word());
+        end
+        read_wait_counters($sformatf("read %0d in traffic", reads + 1));
+        reads++;
+        next_read = core_cycle + WATCH_INTERVAL;
+      end
+      @(negedge core_clk);
+    end
+    $display("%0d reads of both wait counters in traffic", reads);
+    if (reads < 3) fail($sformatf("only %0d reads of the wait counters in traffic", reads));
+    if (test_name == "backpressure" && !saturated_once) fail("OUTPUT_WAITS was not saturated in traffic");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Watchdog
   // ---------------------------------------------------------------------------
 
@@ -1214,6 +1414,7 @@
     reg_expect(ADDR_STATUS, '0,          what);
     reg_expect(ADDR_ERRORS, '0,          what);
     reg_expect(ADDR_DONE,   '0,          what);
+    read_wait_counters(what);
   endtask
 
   task automatic register_access_checks();
@@ -1225,7 +1426,7 @@
     reg_expect(8'h07, NODES_RESET, "address bits 1:0");
 
     // reserved addresses read 0
-    for (int address = 8'h18; address < 256; address += 4)
+    for (int address = ADDR_RESERVED; address < 256; address += 4)
       reg_expect(8'(address), '0, "reserved address");
 
     // read-write fields and their widths
@@ -1249,9 +1450,9 @@
     reg_expect(ADDR_ERRORS, '0,       "ERRORS after a write of ones");
 
     // reserved addresses ignore writes
-    for (int address = 8'h18; address < 256; address += 4)
+    for (int address = ADDR_RESERVED; address < 256; address += 4)
       reg_write_word(8'(address), 32'hFFFF_FFFF);
-    for (int address = 8'h18; address < 256; address += 4)
+    for (int address = ADDR_RESERVED; address < 256; address += 4)
       reg_expect(8'(address), '0, "reserved address after a write");
     reg_expect(ADDR_NODES,  32'h0000_003C, "NODES after reserved writes");
     reg_expect(ADDR_BLOCKS, 32'h0000_EDCB, "BLOCKS after reserved writes");
@@ -1259,6 +1460,70 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Wait counters on an idle port and in a bias load
+  // ---------------------------------------------------------------------------
+
+  // Bias beats back to back are taken one in four cycles, so ld_valid stays
+  // high while ld_ready is low for about three cycles per beat.
+  task automatic bias_load(input int beats);
+    for (int beat = 0; beat < beats; beat++) push_beat(TAG_BIAS, '0);
+    drain_load();
+    repeat (8) @(negedge core_clk);
+  endtask
+
+  task automatic wait_counter_checks();
+    longint counted_from;
+    longint waits;
+
+    // reset value, load, clear and address decode
+    reg_expect(ADDR_LOAD_WAITS, '0, "LOAD_WAITS reset value");
+    reg_expect(ADDR_OUT_WAITS,  '0, "OUTPUT_WAITS reset value");
+    reg_write_word(ADDR_LOAD_WAITS, 32'hA5C3_0F96);
+    reg_write_word(ADDR_OUT_WAITS,  32'h5A3C_F069);
+    reg_expect(ADDR_LOAD_WAITS, 32'hA5C3_0F96, "LOAD_WAITS after a write");
+    reg_expect(ADDR_OUT_WAITS,  32'h5A3C_F069, "OUTPUT_WAITS after a write");
+    reg_expect(8'h1B,           32'hA5C3_0F96, "LOAD_WAITS through address 1B");
+    reg_expect(8'h1D,           32'h5A3C_F069, "OUTPUT_WAITS through address 1D");
+    reg_write_word(ADDR_LOAD_WAITS, '0);
+    reg_write_word(ADDR_OUT_WAITS,  '0);
+    reg_expect(ADDR_LOAD_WAITS, '0, "LOAD_WAITS after writing 0");
+    reg_expect(ADDR_OUT_WAITS,  '0, "OUTPUT_WAITS after writing 0");
+
+    // every wait of a bias load is counted, and no output wait
+    counted_from = core_cycle;
+    bias_load(64);
+    waits = waits_between(LOAD_SIDE, counted_from, core_cycle - 1);
+    $display("bias load of 64 beats: %0d wait cycles at the load port", waits);
+    if (waits < 128) fail($sformatf("bench: bias load of 64 beats made only %0d wait cycles", waits));
+    reg_expect(ADDR_LOAD_WAITS, 32'(waits), "LOAD_WAITS after a bias load");
+    reg_expect(ADDR_OUT_WAITS,  '0,         "OUTPUT_WAITS after a bias load");
+
+    // saturation one below the top
+    reg_write_word(ADDR_LOAD_WAITS, WAITS_MAX - 1);
+    counted_from = last_ack_cycle;
+    bias_load(8);
+    waits = waits_between(LOAD_SIDE, counted_from, core_cycle - 1);
+    if (waits < 3) fail($sformatf("bench: bias load of 8 beats made only %0d wait cycles", waits));
+    reg_expect(ADDR_LOAD_WAITS, WAITS_MAX, "LOAD_WAITS after saturating");
+    reg_expect(ADDR_LOAD_WAITS, WAITS_MAX, "LOAD_WAITS read again after saturating");
+    reg_write_word(ADDR_LOAD_WAITS, '0);
+    reg_expect(ADDR_LOAD_WAITS, '0, "LOAD_WAITS after writing 0 to a saturated counter");
+  endtask
+
+  // Both counters hold written values up to the reset, which must clear them.
+  task automatic preset_before_core_reset();
+    reg_write_word(ADDR_LOAD_WAITS, 32'h8765_4321);
+    reg_write_word(ADDR_OUT_WAITS,  32'h1357_9BDF);
+    reg_expect(ADDR_LOAD_WAITS, 32'h8765_4321, "LOAD_WAITS before a core reset");
+    reg_expect(ADDR_OUT_WAITS,  32'h1357_9BDF, "OUTPUT_WAITS before a core reset");
+  endtask
+
+  task automatic expect_waits_cleared(input string what);
+    reg_expect(ADDR_LOAD_WAITS, '0, what);
+    reg_expect(ADDR_OUT_WAITS,  '0, what);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Crafted job sequence for STATUS, ERRORS and ctl_stall
   // ---------------------------------------------------------------------------
 
@@ -1297,6 +1562,7 @@
       reg_expect(ADDR_ID,     ID_VALUE,     "ID during a job");
       reg_expect(ADDR_NODES,  model_nodes,  "NODES during a job");
       reg_expect(ADDR_BLOCKS, model_blocks, "BLOCKS during a job");
+      read_wait_counters("wait counters during a job");
     end
   endtask
 
@@ -1649,9 +1915,11 @@
     transfer_cfg_cycles = int'(cfg_cycle - start);
     port_release();
     $display("a register transfer takes %0d cfg cycles", transfer_cfg_cycles);
-    for (int offset = 0; offset <= transfer_cfg_cycles + 1; offset++)
+    for (int offset = 0; offset <= transfer_cfg_cycles + 1; offset++) begin
       for (int variant = 0; variant < 3; variant++)
         cfg_reset_in_transfer(variant, offset);
+      read_wait_counters($sformatf("wait counters after cfg resets at +%0d", offset));
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1736,19 +2004,27 @@
   task automatic run_case_test();
     load_case(case_name);
     power_on_reset(12, 6);
-    play_case(test_name);
+    begin_play();
+    fork
+      exec_stimulus();
+      watch_wait_counters();
+    join
+    finish_play(test_name);
     if (test_name == "workload") report_block_cycles();
   endtask
 
   task automatic run_registers();
     power_on_reset(12, 6);
     register_access_checks();
+    wait_counter_checks();
     crafted_jobs();
     same_cycle_set_and_clear();
+    preset_before_core_reset();
     @(negedge core_clk);
     core_reset_pulse(CORE_RESET_MIN);
     wait_core_settled();
     expect_reset_values("after a core reset");
+    expect_waits_cleared("wait counters after a core reset");
     if (case_name != "") begin
       load_case(case_name);
       play_case(case_name);
@@ -1756,7 +2032,8 @@
   endtask
 
   task automatic run_core_reset();
-    int trigger;
+    int     trigger;
+    longint held;
     load_case(case_name);
     power_on_reset(12, 6);
 
@@ -1792,11 +2069,57 @@
       core_reset_in_transfer(1'b0, offset);
     end
 
+    // wait counters cleared on an idle port
+    preset_before_core_reset();
+    core_reset_pulse(CORE_RESET_MIN);
+    wait_core_settled();
+    expect_waits_cleared("wait counters after a core reset");
+
+    // A bias beat is offered from the first cycle with ld_ready low until the
+    // port takes it after the reset. The port still takes beats in the first
+    // cycles after the pin falls.
+    fork
+      core_reset_pulse(3 * CORE_RESET_MIN);
+      begin
+        while (core_rst_n !== 1'b0 || flush_request || ld_ready !== 1'b0) @(negedge core_clk);
+        load_queue.push_back('{tag: TAG_BIAS, data: ZERO_BEAT});
+      end
+    join
+    wait_core_settled();
+    while (load_queue.size() > 0) @(negedge core_clk);
+    held = waits_between(LOAD_SIDE, core_fall_cycle, core_rise_cycle + 1);
+    $display("beat held through a core reset: %0d wait cycles before the reset ended", held);
+    if (held < CORE_RESET_MIN) fail($sformatf("bench: only %0d wait cycles under the held beat", held));
+    read_wait_counters("wait counters after a beat held through a core reset");
+
     // full replay from the first cycle after a reset
     core_reset_pulse(CORE_RESET_MIN);
     play_case("replay after core reset");
   endtask
 
+  // A cfg reset alone keeps both counters. LOAD_WAITS holds a written value and
+  // OUTPUT_WAITS the waits of the play.
+  task automatic cfg_reset_keeps_waits();
+    logic [31:0] load_before;
+    logic [31:0] output_before;
+    longint      quiet_from;
+    reg_write_word(ADDR_LOAD_WAITS, 32'h2468_ACE1);
+    reg_read_word(ADDR_LOAD_WAITS, load_before);
+    reg_read_word(ADDR_OUT_WAITS,  output_before);
+    if (output_before == '0) fail("bench: no output waits counted before the cfg reset");
+    quiet_from = core_cycle;
+    @(negedge cfg_clk);
+    cfg_reset_fall();
+    repeat (CFG_RESET_MIN) @(negedge cfg_clk);
+    cfg_reset_rise();
+    wait_cfg_settled();
+    reg_expect(ADDR_LOAD_WAITS, load_before,   "LOAD_WAITS after a cfg reset");
+    reg_expect(ADDR_OUT_WAITS,  output_before, "OUTPUT_WAITS after a cfg reset");
+    if (waits_between(LOAD_SIDE, quiet_from, core_cycle - 1) != 0 ||
+        waits_between(OUTPUT_SIDE, quiet_from, core_cycle - 1) != 0)
+      fail("bench: waits at the ports around the cfg reset");
+  endtask
+
   task automatic run_cfg_reset();
     load_case(case_name);
     power_on_reset(12, 6);
@@ -1806,6 +2129,7 @@
       cfg_reset_sweep();
     join
     finish_play("case under cfg resets");
+    cfg_reset_keeps_waits();
   endtask
 
   task automatic run_both_resets();
@@ -1865,6 +2189,9 @@
     endcase
     repeat (20) @(negedge core_clk);
     $display("%0d core cycles, %0d core resets, %0d cfg resets", core_cycle, core_resets, cfg_resets);
+    $display("waits at the ports: %0d load, %0d output; %0d reads of LOAD_WAITS and %0d of OUTPUT_WAITS in bound",
+             waits_total(LOAD_SIDE), waits_total(OUTPUT_SIDE), waits_reads[LOAD_SIDE], waits_reads[OUTPUT_SIDE]);
+    if (waits_reads[LOAD_SIDE] == 0 || waits_reads[OUTPUT_SIDE] == 0) fail("wait counters never read");
     $display("BENCH PASS");
     $finish;
   end
