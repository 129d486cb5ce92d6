module frs_dedup_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [7:0]   req_row,
  input  logic [31:0]  req_signature,
  input  logic [12:0]  req_flow_tag,
  input  logic [1:0]   req_tap,
  input  logic [15:0]  req_time,
  input  logic [4:0]   req_tag,
  output logic [3:0]   queue_used,
  input  logic [15:0]  now,
  input  logic         tick,
  input  logic [14:0]  window,
  input  logic         clear,
  input  logic [7:0]   clear_row,
  output logic         res_valid,
  output logic [4:0]   res_tag,
  output logic         res_duplicate
);

  localparam int REQUEST_BITS = 8 + 32 + 13 + 2 + 16 + 5;

  // entry outcome: duplicate, stale
  function automatic logic [1:0] decide(input logic lookup, input logic valid, input logic recent,
                                        input logic equal, input logic differs);
    decide = {lookup && valid && equal && differs && recent, valid && !recent};
  endfunction

  logic                    head_valid;
  logic [REQUEST_BITS-1:0] head;
  logic [7:0]              head_row;
  logic [44:0]             head_key;
  logic [1:0]              head_tap;
  logic [15:0]             head_time;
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
  logic [63:0]             read_data;
  logic [63:0]             compare_data;
  logic [63:0]             merged;

  // request queue
  frs_bank_queue #(
    .DEPTH (10),
    .WIDTH (REQUEST_BITS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear      (clear),
    .push_valid (req_valid),
    .push_data  ({req_row, req_flow_tag, req_signature, req_tap, req_time, req_tag}),
    .take       (lookup_take),
    .head_valid (head_valid),
    .head_data  (head),
    .used       (queue_used)
  );

  assign {head_row, head_key, head_tap, head_time, head_tag} = head;

  // scan schedule in sixteenths of a dedup tick
  // the dedup time wraps sixteen times slower than the flow time, so its scan may too
  logic [3:0] tick_count;
  logic       scan_tick;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tick_count <= '0;
    end else if (tick) begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign scan_tick = tick && (tick_count == 4'd15);

  // ageing scan
  frs_bank_scan u_scan (
    .clk      (clk),
    .rst      (rst),
    .clear    (clear),
    .tick     (scan_tick),
    .issue    (scan_take),
    .lost     (scan_lost),
    .lost_row (compare_row),
    .row      (scan_row),
    .want     (scan_want),
    .forced   (scan_forced)
  );

  // port schedule and forwarding
  frs_bank_port #(
    .WIDTH (64)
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
  logic [44:0] issue_key;
  logic [1:0]  issue_tap;
  logic [15:0] issue_time;
  logic [4:0]  issue_tag;
  logic [15:0] issue_limit;
  logic [15:0] issue_lower;
  logic        issue_wrap;

  frs_bank_register #(
    .WIDTH (45 + 2 + 16 + 5)
  ) u_issue (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (lookup_take || scan_take),
    .d       ({head_key, head_tap, scan_take ? now : head_time, head_tag}),
    .q       ({issue_key, issue_tap, issue_time, issue_tag})
  );

  // a scan clears entries only 256 ticks after they leave the window
  // the setting is static while traffic runs, and a local copy keeps the wire from
  // the register block off the age arithmetic
  logic [14:0] window_local;

  always_ff @(posedge clk) begin
    window_local <= window;
  end

  assign issue_limit = {1'b0, window_local} + (issue_scan ? 16'd256 : 16'd0);
  assign issue_lower = issue_time - issue_limit;
  assign issue_wrap = issue_time < issue_limit;

  // read stage
  logic [44:0] read_key;
  logic [1:0]  read_tap;
  logic [15:0] read_time;
  logic [4:0]  read_tag;
  logic [15:0] read_lower;
  logic        read_wrap;

  frs_bank_register #(
    .WIDTH (45 + 2 + 16 + 5 + 16 + 1)
  ) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue_valid),
    .d       ({issue_key, issue_tap, issue_time, issue_tag, issue_lower, issue_wrap}),
    .q       ({read_key, read_tap, read_time, read_tag, read_lower, read_wrap})
  );

  // compare stage
  logic [44:0] compare_key;
  logic [1:0]  compare_tap;
  logic [15:0] compare_time;
  logic [4:0]  compare_tag;
  logic        duplicate;
  logic        stale;
  logic        insert;

  frs_bank_register #(
    .WIDTH (45 + 2 + 16 + 5)
  ) u_compare (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (read_valid),
    .d       ({read_key, read_tap, read_time, read_tag}),
    .q       ({compare_key, compare_tap, compare_time, compare_tag})
  );

  // read stage compares on the macro output
  logic read_equal;
  logic read_recent;
  logic previous_equal;
  logic previous_recent;

  assign read_equal = read_data[44:0] == read_key;

  frs_bank_age #(
    .BITS (16)
  ) u_read_age (
    .stamp  (read_data[62:47]),
    .lower  (read_lower),
    .upper  (read_time),
    .wrap   (read_wrap),
    .recent (read_recent)
  );

  // an entry that a scan in the read stage has to clear
  assign read_stale = read_data[63] && !read_recent;

  // a forwarded entry differs from the macro entry of the same read only in its valid bit, or
  // entirely when the access in the compare stage wrote its own
  assign previous_equal = compare_key == read_key;

  frs_bank_age #(
    .BITS (16)
  ) u_previous_age (
    .stamp  (compare_time),
    .lower  (read_lower),
    .upper  (read_time),
    .wrap   (read_wrap),
    .recent (previous_recent)
  );

  frs_bank_decision #(
    .BITS (2)
  ) u_decision (
    .clk             (clk),
    .read_direct     (decide(!read_scan, read_data[63], read_recent, read_equal, read_data[46:45] != read_tap)),
    .read_forward    (insert ? decide(!read_scan, 1'b1, previous_recent, previous_equal, compare_tap != read_tap)
                             : decide(!read_scan, merged[63], read_recent, read_equal, read_data[46:45] != read_tap)),
    .compare_forward (compare_forward),
    .decision        ({duplicate, stale})
  );

  // entry compare
  logic        lookup;
  logic        entry_valid;

  assign lookup = !compare_scan;
  assign entry_valid = compare_data[63];
  assign insert = lookup && !duplicate;

  // merged entry
  always_comb begin
    if (insert) begin
      merged = {1'b1, compare_time, compare_tap, compare_key};
    end else if (lookup) begin
      merged = compare_data;
    end else begin
      merged = {entry_valid && !stale, compare_data[62:0]};
    end
  end

  // a scan write given to a lookup read is repeated when it had an entry to clear
  assign scan_lost = compare_valid && compare_scan && !compare_write && stale;

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= compare_valid && lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && lookup) begin
      res_tag <= compare_tag;
      res_duplicate <= duplicate;
    end
  end

endmodule
