rtl.patch : wait counters and register map revision 1, as a functional ECO

Generated with "diff -ruN a/rtl b/rtl", a/ holding the rtl/ of release 1.0
and b/ the patched copy. Apply with "patch -p1" inside a copy of the
repository root. rtl/ itself stays as released.

diff -ruN a/rtl/attn_load.sv b/rtl/attn_load.sv
--- a/rtl/attn_load.sv	2026-12-25 12:40:29.321519132 +0000
+++ b/rtl/attn_load.sv	2026-12-25 12:50:01.415454309 +0000
@@ -48,7 +48,9 @@
   output logic         error_kv,
   output logic         error_q,
   output logic         error_codes,
-  output logic         error_bias
+  output logic         error_bias,
+
+  output logic         load_wait
 );
 
   localparam logic [2:0] TAG_KEY   = 3'd0;
@@ -79,8 +81,10 @@
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       mouth_valid <= 1'b0;
+      load_wait   <= 1'b0;
     end else begin
       mouth_valid <= ld_valid && ld_ready;
+      load_wait   <= ld_valid && !ld_ready;
     end
   end
 
diff -ruN a/rtl/attn_out.sv b/rtl/attn_out.sv
--- a/rtl/attn_out.sv	2026-12-25 12:40:29.321519132 +0000
+++ b/rtl/attn_out.sv	2026-12-25 12:50:01.415653398 +0000
@@ -17,7 +17,8 @@
   output logic [127:0] out_data,
   input  logic         out_ready,
 
-  output logic         block_done
+  output logic         block_done,
+  output logic         output_wait
 );
 
   localparam int QUEUE_DEPTH = 2;
@@ -152,6 +153,14 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      output_wait <= 1'b0;
+    end else begin
+      output_wait <= out_valid && !out_ready;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (head_load) begin
       out_data <= skid_valid ? skid_data : send_data;
diff -ruN a/rtl/attn_regs.sv b/rtl/attn_regs.sv
--- a/rtl/attn_regs.sv	2026-12-25 12:40:29.321519132 +0000
+++ b/rtl/attn_regs.sv	2026-12-25 12:50:18.366758728 +0000
@@ -10,11 +10,11 @@
 
   input  logic        cfg_req,
   input  logic        cfg_write,
-  // address bits 1:0 and write bits 31:16 unused
+  // address bits 1:0 unused
   // verilator lint_off UNUSEDSIGNAL
   input  logic [7:0]  cfg_addr,
-  input  logic [31:0] cfg_wdata,
   // verilator lint_on UNUSEDSIGNAL
+  input  logic [31:0] cfg_wdata,
   output logic        core_ack,
   output logic [31:0] core_rdata,
 
@@ -22,23 +22,29 @@
   input  logic [6:0]  err_set,
   input  logic        block_done,
   output logic [7:0]  nodes_m1,
-  output logic [15:0] blocks_m1
+  output logic [15:0] blocks_m1,
+
+  input  logic        load_wait,
+  input  logic        output_wait
 );
 
   // ---------------------------------------------------------------------------
   // Register map
   // ---------------------------------------------------------------------------
 
-  localparam logic [7:0]  ADDR_ID          = 8'h00;
-  localparam logic [7:0]  ADDR_NODES       = 8'h04;
-  localparam logic [7:0]  ADDR_BLOCKS      = 8'h08;
-  localparam logic [7:0]  ADDR_STATUS      = 8'h0C;
-  localparam logic [7:0]  ADDR_ERRORS      = 8'h10;
-  localparam logic [7:0]  ADDR_BLOCKS_DONE = 8'h14;
-
-  localparam logic [31:0] ID_VALUE         = {16'h4D41, 12'h000, 4'(ROWS)};
-  localparam logic [7:0]  NODES_RESET      = 8'hFF;
-  localparam logic [15:0] BLOCKS_RESET     = 16'h0000;
+  localparam logic [7:0]  ADDR_ID           = 8'h00;
+  localparam logic [7:0]  ADDR_NODES        = 8'h04;
+  localparam logic [7:0]  ADDR_BLOCKS       = 8'h08;
+  localparam logic [7:0]  ADDR_STATUS       = 8'h0C;
+  localparam logic [7:0]  ADDR_ERRORS       = 8'h10;
+  localparam logic [7:0]  ADDR_BLOCKS_DONE  = 8'h14;
+  localparam logic [7:0]  ADDR_LOAD_WAITS   = 8'h18;
+  localparam logic [7:0]  ADDR_OUTPUT_WAITS = 8'h1C;
+
+  localparam logic [3:0]  REVISION          = 4'h1;
+  localparam logic [31:0] ID_VALUE          = {16'h4D41, 8'h00, REVISION, 4'(ROWS)};
+  localparam logic [7:0]  NODES_RESET       = 8'hFF;
+  localparam logic [15:0] BLOCKS_RESET      = 16'h0000;
 
   logic        request_seen;
   logic        access;
@@ -48,6 +54,10 @@
   logic [6:0]  errors;
   logic [6:0]  error_clear;
   logic [31:0] blocks_done;
+  logic        load_waits_write;
+  logic        output_waits_write;
+  logic [31:0] load_waits;
+  logic [31:0] output_waits;
 
   // ---------------------------------------------------------------------------
   // Handshake
@@ -90,13 +100,15 @@
 
   always_comb begin
     case (word)
-      ADDR_ID[7:2]          : read_data = ID_VALUE;
-      ADDR_NODES[7:2]       : read_data = {24'h000000, nodes_m1};
-      ADDR_BLOCKS[7:2]      : read_data = {16'h0000, blocks_m1};
-      ADDR_STATUS[7:2]      : read_data = {26'h0000000, status};
-      ADDR_ERRORS[7:2]      : read_data = {25'h0000000, errors};
-      ADDR_BLOCKS_DONE[7:2] : read_data = blocks_done;
-      default               : read_data = 32'h00000000;
+      ADDR_ID[7:2]           : read_data = ID_VALUE;
+      ADDR_NODES[7:2]        : read_data = {24'h000000, nodes_m1};
+      ADDR_BLOCKS[7:2]       : read_data = {16'h0000, blocks_m1};
+      ADDR_STATUS[7:2]       : read_data = {26'h0000000, status};
+      ADDR_ERRORS[7:2]       : read_data = {25'h0000000, errors};
+      ADDR_BLOCKS_DONE[7:2]  : read_data = blocks_done;
+      ADDR_LOAD_WAITS[7:2]   : read_data = load_waits;
+      ADDR_OUTPUT_WAITS[7:2] : read_data = output_waits;
+      default                : read_data = 32'h00000000;
     endcase
   end
 
@@ -144,6 +156,35 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Wait counters
+  // ---------------------------------------------------------------------------
+
+  // A write wins over a wait counted at the same edge, and the counters stop
+  // at all ones.
+  assign load_waits_write   = write_access & (word == ADDR_LOAD_WAITS[7:2]);
+  assign output_waits_write = write_access & (word == ADDR_OUTPUT_WAITS[7:2]);
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      load_waits <= 32'h00000000;
+    end else if (load_waits_write) begin
+      load_waits <= cfg_wdata;
+    end else if (load_wait & (load_waits != 32'hFFFFFFFF)) begin
+      load_waits <= load_waits + 32'd1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      output_waits <= 32'h00000000;
+    end else if (output_waits_write) begin
+      output_waits <= cfg_wdata;
+    end else if (output_wait & (output_waits != 32'hFFFFFFFF)) begin
+      output_waits <= output_waits + 32'd1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Assertions
   // ---------------------------------------------------------------------------
 
@@ -169,4 +210,17 @@
     end
   end
 
+  // Without a write or a reset a wait counter rises by at most the one wait
+  // it was given, and never wraps.
+  always_ff @(posedge core_clk) begin
+    if (reset_seen && ~$past(core_rst) && ~$past(load_waits_write)) begin
+      load_waits_rise : assert ((load_waits >= $past(load_waits)) &&
+                                (load_waits - $past(load_waits) <= 32'($past(load_wait))));
+    end
+    if (reset_seen && ~$past(core_rst) && ~$past(output_waits_write)) begin
+      output_waits_rise : assert ((output_waits >= $past(output_waits)) &&
+                                  (output_waits - $past(output_waits) <= 32'($past(output_wait))));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/mushroom_attn.sv b/rtl/mushroom_attn.sv
--- a/rtl/mushroom_attn.sv	2026-12-25 12:40:29.321519132 +0000
+++ b/rtl/mushroom_attn.sv	2026-12-25 12:50:08.823058295 +0000
@@ -72,6 +72,10 @@
   logic        block_done;
   logic [7:0]  nodes_m1;
   logic [15:0] blocks_m1;
+  logic        load_wait;
+  logic        output_wait;
+  logic        load_wait_carrier;
+  logic        output_wait_carrier;
 
   attn_reg_cfg u_reg_cfg (
     .cfg_clk      (cfg_clk),
@@ -94,22 +98,41 @@
   attn_regs #(
     .ROWS (ROWS)
   ) u_regs (
-    .core_clk   (core_clk),
-    .core_rst   (core_rst),
-    .cfg_req    (cfg_req),
-    .cfg_write  (cfg_write),
-    .cfg_addr   (cfg_addr),
-    .cfg_wdata  (cfg_wdata),
-    .core_ack   (core_ack),
-    .core_rdata (core_rdata),
-    .status     (status),
-    .err_set    (err_set),
-    .block_done (block_done),
-    .nodes_m1   (nodes_m1),
-    .blocks_m1  (blocks_m1)
+    .core_clk    (core_clk),
+    .core_rst    (core_rst),
+    .cfg_req     (cfg_req),
+    .cfg_write   (cfg_write),
+    .cfg_addr    (cfg_addr),
+    .cfg_wdata   (cfg_wdata),
+    .core_ack    (core_ack),
+    .core_rdata  (core_rdata),
+    .status      (status),
+    .err_set     (err_set),
+    .block_done  (block_done),
+    .nodes_m1    (nodes_m1),
+    .blocks_m1   (blocks_m1),
+    .load_wait   (load_wait_carrier),
+    .output_wait (output_wait_carrier)
   );
 
   // ---------------------------------------------------------------------------
+  // Wait carriers
+  // ---------------------------------------------------------------------------
+
+  // The mouths lie on the south and north die edges, far from the counters.
+  // Each wait bit therefore crosses in a register of its own, placed next to
+  // the counters, so that the long wire carries no logic.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      load_wait_carrier   <= 1'b0;
+      output_wait_carrier <= 1'b0;
+    end else begin
+      load_wait_carrier   <= load_wait;
+      output_wait_carrier <= output_wait;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Sequencer
   // ---------------------------------------------------------------------------
 
@@ -239,7 +262,8 @@
     .error_kv          (error_kv),
     .error_q           (error_q),
     .error_codes       (error_codes),
-    .error_bias        (error_bias)
+    .error_bias        (error_bias),
+    .load_wait         (load_wait)
   );
 
   // ---------------------------------------------------------------------------
@@ -414,7 +438,8 @@
     .out_valid     (out_valid),
     .out_data      (out_data),
     .out_ready     (out_ready),
-    .block_done    (block_done)
+    .block_done    (block_done),
+    .output_wait   (output_wait)
   );
 
   // ---------------------------------------------------------------------------
