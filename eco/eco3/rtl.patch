diff -ruN a/rtl/dec_cfg_sync.sv b/rtl/dec_cfg_sync.sv
--- a/rtl/dec_cfg_sync.sv
+++ b/rtl/dec_cfg_sync.sv
@@ -4,9 +4,10 @@
 // an acknowledge toggle through dec_sync. The configuration bank goes to
 // clk_adc, the coefficients come back to a pclk mirror in free-running
 // transfers, and dropped and clipped samples come back as overflow and
-// saturation requests. Data crosses
-// only in hold registers that stay still from the request until its
-// acknowledge returns, and every handshake is reset by presetn on both sides.
+// saturation requests. Data crosses only in hold registers that stay still
+// from the request until its acknowledge returns. A run of register accesses
+// with psel held high crosses as one bank, and every handshake is reset by
+// presetn on both sides.
 module dec_cfg_sync (
   input  logic        pclk,
   input  logic        prst_n,
@@ -15,6 +16,7 @@
   input  logic [3:0]  cfg_delay,
   input  logic        cfg_freeze,
   input  logic        cfg_changed,
+  input  logic        apb_psel,
   output logic [17:0] mirror_g,
   output logic [15:0] mirror_c,
   output logic        overflow_set,
@@ -46,17 +48,19 @@
   //
   // We force both ends of every toggle pair to zero, so a pair agrees again
   // after the reset and no toggle from before it is taken for a new one. The
-  // clk_adc side is forced first because clk_adc is the faster clock (3.6 or
-  // 6 times pclk), so every toggle the pclk side compares after its own
-  // release was sampled after that force. The clk_adc side stays in reset one edge longer than its
-  // synchronizer says. The pclk side was forced before presetn rose, so by then
-  // every toggle the clk_adc side compares was sampled after that force and
-  // well clear of it.
+  // clk_adc side is forced first, because clk_adc is at least twice as fast
+  // as pclk, so every toggle the pclk side compares after its own release was
+  // sampled after that force. The clk_adc side leaves reset one edge after
+  // its synchronizer, and only once the bank request reads zero. When the pclk
+  // synchronizer resolves the fall of presetn an edge late, the pclk side is
+  // forced only after presetn has risen, and a request from before the reset
+  // would otherwise be taken as new and load a bank that software never sees.
   logic cfg_settled;
   logic cfg_live;
+  logic bank_request_seen;
 
   always_ff @(posedge clk_adc)
-    cfg_settled <= cfg_rst_n;
+    cfg_settled <= cfg_rst_n && (cfg_settled || !bank_request_seen);
 
   assign cfg_live = cfg_rst_n && cfg_settled;
 
@@ -71,10 +75,10 @@
   logic [3:0]  bank_hold_delay;
   logic        bank_hold_freeze;
 
-  // A write seen while a transfer is out waits in bank_pending and goes whole
-  // in the next one.
+  // A write waits in bank_pending while a transfer is out or psel is high,
+  // so the writes of a burst cross together at the first idle edge after it.
   assign bank_idle = bank_request == bank_acknowledge_seen;
-  assign bank_start = bank_idle && (bank_pending || cfg_changed);
+  assign bank_start = bank_idle && !apb_psel && (bank_pending || cfg_changed);
 
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
@@ -99,7 +103,6 @@
   end
 
   // Configuration bank, clk_adc side
-  logic bank_request_seen;
   logic bank_acknowledge;
   logic bank_arrived;
 
diff -ruN a/rtl/raisin_dec.sv b/rtl/raisin_dec.sv
--- a/rtl/raisin_dec.sv
+++ b/rtl/raisin_dec.sv
@@ -110,6 +110,7 @@
     .cfg_delay    (cfg_delay),
     .cfg_freeze   (cfg_freeze),
     .cfg_changed  (cfg_changed),
+    .apb_psel     (apb_psel),
     .mirror_g     (mirror_g),
     .mirror_c     (mirror_c),
     .overflow_set (overflow_set),
