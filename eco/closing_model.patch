--- a/tb/frs_model.sv
+++ b/tb/frs_model.sv
@@ -370,6 +370,11 @@
         flow_table[bank][row][hit_way].last_seen = now_flow;
         state = flow_table[bank][row][hit_way].state;
         index = flow_table[bank][row][hit_way].index;
+        if (state == 3'd4) begin
+          flow_table[bank][row][hit_way].valid = 0;
+          flow_table[bank][row][hit_way].state = 3'd7;
+          aged_lookups++;
+        end
       end
       else begin
         state = tcp ? frs_rules::tcp_next(3'd5, flags) : 3'd0;
@@ -384,6 +389,11 @@
           flow_table[bank][row][free_way].index = rule_index;
           flow_table[bank][row][free_way].last_seen = now_flow;
           flow_table[bank][row][free_way].state = state;
+          // a closed new flow was never valid, so it is not counted
+          if (state == 3'd4) begin
+            flow_table[bank][row][free_way].valid = 0;
+            flow_table[bank][row][free_way].state = 3'd7;
+          end
         end
       end
 
