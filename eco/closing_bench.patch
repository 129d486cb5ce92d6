diff --git a/tb/frs_stimulus.sv b/tb/frs_stimulus.sv
index 03293f3..3ae9823 100644
--- a/tb/frs_stimulus.sv
+++ b/tb/frs_stimulus.sv
@@ -152,6 +152,82 @@ package frs_stimulus_pkg;
         void'(recent.pop_front());
       return desc;
     endfunction
+    // flows_open flows at a time, each of 2 to 10 descriptors; close_permille of all flows end with RST or with
+    // FIN after FIN, and a third of those have 1 to 3 late descriptors after the close; 150 per mille are not TCP,
+    // and a quarter of the other TCP flows end with a single FIN
+    bit [175:0] mix [$];
+    int mix_flows;
+    int mix_closing;
+
+    function void closing_mix(int count, int flows_open, int close_permille);
+      bit [103:0] keys [$];
+      int left [$];
+      int tail [$];
+      int ending [$];
+      bit started [$];
+      bit [3:0] flags;
+      int pick;
+      int slot;
+      int to_close;
+      mix.delete();
+      mix_flows = 0;
+      mix_closing = 0;
+      for (int i = 0; i < flows_open; i++) begin
+        keys.push_back(0);
+        left.push_back(0);
+        tail.push_back(0);
+        ending.push_back(0);
+        started.push_back(0);
+      end
+      for (int i = 0; i < count; i++) begin
+        slot = $urandom_range(flows_open - 1);
+
+        // a new flow in an empty slot
+        if (left[slot] == 0) begin
+          pick = $urandom_range(999);
+          mix_flows++;
+          started[slot] = 0;
+          left[slot] = $urandom_range(2, 10);
+          tail[slot] = 0;
+          if (pick < close_permille) begin
+            keys[slot] = random_key(1000);
+            ending[slot] = $urandom_range(1) ? 2 : 3;
+            if (left[slot] < 3)
+              left[slot] = 3;
+            if ($urandom_range(2) == 0)
+              tail[slot] = $urandom_range(1, 3);
+            left[slot] += tail[slot];
+            mix_closing++;
+          end
+          else if (pick < close_permille + 150) begin
+            keys[slot] = random_key(0);
+            ending[slot] = 0;
+          end
+          else begin
+            keys[slot] = random_key(1000);
+            ending[slot] = $urandom_range(3) == 0 ? 1 : 0;
+          end
+        end
+
+        // flags of the next descriptor of the flow
+        to_close = left[slot] - tail[slot];
+        if (keys[slot][103:96] != 8'd6)
+          flags = 4'($urandom);
+        else if (!started[slot])
+          flags = $urandom_range(9) < 7 ? 4'h1 : 4'h2;
+        else if (to_close <= 0)
+          flags = $urandom_range(1) ? 4'h1 : 4'h2;
+        else if (ending[slot] == 2 && to_close == 1)
+          flags = $urandom_range(1) ? 4'h8 : 4'hA;
+        else if ((ending[slot] == 3 && to_close <= 2) || (ending[slot] == 1 && to_close == 1))
+          flags = 4'h6;
+        else
+          flags = 4'h2;
+        started[slot] = 1;
+        left[slot]--;
+        mix.push_back(make_desc(keys[slot], pick_rule(), flags, $urandom, 2'($urandom)));
+      end
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/frs_tb.sv b/tb/frs_tb.sv
index fab7d8e..9a919ea 100644
--- a/tb/frs_tb.sv
+++ b/tb/frs_tb.sv
@@ -2339,6 +2339,981 @@ module frs_tb;
     final_checks();
   endtask
 
+  // closing flows: a lookup that takes a TCP flow to state 4 writes its way aged
+  localparam int KIND_NEW = 0;
+  localparam int KIND_HIT = 1;
+  localparam int KIND_UNTRACKED = 2;
+
+  int closing_tag = 100;
+  bit row_taken [FLOW_BANKS][256];
+  string closing_failures [$];
+  event closing_failed;
+
+  // A failed check ends its case and not the run, so that every closing case gives a verdict. run_closing then
+  // stops the case and resets the core for the next one.
+  task automatic closing_fail(input string reason);
+    $display("BENCH FAIL %s: %s (clk cycle %0d, time %0t)", test_name, reason, cycle, $time);
+    closing_failures.push_back(test_name);
+    ->closing_failed;
+    forever @(posedge clk);
+  endtask
+
+  function automatic string kind_name(input int kind);
+    case (kind)
+      KIND_NEW: return "new flow";
+      KIND_HIT: return "hit";
+      default: return "not tracked";
+    endcase
+  endfunction
+
+  function automatic void fresh_row(input int bank_wanted, output int bank, output int row);
+    do begin
+      bank = bank_wanted >= 0 ? bank_wanted : $urandom_range(FLOW_BANKS - 1);
+      row = $urandom_range(255);
+    end while (row_taken[bank][row]);
+    row_taken[bank][row] = 1;
+  endfunction
+
+  // a descriptor whose decision is kept under its tag; a send at a given cycle must be accepted in that cycle
+  task automatic send_kept(input bit [103:0] key, input bit [3:0] flags, input longint at, output int tag);
+    send_t item;
+    tag = closing_tag++;
+    item.data = stim.make_desc(key, stim.pick_rule(), flags, $urandom, 2'($urandom));
+    item.not_before = at;
+    item.tag = tag;
+    item.exact = at > 0;
+    desc_queue.push_back(item);
+  endtask
+
+  task automatic expect_decision(input string what, input int tag, input int kind, input bit [2:0] state,
+                                 input bit reused);
+    bit [63:0] decision;
+    int seen;
+    if (!tag_decision.exists(tag))
+      closing_fail($sformatf("%s: no decision kept for tag %0d", what, tag));
+    decision = tag_decision[tag];
+    seen = decision[49] ? KIND_NEW : decision[50] ? KIND_HIT : KIND_UNTRACKED;
+    if (seen != kind || decision[48:46] != state || decision[63] != reused)
+      closing_fail($sformatf("%s: decision %h is %s in state %0d with bit 63 %b, expected %s in state %0d with bit 63 %b",
+                     what, decision, kind_name(seen), decision[48:46], decision[63], kind_name(kind), state, reused));
+  endtask
+
+  // AGED_OUT once every decision has left and a scan's count has had time to land
+  task automatic read_aged_out(output longint count);
+    bit [31:0] value;
+    wait_drained();
+    wait_cycles(40);
+    read_register(ADDR_AGED_OUT, value);
+    count = value;
+  endtask
+
+  task automatic expect_aged_out(input string what, input longint from, input longint added, output longint count);
+    read_aged_out(count);
+    if (count - from != added)
+      closing_fail($sformatf("%s: AGED_OUT went from %0d to %0d, expected %0d more", what, from, count, added));
+  endtask
+
+  function automatic string closing_name(input bit fin);
+    if (fin)
+      return "FIN after FIN";
+    return "RST";
+  endfunction
+
+  function automatic bit [3:0] reset_flags();
+    return 4'h8 | 4'($urandom_range(7));
+  endfunction
+
+  function automatic bit [3:0] fin_flags();
+    return $urandom_range(1) ? 4'h4 : 4'h6;
+  endfunction
+
+  // close_on_hit: the flow in one way closed by RST or by FIN after FIN beside a live flow in the other way, then
+  // the flow again, or a third flow of the row, gap cycles after the close
+  task automatic close_on_hit(input int way, input bit fin, input int gap, input bit third);
+    bit [103:0] target;
+    bit [103:0] other;
+    bit [103:0] newcomer;
+    int bank;
+    int row;
+    int open_tag;
+    int other_tag;
+    int step_tag;
+    int close_tag;
+    int next_tag;
+    int again_tag;
+    int other_again_tag;
+    int lost_tag;
+    longint at;
+    string what;
+    what = $sformatf("close_on_hit way %0d, %s, next %s %0d cycles later", way, closing_name(fin),
+                     third ? string'("third flow") : string'("same flow"), gap);
+    fresh_row(-1, bank, row);
+    target = stim.key_at(bank, row, 1000);
+    other = stim.key_at(bank, row, 700);
+    newcomer = stim.key_at(bank, row, 1000);
+
+    // target in the chosen way, a live flow in the other
+    if (way == 1)
+      send_kept(other, 4'h1, 0, other_tag);
+    send_kept(target, 4'h1, 0, open_tag);
+    if (way == 0)
+      send_kept(other, 4'h1, 0, other_tag);
+    send_kept(target, fin ? fin_flags() : 4'h2, 0, step_tag);
+    wait_drained();
+
+    at = cycle + 10;
+    send_kept(target, fin ? fin_flags() : reset_flags(), at, close_tag);
+    send_kept(third ? newcomer : target, 4'h2, at + gap, next_tag);
+    send_kept(third ? newcomer : target, 4'h2, at + gap + 1, again_tag);
+    send_kept(other, 4'h2, at + gap + 2, other_again_tag);
+    if (third)
+      send_kept(target, 4'h2, at + gap + 3, lost_tag);
+    wait_drained();
+
+    expect_decision(what, open_tag, KIND_NEW, 1, 0);
+    expect_decision(what, other_tag, KIND_NEW, other[103:96] == 8'd6 ? 3'd1 : 3'd0, 0);
+    expect_decision(what, step_tag, KIND_HIT, fin ? 3 : 2, 0);
+    expect_decision({what, ", close"}, close_tag, KIND_HIT, 4, 0);
+    expect_decision({what, ", next"}, next_tag, KIND_NEW, 2, 1);
+    expect_decision(what, again_tag, KIND_HIT, 2, 0);
+    expect_decision({what, ", other way"}, other_again_tag, KIND_HIT, other[103:96] == 8'd6 ? 3'd2 : 3'd0, 0);
+    if (third)
+      expect_decision({what, ", closed flow after the third"}, lost_tag, KIND_UNTRACKED, 2, 0);
+  endtask
+
+  // RST and FIN on flows that are not TCP, and a single FIN on TCP, keep the way
+  task automatic keep_on_hit();
+    bit [103:0] key;
+    int bank;
+    int row;
+    int tags [4];
+    longint at;
+    for (int i = 0; i < 8; i++) begin
+      fresh_row(-1, bank, row);
+      key = stim.key_at(bank, row, i < 4 ? 0 : 1000);
+      send_kept(key, 4'h1, 0, tags[0]);
+      wait_drained();
+      at = cycle + 10;
+      send_kept(key, i < 4 ? reset_flags() : 4'h6, at, tags[1]);
+      send_kept(key, i < 4 ? 4'h4 : 4'h2, at + 1 + i % 4, tags[2]);
+      send_kept(key, 4'h2, at + 2 + i % 4, tags[3]);
+      wait_drained();
+      expect_decision("keep_on_hit", tags[1], KIND_HIT, i < 4 ? 3'd0 : 3'd3, 0);
+      expect_decision("keep_on_hit", tags[2], KIND_HIT, i < 4 ? 3'd0 : 3'd3, 0);
+      expect_decision("keep_on_hit", tags[3], KIND_HIT, i < 4 ? 3'd0 : 3'd3, 0);
+    end
+  endtask
+
+  task automatic test_closing_hit();
+    int gaps [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 300};
+    longint aged_start;
+    longint aged_end;
+    int closes;
+    watchdog_cycles = cycle + 60000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(1023, 0, 2047, 1024, 16);
+    read_aged_out(aged_start);
+    keep_on_hit();
+    expect_aged_out("keep_on_hit", aged_start, 0, aged_end);
+    closes = 0;
+    for (int way = 0; way < 2; way++)
+      for (int fin = 0; fin < 2; fin++)
+        foreach (gaps[g])
+          for (int third = 0; third < 2; third++) begin
+            close_on_hit(way, fin, gaps[g], third);
+            closes++;
+          end
+    expect_aged_out("closing hits", aged_start, closes, aged_end);
+    $display("closing_hit: %0d closing hits, AGED_OUT %0d to %0d", closes, aged_start, aged_end);
+    final_checks();
+  endtask
+
+  // open_closed: a new TCP flow whose descriptor carries RST, in an empty row or beside a live flow in way 0
+  task automatic open_closed(input int way, input int gap, input bit third);
+    bit [103:0] target;
+    bit [103:0] other;
+    bit [103:0] newcomer;
+    int bank;
+    int row;
+    int other_tag;
+    int open_tag;
+    int next_tag;
+    int again_tag;
+    int other_again_tag;
+    int lost_tag;
+    longint at;
+    string what;
+    what = $sformatf("open_closed way %0d, next %s %0d cycles later", way, third ? string'("third flow") : string'("same flow"), gap);
+    fresh_row(-1, bank, row);
+    target = stim.key_at(bank, row, 1000);
+    other = stim.key_at(bank, row, 700);
+    newcomer = stim.key_at(bank, row, 1000);
+    if (way == 1) begin
+      send_kept(other, 4'h1, 0, other_tag);
+      wait_drained();
+    end
+
+    at = cycle + 10;
+    send_kept(target, reset_flags(), at, open_tag);
+    send_kept(third ? newcomer : target, 4'h1, at + gap, next_tag);
+    send_kept(third ? newcomer : target, 4'h2, at + gap + 1, again_tag);
+    if (way == 1)
+      send_kept(other, 4'h2, at + gap + 2, other_again_tag);
+    if (third)
+      send_kept(target, 4'h2, at + gap + 3, lost_tag);
+    wait_drained();
+
+    expect_decision({what, ", RST"}, open_tag, KIND_NEW, 4, 0);
+    expect_decision({what, ", next"}, next_tag, KIND_NEW, 1, 1);
+    expect_decision(what, again_tag, KIND_HIT, 2, 0);
+    if (way == 1)
+      expect_decision({what, ", way 0"}, other_again_tag, KIND_HIT, other[103:96] == 8'd6 ? 3'd2 : 3'd0, 0);
+    if (third)
+      expect_decision({what, ", RST flow after the third"}, lost_tag, way == 1 ? KIND_UNTRACKED : KIND_NEW, 2, 0);
+  endtask
+
+  task automatic test_closing_new();
+    int gaps [9] = '{1, 2, 3, 4, 5, 6, 7, 8, 100};
+    longint aged_start;
+    longint aged_end;
+    int count;
+    watchdog_cycles = cycle + 50000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(1023, 0, 2047, 1024, 16);
+    read_aged_out(aged_start);
+    count = 0;
+    for (int way = 0; way < 2; way++)
+      foreach (gaps[g])
+        for (int third = 0; third < 2; third++) begin
+          open_closed(way, gaps[g], third);
+          count++;
+        end
+    expect_aged_out("new flows written aged", aged_start, 0, aged_end);
+    $display("closing_new: %0d new flows with RST, AGED_OUT %0d to %0d", count, aged_start, aged_end);
+    final_checks();
+  endtask
+
+  // an RST flow not tracked in a row of two live TCP flows, met back to back with hits on both ways; then one of
+  // the two flows is closed and the RST flow finds its way
+  task automatic test_closing_untracked();
+    bit [103:0] live [8][2];
+    bit [103:0] refused [8];
+    int tags [8][8];
+    int bank;
+    int row;
+    int gap;
+    longint at;
+    longint aged_start;
+    longint aged_end;
+    string what;
+    watchdog_cycles = cycle + 40000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(1023, 0, 2047, 1024, 16);
+    read_aged_out(aged_start);
+
+    for (int i = 0; i < 8; i++) begin
+      fresh_row(i % FLOW_BANKS, bank, row);
+      live[i][0] = stim.key_at(bank, row, 1000);
+      live[i][1] = stim.key_at(bank, row, 1000);
+      refused[i] = stim.key_at(bank, row, 1000);
+      send_kept(live[i][0], 4'h1, 0, tags[i][0]);
+      send_kept(live[i][1], 4'h1, 0, tags[i][0]);
+      send_kept(live[i][0], 4'h2, 0, tags[i][0]);
+      send_kept(live[i][1], 4'h2, 0, tags[i][0]);
+    end
+    wait_drained();
+
+    // untracked RST between hits of both ways
+    for (int i = 0; i < 8; i++) begin
+      gap = 1 + i;
+      at = cycle + 10;
+      send_kept(live[i][i % 2], 4'h2, at, tags[i][0]);
+      send_kept(refused[i], reset_flags(), at + gap, tags[i][1]);
+      send_kept(live[i][1 - i % 2], 4'h2, at + 2 * gap, tags[i][2]);
+      send_kept(live[i][i % 2], 4'h2, at + 2 * gap + 1, tags[i][3]);
+      send_kept(refused[i], 4'h2, at + 2 * gap + 2, tags[i][4]);
+      wait_drained();
+      what = $sformatf("closing_untracked row %0d, gap %0d", i, gap);
+      expect_decision(what, tags[i][0], KIND_HIT, 2, 0);
+      expect_decision({what, ", RST"}, tags[i][1], KIND_UNTRACKED, 4, 0);
+      expect_decision({what, ", other way after the RST"}, tags[i][2], KIND_HIT, 2, 0);
+      expect_decision({what, ", way after the RST"}, tags[i][3], KIND_HIT, 2, 0);
+      expect_decision(what, tags[i][4], KIND_UNTRACKED, 2, 0);
+    end
+    expect_aged_out("closing_untracked", aged_start, 0, aged_end);
+
+    // one live flow closed, and the RST flow takes its way
+    for (int i = 0; i < 8; i++) begin
+      at = cycle + 10;
+      send_kept(live[i][1 - i % 2], reset_flags(), at, tags[i][5]);
+      send_kept(refused[i], reset_flags(), at + 1 + i % 4, tags[i][6]);
+      send_kept(live[i][i % 2], 4'h2, at + 2 + i % 4, tags[i][7]);
+      wait_drained();
+      what = $sformatf("closing_untracked row %0d after a close", i);
+      expect_decision({what, ", close"}, tags[i][5], KIND_HIT, 4, 0);
+      expect_decision({what, ", RST flow"}, tags[i][6], KIND_NEW, 4, 1);
+      expect_decision({what, ", live way"}, tags[i][7], KIND_HIT, 2, 0);
+    end
+    expect_aged_out("closing_untracked after the closes", aged_end, 8, aged_end);
+    final_checks();
+  endtask
+
+  // close_beside_expired: a closing hit whose row holds an expired entry in the other way (FLOW_TIMEOUT 100, one
+  // tick a cycle); both ways are aged, and the flows then come back into the aged ways. Every entry ends aged, so
+  // no scan can count one between the reads.
+  task automatic close_beside_expired(input int way, input bit fin, input bit stale_tcp, input int gap,
+                                      output int added);
+    bit [103:0] first;
+    bit [103:0] second;
+    bit [103:0] closer;
+    bit [103:0] stale;
+    int bank;
+    int row;
+    int tags [8];
+    longint base;
+    longint close_at;
+    string what;
+    what = $sformatf("close_beside_expired way %0d, %s, expired flow %s, next %0d cycles later", way,
+                     closing_name(fin), stale_tcp ? string'("TCP") : string'("not TCP"), gap);
+    fresh_row(-1, bank, row);
+    first = stim.key_at(bank, row, way == 0 || stale_tcp ? 1000 : 0);
+    second = stim.key_at(bank, row, way == 1 || stale_tcp ? 1000 : 0);
+    closer = way == 0 ? first : second;
+    stale = way == 0 ? second : first;
+
+    base = flow_now() + 20;
+    send_kept(first, 4'h1, flow_tick_cycle(base), tags[0]);
+    send_kept(second, 4'h1, flow_tick_cycle(base + 1), tags[1]);
+    send_kept(closer, fin ? fin_flags() : 4'h2, flow_tick_cycle(base + 90), tags[2]);
+    close_at = flow_tick_cycle(base + 110);
+    send_kept(closer, fin ? fin_flags() : reset_flags(), close_at, tags[3]);
+    send_kept(closer, 4'h1, close_at + gap, tags[4]);
+    if (stale_tcp)
+      send_kept(stale, 4'h1, close_at + gap + 1, tags[5]);
+    send_kept(closer, reset_flags(), close_at + gap + 2, tags[6]);
+    if (stale_tcp)
+      send_kept(stale, reset_flags(), close_at + gap + 3, tags[7]);
+    wait_drained();
+
+    expect_decision(what, tags[2], KIND_HIT, fin ? 3 : 2, 0);
+    expect_decision({what, ", close"}, tags[3], KIND_HIT, 4, 0);
+    expect_decision({what, ", closed flow again"}, tags[4], KIND_NEW, 1, 1);
+    if (stale_tcp)
+      expect_decision({what, ", expired flow again"}, tags[5], KIND_NEW, 1, 1);
+    expect_decision({what, ", second close"}, tags[6], KIND_HIT, 4, 0);
+    if (stale_tcp)
+      expect_decision({what, ", expired flow closed"}, tags[7], KIND_HIT, 4, 0);
+    added = stale_tcp ? 4 : 3;
+  endtask
+
+  // a new flow with RST that replaces an expired entry: bit 63, and one count for the expired entry
+  task automatic open_closed_on_expired(input int gap);
+    bit [103:0] stale;
+    bit [103:0] target;
+    int bank;
+    int row;
+    int tags [4];
+    longint base;
+    string what;
+    what = $sformatf("open_closed_on_expired, next %0d cycles later", gap);
+    fresh_row(-1, bank, row);
+    stale = stim.key_at(bank, row, 0);
+    target = stim.key_at(bank, row, 1000);
+    base = flow_now() + 20;
+    send_kept(stale, 4'h1, flow_tick_cycle(base), tags[0]);
+    send_kept(target, reset_flags(), flow_tick_cycle(base + 110), tags[1]);
+    send_kept(target, 4'h1, flow_tick_cycle(base + 110) + gap, tags[2]);
+    send_kept(target, reset_flags(), flow_tick_cycle(base + 110) + gap + 1, tags[3]);
+    wait_drained();
+    expect_decision({what, ", RST"}, tags[1], KIND_NEW, 4, 1);
+    expect_decision({what, ", next"}, tags[2], KIND_NEW, 1, 1);
+    expect_decision({what, ", close"}, tags[3], KIND_HIT, 4, 0);
+  endtask
+
+  task automatic test_closing_expired();
+    int gaps [6] = '{1, 2, 3, 5, 8, 30};
+    longint aged_start;
+    longint aged_end;
+    int added;
+    watchdog_cycles = cycle + 60000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(0, 0, 100, 1024, 16);
+    read_aged_out(aged_start);
+    for (int way = 0; way < 2; way++)
+      for (int fin = 0; fin < 2; fin++)
+        for (int stale_tcp = 0; stale_tcp < 2; stale_tcp++)
+          for (int g = 0; g < 3; g++) begin
+            close_beside_expired(way, fin, stale_tcp, gaps[(g + 3 * (way + fin)) % 6], added);
+            expect_aged_out($sformatf("close_beside_expired way %0d, %s", way, closing_name(fin)), aged_start,
+                            added, aged_end);
+            aged_start = aged_end;
+          end
+    foreach (gaps[g]) begin
+      open_closed_on_expired(gaps[g]);
+      expect_aged_out("open_closed_on_expired", aged_start, 2, aged_end);
+      aged_start = aged_end;
+    end
+    final_checks();
+  endtask
+
+  // close_in_scan: the row's other way holds an entry old enough for the scan (FLOW_TIMEOUT 300, one tick a cycle),
+  // and the close is accepted from 14 cycles before to 4 cycles after the visit of that row takes the port
+  task automatic close_in_scan(input int way, input int offset, input int bank_wanted, output int added);
+    bit [103:0] first;
+    bit [103:0] second;
+    bit [103:0] closer;
+    bit [103:0] stale;
+    int bank;
+    int row;
+    int tags [8];
+    longint n;
+    longint visit;
+    longint base;
+    string what;
+
+    // the first visit far enough ahead whose row is free in the bank
+    bank = bank_wanted;
+    n = 1;
+    while (scan_visit_cycle(0, n) < cycle + 620 || row_taken[bank][(n - 1) % 256])
+      n++;
+    row = int'((n - 1) % 256);
+    row_taken[bank][row] = 1;
+    visit = scan_visit_cycle(0, n);
+    base = model.flow_time(visit) - 566;
+    what = $sformatf("close_in_scan way %0d, close %0d cycles from the visit of bank %0d row %0d", way, offset, bank, row);
+
+    first = stim.key_at(bank, row, 1000);
+    second = stim.key_at(bank, row, 1000);
+    closer = way == 0 ? first : second;
+    stale = way == 0 ? second : first;
+    send_kept(first, 4'h1, flow_tick_cycle(base), tags[0]);
+    send_kept(second, 4'h1, flow_tick_cycle(base + 1), tags[1]);
+    send_kept(closer, 4'h2, flow_tick_cycle(base + 280), tags[2]);
+    send_kept(closer, reset_flags(), visit + offset, tags[3]);
+    send_kept(closer, 4'h1, visit + 40, tags[4]);
+    send_kept(stale, 4'h1, visit + 41, tags[5]);
+    send_kept(closer, reset_flags(), visit + 42, tags[6]);
+    send_kept(stale, reset_flags(), visit + 43, tags[7]);
+    wait_drained();
+
+    expect_decision(what, tags[2], KIND_HIT, 2, 0);
+    expect_decision({what, ", close"}, tags[3], KIND_HIT, 4, 0);
+    expect_decision({what, ", closed flow again"}, tags[4], KIND_NEW, 1, 1);
+    expect_decision({what, ", old flow again"}, tags[5], KIND_NEW, 1, 1);
+    expect_decision(what, tags[6], KIND_HIT, 4, 0);
+    expect_decision(what, tags[7], KIND_HIT, 4, 0);
+    added = 4;
+  endtask
+
+  task automatic test_closing_scan();
+    longint aged_start;
+    longint aged_end;
+    int added;
+    int count;
+    watchdog_cycles = cycle + 60000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(0, 0, 300, 1024, 16);
+    read_aged_out(aged_start);
+    count = 0;
+    for (int offset = -14; offset <= 4; offset++)
+      for (int way = 0; way < 2; way++) begin
+        close_in_scan(way, offset, count % FLOW_BANKS, added);
+        expect_aged_out($sformatf("close_in_scan way %0d, close %0d cycles from the visit", way, offset), aged_start, added,
+                        aged_end);
+        aged_start = aged_end;
+        count++;
+      end
+    $display("closing_scan: %0d closes met by a scan visit, AGED_OUT %0d", count, aged_end);
+    final_checks();
+  endtask
+
+  // closing hits in AGED_OUT at once, and the entries that expire within the bounds of the scan (FLOW_TIMEOUT 100,
+  // one tick a cycle: counted only past 356 ticks and surely past 1,396)
+  int closed_tags [$];
+
+  task automatic close_flows(input int count, output int added);
+    bit [103:0] key;
+    int bank;
+    int row;
+    int tag;
+    bit fin;
+    closed_tags.delete();
+    for (int i = 0; i < count; i++) begin
+      fresh_row(i % FLOW_BANKS, bank, row);
+      key = stim.key_at(bank, row, 1000);
+      fin = i % 2;
+      send_kept(key, 4'h1, 0, tag);
+      send_kept(key, fin ? fin_flags() : 4'h2, 0, tag);
+      send_kept(key, fin ? fin_flags() : reset_flags(), 0, tag);
+      closed_tags.push_back(tag);
+      send_kept(key, 4'h1, 0, tag);
+      closed_tags.push_back(tag);
+      send_kept(key, reset_flags(), 0, tag);
+      closed_tags.push_back(tag);
+    end
+    wait_drained();
+    added = 2 * count;
+  endtask
+
+  task automatic check_closed(input string what);
+    for (int i = 0; i < closed_tags.size(); i += 3) begin
+      expect_decision({what, ", close"}, closed_tags[i], KIND_HIT, 4, 0);
+      expect_decision({what, ", again"}, closed_tags[i + 1], KIND_NEW, 1, 1);
+      expect_decision({what, ", second close"}, closed_tags[i + 2], KIND_HIT, 4, 0);
+    end
+  endtask
+
+  task automatic test_closing_aged_out();
+    bit [103:0] key;
+    longint aged_start;
+    longint aged_end;
+    longint stale_from;
+    longint stale_to;
+    int bank;
+    int row;
+    int added;
+    int extra;
+    watchdog_cycles = cycle + 40000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(0, 0, 100, 1024, 16);
+    read_aged_out(aged_start);
+    if (aged_start != 0)
+      closing_fail($sformatf("AGED_OUT reads %0d before any traffic", aged_start));
+
+    // closes alone
+    close_flows(16, added);
+    expect_aged_out("closing hits alone", aged_start, added, aged_end);
+    check_closed("closing hits alone");
+
+    // entries left to expire, then more closes while none of them may count yet
+    stale_from = flow_now();
+    for (int i = 0; i < 24; i++) begin
+      fresh_row(i % FLOW_BANKS, bank, row);
+      key = stim.key_at(bank, row, 600);
+      send(stim.make_desc(key, stim.pick_rule(), key[103:96] == 8'd6 ? 4'h2 : 4'($urandom), $urandom, 2'($urandom)));
+    end
+    wait_drained();
+    stale_to = flow_now();
+    close_flows(8, extra);
+    if (flow_now() > stale_from + 356 - 60)
+      closing_fail("bench error: the young entries came too close to the scan's limit");
+    expect_aged_out("closing hits beside young entries", aged_end, extra, aged_end);
+    if (flow_now() > stale_from + 356)
+      closing_fail("bench error: AGED_OUT read after the young entries could count");
+    check_closed("closing hits beside young entries");
+    added += extra;
+
+    // between the bounds
+    while (flow_now() <= stale_to + 356 + 100)
+      @(posedge clk);
+    close_flows(8, extra);
+    added += extra;
+    read_aged_out(aged_end);
+    check_closed("closing hits beside expiring entries");
+    if (flow_now() > stale_from + 1396)
+      closing_fail("bench error: AGED_OUT read after the expiring entries must all count");
+    if (aged_end - aged_start < added || aged_end - aged_start > added + 24)
+      closing_fail($sformatf("AGED_OUT went from %0d to %0d with %0d closing hits and 24 expiring entries", aged_start, aged_end, added));
+    $display("closing_aged_out: %0d of 24 expiring entries counted %0d to %0d ticks after them", aged_end - aged_start - added,
+             flow_now() - stale_to, flow_now() - stale_from);
+
+    // every expired entry overdue, every closed entry past the same age
+    while (flow_now() <= stale_to + 1396 + 200)
+      @(posedge clk);
+    expect_aged_out("closing hits and overdue entries", aged_start, added + 24, aged_end);
+    $display("closing_aged_out: AGED_OUT %0d to %0d, %0d closing hits and 24 overdue entries", aged_start, aged_end, added);
+    final_checks();
+  endtask
+
+  // closing_traffic: the next decision of a flow after one in state 4 is never a hit, and when no other descriptor
+  // of its row came in between it is a new flow with bit 63. The stream is built from its own seed before the block
+  // is brought up, so it is the same on either release and after any earlier case.
+  task automatic test_closing_traffic();
+    bit [103:0] key;
+    bit [63:0] decision;
+    bit [31:0] checksum;
+    bit [31:0] value;
+    longint closed_touch [bit [103:0]];
+    longint touches [FLOW_BANKS * 256];
+    int count;
+    int bank;
+    int row;
+    int slot;
+    int closes [3];
+    int reopened;
+    int refused;
+    int later;
+    int hits_after;
+    int wrong_reuse;
+    int seed;
+    string first_wrong;
+    count = 16000;
+    watchdog_cycles = cycle + 60000;
+    pt_permille = 300;
+    background_permille = 150;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    stim.next_packet = 0;
+    stim.map_rows.delete();
+    stim.closing_mix(count, 1200, 200);
+    checksum = 0;
+    foreach (stim.mix[i])
+      checksum = {checksum[26:0], checksum[31:27]} ^ stim.mix[i][31:0] ^ stim.mix[i][63:32] ^ stim.mix[i][95:64]
+                 ^ stim.mix[i][127:96] ^ stim.mix[i][159:128] ^ 32'(stim.mix[i][175:160]);
+    $display("closing_traffic: %0d descriptors of %0d flows, %0d ending with RST or FIN after FIN, checksum %h", count,
+             stim.mix_flows, stim.mix_closing, checksum);
+    bring_up(63, 0, 100, 1024, 24);
+    foreach (stim.mix[i])
+      send(stim.mix[i], 0, 100 + i);
+    wait_drained();
+
+    read_register(ADDR_DESCRIPTORS, value);
+    $display("closing_traffic: DESCRIPTORS %0d", value);
+    read_register(ADDR_NEW_FLOWS, value);
+    $display("closing_traffic: NEW_FLOWS %0d", value);
+    read_register(ADDR_HITS, value);
+    $display("closing_traffic: HITS %0d", value);
+    read_register(ADDR_NOT_TRACKED, value);
+    $display("closing_traffic: NOT_TRACKED %0d", value);
+    read_register(ADDR_AGED_OUT, value);
+    $display("closing_traffic: AGED_OUT %0d", value);
+
+    foreach (touches[i])
+      touches[i] = 0;
+    closes = '{0, 0, 0};
+    reopened = 0;
+    refused = 0;
+    later = 0;
+    hits_after = 0;
+    wrong_reuse = 0;
+    first_wrong = "";
+    for (int i = 0; i < count; i++) begin
+      decision = tag_decision[100 + i];
+      key = stim.mix[i][103:0];
+      stim.key_place(key, bank, row);
+      slot = bank * 256 + row;
+      if (closed_touch.exists(key)) begin
+        if (decision[50]) begin
+          hits_after++;
+          if (first_wrong == "")
+            first_wrong = $sformatf("descriptor %0d (packet %0d) is a hit after its flow closed: %h", i,
+                                    stim.mix[i][175:164], decision);
+        end
+        else if (closed_touch[key] == touches[slot]) begin
+          if (decision[49] && decision[63])
+            reopened++;
+          else begin
+            wrong_reuse++;
+            if (first_wrong == "")
+              first_wrong = $sformatf("descriptor %0d (packet %0d), first of its row after its flow closed: %h", i,
+                                      stim.mix[i][175:164], decision);
+          end
+        end
+        else if (decision[52])
+          refused++;
+        else
+          later++;
+        closed_touch.delete(key);
+      end
+      touches[slot]++;
+      if (key[103:96] == 8'd6 && decision[48:46] == 3'd4) begin
+        closes[decision[49] ? KIND_NEW : decision[50] ? KIND_HIT : KIND_UNTRACKED]++;
+        closed_touch[key] = decision[52] ? -1 : touches[slot];
+      end
+    end
+    $display("closing_traffic: decisions in state 4: %0d hits, %0d new flows, %0d not tracked", closes[KIND_HIT],
+             closes[KIND_NEW], closes[KIND_UNTRACKED]);
+    $display("closing_traffic: next descriptor of a closed flow: %0d new with bit 63 at once, %0d new after other flows of the row, %0d not tracked, %0d hits",
+             reopened, later, refused, hits_after);
+    if (hits_after > 0 || wrong_reuse > 0)
+      closing_fail($sformatf("%0d hits and %0d other decisions against the closing rule; %s", hits_after,
+                     wrong_reuse, first_wrong));
+    final_checks();
+  endtask
+
+  // the other flow of a row opened in a given TCP state: SYN for 1, SYN and ACK for 2, then FIN for 3, no flags for 5
+  task automatic open_in_state(input bit [103:0] key, input bit [2:0] state, output int tag);
+    if (state == 5) begin
+      send_kept(key, 4'h0, 0, tag);
+      return;
+    end
+    send_kept(key, 4'h1, 0, tag);
+    if (state >= 2)
+      send_kept(key, 4'h2, 0, tag);
+    if (state == 3)
+      send_kept(key, fin_flags(), 0, tag);
+  endtask
+
+  // close_beside_live: the flow in one way closed by RST or by FIN after FIN, or given a single FIN, while another
+  // TCP flow in state 1, 2, 3 or 5 holds the other way. The other flow must keep its way and state, a third flow
+  // must take the closed way, and a fourth must then find the row full.
+  task automatic close_beside_live(input int way, input bit [2:0] other_state, input int close, input int gap,
+                                   output int added);
+    bit [103:0] target;
+    bit [103:0] other;
+    bit [103:0] newcomer;
+    bit [103:0] late;
+    bit [2:0] other_next;
+    bit closes;
+    int bank;
+    int row;
+    int tags [10];
+    longint at;
+    string what;
+    closes = close < 2;
+    what = $sformatf("close_beside_live way %0d, %s, other flow in state %0d, next %0d cycles later", way,
+                     closes ? closing_name(close == 1) : string'("single FIN"), other_state, gap);
+    fresh_row(-1, bank, row);
+    target = stim.key_at(bank, row, 1000);
+    other = stim.key_at(bank, row, 1000);
+    newcomer = stim.key_at(bank, row, 1000);
+    late = stim.key_at(bank, row, 1000);
+
+    if (way == 1)
+      open_in_state(other, other_state, tags[0]);
+    send_kept(target, 4'h1, 0, tags[1]);
+    if (way == 0)
+      open_in_state(other, other_state, tags[0]);
+    send_kept(target, close == 1 ? fin_flags() : 4'h2, 0, tags[2]);
+    wait_drained();
+
+    at = cycle + 10;
+    send_kept(target, close == 0 ? reset_flags() : fin_flags(), at, tags[3]);
+    send_kept(other, 4'h0, at + gap, tags[4]);
+    send_kept(other, 4'h2, at + gap + 1, tags[5]);
+    send_kept(newcomer, 4'h1, at + gap + 2, tags[6]);
+    send_kept(other, 4'h0, at + gap + 3, tags[7]);
+    send_kept(late, 4'h1, at + gap + 4, tags[8]);
+    send_kept(target, 4'h2, at + gap + 5, tags[9]);
+    wait_drained();
+
+    other_next = other_state == 1 || other_state == 5 ? 3'd2 : other_state;
+    expect_decision({what, ", other flow opened"}, tags[0], other_state == 1 || other_state == 5 ? KIND_NEW : KIND_HIT,
+                    other_state, 0);
+    expect_decision(what, tags[1], KIND_NEW, 1, 0);
+    expect_decision(what, tags[2], KIND_HIT, close == 1 ? 3 : 2, 0);
+    expect_decision({what, ", close"}, tags[3], KIND_HIT, closes ? 4 : 3, 0);
+    expect_decision({what, ", other way"}, tags[4], KIND_HIT, other_state, 0);
+    expect_decision({what, ", other way with ACK"}, tags[5], KIND_HIT, other_next, 0);
+    expect_decision({what, ", third flow"}, tags[6], closes ? KIND_NEW : KIND_UNTRACKED, 1, closes);
+    expect_decision({what, ", other way after the third flow"}, tags[7], KIND_HIT, other_next, 0);
+    expect_decision({what, ", fourth flow"}, tags[8], KIND_UNTRACKED, 1, 0);
+    expect_decision({what, ", first flow again"}, tags[9], closes ? KIND_UNTRACKED : KIND_HIT, closes ? 2 : 3, 0);
+    added = closes;
+  endtask
+
+  task automatic test_closing_beside_live();
+    bit [2:0] states [4] = '{1, 2, 3, 5};
+    longint aged_start;
+    longint aged_end;
+    int added;
+    int closes;
+    int count;
+    watchdog_cycles = cycle + 60000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(1023, 0, 2047, 1024, 16);
+    read_aged_out(aged_start);
+    closes = 0;
+    count = 0;
+    for (int way = 0; way < 2; way++)
+      foreach (states[s])
+        for (int close = 0; close < 3; close++) begin
+          close_beside_live(way, states[s], close, 1 + count % 8, added);
+          closes += added;
+          count++;
+        end
+    expect_aged_out("closing hits beside live flows", aged_start, closes, aged_end);
+    $display("closing_beside_live: %0d rows, %0d closing hits, AGED_OUT %0d to %0d", count, closes, aged_start, aged_end);
+    final_checks();
+  endtask
+
+  bit [103:0] stream_keys [FLOW_BANKS][16];
+
+  // scan_beside_queue: the scan visits a row of two live TCP flows while a stream into other rows of the bank keeps
+  // its queue full, every descriptor carrying RST, or FIN with both flows of the row in state 3. One flow of the row
+  // is closed from position place of the stream. Neither way may be closed or aged by the scan.
+  task automatic scan_beside_queue(input int place, input bit fin, input int closer, input int bank,
+                                   output int close_offset, output int hold_offset);
+    bit [103:0] flows [2];
+    int row;
+    int tag;
+    int run;
+    int tags [5];
+    longint n;
+    longint visit;
+    string what;
+
+    n = 1;
+    while (scan_visit_cycle(0, n) < cycle + 400 || row_taken[bank][(n - 1) % 256])
+      n++;
+    row = int'((n - 1) % 256);
+    row_taken[bank][row] = 1;
+    visit = scan_visit_cycle(0, n);
+    what = $sformatf("scan_beside_queue %s, close of way %0d at place %0d of the stream, bank %0d row %0d",
+                     fin ? "FIN" : "RST", closer, place, bank, row);
+
+    foreach (flows[way])
+      flows[way] = stim.key_at(bank, row, 1000);
+    foreach (flows[way])
+      send_kept(flows[way], 4'h1, 0, tag);
+    foreach (flows[way])
+      send_kept(flows[way], 4'h2, 0, tag);
+    if (fin)
+      foreach (flows[way])
+        send_kept(flows[way], 4'h4, 0, tag);
+    wait_drained();
+    if (cycle > visit - 60)
+      closing_fail($sformatf("bench error: %s opened %0d cycles before the visit", what, visit - cycle));
+
+    // the stream starts 30 cycles ahead of the visit and fills the queue until well after it
+    accept_log.delete();
+    accept_logging = 1;
+    for (int i = 0; i < 64; i++)
+      if (i == place)
+        send_kept(flows[closer], fin ? fin_flags() : reset_flags(), 0, tags[0]);
+      else
+        send(stim.make_desc(stream_keys[bank][i % 16], stim.pick_rule(), fin ? fin_flags() : reset_flags(), $urandom,
+                            2'($urandom)), i == 0 ? visit - 30 : 0);
+    send_kept(flows[closer], 4'h1, 0, tags[1]);
+    send_kept(flows[1 - closer], 4'h0, 0, tags[2]);
+    send_kept(flows[1 - closer], 4'h2, 0, tags[3]);
+    send_kept(flows[closer], 4'h2, 0, tags[4]);
+    wait_drained();
+    accept_logging = 0;
+
+    // desc_ready falls once the queue is within one entry of full, and that must be before the visit
+    run = 1;
+    while (run < 64 && accept_log[run] == accept_log[run - 1] + 1)
+      run++;
+    hold_offset = int'(accept_log[run - 1] - visit);
+    close_offset = int'(accept_log[place] - visit);
+    if (hold_offset > 0 || accept_log[63] < visit + 30)
+      closing_fail($sformatf("bench error: %s, queue full from %0d to %0d cycles after the visit", what, hold_offset,
+                             accept_log[63] - visit));
+
+    expect_decision({what, ", close"}, tags[0], KIND_HIT, 4, 0);
+    expect_decision({what, ", closed flow again"}, tags[1], KIND_NEW, 1, 1);
+    expect_decision({what, ", other way"}, tags[2], KIND_HIT, fin ? 3 : 2, 0);
+    expect_decision({what, ", other way with ACK"}, tags[3], KIND_HIT, fin ? 3 : 2, 0);
+    expect_decision({what, ", reopened flow"}, tags[4], KIND_HIT, 2, 0);
+  endtask
+
+  task automatic test_closing_scan_queue();
+    int bank;
+    int row;
+    int count;
+    int close_offset;
+    int hold_offset;
+    int close_first;
+    int close_last;
+    int hold_last;
+    watchdog_cycles = cycle + 80000;
+    pt_permille = 300;
+    background_permille = 150;
+    bring_up(0, 0, 2047, 1024, 16);
+
+    // four rows of each bank for the streams
+    for (int b = 0; b < FLOW_BANKS; b++)
+      for (int r = 0; r < 4; r++) begin
+        fresh_row(b, bank, row);
+        for (int k = 0; k < 4; k++)
+          stream_keys[b][4 * r + k] = stim.key_at(bank, row, 1000);
+      end
+
+    count = 0;
+    close_first = 1000;
+    close_last = -1000;
+    hold_last = -1000;
+    for (int place = 1; place <= 32; place++)
+      for (int fin = 0; fin < 2; fin++) begin
+        scan_beside_queue(place, fin, (place + fin) % 2, count % FLOW_BANKS, close_offset, hold_offset);
+        close_first = close_offset < close_first ? close_offset : close_first;
+        close_last = close_offset > close_last ? close_offset : close_last;
+        hold_last = hold_offset > hold_last ? hold_offset : hold_last;
+        count++;
+      end
+    $display("closing_scan_queue: %0d rows, queue full from at least %0d cycles before each visit, closes accepted %0d to %0d cycles from it",
+             count, -hold_last, close_first, close_last);
+    final_checks();
+  endtask
+
+  // every closing case, in turn and each from a core reset, after the released tcp checks
+  string closing_names [9] = '{"closing_hit", "closing_beside_live", "closing_new", "closing_untracked",
+                               "closing_expired", "closing_scan", "closing_scan_queue", "closing_aged_out",
+                               "closing_traffic"};
+
+  function automatic bit closing_known(input string name);
+    foreach (closing_names[i])
+      if (closing_names[i] == name)
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic run_closing(input string name, input bit reset_first);
+    string run_name;
+    int failed_before;
+    run_name = test_name;
+    watchdog_cycles = cycle + 1000;
+    if (reset_first) begin
+      wait_cycles(20);
+      #0.4;
+      rst_n = 0;
+      wait_cycles(20);
+      desc_queue.delete();
+    end
+    tag_decision.delete();
+    foreach (row_taken[bank, row])
+      row_taken[bank][row] = 0;
+    failed_before = closing_failures.size();
+    test_name = name;
+    $display("%s: start at clk cycle %0d", name, cycle);
+    fork
+      case (name)
+        "closing_hit": test_closing_hit();
+        "closing_beside_live": test_closing_beside_live();
+        "closing_new": test_closing_new();
+        "closing_untracked": test_closing_untracked();
+        "closing_expired": test_closing_expired();
+        "closing_scan": test_closing_scan();
+        "closing_scan_queue": test_closing_scan_queue();
+        "closing_aged_out": test_closing_aged_out();
+        "closing_traffic": test_closing_traffic();
+        default: closing_fail("unknown closing case");
+      endcase
+      @(closing_failed);
+    join_any
+    disable fork;
+    if (closing_failures.size() == failed_before)
+      $display("%s: pass at clk cycle %0d", name, cycle);
+    test_name = run_name;
+  endtask
+
+  task automatic closing_verdict();
+    string names;
+    if (closing_failures.size() == 0) begin
+      $display("closing cases: none failed");
+      return;
+    end
+    names = closing_failures[0];
+    for (int i = 1; i < closing_failures.size(); i++)
+      names = {names, ", ", closing_failures[i]};
+    fail($sformatf("%0d closing cases failed: %s", closing_failures.size(), names));
+  endtask
+
+  task automatic closing_cases();
+    foreach (closing_names[i])
+      run_closing(closing_names[i], 1);
+    closing_verdict();
+  endtask
+
   initial begin
     int seed;
     model = new();
@@ -2459,9 +3434,18 @@ module frs_tb;
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "ring": test_ring();
-      "tcp": test_tcp();
+      "tcp": begin
+        test_tcp();
+        closing_cases();
+      end
       "scan_schedule": test_scan_schedule();
-      default: fail({"unknown test ", test_name});
+      default:
+        if (closing_known(test_name)) begin
+          run_closing(test_name, 0);
+          closing_verdict();
+        end
+        else
+          fail({"unknown test ", test_name});
     endcase
     $display("BENCH PASS");
     $finish;
