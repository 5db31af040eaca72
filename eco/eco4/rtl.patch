--- a/rtl/dec_cfg_sync.sv
+++ b/rtl/dec_cfg_sync.sv
@@ -6,7 +6,8 @@
 // transfers, and dropped and clipped samples come back as overflow and
 // saturation requests. Data crosses only in hold registers that stay still
 // from the request until its acknowledge returns. A run of register accesses
-// with psel held high crosses as one bank, and every handshake is reset by
+// with psel held high crosses as one bank once psel falls, from a staged copy
+// if the transfer before it is still out, and every handshake is reset by
 // presetn on both sides.
 module dec_cfg_sync (
   input  logic        pclk,
@@ -51,10 +52,7 @@
   // clk_adc side is forced first, because clk_adc is at least twice as fast
   // as pclk, so every toggle the pclk side compares after its own release was
   // sampled after that force. The clk_adc side leaves reset one edge after
-  // its synchronizer, and only once the bank request reads zero. When the pclk
-  // synchronizer resolves the fall of presetn an edge late, the pclk side is
-  // forced only after presetn has risen, and a request from before the reset
-  // would otherwise be taken as new and load a bank that software never sees.
+  // its synchronizer, and only once the bank request reads zero.
   logic cfg_settled;
   logic cfg_live;
   logic bank_request_seen;
@@ -64,41 +62,92 @@
 
   assign cfg_live = cfg_rst_n && cfg_settled;
 
+  // The bank's clk_adc side also waits until it has seen the pclk side in
+  // reset and out of it again. When the pclk synchronizer resolves the fall
+  // of presetn an edge late, the pclk side is reset only after presetn has
+  // risen, and a transfer that it starts just before that reset must not
+  // load a bank that software never sees, however late its request arrives.
+  // Each reset of this side starts the wait afresh, so a late release of an
+  // earlier pulse is never taken for this one.
+  logic apb_rst_seen_n;
+  logic apb_reset_passed;
+  logic bank_settled;
+  logic bank_live;
+
+  dec_sync apb_reset_seen_sync (
+    .clk(clk_adc),
+    .d  (prst_n),
+    .q  (apb_rst_seen_n)
+  );
+
+  always_ff @(posedge clk_adc) begin
+    apb_reset_passed <= !apb_rst_seen_n || (apb_reset_passed && cfg_rst_n && !bank_settled);
+    bank_settled <= cfg_rst_n && (bank_settled || (apb_reset_passed && apb_rst_seen_n));
+  end
+
+  assign bank_live = cfg_rst_n && bank_settled;
+
   // Configuration bank, pclk side
   logic        bank_request;
   logic        bank_pending;
+  logic        bank_staged;
   logic        bank_acknowledge_seen;
   logic        bank_idle;
+  logic        bank_done;
   logic        bank_start;
+  logic        bank_stage;
+  logic [4:0]  bank_stage_step;
+  logic [15:0] bank_stage_dump;
+  logic [3:0]  bank_stage_delay;
+  logic        bank_stage_freeze;
   logic [4:0]  bank_hold_step;
   logic [15:0] bank_hold_dump;
   logic [3:0]  bank_hold_delay;
   logic        bank_hold_freeze;
 
-  // A write waits in bank_pending while a transfer is out or psel is high,
-  // so the writes of a burst cross together at the first idle edge after it.
+  // A write waits in bank_pending while psel is high, so the writes of a
+  // burst are taken together at the first idle edge after it. If a transfer
+  // is still out then, the burst is staged, and the staged copy starts at
+  // the first edge where the handshake is idle, whatever psel is. A later
+  // burst that ends before that replaces the copy.
   assign bank_idle = bank_request == bank_acknowledge_seen;
-  assign bank_start = bank_idle && !apb_psel && (bank_pending || cfg_changed);
+  assign bank_done = !apb_psel && (bank_pending || cfg_changed);
+  assign bank_start = bank_idle && (bank_done || bank_staged);
+  assign bank_stage = !bank_idle && bank_done;
 
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       bank_request <= 1'b0;
       bank_pending <= 1'b0;
-    end else if (bank_start) begin
-      bank_request <= !bank_request;
-      bank_pending <= 1'b0;
-    end else if (cfg_changed) begin
-      bank_pending <= 1'b1;
+      bank_staged <= 1'b0;
+    end else begin
+      if (bank_start)
+        bank_request <= !bank_request;
+      if (bank_done)
+        bank_pending <= 1'b0;
+      else if (cfg_changed)
+        bank_pending <= 1'b1;
+      bank_staged <= bank_stage || (bank_staged && !bank_start);
+    end
+  end
+
+  // Staged and held banks are only read after they are written, so they
+  // need no reset
+  always_ff @(posedge pclk) begin
+    if (prst_n && bank_stage) begin
+      bank_stage_step <= cfg_step;
+      bank_stage_dump <= cfg_dump;
+      bank_stage_delay <= cfg_delay;
+      bank_stage_freeze <= cfg_freeze;
     end
   end
 
-  // Held banks are only read after a request, so they need no reset
   always_ff @(posedge pclk) begin
     if (prst_n && bank_start) begin
-      bank_hold_step <= cfg_step;
-      bank_hold_dump <= cfg_dump;
-      bank_hold_delay <= cfg_delay;
-      bank_hold_freeze <= cfg_freeze;
+      bank_hold_step <= bank_done ? cfg_step : bank_stage_step;
+      bank_hold_dump <= bank_done ? cfg_dump : bank_stage_dump;
+      bank_hold_delay <= bank_done ? cfg_delay : bank_stage_delay;
+      bank_hold_freeze <= bank_done ? cfg_freeze : bank_stage_freeze;
     end
   end
 
@@ -115,7 +164,7 @@
   assign bank_arrived = bank_request_seen != bank_acknowledge;
 
   always_ff @(posedge clk_adc) begin
-    if (!cfg_live)
+    if (!bank_live)
       bank_acknowledge <= 1'b0;
     else
       bank_acknowledge <= bank_request_seen;
@@ -129,7 +178,7 @@
   logic        bank_loaded;
 
   always_ff @(posedge clk_adc) begin
-    if (!cfg_live) begin
+    if (!bank_live) begin
       bank_step <= STEP_RESET;
       bank_dump <= DUMP_RESET;
       bank_delay <= DELAY_RESET;
