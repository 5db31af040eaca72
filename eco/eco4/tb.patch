diff -ruN a/tb/raisin_dec_tb.sv b/tb/raisin_dec_tb.sv
--- a/tb/raisin_dec_tb.sv
+++ b/tb/raisin_dec_tb.sv
@@ -225,7 +225,7 @@
     while (next_line(file, line)) begin
       split_words(line, words);
       op = words.size() >= 2 && words[1].len() == 1 ? words[1].getc(0) : 8'h00;
-      if ($sscanf(words[0], "%d", cycle_read) != 1 || !(op inside {"L", "H", "W", "R", "G", "C"})
+      if ($sscanf(words[0], "%d", cycle_read) != 1 || !(op inside {"L", "H", "I", "W", "R", "G", "C"})
           || (!(op inside {"L", "H"}) && words.size() != 6)) begin
         fail($sformatf("unreadable apb line: %s", line));
         break;
@@ -476,10 +476,14 @@
         ready_seen = 1'b0;
         waits = 0;
       end
+      // An I line keeps psel low over the next edge
       if (apb_phase == IDLE) begin
         apb_psel = 1'b0;
         apb_penable = 1'b0;
-        if (next_access < accesses.size() && edge_cycle >= accesses[next_access].cycle) begin
+        if (next_access < accesses.size() && edge_cycle >= accesses[next_access].cycle
+            && accesses[next_access].op == "I") begin
+          next_access++;
+        end else if (next_access < accesses.size() && edge_cycle >= accesses[next_access].cycle) begin
           current = accesses[next_access];
           next_access++;
           apb_psel = 1'b1;
