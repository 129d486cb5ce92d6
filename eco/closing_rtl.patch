--- a/rtl/frs_flow_bank.sv
+++ b/rtl/frs_flow_bank.sv
@@ -311,8 +311,11 @@
   assign took_expired = (insert[0] && (expired[0] || aged[0])) || (insert[1] && (expired[1] || aged[1]));
 
   // merged row
+  logic [1:0] closing_hit;
+
   for (genvar w = 0; w < 2; w++) begin : g_merge
     logic [2:0] state;
+    logic       closing;
 
     always_comb begin
       if (insert[w]) begin
@@ -326,11 +329,19 @@
       end
     end
 
+    // a closing way is written aged
+    // the hit term reads the flags and the stored state, not way_next: the next state comes late
+    // through the state table, and the two agree wherever no valid entry holds state 4. Valid and
+    // state are forced after the existing mux by an AND and three ORs, so that the spare-cell cone
+    // of the metal-only change equals this RTL for every register value.
+    assign closing_hit[w] = update[w] && compare_tcp && (compare_rule[11] || (compare_rule[10] && way_state[w] == 3'd3));
+    assign closing = closing_hit[w] || (insert[w] && compare_new_state == 3'd4);
+
     assign merged[w*128 +: 128] = {
-      state,
+      state | {3{closing}},
       (insert[w] || update[w]) ? compare_time : way_seen[w],
       insert[w] ? compare_rule[7:0] : way_cmi[w],
-      insert[w] || live[w],
+      (insert[w] || live[w]) && !closing,
       insert[w] ? compare_key : way_key[w]
     };
   end
@@ -345,7 +356,10 @@
       aged_count <= 2'd0;
     end else begin
       res_valid <= compare_valid && lookup;
-      aged_count <= compare_write ? 2'(expired[0]) + 2'(expired[1]) : 2'd0;
+      // a lookup in the compare stage always writes (a dropped write follows a scan, and a clear
+      // starts only with the bank empty), and expired and closing_hit never meet on one way
+      aged_count <= compare_write ? 2'(expired[0] || closing_hit[0]) + 2'(expired[1] || closing_hit[1]) : 2'd0;
+      assert (!(compare_valid && lookup && !compare_write)) else $error("bank lookup without its write");
     end
   end
 
