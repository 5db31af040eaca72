diff -ruN a/tb/raisin_dec_tb.sv b/tb/raisin_dec_tb.sv
--- a/tb/raisin_dec_tb.sv
+++ b/tb/raisin_dec_tb.sv
@@ -231,7 +231,10 @@
         break;
       end
       if (op inside {"L", "H"}) begin
-        reset_events.push_back('{cycle_read, op, 8'h00, 32'h0, 1'b0, 1'b0, 1'b0, -1});
+        address = '0;
+        if (words.size() >= 3 && $sscanf(words[2], "%h", address) != 1)
+          fail($sformatf("presetn line with an unreadable address: %s", line));
+        reset_events.push_back('{cycle_read, op, address, 32'h0, 1'b0, 1'b0, 1'b0, -1});
         continue;
       end
       address = '0;
@@ -364,17 +367,31 @@
     end
   endtask
 
+  // presetn moves at a pclk falling edge, or a tenth of a period after a
+  // rising edge for lines with address 01
+  localparam bit [7:0] PRESETN_AT_RISE = 8'h01;
+
+  function automatic void apply_presetn(bit at_rise, int edge_cycle);
+    while (next_reset_event < reset_events.size() && reset_events[next_reset_event].cycle <= edge_cycle
+           && (reset_events[next_reset_event].address == PRESETN_AT_RISE) == at_rise) begin
+      presetn = reset_events[next_reset_event].op == "H";
+      if (!presetn) begin
+        coupling_candidates.delete();
+        coupling_candidates.push_back(16'h0);
+      end
+      next_reset_event++;
+    end
+  endfunction
+
   task automatic drive_presetn();
+    int edge_cycle;
     forever begin
+      @(posedge pclk);
+      edge_cycle = cycle;
+      #(0.1 * pclk_ns);
+      apply_presetn(1'b1, edge_cycle);
       @(negedge pclk);
-      while (next_reset_event < reset_events.size() && reset_events[next_reset_event].cycle <= cycle) begin
-        presetn = reset_events[next_reset_event].op == "H";
-        if (!presetn) begin
-          coupling_candidates.delete();
-          coupling_candidates.push_back(16'h0);
-        end
-        next_reset_event++;
-      end
+      apply_presetn(1'b0, cycle);
     end
   endtask
 
