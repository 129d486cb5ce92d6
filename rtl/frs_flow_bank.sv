module frs_flow_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [7:0]   req_row,
  input  logic [103:0] req_key,
  input  logic [11:0]  req_time,
  input  logic [11:0]  req_rule,
  input  logic [4:0]   req_tag,
  output logic [3:0]   queue_used,
  input  logic [11:0]  now,
  input  logic         tick,
  input  logic [10:0]  timeout,
  input  logic         clear,
  input  logic [7:0]   clear_row,
  output logic         res_valid,
  output logic [4:0]   res_tag,
  output logic [1:0]   res_kind,
  output logic [7:0]   res_cmi,
  output logic [2:0]   res_tcp,
  output logic         res_took_expired,
  output logic [1:0]   aged_count
);

  localparam int REQUEST_BITS = 8 + 104 + 12 + 12 + 5;

  function automatic logic [2:0] tcp_next(input logic [2:0] state, input logic [3:0] flags);
    // flags: 0 SYN, 1 ACK, 2 FIN, 3 RST
    if (flags[3]) begin
      tcp_next = 3'd4;
    end else if (flags[2]) begin
      tcp_next = (state == 3'd3) ? 3'd4 : 3'd3;
    end else if (flags[0] && !flags[1]) begin
      tcp_next = 3'd1;
    end else if (flags[1] && (state == 3'd1 || state == 3'd5)) begin
      tcp_next = 3'd2;
    end else begin
      tcp_next = state;
    end
  endfunction

  // way outcome: insert, update, live, expired
  function automatic logic [7:0] decide(input logic lookup, input logic [1:0] valid, input logic [1:0] recent,
                                        input logic [1:0] equal);
    logic [1:0] live;
    logic [1:0] match;
    logic [1:0] insert;
    logic [1:0] update;
    live = valid & recent;
    match = live & equal;
    update[0] = lookup && match[0];
    update[1] = lookup && match[1] && !match[0];
    // hit, else the lower free way
    insert[0] = lookup && !live[0] && !match[1];
    insert[1] = lookup && live[0] && !equal[0] && !live[1];
    decide = {insert, update, live, valid & ~recent};
  endfunction

  logic                    head_valid;
  logic [REQUEST_BITS-1:0] head;
  logic [7:0]              head_row;
  logic [103:0]            head_key;
  logic [11:0]             head_time;
  logic [11:0]             head_rule;
  logic [4:0]              head_tag;
  logic                    lookup_take;
  logic                    scan_take;
  logic                    scan_lost;
  logic                    read_stale;
  logic [7:0]              compare_row;
  logic                    scan_want;
  logic                    scan_forced;
  logic [7:0]              scan_row;
  logic                    issue_valid;
  logic                    issue_scan;
  logic                    read_valid;
  logic                    read_scan;
  logic                    compare_valid;
  logic                    compare_scan;
  logic                    compare_write;
  logic                    compare_forward;
  logic [255:0]            read_data;
  logic [255:0]            compare_data;
  logic [255:0]            merged;

  // request queue
  frs_bank_queue #(
    .DEPTH (8),
    .WIDTH (REQUEST_BITS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear      (clear),
    .push_valid (req_valid),
    .push_data  ({req_row, req_key, req_time, req_rule, req_tag}),
    .take       (lookup_take),
    .head_valid (head_valid),
    .head_data  (head),
    .used       (queue_used)
  );

  assign {head_row, head_key, head_time, head_rule, head_tag} = head;

  // ageing scan
  frs_bank_scan u_scan (
    .clk      (clk),
    .rst      (rst),
    .clear    (clear),
    .tick     (tick),
    .issue    (scan_take),
    .lost     (scan_lost),
    .lost_row (compare_row),
    .row      (scan_row),
    .want     (scan_want),
    .forced   (scan_forced)
  );

  // port schedule and forwarding
  frs_bank_port #(
    .WIDTH (256)
  ) u_port (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .clear           (clear),
    .clear_row       (clear_row),
    .lookup_valid    (head_valid),
    .lookup_row      (head_row),
    .scan_want       (scan_want),
    .scan_forced     (scan_forced),
    .scan_row        (scan_row),
    .read_stale      (read_stale),
    .lookup_take     (lookup_take),
    .scan_take       (scan_take),
    .issue_valid     (issue_valid),
    .issue_scan      (issue_scan),
    .read_valid      (read_valid),
    .read_scan       (read_scan),
    .read_data       (read_data),
    .compare_valid   (compare_valid),
    .compare_scan    (compare_scan),
    .compare_write   (compare_write),
    .compare_row     (compare_row),
    .compare_forward (compare_forward),
    .compare_data    (compare_data),
    .merged          (merged)
  );

  // issue stage
  logic [103:0] issue_key;
  logic [11:0]  issue_time;
  logic [11:0]  issue_rule;
  logic [4:0]   issue_tag;
  logic [11:0]  issue_limit;
  logic [11:0]  issue_lower;
  logic         issue_wrap;

  frs_bank_register #(
    .WIDTH (104 + 12 + 12 + 5)
  ) u_issue (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (lookup_take || scan_take),
    .d       ({head_key, scan_take ? now : head_time, head_rule, head_tag}),
    .q       ({issue_key, issue_time, issue_rule, issue_tag})
  );

  // a scan ages entries only 256 ticks after a lookup would find them expired
  // the setting is static while traffic runs, and a local copy keeps the wire from
  // the register block off the age arithmetic
  logic [10:0] timeout_local;

  always_ff @(posedge clk) begin
    timeout_local <= timeout;
  end

  assign issue_limit = {1'b0, timeout_local} + (issue_scan ? 12'd256 : 12'd0);
  assign issue_lower = issue_time - issue_limit;
  assign issue_wrap = issue_time < issue_limit;

  // read stage
  logic [103:0] read_key;
  logic [11:0]  read_time;
  logic [11:0]  read_rule;
  logic [4:0]   read_tag;
  logic [11:0]  read_lower;
  logic         read_wrap;
  logic         read_tcp;
  logic [2:0]   read_new_state;

  frs_bank_register #(
    .WIDTH (104 + 12 + 12 + 5 + 12 + 1)
  ) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue_valid),
    .d       ({issue_key, issue_time, issue_rule, issue_tag, issue_lower, issue_wrap}),
    .q       ({read_key, read_time, read_rule, read_tag, read_lower, read_wrap})
  );

  assign read_tcp = read_key[103:96] == 8'd6;
  assign read_new_state = read_tcp ? tcp_next(3'd5, read_rule[11:8]) : 3'd0;

  // compare stage
  logic [103:0] compare_key;
  logic [11:0]  compare_time;
  logic [11:0]  compare_rule;
  logic [4:0]   compare_tag;
  logic         compare_tcp;
  logic [2:0]   compare_new_state;
  logic [1:0]   insert;
  logic [1:0]   update;
  logic [1:0]   live;
  logic [1:0]   expired;

  frs_bank_register #(
    .WIDTH (104 + 12 + 12 + 5 + 1 + 3)
  ) u_compare (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (read_valid),
    .d       ({read_key, read_time, read_rule, read_tag, read_tcp, read_new_state}),
    .q       ({compare_key, compare_time, compare_rule, compare_tag, compare_tcp, compare_new_state})
  );

  // read stage compares on the macro output
  logic [1:0] read_equal;
  logic [1:0] read_recent;
  logic       previous_equal;
  logic       previous_recent;
  logic [1:0] touch;
  logic [1:0] forward_equal;
  logic [1:0] forward_recent;

  for (genvar w = 0; w < 2; w++) begin : g_read_way
    assign read_equal[w] = read_data[w*128 +: 104] == read_key;

    frs_bank_age #(
      .BITS (12)
    ) u_age (
      .stamp  (read_data[w*128 + 113 +: 12]),
      .lower  (read_lower),
      .upper  (read_time),
      .wrap   (read_wrap),
      .recent (read_recent[w])
    );
  end

  // entries that a scan in the read stage has to age
  assign read_stale = (read_data[104] && !read_recent[0]) || (read_data[232] && !read_recent[1]);

  // a forwarded row differs from the macro row of the same read only in its valid bits and in the
  // ways where the access in the compare stage put its own key and time
  assign previous_equal = compare_key == read_key;

  frs_bank_age #(
    .BITS (12)
  ) u_previous_age (
    .stamp  (compare_time),
    .lower  (read_lower),
    .upper  (read_time),
    .wrap   (read_wrap),
    .recent (previous_recent)
  );

  assign touch = insert | update;
  assign forward_equal[0] = touch[0] ? previous_equal : read_equal[0];
  assign forward_equal[1] = touch[1] ? previous_equal : read_equal[1];
  assign forward_recent[0] = touch[0] ? previous_recent : read_recent[0];
  assign forward_recent[1] = touch[1] ? previous_recent : read_recent[1];

  frs_bank_decision #(
    .BITS (8)
  ) u_decision (
    .clk             (clk),
    .read_direct     (decide(!read_scan, {read_data[232], read_data[104]}, read_recent, read_equal)),
    .read_forward    (decide(!read_scan, {merged[232], merged[104]}, forward_recent, forward_equal)),
    .compare_forward (compare_forward),
    .decision        ({insert, update, live, expired})
  );

  // way fields
  logic         lookup;
  logic [103:0] way_key [2];
  logic [1:0]   way_valid;
  logic [7:0]   way_cmi [2];
  logic [11:0]  way_seen [2];
  logic [2:0]   way_state [2];
  logic [2:0]   way_next [2];
  logic [1:0]   aged;
  logic         hit;
  logic         new_flow;
  logic         took_expired;

  assign lookup = !compare_scan;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign {way_state[w], way_seen[w], way_cmi[w], way_valid[w], way_key[w]} = compare_data[w*128 +: 128];

    assign way_next[w] = compare_tcp ? tcp_next(way_state[w], compare_rule[11:8]) : way_state[w];
  end

  assign aged[0] = !way_valid[0] && way_state[0] == 3'd7;
  assign aged[1] = !way_valid[1] && way_state[1] == 3'd7;
  assign hit = update[0] || update[1];
  assign new_flow = insert[0] || insert[1];
  assign took_expired = (insert[0] && (expired[0] || aged[0])) || (insert[1] && (expired[1] || aged[1]));

  // merged row
  logic [1:0] closing_hit;

  for (genvar w = 0; w < 2; w++) begin : g_merge
    logic [2:0] state;
    logic       closing;

    always_comb begin
      if (insert[w]) begin
        state = compare_new_state;
      end else if (update[w]) begin
        state = way_next[w];
      end else if (expired[w]) begin
        state = 3'd7;
      end else begin
        state = way_state[w];
      end
    end

    // a closing way is written aged: valid cleared and TCP state 7. The hit term reads the flags
    // and the stored state, not way_next: the next state comes late through the state table, and
    // the two agree wherever no valid entry holds state 4. Valid and state are forced after the
    // row's mux, off the path through the state table.
    assign closing_hit[w] = update[w] && compare_tcp && (compare_rule[11] || (compare_rule[10] && way_state[w] == 3'd3));
    assign closing = closing_hit[w] || (insert[w] && compare_new_state == 3'd4);

    assign merged[w*128 +: 128] = {
      state | {3{closing}},
      (insert[w] || update[w]) ? compare_time : way_seen[w],
      insert[w] ? compare_rule[7:0] : way_cmi[w],
      (insert[w] || live[w]) && !closing,
      insert[w] ? compare_key : way_key[w]
    };
  end

  // a scan write given to a lookup read is repeated when it had an entry to age
  assign scan_lost = compare_valid && compare_scan && !compare_write && |expired;

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      aged_count <= 2'd0;
    end else begin
      res_valid <= compare_valid && lookup;
      // a lookup in the compare stage always writes (a dropped write follows a scan, and a clear
      // starts only with the bank empty), and expired and closing_hit never meet on one way
      aged_count <= compare_write ? 2'(expired[0] || closing_hit[0]) + 2'(expired[1] || closing_hit[1]) : 2'd0;
      assert (!(compare_valid && lookup && !compare_write)) else $error("bank lookup without its write");
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && lookup) begin
      res_tag <= compare_tag;
      res_kind <= hit ? 2'd1 : (new_flow ? 2'd0 : 2'd2);
      res_cmi <= update[0] ? way_cmi[0] : (update[1] ? way_cmi[1] : compare_rule[7:0]);
      res_tcp <= update[0] ? way_next[0] : (update[1] ? way_next[1] : compare_new_state);
      res_took_expired <= took_expired;
    end
  end

endmodule
