diff -ruN a/rtl/dec_apb_regs.sv b/rtl/dec_apb_regs.sv
--- a/rtl/dec_apb_regs.sv
+++ b/rtl/dec_apb_regs.sv
@@ -33,7 +33,7 @@
   input  logic        saturated_set
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5244_0101;
+  localparam logic [31:0] BLOCK_ID = 32'h5244_0102;
 
   localparam logic [2:0] ADDRESS_ID       = 3'd0;
   localparam logic [2:0] ADDRESS_STEP     = 3'd1;
@@ -69,6 +69,11 @@
   assign write = accept && apb_pwrite && mapped;
   assign read  = accept && !apb_pwrite && mapped;
 
+  // A write to ID, GAIN or COUPLING changes nothing and answers with an error
+  logic read_only;
+
+  assign read_only = index == ADDRESS_ID || index == ADDRESS_GAIN || index == ADDRESS_COUPLING;
+
   // Read mux
   logic [31:0] read_value;
 
@@ -95,7 +100,7 @@
       ready <= accept;
       if (accept) begin
         apb_prdata <= mapped ? read_value : 32'd0;
-        apb_pslverr <= !mapped;
+        apb_pslverr <= !mapped || (apb_pwrite && read_only);
       end
     end
   end
