--- a/rtl/dec_apb_regs.sv
+++ b/rtl/dec_apb_regs.sv
@@ -5,7 +5,7 @@
 // a write lands at the end of the setup phase. Read data and the error flag are
 // registered at that same edge. The configuration bank kept here is copied to
 // clk_adc by dec_cfg_sync, which also supplies the coefficient mirror read
-// through GAIN and COUPLING and the requests that set OVERFLOW.
+// through GAIN and COUPLING and the requests that set OVERFLOW and SATURATED.
 module dec_apb_regs (
   input  logic        pclk,
   input  logic        rst_n,
@@ -29,10 +29,11 @@
   output logic        cfg_changed,
   input  logic [17:0] mirror_g,
   input  logic [15:0] mirror_c,
-  input  logic        overflow_set
+  input  logic        overflow_set,
+  input  logic        saturated_set
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5244_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5244_0101;
 
   localparam logic [2:0] ADDRESS_ID       = 3'd0;
   localparam logic [2:0] ADDRESS_STEP     = 3'd1;
@@ -51,6 +52,7 @@
   logic        ready;
   logic [15:0] coupling_hold;
   logic        overflow;
+  logic        saturated;
 
   // Address decode
   logic       mapped;
@@ -79,7 +81,7 @@
       ADDRESS_FREEZE:   read_value = {31'd0, cfg_freeze};
       ADDRESS_GAIN:     read_value = {14'd0, mirror_g};
       ADDRESS_COUPLING: read_value = {{16{coupling_hold[15]}}, coupling_hold};
-      ADDRESS_STATUS:   read_value = {31'd0, overflow};
+      ADDRESS_STATUS:   read_value = {30'd0, saturated, overflow};
     endcase
   end
 
@@ -160,4 +162,18 @@
       overflow <= 1'b0;
   end
 
+  // Saturation status, set wins over the clear
+  logic saturated_clear;
+
+  assign saturated_clear = write && index == ADDRESS_STATUS && apb_pwdata[1];
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n)
+      saturated <= 1'b0;
+    else if (saturated_set)
+      saturated <= 1'b1;
+    else if (saturated_clear)
+      saturated <= 1'b0;
+  end
+
 endmodule
--- a/rtl/dec_cfg_sync.sv
+++ b/rtl/dec_cfg_sync.sv
@@ -3,7 +3,8 @@
 // Three handshakes pass between the domains, each a request toggle answered by
 // an acknowledge toggle through dec_sync. The configuration bank goes to
 // clk_adc, the coefficients come back to a pclk mirror in free-running
-// transfers, and dropped samples come back as overflow requests. Data crosses
+// transfers, and dropped and clipped samples come back as overflow and
+// saturation requests. Data crosses
 // only in hold registers that stay still from the request until its
 // acknowledge returns, and every handshake is reset by presetn on both sides.
 module dec_cfg_sync (
@@ -17,6 +18,7 @@
   output logic [17:0] mirror_g,
   output logic [15:0] mirror_c,
   output logic        overflow_set,
+  output logic        saturated_set,
   input  logic        clk_adc,
   input  logic        cfg_rst_n,
   // No crossing is reset by the datapath reset, so a clk_adc reset alone
@@ -31,7 +33,8 @@
   output logic        loaded_strobe,
   input  logic [17:0] coef_g,
   input  logic [15:0] coef_c,
-  input  logic        drop
+  input  logic        drop,
+  input  logic        clipped
 );
 
   localparam logic [4:0]  STEP_RESET  = 5'd10;
@@ -259,4 +262,52 @@
     .q  (overflow_acknowledge_seen)
   );
 
+  // Saturation requests, clk_adc side
+  logic saturated_request;
+  logic saturated_pending;
+  logic saturated_acknowledge_seen;
+  logic saturated_idle;
+
+  // The same handshake as for overflow, so clips merge while a request is
+  // out and a clk_adc reset alone loses none
+  assign saturated_idle = saturated_request == saturated_acknowledge_seen;
+
+  always_ff @(posedge clk_adc) begin
+    if (!cfg_live) begin
+      saturated_request <= 1'b0;
+      saturated_pending <= 1'b0;
+    end else if (saturated_idle && (clipped || saturated_pending)) begin
+      saturated_request <= !saturated_request;
+      saturated_pending <= 1'b0;
+    end else if (clipped) begin
+      saturated_pending <= 1'b1;
+    end
+  end
+
+  // Saturation requests, pclk side
+  logic saturated_request_seen;
+  logic saturated_acknowledge;
+
+  dec_sync saturated_request_sync (
+    .clk(pclk),
+    .d  (saturated_request),
+    .q  (saturated_request_seen)
+  );
+
+  always_ff @(posedge pclk) begin
+    if (!prst_n) begin
+      saturated_acknowledge <= 1'b0;
+      saturated_set <= 1'b0;
+    end else begin
+      saturated_acknowledge <= saturated_request_seen;
+      saturated_set <= saturated_request_seen != saturated_acknowledge;
+    end
+  end
+
+  dec_sync saturated_acknowledge_sync (
+    .clk(clk_adc),
+    .d  (saturated_acknowledge),
+    .q  (saturated_acknowledge_seen)
+  );
+
 endmodule
--- a/rtl/dec_output.sv
+++ b/rtl/dec_output.sv
@@ -11,7 +11,8 @@
   input  logic        ddc_ready,
   output logic        ddc_valid,
   output logic [15:0] ddc_data,
-  output logic        drop
+  output logic        drop,
+  output logic        clipped
 );
 
   // Extra stages after saturation that bring the decimator to 23 edges
@@ -63,6 +64,25 @@
   assign sample_valid = delay_valid[DELAY];
   assign sample       = delay_data[DELAY];
 
+  // Clip flags, delayed with their samples
+  logic [DELAY:0] delay_clip;
+
+  always_ff @(posedge clk) begin
+    delay_clip[0] <= rounded[22:15] != {8{rounded[22]}};
+    for (int index = 1; index <= DELAY; index++)
+      delay_clip[index] <= delay_clip[index-1];
+  end
+
+  // A clipped sample counts as it reaches the buffer, whether it is taken or
+  // dropped. The flag is registered here, like drop, because it runs the
+  // length of the strip to the crossings.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      clipped <= 1'b0;
+    else
+      clipped <= sample_valid && delay_clip[DELAY];
+  end
+
   // Buffer state
   logic        out_full;
   logic        skid_full;
--- a/rtl/raisin_dec.sv
+++ b/rtl/raisin_dec.sv
@@ -69,6 +69,7 @@
   logic [17:0] mirror_g;
   logic [15:0] mirror_c;
   logic        overflow_set;
+  logic        saturated_set;
   logic [4:0]  loaded_step;
   logic [15:0] loaded_dump;
   logic [3:0]  loaded_delay;
@@ -77,6 +78,7 @@
   logic [17:0] coef_g;
   logic [15:0] coef_c;
   logic        drop;
+  logic        clipped;
 
   dec_apb_regs registers (
     .pclk        (pclk),
@@ -96,7 +98,8 @@
     .cfg_changed (cfg_changed),
     .mirror_g    (mirror_g),
     .mirror_c    (mirror_c),
-    .overflow_set(overflow_set)
+    .overflow_set (overflow_set),
+    .saturated_set(saturated_set)
   );
 
   dec_cfg_sync crossings (
@@ -110,6 +113,7 @@
     .mirror_g     (mirror_g),
     .mirror_c     (mirror_c),
     .overflow_set (overflow_set),
+    .saturated_set(saturated_set),
     .clk_adc      (clk_adc),
     .cfg_rst_n    (cfg_rst_n),
     .adc_rst_n    (adc_rst_n),
@@ -120,7 +124,8 @@
     .loaded_strobe(loaded_strobe),
     .coef_g       (coef_g),
     .coef_c       (coef_c),
-    .drop         (drop)
+    .drop         (drop),
+    .clipped      (clipped)
   );
 
   // Modulator port and dither
@@ -295,7 +300,8 @@
     .ddc_ready(ddc_ready),
     .ddc_valid(ddc_valid),
     .ddc_data (ddc_data),
-    .drop     (drop)
+    .drop     (drop),
+    .clipped  (clipped)
   );
 
 endmodule
