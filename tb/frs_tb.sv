module frs_tb;
  import frs_model_pkg::*;
  import frs_stimulus_pkg::*;

  localparam int NORMAL = 0;
  localparam int UNSURE = 1;
  localparam int IN_RESET = 2;

  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_MOVING = 2;

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_READY = 1;
  localparam int MASTER_SENT = 2;
  localparam int MASTER_WAIT = 3;
  localparam int MASTER_DONE = 4;

  localparam int RING_TIMEOUT = 60;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [175:0] desc_data;
  logic dec_valid;
  logic dec_ready;
  logic [63:0] dec_data;
  logic ring_in_valid;
  logic [46:0] ring_in_data;
  logic ring_out_valid;
  logic [46:0] ring_out_data;
  logic [2:0] slice_id;
  logic [576:0] pt_in;
  logic [576:0] pt_out;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  frs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .slice_id(slice_id),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    bit [175:0] data;
    longint not_before;
    int tag;
    bit exact;
  } send_t;

  typedef struct {
    prediction_t prediction;
    int tag;
  } pending_t;

  frs_model model;
  string test_name;
  longint watchdog_cycles;

  // clocks
  real clk_half;
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns / 2.0;
    clk = 0;
    forever #(clk_half) clk = ~clk;
  end

  // From a random start the reset synchronizer's output is itself random for two edges, so no check guarded by
  // the synchronized reset can tell those edges apart. rst_n is low from time 0, so the third edge is in reset.
  initial begin
    $assertoff;
    repeat (3) @(posedge clk);
    $asserton;
  end

  // ring clock drifts against clk by a few ps each cycle
  initial begin
    ring_clk = 0;
    #3.217;
    forever #5.002 ring_clk = ~ring_clk;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, clk cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $finish;
  endtask

  // core domain state
  longint cycle;
  int core_low_edges;
  int core_high_edges;
  int core_status;
  int core_epoch;
  longint core_exit_cycle;
  bit started_seen;
  longint first_accept_cycle;

  send_t desc_queue [$];
  pending_t expected [$];
  longint accepted_total;
  longint transferred_total;
  longint seen_new;
  longint seen_hits;
  longint seen_duplicates;
  longint seen_not_tracked;
  longint seen_aged;
  longint head_wait;
  int idle_cycles;
  bit flush_writing;
  int max_latency;
  int last_latency;
  int flow_bank_latency [FLOW_BANKS];
  int dedup_bank_latency [4];
  bit accept_logging;
  longint accept_log [$];

  int enable_state;
  longint enable_off_at;
  longint quiet_from;
  longint quiet_until;
  int flush_phase;

  int ready_permille;
  bit ready_hold_low;
  longint ready_drop_cycle;
  int drop_offset;
  int pt_permille;

  bit verbose;
  int timed_sends;
  int timed_late;
  longint rate_from;
  longint rate_to;
  longint rate_count;

  bit [63:0] tag_decision [int];
  int tag_latency [int];

  bit hold_previous;
  bit [63:0] held_data;

  bit [576:0] pt_in_history [2];
  bit [576:0] pt_out_previous;
  int pt_edges;

  function automatic bit [175:0] random_bits176();
    bit [191:0] value;
    for (int i = 0; i < 6; i++)
      value[i * 32 +: 32] = $urandom;
    return value[175:0];
  endfunction

  function automatic bit [576:0] random_word(bit valid);
    bit [607:0] value;
    for (int i = 0; i < 19; i++)
      value[i * 32 +: 32] = $urandom;
    value[576] = valid;
    return value[576:0];
  endfunction

  task automatic check_decision(input longint now);
    pending_t head;
    bit [63:0] want;
    head = expected.pop_front();
    want = head.prediction.decision;
    if (dec_data[63:32] != want[63:32])
      fail($sformatf("decision %h, expected %h (accepted at %0d)", dec_data, want, head.prediction.accepted));
    if (head.prediction.duplicate) begin
      if (dec_data[31:0] != 0)
        fail($sformatf("duplicate with mask %h", dec_data[31:0]));
    end
    else if (!model.map_allows(head.prediction.index, dec_data[31:0], head.prediction.accepted, now))
      fail($sformatf("mask %h for copy-map row %0d, expected %h", dec_data[31:0], head.prediction.index,
                     model.map_value(head.prediction.index)));
    transferred_total++;
    seen_new += want[49];
    seen_hits += want[50];
    seen_duplicates += want[51];
    seen_not_tracked += want[52];
    seen_aged = head.prediction.aged_total;
    last_latency = int'(now - head.prediction.accepted);
    if (last_latency > max_latency)
      max_latency = last_latency;
    if (last_latency < flow_bank_latency[head.prediction.flow_bank])
      flow_bank_latency[head.prediction.flow_bank] = last_latency;
    if (last_latency < dedup_bank_latency[head.prediction.dedup_bank])
      dedup_bank_latency[head.prediction.dedup_bank] = last_latency;
    if (head.tag >= 100) begin
      tag_decision[head.tag] = dec_data;
      tag_latency[head.tag] = last_latency;
    end
  endtask

  task automatic core_reset_actions();
    model.reset();
    expected.delete();
    started_seen = 0;
    enable_state = ENABLE_OFF;
    flush_phase = 0;
    quiet_from = 0;
    quiet_until = -1;
    hold_previous = 0;
    head_wait = 0;
    seen_new = 0;
    seen_hits = 0;
    seen_duplicates = 0;
    seen_not_tracked = 0;
    seen_aged = 0;
  endtask

  // core monitor and drivers
  always @(posedge clk) begin : core_side
    bit accept;
    bit transfer;
    bit next_ready;
    bit pt_valid;
    pending_t item;

    cycle++;
    if (cycle > watchdog_cycles)
      fail("watchdog");

    // reset status of this edge
    if (!rst_n) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 1) begin
        core_epoch++;
        core_reset_actions();
      end
      // the synchronizer may also delay the assertion, so the first three edges can go either way
      core_status = core_low_edges <= 3 ? UNSURE : IN_RESET;
    end
    else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
      if (core_high_edges <= 2)
        core_status = IN_RESET;
      else begin
        if (core_high_edges == 3)
          core_exit_cycle = cycle;
        core_status = NORMAL;
      end
    end
    if (enable_state == ENABLE_MOVING && enable_off_at != 0 && cycle >= enable_off_at) begin
      enable_state = ENABLE_OFF;
      enable_off_at = 0;
    end

    // pass-through, every edge from the fourth
    pt_edges++;
    if (pt_edges > 4) begin
      if (pt_out[576] !== pt_in_history[1][576])
        fail($sformatf("pt_out valid %b, pt_in valid two cycles earlier %b", pt_out[576], pt_in_history[1][576]));
      if (pt_in_history[1][576]) begin
        if (pt_out[575:0] !== pt_in_history[1][575:0])
          fail("pt_out data differs from pt_in two cycles earlier");
      end
      else if (pt_out[575:0] !== pt_out_previous[575:0])
        fail("pt_out data changed without a valid word");
    end
    pt_out_previous = pt_out;
    pt_in_history[1] = pt_in_history[0];
    pt_in_history[0] = pt_in;

    accept = 0;
    transfer = 0;
    if (verbose && cycle >= rate_from && cycle < rate_to && !(desc_valid && desc_ready))
      $display("no acceptance at %0d: valid %b ready %b", cycle, desc_valid, desc_ready);
    if (core_status == NORMAL) begin
      if (desc_ready) begin
        if (!started_seen) begin
          started_seen = 1;
          model.start(cycle);
        end
        if (enable_state == ENABLE_OFF)
          fail("desc_ready high while CONTROL.enable is 0");
        if (cycle < core_exit_cycle + 256)
          fail("desc_ready high before the post-reset clear can be done");
        if (cycle >= quiet_from && cycle <= quiet_until)
          fail("desc_ready high during a flush");
      end

      // idle, enabled and not flushing leaves no reason for desc_ready to be low
      if (expected.size() == 0 && enable_state == ENABLE_ON && flush_phase == 0 && !flush_writing
          && cycle > quiet_until + 300)
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles > 16 && !desc_ready)
        fail($sformatf("desc_ready low in an idle block (last decision or flush check %0d cycles ago)", idle_cycles));

      if (dec_valid && expected.size() == 0)
        fail("decision without an accepted descriptor");
      if (hold_previous && (!dec_valid || dec_data !== held_data))
        fail($sformatf("decision changed before transfer: %h then %b %h", held_data, dec_valid, dec_data));
      transfer = dec_valid && dec_ready;
      if (transfer)
        check_decision(cycle);
      hold_previous = dec_valid && !dec_ready;
      held_data = dec_data;

      if (expected.size() > 0 && !transfer)
        head_wait++;
      else
        head_wait = 0;
      if (head_wait > 4000)
        fail("decision lost: none transferred for 4000 cycles");

      accept = desc_valid && desc_ready;
      if (accept) begin
        if (desc_queue.size() == 0 || desc_data !== desc_queue[0].data)
          fail("bench error: accepted word is not the queue head");
        item.prediction = model.accept(desc_data, cycle);
        item.tag = desc_queue[0].tag;
        expected.push_back(item);
        if (accept_logging)
          accept_log.push_back(cycle);
        if (accepted_total == 0 || first_accept_cycle < 0)
          first_accept_cycle = cycle;
        accepted_total++;
        if (cycle >= rate_from && cycle < rate_to)
          rate_count++;

        if (item.tag == 1)
          ready_drop_cycle = cycle + drop_offset;
        if (desc_queue[0].not_before > 0) begin
          timed_sends++;
          if (cycle != desc_queue[0].not_before) begin
            if (desc_queue[0].exact)
              fail($sformatf("bench error: descriptor for cycle %0d accepted late", desc_queue[0].not_before));
            timed_late++;
            if (verbose)
              $display("timed descriptor accepted at %0d, wanted %0d", cycle, desc_queue[0].not_before);
          end
        end
        void'(desc_queue.pop_front());
      end
    end
    else begin
      hold_previous = 0;
      head_wait = 0;
      if (core_status == IN_RESET) begin
        if (desc_ready)
          fail($sformatf("desc_ready high in core reset (edge %0d after the fall, %0d after the rise)", core_low_edges,
                         core_high_edges));
        if (dec_valid)
          fail($sformatf("dec_valid high in core reset (edge %0d after the fall, %0d after the rise)", core_low_edges,
                         core_high_edges));
      end
    end

    // next inputs
    if (desc_queue.size() > 0 && cycle + 1 >= desc_queue[0].not_before) begin
      desc_valid <= 1;
      desc_data <= desc_queue[0].data;
    end
    else begin
      desc_valid <= 0;
      desc_data <= random_bits176();
    end

    next_ready = ready_permille >= 1000 ? 1'b1 : ($urandom_range(999) < ready_permille);
    if (ready_hold_low || cycle + 1 == ready_drop_cycle)
      next_ready = 0;
    dec_ready <= next_ready;

    pt_valid = pt_permille >= 1000 ? 1'b1 : ($urandom_range(999) < pt_permille);
    pt_in <= random_word(pt_valid);
  end

  // ring domain state
  longint ring_cycle;
  int ring_low_edges;
  int ring_high_edges;
  int ring_last_low;
  int ring_status;
  int ring_previous_status;
  int ring_epoch;
  bit ring_fell;

  bit wire_valid;
  bit [46:0] wire_message;
  bit wire_master;
  bit wire_decoy;
  bit sampled_valid;
  bit [46:0] sampled_message;
  bit sampled_master;
  bit sampled_decoy;
  bit node_busy;
  bit [46:0] node_request;

  int master_state;
  bit [46:0] master_message;
  longint master_sent;
  longint master_answered;
  longint master_wait_start;
  int master_epoch;
  bit [1:0] master_opcode;
  bit [31:0] master_data;
  int ring_passes;
  int stale_passes;
  int ring_losses;
  int ring_probes;
  int background_permille;
  int probe_permille;
  bit drop_probe;
  bit master_hold;
  int master_first_edge;
  bit decoy_armed;
  bit [46:0] decoy_message;

  function automatic bit is_request_for_node(bit [46:0] message);
    return message[46:45] <= 2'd1 && message[44:42] == slice_id;
  endfunction

  function automatic bit [46:0] background_message();
    bit [46:0] message;
    bit [2:0] other;
    message = {$urandom, $urandom};
    if ($urandom_range(3) == 0) begin
      message[46:45] = 2'd2 + 2'($urandom_range(1));
      message[44:42] = slice_id;
    end
    else begin
      other = 3'($urandom_range(6));
      if (other >= slice_id)
        other++;
      message[44:42] = other;
    end
    return message;
  endfunction

  // the bench drives at edge k, the node samples at k+1, and its output is seen at k+2
  always @(posedge ring_clk) begin : ring_side
    bit out_valid;
    bit [46:0] out_data;
    bit skip;

    ring_cycle++;
    out_valid = ring_out_valid;
    out_data = ring_out_data;

    // reset status of this edge
    ring_previous_status = ring_status;
    ring_fell = 0;
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      ring_low_edges++;
      ring_last_low = ring_low_edges;
      if (ring_low_edges == 1) begin
        ring_epoch++;
        ring_fell = 1;
        master_hold = 0;
      end
      ring_status = ring_low_edges <= 3 ? UNSURE : IN_RESET;
    end
    else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges++;
      // a pulse of fewer than three edges may give a reset of a single edge, placed either way
      if (ring_high_edges > 2)
        ring_status = NORMAL;
      else
        ring_status = ring_last_low < 3 ? UNSURE : IN_RESET;
    end

    // output of the previous edge against the message that the node sampled there
    skip = ring_fell || ring_previous_status == UNSURE || ring_cycle < 4;
    if (skip || ring_previous_status != NORMAL) begin
      if (!skip && out_valid)
        fail("ring_out_valid high in ring reset");
      if (sampled_valid && sampled_master && master_state == MASTER_SENT)
        master_state = MASTER_READY;
      node_busy = 0;
    end
    // every bench reset releases the pin between edges, so the node's settle cycle is the third edge after it
    else if (sampled_valid && is_request_for_node(sampled_message) && ring_high_edges == 4
             && (!out_valid || out_data !== sampled_message))
      fail($sformatf("ring request %h not passed on in the node's first cycle after a ring reset", sampled_message));
    // shortly after a ring reset the node may still see the acknowledge of the access that the reset dropped
    else if (sampled_valid && is_request_for_node(sampled_message) && !node_busy && out_valid
             && out_data === sampled_message && ring_high_edges <= 12 && sampled_master) begin
      if (master_state == MASTER_SENT) begin
        master_state = MASTER_READY;
        ring_passes++;
        stale_passes++;
      end
    end
    else if (sampled_valid && is_request_for_node(sampled_message) && !node_busy) begin
      if (out_valid)
        fail($sformatf("ring slot not emptied by a request taken: %h", out_data));
      node_busy = 1;
      node_request = sampled_message;
      if (sampled_master && master_state == MASTER_SENT) begin
        master_state = MASTER_WAIT;
        master_wait_start = ring_cycle;
        master_epoch = ring_epoch;
      end
      else if (!sampled_decoy)
        fail("bench error: a probe was taken by an idle node");
    end
    else if (sampled_valid) begin
      if (!out_valid || out_data !== sampled_message)
        fail($sformatf("ring message %h not passed on (out %b %h)", sampled_message, out_valid, out_data));
      if (sampled_master && master_state == MASTER_SENT) begin
        master_state = MASTER_READY;
        ring_passes++;
      end
    end
    else if (out_valid) begin
      if (!node_busy)
        fail($sformatf("ring message %h out of nothing", out_data));
      if (out_data[46:45] < 2'd2 || out_data[44:42] !== slice_id || out_data[41:32] !== node_request[41:32])
        fail($sformatf("bad ring response %h to request %h", out_data, node_request));
      if (out_data[46:45] == 2'd3 && out_data[31:0] != 0)
        fail($sformatf("error response with data %h", out_data));
      if (out_data[46:45] == 2'd2 && node_request[46:45] == 2'd1 && out_data[31:0] != node_request[31:0]
          && (node_request[41:32] < 10'h100 || out_data[31:0] != (node_request[31:0] & model.register_mask(node_request[41:32]))))
        fail($sformatf("write response data %h for request %h", out_data, node_request));
      node_busy = 0;
      if (master_state == MASTER_WAIT) begin
        master_opcode = out_data[46:45];
        master_data = out_data[31:0];
        master_answered = cycle;
        master_state = MASTER_DONE;
      end
    end
    if (ring_status != NORMAL)
      node_busy = 0;

    if (master_state == MASTER_WAIT && ring_cycle - master_wait_start > RING_TIMEOUT) begin
      if (ring_epoch == master_epoch)
        fail($sformatf("no response to ring request %h", master_message));
      master_state = MASTER_READY;
      ring_losses++;
    end

    // the wire is sampled at this edge
    sampled_valid = wire_valid;
    sampled_message = wire_message;
    sampled_master = wire_master;
    sampled_decoy = wire_decoy;

    // next ring input; a probe follows a message that keeps a busy node from answering, and a decoy goes out
    // even in reset
    wire_master = 0;
    wire_decoy = 0;
    if (decoy_armed) begin
      wire_valid = 1;
      wire_message = decoy_message;
      wire_decoy = 1;
      decoy_armed = 0;
    end
    else if (master_state == MASTER_READY && ring_rst_n && ring_high_edges >= master_first_edge && !master_hold) begin
      wire_valid = 1;
      wire_message = master_message;
      wire_master = 1;
      if (master_sent < 0)
        master_sent = cycle;
      master_state = MASTER_SENT;
    end
    else if (node_busy && sampled_valid && ring_status == NORMAL && $urandom_range(999) < probe_permille) begin
      wire_valid = 1;
      wire_message = {$urandom, $urandom};
      wire_message[46:45] = 2'($urandom_range(1));
      wire_message[44:42] = slice_id;
      ring_probes++;
    end
    else if ((ring_rst_n && ring_high_edges == 1 && drop_probe) || $urandom_range(999) < background_permille) begin
      wire_valid = 1;
      wire_message = background_message();
    end
    else begin
      wire_valid = 0;
      wire_message = {$urandom, $urandom};
    end
    ring_in_valid <= wire_valid;
    ring_in_data <= wire_message;
  end

  // ring access primitives
  task automatic ring_raw(input bit [46:0] message, output bit [1:0] opcode, output bit [31:0] data,
                          output longint sent, output longint answered);
    while (master_state != MASTER_IDLE)
      @(posedge ring_clk);
    master_message = message;
    master_sent = -1;
    master_state = MASTER_READY;
    while (master_state != MASTER_DONE)
      @(posedge ring_clk);
    opcode = master_opcode;
    data = master_data;
    sent = master_sent;
    answered = master_answered;
    master_state = MASTER_IDLE;
  endtask

  // a ring access checked against the model and the register rules
  task automatic serve_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                             output bit [1:0] opcode, output bit [31:0] value);
    int epoch;
    longint sent;
    longint answered;
    longint low;
    longint high;
    bit [1:0] want_opcode;
    bit [31:0] want;
    bit [31:0] care;
    bit refusal_only;
    bit quiet;
    bit ready_known;
    int previous_enable;

    epoch = core_epoch;
    quiet = expected.size() == 0 && desc_queue.size() == 0;
    case (address)
      ADDR_DESCRIPTORS: low = model.descriptors;
      ADDR_NEW_FLOWS: low = seen_new;
      ADDR_HITS: low = seen_hits;
      ADDR_DUPLICATES: low = seen_duplicates;
      ADDR_NOT_TRACKED: low = seen_not_tracked;
      ADDR_AGED_OUT: low = (quiet ? model.aged_lookups + model.aged_must(cycle) : seen_aged) + model.aged_flushed_low;
      default: low = 0;
    endcase
    if (write && address < 10'h100)
      model.map_write_sent(address, data, cycle);
    previous_enable = enable_state;
    if (write && address == ADDR_CONTROL && data[0] != model.enable) begin
      enable_state = ENABLE_MOVING;
      enable_off_at = 0;
    end

    flush_writing = write && address == ADDR_FLUSH;
    ring_raw({write ? 2'd1 : 2'd0, slice_id, address, data}, opcode, value, sent, answered);
    flush_writing = 0;

    // a core reset meeting the access leaves either outcome, and the clear removes its effect
    if (core_epoch != epoch || core_status != NORMAL)
      return;
    refusal_only = answered < core_exit_cycle + 256;
    if (refusal_only || (sent < core_exit_cycle + 320 && opcode == 2'd3)) begin
      if (opcode != 2'd3)
        fail($sformatf("ring access to %h served before the post-reset clear was done", address));
      if (write && address < 10'h100)
        model.map_write_answered(address, answered, 0);
      if (write && address == ADDR_CONTROL)
        enable_state = previous_enable;
      return;
    end

    if (write) begin
      if (address < 10'h100) begin
        if (opcode != 2'd2)
          fail($sformatf("copy-map write %h refused", address));
        model.map_write_answered(address, answered, 1);
        return;
      end
      if (address == ADDR_FLUSH && flush_phase == 2) begin
        want_opcode = opcode;
        if (opcode == 2'd2) begin
          model.flush_apply(cycle);
          flush_phase = 0;
        end
      end
      else
        want_opcode = model.register_write(address, data, flush_phase == 1, 0);
      if (opcode != want_opcode)
        fail($sformatf("write %h to %h answered with opcode %0d, expected %0d", data, address, opcode, want_opcode));
      if (opcode == 2'd2) begin
        void'(model.register_write(address, data, 0, 1));
        if (address == ADDR_CONTROL) begin
          if (data[0])
            enable_state = ENABLE_ON;
          else begin
            enable_state = ENABLE_MOVING;
            enable_off_at = cycle + 16;
          end
        end
        if (address == ADDR_FLUSH) begin
          flush_phase = 2;
          quiet_from = answered + 8;
          quiet_until = sent + 256;
        end
      end
      else if (address == ADDR_CONTROL)
        enable_state = previous_enable;
      return;
    end

    ready_known = enable_state == ENABLE_OFF || flush_phase == 1;
    model.register_read(address, flush_phase != 2, flush_phase == 1, ready_known, 1'b0, want_opcode, want, care);
    if (opcode != want_opcode)
      fail($sformatf("read of %h answered with opcode %0d, expected %0d", address, opcode, want_opcode));
    if (opcode != 2'd2)
      return;
    if (address < 10'h100 && model.map_log[address].size() > 0) begin
      if (!model.map_allows(address, value, cycle, cycle))
        fail($sformatf("copy-map row %h reads %h, expected %h", address, value, want));
      return;
    end
    if ((value & care) != (want & care))
      fail($sformatf("register %h reads %h, expected %h (bits %h)", address, value, want, care));
    // AGED_OUT is not exact in time, so it is held between what lookups and overdue scans must have counted
    // and what they may have counted
    if (address >= ADDR_DESCRIPTORS && address <= ADDR_AGED_OUT) begin
      case (address)
        ADDR_DESCRIPTORS: high = model.descriptors;
        ADDR_NEW_FLOWS: high = model.new_flows;
        ADDR_HITS: high = model.hits;
        ADDR_DUPLICATES: high = model.duplicates;
        ADDR_NOT_TRACKED: high = model.not_tracked;
        default: high = model.aged_lookups + model.aged_may(cycle) + model.aged_flushed_high;
      endcase
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value, low, high));
    end
    if (address == ADDR_FLUSH || address == ADDR_STATUS) begin
      if (flush_phase == 2 && !value[address == ADDR_FLUSH ? 8 : 1]) begin
        model.flush_apply(cycle);
        flush_phase = 0;
        if (address == ADDR_FLUSH && value[1:0] != model.configuration)
          fail($sformatf("FLUSH reads configuration %0d after the flush, expected %0d", value[1:0], model.configuration));
      end
      // a read served just before the flush ends may be answered after the next acceptance
      else if (flush_phase == 2 && address == ADDR_FLUSH && value[1:0] != model.flush_from
               && value[1:0] != model.flush_next)
        fail($sformatf("FLUSH reads configuration %0d during a flush", value[1:0]));
    end
  endtask

  // one server process, so that the checks exist once however many accesses the runs make
  bit access_pending;
  bit access_write;
  bit [9:0] access_address;
  bit [31:0] access_data;
  bit [1:0] access_opcode;
  bit [31:0] access_value;

  initial begin
    access_pending = 0;
    forever begin
      while (!access_pending)
        @(posedge clk);
      serve_access(access_write, access_address, access_data, access_opcode, access_value);
      access_pending = 0;
    end
  end

  task automatic ring_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                             output bit [1:0] opcode, output bit [31:0] value);
    while (access_pending)
      @(posedge clk);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1;
    while (access_pending)
      @(posedge clk);
    opcode = access_opcode;
    value = access_value;
  endtask

  task automatic write_register(input bit [9:0] address, input bit [31:0] data);
    bit [1:0] opcode;
    bit [31:0] value;
    ring_access(1, address, data, opcode, value);
  endtask

  task automatic read_register(input bit [9:0] address, output bit [31:0] value);
    bit [1:0] opcode;
    ring_access(0, address, 0, opcode, value);
  endtask

  task automatic expect_refusal(input bit write, input bit [9:0] address, input bit [31:0] data);
    bit [1:0] opcode;
    bit [31:0] value;
    ring_access(write, address, data, opcode, value);
    if (opcode != 2'd3)
      fail($sformatf("%s of %h not refused", write ? "write" : "read", address));
  endtask

  // descriptors
  frs_stimulus stim;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(input bit [175:0] desc, input longint not_before = 0, input int tag = 0);
    send_t item;
    item.data = desc;
    item.not_before = not_before;
    item.tag = tag;
    item.exact = 0;
    desc_queue.push_back(item);
  endtask

  task automatic wait_sent();
    while (desc_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    while (desc_queue.size() > 0 || expected.size() > 0)
      @(posedge clk);
  endtask

  // cycle at which a given flow or dedup tick begins
  function automatic longint flow_tick_cycle(longint tick);
    return model.start_cycle + tick * (longint'(model.flow_prescale) + 1);
  endfunction

  function automatic longint flow_now();
    return model.flow_time(cycle);
  endfunction

  // bring-up
  task automatic write_map_rows(input int count);
    int row;
    bit [31:0] mask;
    stim.map_rows.delete();
    for (int i = 0; i < count; i++) begin
      do
        row = $urandom_range(255);
      while (row inside {stim.map_rows});
      stim.map_rows.push_back(row);
      mask = $urandom;
      if (mask == 0)
        mask = 1;
      write_register(10'(row), mask);
    end
  endtask

  task automatic wait_core_clear();
    while (core_status != NORMAL || cycle < core_exit_cycle + 330)
      @(posedge clk);
  endtask

  task automatic settings(input int flow_prescale, input int dedup_prescale, input int flow_timeout, input int dedup_window);
    if (flow_prescale != 1023)
      write_register(ADDR_FLOW_PRESCALE, flow_prescale);
    if (dedup_prescale != 0)
      write_register(ADDR_DEDUP_PRESCALE, dedup_prescale);
    if (flow_timeout != 2047)
      write_register(ADDR_FLOW_TIMEOUT, flow_timeout);
    if (dedup_window != 1024)
      write_register(ADDR_DEDUP_WINDOW, dedup_window);
  endtask

  task automatic enable_and_start();
    write_register(ADDR_CONTROL, 1);
    while (!started_seen)
      @(posedge clk);
  endtask

  task automatic release_resets();
    wait_cycles(6);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_core_clear();
  endtask

  task automatic bring_up(input int flow_prescale, input int dedup_prescale, input int flow_timeout,
                          input int dedup_window, input int rows);
    release_resets();
    settings(flow_prescale, dedup_prescale, flow_timeout, dedup_window);
    write_map_rows(rows);
    enable_and_start();
  endtask

  // every counter exact once traffic has stopped
  task automatic final_checks();
    bit [31:0] value;
    wait_drained();
    wait_cycles(50);
    for (int address = ADDR_DESCRIPTORS; address <= ADDR_AGED_OUT; address++)
      read_register(10'(address), value);
    read_register(ADDR_CONTROL, value);
    read_register(ADDR_STATUS, value);
    read_register(ADDR_FLUSH, value);
    wait_cycles(20);
    if (expected.size() != 0 || desc_queue.size() != 0)
      fail("descriptors left at the end");
    if (transferred_total == 0)
      fail("no decision checked");
    $display("decisions checked %0d, timed descriptors %0d (%0d late), ring passes %0d, losses %0d, probes %0d",
             transferred_total, timed_sends, timed_late, ring_passes, ring_losses, ring_probes);
  endtask

  task automatic send_traffic(input int count, input int new_permille, input int duplicate_permille);
    for (int i = 0; i < count; i++)
      send(stim.traffic(new_permille, duplicate_permille, 600));
  endtask

  // copy-map writes to rows in use while decisions read them
  task automatic map_rewrites(input int count);
    for (int i = 0; i < count; i++)
      write_register(10'(stim.map_rows[$urandom_range(stim.map_rows.size() - 1)]), $urandom);
  endtask

  task automatic counter_reads();
    bit [31:0] value;
    for (int address = ADDR_DESCRIPTORS; address <= ADDR_AGED_OUT; address++)
      read_register(10'(address), value);
  endtask

  // runs
  task automatic test_workload();
    longint start;
    watchdog_cycles = 150000;
    pt_permille = 600;
    background_permille = 200;
    bring_up(63, 0, 100, 1024, 24);
    send_traffic(23000, 350, 40);
    while (accepted_total < 1000)
      @(posedge clk);
    start = cycle + 1;
    rate_from = start;
    rate_to = start + 20000;
    counter_reads();
    map_rewrites(6);
    while (cycle < rate_to)
      @(posedge clk);
    if (desc_queue.size() == 0)
      fail("workload ran dry inside the rate window");
    if (rate_count < 19800)
      fail($sformatf("%0d descriptors accepted in 20000 cycles, well short of one a cycle", rate_count));
    $display("accepted %0d descriptors in the %0d-cycle window from cycle %0d", rate_count, rate_to - rate_from, rate_from);
    $display("FIGURE rate_permille %0d", rate_count * 1000 / (rate_to - rate_from));
    final_checks();
  endtask

  task automatic test_latency();
    bit [175:0] desc;
    watchdog_cycles = 60000;
    pt_permille = 300;
    background_permille = 100;
    bring_up(1023, 0, 2047, 1024, 16);
    for (int i = 0; i < 300; i++) begin
      desc = stim.traffic(400, 150, 600);
      send(desc, cycle + 2);
      wait_drained();
      wait_cycles($urandom_range(0, 6));
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > 14)
      fail($sformatf("latency %0d cycles, more than 14", max_latency));
    foreach (flow_bank_latency[bank])
      if (flow_bank_latency[bank] != 13)
        fail($sformatf("shortest latency through flow bank %0d is %0d cycles, not 13", bank, flow_bank_latency[bank]));
    foreach (dedup_bank_latency[bank])
      if (dedup_bank_latency[bank] != 13)
        fail($sformatf("shortest latency through dedup bank %0d is %0d cycles, not 13", bank, dedup_bank_latency[bank]));
    final_checks();
  endtask

  task automatic test_virus();
    watchdog_cycles = 80000;
    pt_permille = 1000;
    background_permille = 300;
    bring_up(7, 0, 200, 1024, 32);
    for (int i = 0; i < 12000; i++)
      send(stim.make_desc(stim.random_key(600), stim.pick_rule(), 4'($urandom), $urandom, 2'($urandom)));
    final_checks();
  endtask

  task automatic test_same_flow();
    bit [103:0] key;
    bit [31:0] signature;
    int bank;
    int slots [256];
    bit [103:0] sharing_key;
    longint start;
    watchdog_cycles = 80000;
    pt_permille = 500;
    background_permille = 200;
    bring_up(0, 0, 24, 24, 16);

    // bank_single_flow_burst: one flow at full rate
    key = stim.random_key(1000);
    for (int i = 0; i < 160; i++)
      send(stim.make_desc(key, stim.pick_rule(), 4'($urandom), $urandom, 2'($urandom)));
    key = stim.random_key(0);
    for (int i = 0; i < 120; i++)
      send(stim.make_desc(key, stim.pick_rule(), 4'($urandom), $urandom, 2'($urandom)));
    wait_drained();

    // one signature at full rate from alternating taps
    key = stim.random_key(1000);
    signature = $urandom;
    for (int i = 0; i < 160; i++)
      send(stim.make_desc(key, stim.pick_rule(), 4'($urandom), signature, 2'(i % 2)));
    for (int i = 0; i < 100; i++)
      send(stim.make_desc(stim.random_key(500), stim.pick_rule(), 0, signature, 2'($urandom)));
    wait_drained();

    // bank_back_to_back_row: one flow row and one dedup entry met again at every spacing, in every bank, with other
    // banks busy in between
    for (int gap = 1; gap <= 8; gap++)
      for (int pattern = 0; pattern < 4 * FLOW_BANKS; pattern++) begin
        bit [103:0] first;
        bit [103:0] second;
        bit [31:0] first_signature;
        bit [31:0] second_signature;
        int first_bank;
        int first_row;
        int variant;
        longint start;
        variant = pattern % 4;
        first_bank = pattern / 4;
        first_row = $urandom_range(255);
        first = stim.key_at(first_bank, first_row, 800);
        first_signature = stim.signature_for_slot(first, 256 * (first_bank % 4) + $urandom_range(255));
        second = variant >= 2 ? stim.key_at(first_bank, first_row, 800) : first;
        second_signature = variant == 3 ? stim.signature_sharing(first, first_signature, second) : first_signature;
        start = cycle + 8;
        send(stim.make_desc(first, stim.pick_rule(), 4'($urandom), first_signature, 0), start);
        for (int i = 1; i < gap; i++)
          send(stim.make_desc(stim.key_at((first_bank + 1 + i % (FLOW_BANKS - 1)) % FLOW_BANKS, -1, 500), stim.pick_rule(), 0, $urandom, 2));
        send(stim.make_desc(second, stim.pick_rule(), 4'($urandom), second_signature, variant == 1 ? 2'd0 : 2'd1),
             start + gap);
        send(stim.make_desc(first, stim.pick_rule(), 4'($urandom), first_signature, 3), start + 2 * gap);
        wait_drained();
      end

    // a duplicate, which leaves its dedup entry unchanged, and right behind it another signature and tag on that
    // entry from a third tap, in every dedup bank
    for (int i = 0; i < 8; i++) begin
      key = stim.random_key(800);
      signature = stim.signature_for_slot(key, 256 * (i % 4) + $urandom_range(255));
      sharing_key = stim.random_key(800);
      start = cycle + 8;
      send(stim.make_desc(key, stim.pick_rule(), 4'h1, signature, 0), start);
      send(stim.make_desc(key, stim.pick_rule(), 4'h2, signature, 1), start + 20);
      send(stim.make_desc(sharing_key, stim.pick_rule(), 4'h1, stim.signature_sharing(key, signature, sharing_key), 2),
           start + 21);
      wait_drained();
    end

    // each dedup bank loaded long enough for its scan to fall behind and be issued ahead of lookups
    for (int dedup_bank = 0; dedup_bank < 4; dedup_bank++) begin
      accept_log.delete();
      accept_logging = 1;
      for (int i = 0; i < 1500; i++) begin
        key = stim.random_key(600);
        signature = stim.signature_for_slot(key, 256 * dedup_bank + $urandom_range(255));
        send(stim.make_desc(key, stim.pick_rule(), 4'($urandom), signature, 2'($urandom)));
      end
      wait_drained();
      accept_logging = 0;
      check_stream($sformatf("dedup bank %0d", dedup_bank), 27, 1000);
    end

    // scan_slot_collision: lookups racing the scan on the rows of one bank and on a fixed set of dedup entries,
    // each old enough for the scans to rewrite it
    for (int i = 0; i < 256; i++)
      slots[i] = 256 * (i % 4) + $urandom_range(255);
    for (int round = 0; round < 10; round++) begin
      bank = $urandom_range(FLOW_BANKS - 1);
      for (int i = 0; i < 256; i++) begin
        key = i < 64 ? stim.key_at(bank, -1, 700) : stim.random_key(700);
        signature = stim.signature_for_slot(key, slots[i]);
        send(stim.make_desc(key, stim.pick_rule(), 4'($urandom), signature, 2'(i)));
        send(stim.make_desc(key, stim.pick_rule(), 4'($urandom), signature, 2'(i + 1)));
      end
      wait_drained();
      wait_cycles(24 + 256 + 40);
    end
    wait_cycles(1500);
    scan_lag_banks();
    final_checks();
  endtask

  // a stream into one bank from an idle block: accepted in its first cycles without a gap, then at least 0.48 a
  // cycle over its last descriptors (the scan visits a row every 56 cycles in both runs that send streams)
  task automatic check_stream(input string bank, input int gapless, input int last);
    int run;
    longint span;
    run = 1;
    while (run < accept_log.size() && accept_log[run] == accept_log[run - 1] + 1)
      run++;
    if (run != gapless)
      fail($sformatf("stream into %s accepted in %0d cycles before desc_ready fell, not %0d", bank, run, gapless));
    span = accept_log[accept_log.size() - 1] - accept_log[accept_log.size() - 1 - last];
    if (span * 48 > longint'(last) * 100)
      fail($sformatf("stream into %s: %0d descriptors accepted in %0d cycles, fewer than 0.48 a cycle", bank, last, span));
  endtask

  // cycle in which an idle bank's scan takes its port for visit n (from 1) after the time bases start
  function automatic longint scan_visit_cycle(input bit dedup, input longint n);
    longint tick;
    tick = (n - 1) / 2 * 7 + ((n - 1) % 2 == 1 ? 7 : 3);
    return dedup ? dedup_tick_cycle(16 * tick) : flow_tick_cycle(tick);
  endfunction

  // scan_lag: every row of one bank but eight holds an entry to age or clear, and pairs of lookups of the eight
  // rows arrive every six cycles, each pair reading in the write cycles of the visits issued in the gap before it.
  // Every visit is owed again, so the first lookup of each pair keeps the 13-cycle latency until the scan is 16
  // visits behind, and within two visits after that one of them waits for a visit issued ahead of it.
  task automatic scan_lag(input bit dedup, input int bank);
    bit [103:0] key;
    bit [103:0] flows [8];
    bit filled [256];
    bit [31:0] signature;
    int rows [8];
    int row;
    int missing;
    int offset;
    int count;
    int waited;
    longint start;
    longint first;
    longint forced_from;
    longint forced_by;
    longint at;
    string kind;
    send_t item;

    kind = "flow";
    if (dedup)
      kind = "dedup";

    // stream rows
    row = $urandom_range(255);
    foreach (rows[j]) begin
      rows[j] = (row + 3 * j) % 256;
      flows[j] = dedup ? stim.random_key(600) : stim.key_at(bank, rows[j], 600);
    end

    // an entry on every other row
    foreach (filled[r])
      filled[r] = r inside {rows};
    missing = 256 - 8;
    while (missing > 0) begin
      if (dedup) begin
        row = 0;
        while (filled[row])
          row++;
        key = stim.random_key(600);
      end
      else begin
        key = stim.key_at(bank, -1, 600);
        row = stim.row_of(key);
      end
      if (!filled[row]) begin
        filled[row] = 1;
        missing--;
        signature = dedup ? stim.signature_for_slot(key, 256 * bank + row) : $urandom;
        send(stim.make_desc(key, stim.pick_rule(), 4'h0, signature, 2'($urandom)));
      end
    end
    wait_drained();

    // stream start, once the entries are old enough for the scan and its next 20 visits miss the stream rows
    if (dedup)
      start = dedup_tick_cycle(model.dedup_time(cycle) + model.dedup_window + 256 + 40);
    else
      start = flow_tick_cycle(flow_now() + model.flow_timeout + 256 + 40);
    first = 1;
    forever begin
      while (scan_visit_cycle(dedup, first) < start + 4)
        first++;
      offset = 0;
      while (offset < 20 && !(int'((first - 1 + offset) % 256) inside {rows}))
        offset++;
      if (offset == 20)
        break;
      start = scan_visit_cycle(dedup, first + 1);
    end
    forced_from = scan_visit_cycle(dedup, first + 15);
    forced_by = scan_visit_cycle(dedup, first + 17) + 12;

    // pairs on the stream rows, the other side of each descriptor spread over idle banks
    count = 0;
    item.exact = 1;
    for (at = start; at + 6 <= forced_by; at += 6)
      for (int i = 0; i < 2; i++) begin
        row = rows[count % 8];
        if (dedup) begin
          key = stim.key_at(count % FLOW_BANKS, -1, 600);
          signature = stim.signature_for_slot(key, 256 * bank + row);
        end
        else begin
          key = flows[count % 8];
          signature = stim.signature_for_slot(key, 256 * (count % 4) + $urandom_range(255));
        end
        item.data = stim.make_desc(key, stim.pick_rule(), 4'($urandom), signature, 2'($urandom));
        item.not_before = at + i;
        item.tag = 5000 + count;
        desc_queue.push_back(item);
        count++;
      end
    wait_drained();

    // first lookup of each pair, which reads seven cycles after acceptance unless a visit is issued ahead of it
    waited = 0;
    for (int i = 0; i < count; i += 2) begin
      at = start + 3 * i;
      if (at + 6 < forced_from && tag_latency[5000 + i] != 13)
        fail($sformatf("scan_lag: %s bank %0d gave %0d cycles of latency to a lookup accepted at %0d, before its scan could be 16 visits behind at %0d",
                       kind, bank, tag_latency[5000 + i], at, forced_from));
      if (at + 6 >= forced_from && tag_latency[5000 + i] > 13)
        waited++;
    end
    if (waited == 0)
      fail($sformatf("scan_lag: %s bank %0d issued no visit ahead of a lookup from %0d to %0d, with its scan 16 visits behind",
                     kind, bank, forced_from, forced_by));
    tag_latency.delete();
    tag_decision.delete();
  endtask

  task automatic scan_lag_banks();
    for (int bank = 0; bank < FLOW_BANKS; bank++)
      scan_lag(0, bank);
    for (int bank = 0; bank < 4; bank++)
      scan_lag(1, bank);
  endtask

  // the scan_lag cases alone, with the settings of same_flow
  task automatic test_scan_schedule();
    watchdog_cycles = 60000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(0, 0, 24, 24, 16);
    scan_lag_banks();
    final_checks();
  endtask

  task automatic test_backpressure();
    bit [31:0] value;
    longint accepted_before;
    int base_latency;
    watchdog_cycles = 80000;
    pt_permille = 500;
    background_permille = 200;
    bring_up(15, 0, 500, 1024, 16);

    // random dec_ready
    ready_permille = 750;
    send_traffic(4000, 350, 40);
    counter_reads();
    wait_drained();

    // one-cycle drops swept across the release of a decision
    ready_permille = 1000;
    send(stim.traffic(500, 0, 600), cycle + 10);
    wait_drained();
    base_latency = last_latency;
    for (int offset = 0; offset <= base_latency + 4; offset++)
      for (int burst = 1; burst <= 3; burst++) begin
        drop_offset = offset;
        send(stim.traffic(500, 100, 600), cycle + 10, 1);
        for (int i = 1; i < burst; i++)
          send(stim.traffic(500, 100, 600));
        wait_drained();
        wait_cycles(5);
      end

    // a long stretch that fills the reorder buffer
    ready_hold_low = 1;
    accepted_before = accepted_total;
    send_traffic(80, 500, 0);
    wait_cycles(400);
    if (accepted_total - accepted_before < 32)
      fail($sformatf("only %0d descriptors accepted with dec_ready low", accepted_total - accepted_before));
    if (accepted_total - accepted_before > 40)
      fail($sformatf("%0d descriptors accepted with dec_ready low", accepted_total - accepted_before));
    if (desc_ready)
      fail("desc_ready high with a full reorder buffer");
    read_register(ADDR_DESCRIPTORS, value);
    if (value != model.descriptors)
      fail("DESCRIPTORS differs while stalled");
    read_register(ADDR_STATUS, value);
    if (value[2])
      fail("STATUS shows desc_ready with a full reorder buffer");
    counter_reads();
    ready_hold_low = 0;
    wait_drained();

    ready_permille = 500;
    send_traffic(1500, 300, 40);
    wait_drained();
    ready_permille = 1000;

    // bank_stream: each flow bank alone, from an idle block, long enough for its scan to fall behind
    for (int bank = 0; bank < FLOW_BANKS; bank++) begin
      accept_log.delete();
      accept_logging = 1;
      for (int i = 0; i < 1000; i++)
        send(stim.make_desc(stim.key_at(bank, -1, 600), stim.pick_rule(), 4'($urandom), $urandom, 2'($urandom)));
      wait_drained();
      accept_logging = 0;
      check_stream($sformatf("flow bank %0d", bank), 23, 500);
    end
    final_checks();
  endtask

  // both ways of a row in every bank at the edge of FLOW_TIMEOUT (40 ticks)
  task automatic expiry_sweep();
    send_t schedule [$];
    send_t item;
    bit [103:0] first;
    bit [103:0] second;
    longint base;
    int row;
    base = flow_now() + 20;
    for (int bank = 0; bank < FLOW_BANKS; bank++) begin
      row = $urandom_range(255);
      first = stim.key_at(bank, row, 600);
      second = stim.key_at(bank, row, 600);
      item.tag = 0;
      item.exact = 0;
      for (int step = 0; step < 6; step++) begin
        item.data = stim.make_desc(step % 2 ? second : first, stim.pick_rule(), 4'($urandom), $urandom, 2'(step));
        case (step)
          0: item.not_before = flow_tick_cycle(base + 3 * bank);
          1: item.not_before = flow_tick_cycle(base + 3 * bank + 1);
          2: item.not_before = flow_tick_cycle(base + 3 * bank + 40);
          3: item.not_before = flow_tick_cycle(base + 3 * bank + 42);
          4: item.not_before = flow_tick_cycle(base + 3 * bank + 81);
          default: item.not_before = flow_tick_cycle(base + 3 * bank + 82);
        endcase
        schedule.push_back(item);
      end
    end
    schedule.sort() with (item.not_before);
    foreach (schedule[i])
      desc_queue.push_back(schedule[i]);
    wait_drained();
  endtask

  // a lookup right behind another of its row, so that it reads the row from the forwarding register, one tick
  // after its own entry expires in way 0 or way 1 of every bank (FLOW_TIMEOUT 40, one tick a cycle)
  task automatic forward_expiry_sweep();
    bit [103:0] target;
    bit [103:0] other;
    bit [103:0] filler;
    longint start;
    int row;
    for (int bank = 0; bank < FLOW_BANKS; bank++)
      for (int way = 0; way < 2; way++) begin
        row = $urandom_range(255);
        target = stim.key_at(bank, row, 600);
        other = stim.key_at(bank, row, 600);
        filler = stim.key_at(bank, row, 600);
        start = flow_now() + 20;
        if (way == 1)
          send(stim.make_desc(filler, stim.pick_rule(), 4'h1, $urandom, 0), flow_tick_cycle(start - 1));
        send(stim.make_desc(target, stim.pick_rule(), 4'h1, $urandom, 0), flow_tick_cycle(start));
        if (way == 1)
          send(stim.make_desc(filler, stim.pick_rule(), 4'h2, $urandom, 0), flow_tick_cycle(start + 30));
        send(stim.make_desc(other, stim.pick_rule(), 4'h1, $urandom, 1), flow_tick_cycle(start + 40));
        send(stim.make_desc(target, stim.pick_rule(), 4'h2, $urandom, 2), flow_tick_cycle(start + 41));
        wait_drained();
      end
  endtask

  // scan_drop: entries in 64 rows of every flow bank go stale while lookups of four other flows of each bank
  // take the write cycles of some scan visits. AGED_OUT is read when every valid entry is either too young for
  // the scan or past FLOW_TIMEOUT + 256 by more than 1,040 ticks, so its count is exact.
  task automatic scan_drop();
    bit used_row [FLOW_BANKS][256];
    bit [103:0] flows [$];
    bit [103:0] key;
    int key_row;
    longint last_seen;
    longint traffic_until;
    bit [31:0] value;
    foreach (used_row[bank, row])
      used_row[bank][row] = 0;
    for (int i = 0; i < 68; i++)
      for (int bank = 0; bank < FLOW_BANKS; bank++) begin
        do begin
          key = stim.key_at(bank, -1, 600);
          key_row = stim.row_of(key);
        end while (used_row[bank][key_row]);
        used_row[bank][key_row] = 1;
        if (i < 64)
          send(stim.make_desc(key, stim.pick_rule(), 4'h0, $urandom, 0));
        else
          flows.push_back(key);
      end
    wait_sent();
    last_seen = flow_now();
    traffic_until = flow_tick_cycle(last_seen + model.flow_timeout + 257 + 1000);
    while (cycle < traffic_until) begin
      send(stim.make_desc(flows[$urandom_range(flows.size() - 1)], stim.pick_rule(), 4'($urandom), $urandom, 2'($urandom)));
      while (desc_queue.size() >= 2)
        @(posedge clk);
    end
    foreach (flows[i])
      send(stim.make_desc(flows[i], stim.pick_rule(), 4'($urandom), $urandom, 2'($urandom)));
    wait_drained();
    while (flow_now() <= last_seen + model.flow_timeout + 256 + 1024 + 16)
      @(posedge clk);
    read_register(ADDR_AGED_OUT, value);
  endtask

  task automatic test_ageing();
    bit [103:0] key;
    bit [103:0] other;
    bit [103:0] third;
    bit [103:0] fill;
    bit [103:0] phase_keys [6];
    bit [103:0] flows [$];
    bit [103:0] wrap_keys [FLOW_BANKS];
    int wrap_rows [FLOW_BANKS];
    int rows [6];
    int bank;
    int row;
    int key_bank;
    int key_row;
    longint base;
    watchdog_cycles = 120000;
    pt_permille = 400;
    background_permille = 200;
    bring_up(0, 0, 40, 1024, 16);

    // scan_margin: expiry at exactly FLOW_TIMEOUT + 1 ticks
    base = flow_now() + 60;
    for (int i = 0; i < 8; i++)
      flows.push_back(stim.random_key(600));
    for (int step = 0; step < 3; step++)
      foreach (flows[i])
        send(stim.make_desc(flows[i], stim.pick_rule(), step == 0 ? 4'h0 : 4'h2, $urandom, 0),
             flow_tick_cycle(base + 3 * i + (step == 0 ? 0 : step == 1 ? 40 : 81 + 40)));
    wait_drained();

    expiry_sweep();
    forward_expiry_sweep();
    scan_drop();

    // the other way ages: with a new flow, then with a hit
    base = flow_now() + 20;
    bank = $urandom_range(FLOW_BANKS - 1);
    row = $urandom_range(255);
    key = stim.key_at(bank, row, 1000);
    other = stim.key_at(bank, row, 1000);
    third = stim.key_at(bank, row, 0);
    fill = stim.key_at(bank, row, 1000);
    send(stim.make_desc(key, stim.pick_rule(), 4'h1, $urandom, 0), flow_tick_cycle(base));
    send(stim.make_desc(other, stim.pick_rule(), 4'h1, $urandom, 0), flow_tick_cycle(base + 10));
    send(stim.make_desc(third, stim.pick_rule(), 4'h0, $urandom, 0), flow_tick_cycle(base + 45));
    send(stim.make_desc(other, stim.pick_rule(), 4'h2, $urandom, 0), flow_tick_cycle(base + 51));
    send(stim.make_desc(fill, stim.pick_rule(), 4'h4, $urandom, 0), flow_tick_cycle(base + 52));
    send(stim.make_desc(third, stim.pick_rule(), 4'h0, $urandom, 0), flow_tick_cycle(base + 80));
    send(stim.make_desc(key, stim.pick_rule(), 4'h0, $urandom, 0), flow_tick_cycle(base + 82));
    send(stim.make_desc(key, stim.pick_rule(), 4'h2, $urandom, 0), flow_tick_cycle(base + 140));
    send(stim.make_desc(fill, stim.pick_rule(), 4'h0, $urandom, 0), flow_tick_cycle(base + 141));
    wait_drained();

    // the same descriptors with the scan free, then starved by lookups on the same bank
    bank = $urandom_range(FLOW_BANKS - 1);
    for (int j = 0; j < 6; j++) begin
      rows[j] = 40 * j + $urandom_range(39);
      phase_keys[j] = stim.key_at(bank, rows[j], 600);
    end
    // The rows may still hold expired entries from the steps above, which set bit 63 of a new
    // flow's decision, so the first pass starts from empty tables as the second does.
    write_register(ADDR_FLUSH, 0);
    begin
      bit [31:0] value;
      do
        read_register(ADDR_FLUSH, value);
      while (value[8]);
    end
    for (int phase = 0; phase < 2; phase++) begin
      base = flow_now() + 30;
      for (int j = 0; j < 6; j++)
        send(stim.make_desc(phase_keys[j], 8'(stim.map_rows[j]), 4'h1, 32'h1000 + j, 0), flow_tick_cycle(base + j), 100 + 10 * phase + j);
      if (phase == 1)
        while (flow_now() < base + 1600) begin
          key = stim.key_at(bank, -1, 600);
          stim.key_place(key, key_bank, key_row);
          if (!(key_row inside {rows}))
            send(stim.make_desc(key, stim.pick_rule(), 0, $urandom, 1));
          while (desc_queue.size() >= 8)
            @(posedge clk);
        end
      for (int j = 0; j < 6; j++) begin
        send(stim.make_desc(phase_keys[j], 8'(stim.map_rows[6 + j]), 4'h2, 32'h2000 + j, 1), flow_tick_cycle(base + 1700 + 3 * j), 200 + 10 * phase + j);
        send(stim.make_desc(stim.key_at(bank, rows[j], 0), 8'(stim.map_rows[j]), 0, 32'h3000 + j, 2), flow_tick_cycle(base + 1701 + 3 * j));
        send(stim.make_desc(phase_keys[j], 8'(stim.map_rows[j]), 4'h4, 32'h4000 + j, 3), flow_tick_cycle(base + 1702 + 3 * j), 300 + 10 * phase + j);
      end
      wait_drained();
      if (phase == 0) begin
        write_register(ADDR_FLUSH, 0);
        begin
          bit [31:0] value;
          do
            read_register(ADDR_FLUSH, value);
          while (value[8]);
        end
      end
    end
    for (int j = 0; j < 6; j++)
      for (int step = 100; step <= 300; step += 100)
        if ((tag_decision[step + j] ^ tag_decision[step + 10 + j]) & 64'hffff_f000_ffff_ffff)
          fail($sformatf("decision %0d differs between scan loads: %h and %h", step + j, tag_decision[step + j],
                         tag_decision[step + 10 + j]));

    expiry_sweep();

    // a descriptor frozen behind a full reorder buffer is judged at its own time
    key = stim.random_key(1000);
    other = stim.random_key(0);
    base = flow_now() + 20;
    send(stim.make_desc(key, stim.pick_rule(), 4'h1, $urandom, 0), flow_tick_cycle(base));
    send(stim.make_desc(other, stim.pick_rule(), 0, $urandom, 0), flow_tick_cycle(base + 1));
    wait_drained();
    ready_hold_low = 1;
    for (int i = 0; i < 16; i++)
      send(stim.make_desc(stim.random_key(600), stim.pick_rule(), 0, $urandom, 0), flow_tick_cycle(base + 20));
    send(stim.make_desc(key, stim.pick_rule(), 4'h2, $urandom, 1), flow_tick_cycle(base + 40));
    send(stim.make_desc(other, stim.pick_rule(), 4'h0, $urandom, 1), flow_tick_cycle(base + 42));
    for (int i = 0; i < 12; i++)
      send(stim.make_desc(stim.random_key(600), stim.pick_rule(), 0, $urandom, 0));
    while (flow_now() < base + 400)
      @(posedge clk);
    ready_hold_low = 0;
    wait_drained();

    // a bank kept busy for more than a wrap of the flow time still ages its entries, as do the idle banks
    bank = $urandom_range(FLOW_BANKS - 1);
    for (int b = 0; b < FLOW_BANKS; b++) begin
      wrap_rows[b] = $urandom_range(255);
      wrap_keys[b] = stim.key_at(b, wrap_rows[b], 600);
    end
    base = flow_now() + 10;
    for (int b = 0; b < FLOW_BANKS; b++)
      send(stim.make_desc(wrap_keys[b], stim.pick_rule(), 4'h1, $urandom, 0), flow_tick_cycle(base));
    wait_sent();
    while (flow_now() < base + 4096 + 5) begin
      fill = stim.key_at(bank, -1, 600);
      stim.key_place(fill, key_bank, key_row);
      if (key_row != wrap_rows[bank])
        send(stim.make_desc(fill, stim.pick_rule(), 4'($urandom), $urandom, 2'($urandom)));
      while (desc_queue.size() >= 4)
        @(posedge clk);
    end
    for (int b = 0; b < FLOW_BANKS; b++)
      send(stim.make_desc(wrap_keys[b], stim.pick_rule(), 4'h2, $urandom, 0), flow_tick_cycle(base + 4096 + 30));
    wait_drained();
    expiry_sweep();
    wait_cycles(1200);
    expiry_sweep();
    wait_cycles(1700);
    final_checks();
  endtask

  function automatic longint dedup_tick_cycle(longint tick);
    return model.start_cycle + tick * (longint'(model.dedup_prescale) + 1);
  endfunction

  // cycle in which an idle dedup bank's scan takes its port for visit n (from 1) after the time bases start
  function automatic longint dedup_visit_cycle(longint n);
    return dedup_tick_cycle(16 * ((n - 1) / 2 * 7 + ((n - 1) % 2 == 1 ? 7 : 3)));
  endfunction

  // the scan visits of one dedup row from shortly before its entry can be cleared until the wrap
  function automatic void dedup_row_visits(input int row, input longint recorded, output longint visits [$]);
    visits.delete();
    for (longint n = row + 1; dedup_visit_cycle(n) < dedup_tick_cycle(recorded + 65536); n += 256)
      if (dedup_visit_cycle(n) >= dedup_tick_cycle(recorded + model.dedup_window + 200))
        visits.push_back(dedup_visit_cycle(n));
  endfunction

  task automatic test_dedup();
    bit [103:0] keys [8];
    bit [31:0] signatures [8];
    bit [103:0] wrap_keys [8];
    bit [31:0] wrap_signatures [8];
    int protected_slots [$];
    longint base;
    int caught;
    int repeats;
    bit [175:0] desc;
    bit [175:0] stream [$];
    int distances [4] = '{128, 512, 1024, 2048};
    bit [103:0] slot_keys [4];
    bit [31:0] slot_signatures [4];
    int slot_rows [4];
    longint visits [$];
    send_t schedule [$];
    send_t item;
    int row;
    watchdog_cycles = 110000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(1023, 0, 2047, 8192, 16);

    for (int i = 0; i < 8; i++) begin
      keys[i] = stim.random_key(600);
      signatures[i] = $urandom;
      protected_slots.push_back(stim.dedup_slot(keys[i], signatures[i]));
    end
    for (int i = 0; i < 8; i++) begin
      do begin
        wrap_keys[i] = stim.random_key(600);
        wrap_signatures[i] = $urandom;
      end while (stim.dedup_slot(wrap_keys[i], wrap_signatures[i]) / 256 != i / 2
                 || stim.dedup_slot(wrap_keys[i], wrap_signatures[i]) inside {protected_slots});
      protected_slots.push_back(stim.dedup_slot(wrap_keys[i], wrap_signatures[i]));
    end
    base = model.dedup_time(cycle) + 30;

    // scan_slot_drop: one entry in each dedup bank on a row whose scan visits, from when the entry can be cleared
    // until the wrap, all fall in the idle stretch after the catch-rate traffic
    for (int b = 0; b < 4; b++) begin
      bit clash;
      do begin
        slot_rows[b] = $urandom_range(255);
        dedup_row_visits(slot_rows[b], base + 32 + b, visits);
        clash = (256 * b + slot_rows[b]) inside {protected_slots};
        for (int other = 0; other < b; other++)
          clash |= slot_rows[other] == slot_rows[b];
      end while (clash || visits.size() == 0 || visits[0] < dedup_tick_cycle(base + 18000)
                 || visits[visits.size() - 1] > dedup_tick_cycle(base + 65400));
      slot_keys[b] = stim.random_key(600);
      slot_signatures[b] = stim.signature_for_slot(slot_keys[b], 256 * b + slot_rows[b]);
      protected_slots.push_back(256 * b + slot_rows[b]);
    end

    // window edges, same tap, a duplicate leaves the entry unchanged
    send(stim.make_desc(keys[0], stim.pick_rule(), 0, signatures[0], 0), dedup_tick_cycle(base));
    send(stim.make_desc(keys[1], stim.pick_rule(), 0, signatures[1], 0), dedup_tick_cycle(base + 1));
    send(stim.make_desc(keys[2], stim.pick_rule(), 0, signatures[2], 1), dedup_tick_cycle(base + 2));
    send(stim.make_desc(keys[3], stim.pick_rule(), 0, signatures[3], 0), dedup_tick_cycle(base + 3));
    send(stim.make_desc(keys[3], stim.pick_rule(), 0, signatures[3], 2), dedup_tick_cycle(base + 4));
    send(stim.make_desc(keys[3], stim.pick_rule(), 0, signatures[3], 0), dedup_tick_cycle(base + 5));
    send(stim.make_desc(keys[3], stim.pick_rule(), 0, signatures[3], 3), dedup_tick_cycle(base + 6));
    send(stim.make_desc(keys[4], stim.pick_rule(), 0, signatures[4], 0), dedup_tick_cycle(base + 7));
    send(stim.make_desc(keys[5], stim.pick_rule(), 0, signatures[5], 0), dedup_tick_cycle(base + 8));
    send(stim.make_desc(keys[6], stim.pick_rule(), 0, signatures[6], 3), dedup_tick_cycle(base + 9));
    send(stim.make_desc(keys[6], stim.pick_rule(), 0, signatures[6] + 1, 2), dedup_tick_cycle(base + 10));
    send(stim.make_desc(keys[2], stim.pick_rule(), 0, signatures[2], 1), dedup_tick_cycle(base + 12));
    send(stim.make_desc(keys[2], stim.pick_rule(), 0, signatures[2], 3), dedup_tick_cycle(base + 14));
    send(stim.make_desc(keys[6], stim.pick_rule(), 0, signatures[6], 1), dedup_tick_cycle(base + 20));
    send(stim.make_desc(keys[7], stim.pick_rule(), 0, signatures[7], 2), dedup_tick_cycle(base + 21));
    send(stim.make_desc(keys[7] ^ 104'h1, stim.pick_rule(), 0, signatures[7], 1), dedup_tick_cycle(base + 22));
    for (int i = 0; i < 8; i++)
      send(stim.make_desc(wrap_keys[i], stim.pick_rule(), 0, wrap_signatures[i], 0), dedup_tick_cycle(base + 24 + i));
    for (int b = 0; b < 4; b++)
      send(stim.make_desc(slot_keys[b], stim.pick_rule(), 0, slot_signatures[b], 0), dedup_tick_cycle(base + 32 + b));
    send(stim.make_desc(keys[7], stim.pick_rule(), 0, signatures[7], 0), dedup_tick_cycle(base + 21 + 8000));
    send(stim.make_desc(keys[0], stim.pick_rule(), 0, signatures[0], 1), dedup_tick_cycle(base + 8192));
    send(stim.make_desc(keys[1], stim.pick_rule(), 0, signatures[1], 2), dedup_tick_cycle(base + 1 + 8193));
    send(stim.make_desc(keys[3], stim.pick_rule(), 0, signatures[3], 1), dedup_tick_cycle(base + 5 + 8192));
    wait_drained();

    // catch rate against the distance of the repeat, at one new signature per cycle
    foreach (distances[d]) begin
      caught = 0;
      repeats = 0;
      stream.delete();
      for (int i = 0; i < distances[d] + 1000; i++) begin
        if (i % 4 == 3 && i >= distances[d] && stream[i - distances[d]][163:162] == 2'd0) begin
          desc = stim.copy_from_tap(stream[i - distances[d]], 1);
          send(desc, 0, 1000 + i);
        end
        else begin
          do
            desc = stim.make_desc(stim.random_key(600), stim.pick_rule(), 0, $urandom, 0);
          while (stim.dedup_slot(desc[103:0], desc[147:116]) inside {protected_slots});
          send(desc);
        end
        stream.push_back(desc);
      end
      wait_drained();
      foreach (tag_decision[tag])
        if (tag >= 1000) begin
          repeats++;
          caught += tag_decision[tag][51];
        end
      tag_decision.delete();
      $display("dedup catch rate %0d per mille for repeats %0d descriptors after the original", caught * 1000 / repeats,
               distances[d]);
    end

    // a lookup of another row of the bank, accepted four cycles before each of those visits takes the port,
    // reads in the visit's write cycle
    for (int b = 0; b < 4; b++) begin
      dedup_row_visits(slot_rows[b], base + 32 + b, visits);
      foreach (visits[i]) begin
        bit [103:0] key;
        do
          row = $urandom_range(255);
        while (row == slot_rows[b] || (256 * b + row) inside {protected_slots});
        key = stim.random_key(600);
        item.data = stim.make_desc(key, stim.pick_rule(), 0, stim.signature_for_slot(key, 256 * b + row), 2'($urandom));
        item.not_before = visits[i] - 4;
        item.tag = 0;
        item.exact = 1;
        schedule.push_back(item);
      end
    end
    schedule.sort() with (item.not_before);
    if (schedule[0].not_before < cycle + 20)
      fail("bench error: the catch-rate traffic ran into the scan visits of the scan_slot_drop rows");
    foreach (schedule[i])
      desc_queue.push_back(schedule[i]);

    // repeats after a full wrap of the dedup time, in every dedup bank
    send(stim.make_desc(keys[5], stim.pick_rule(), 0, signatures[5], 2), dedup_tick_cycle(base + 8 + 65536));
    send(stim.make_desc(keys[4], stim.pick_rule(), 0, signatures[4], 1), dedup_tick_cycle(base + 7 + 65536 + 5));
    for (int i = 0; i < 8; i++)
      send(stim.make_desc(wrap_keys[i], stim.pick_rule(), 0, wrap_signatures[i], 1),
           dedup_tick_cycle(base + 24 + 2 * i + 65536));
    for (int b = 0; b < 4; b++)
      send(stim.make_desc(slot_keys[b], stim.pick_rule(), 0, slot_signatures[b], 1), dedup_tick_cycle(base + 32 + b + 65536 + 40));
    wait_drained();
    final_checks();
  endtask

  task automatic poll_flush();
    bit [31:0] value;
    do begin
      wait_cycles(50);
      read_register(ADDR_FLUSH, value);
    end while (value[8]);
  endtask

  task automatic test_flush();
    bit [103:0] moved [$];
    bit [103:0] last_keys [$];
    bit [31:0] last_signatures [$];
    bit [31:0] value;
    int bank;
    int row;
    watchdog_cycles = 80000;
    pt_permille = 500;
    background_permille = 200;
    bring_up(31, 0, 300, 1024, 16);

    // flows of one bank, moved by the next configuration
    bank = $urandom_range(FLOW_BANKS - 1);
    for (int i = 0; i < 24; i++)
      moved.push_back(stim.key_at(bank, -1, 600));
    foreach (moved[i])
      send(stim.make_desc(moved[i], stim.pick_rule(), 4'h1, $urandom, 0));
    send_traffic(1500, 300, 40);
    foreach (moved[i])
      send(stim.make_desc(moved[i], stim.pick_rule(), 4'h2, $urandom, 0));
    send_traffic(1500, 300, 40);
    while (accepted_total < 900)
      @(posedge clk);
    write_register(ADDR_FLUSH, 1);
    poll_flush();
    stim.configuration = 1;
    foreach (moved[i])
      send(stim.make_desc(moved[i], stim.pick_rule(), 4'h2, $urandom, 0));
    wait_drained();

    // a flush held back by dec_ready, refusing a second flush
    ready_hold_low = 1;
    send_traffic(60, 300, 40);
    wait_cycles(200);
    write_register(ADDR_FLUSH, 2);
    flush_phase = 1;
    read_register(ADDR_FLUSH, value);
    read_register(ADDR_STATUS, value);
    expect_refusal(1, ADDR_FLUSH, 3);
    counter_reads();
    ready_hold_low = 0;
    flush_phase = 2;
    poll_flush();
    stim.configuration = 2;
    send_traffic(1500, 300, 40);
    foreach (moved[i])
      send(stim.make_desc(moved[i], stim.pick_rule(), 4'h0, $urandom, 0));
    wait_drained();

    // flushes without traffic
    write_register(ADDR_FLUSH, 3);
    poll_flush();
    stim.configuration = 3;
    send_traffic(1000, 300, 40);
    foreach (moved[i])
      send(stim.make_desc(moved[i], stim.pick_rule(), 4'h0, $urandom, 0));
    wait_drained();
    write_register(ADDR_FLUSH, 32'hffff_fff0);
    poll_flush();
    stim.configuration = 0;
    send_traffic(1000, 300, 40);
    wait_drained();

    // a flush that keeps the configuration, right behind one descriptor for each flow bank and dedup bank; copies
    // from another tap afterwards must find both tables empty
    for (int i = 0; i < 3; i++) begin
      last_keys.delete();
      last_signatures.delete();
      for (int bank = 0; bank < FLOW_BANKS; bank++) begin
        last_keys.push_back(stim.key_at(bank, -1, 600));
        last_signatures.push_back(stim.signature_for_slot(last_keys[bank], 256 * ((bank + i) % 4) + $urandom_range(255)));
        send(stim.make_desc(last_keys[bank], stim.pick_rule(), 4'h1, last_signatures[bank], 0));
      end
      wait_drained();
      write_register(ADDR_FLUSH, model.configuration);
      poll_flush();
      foreach (last_keys[bank])
        send(stim.make_desc(last_keys[bank], stim.pick_rule(), 4'h2, last_signatures[bank], 1));
      wait_drained();
    end
    final_checks();
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    bit [1:0] opcode;
    int row_held;
    int row_early;
    int row;
    int normal;
    longint accepted_before;
    bit [31:0] written;
    bit [103:0] burst_key;
    bit [175:0] waiting;
    real serve_delays [8] = '{1.0, 3.0, 5.0, 8.0, 12.0, 20.0, 30.0, 42.0};
    watchdog_cycles = 80000;
    pt_permille = 700;
    background_permille = 250;
    bring_up(7, 0, 300, 1024, 16);
    ready_permille = 800;
    send_traffic(3000, 350, 40);
    while (accepted_total < 1200)
      @(posedge clk);

    // core_reset_withdraw_write: a copy-map write in the handshake when the core reset comes
    row_held = stim.map_rows[0];
    row_early = stim.map_rows[1];
    fork
      begin
        // the pin falls 2.3 ns before the node takes the request, so that the reset begins before the core
        // can see it whether or not the synchronizer delays the assertion
        while (master_state != MASTER_SENT)
          @(posedge clk);
        @(negedge ring_clk);
        #2.7;
        rst_n = 0;
      end
    join_none
    ring_access(1, 10'(row_held), 32'hA5A5_0001, opcode, value);
    if (opcode != 2'd3)
      fail("copy-map write held in the handshake by a core reset not refused");
    desc_queue.delete();
    ring_access(0, ADDR_CONTROL, 0, opcode, value);
    if (opcode != 2'd3)
      fail("register read during core reset not refused");
    wait_cycles(30);

    // a descriptor offered from the first cycle after the reset, and a ring write in the first ring cycle
    waiting = stim.make_desc(stim.random_key(600), 8'(row_early), 0, $urandom, 0);
    send(waiting);
    @(negedge clk);
    rst_n = 1;
    while (core_status != NORMAL)
      @(posedge clk);
    ring_access(1, 10'(row_early), 32'h5A5A_0002, opcode, value);
    if (opcode != 2'd3)
      fail("ring write in the post-reset clear not refused");
    wait_core_clear();
    read_register(10'(row_held), value);
    read_register(10'(row_early), value);
    counter_reads();
    read_register(ADDR_STATUS, value);
    read_register(ADDR_CONTROL, value);
    read_register(ADDR_FLUSH, value);
    read_register(ADDR_FLOW_PRESCALE, value);
    wait_cycles(300);

    // statics are writable again until the time bases restart
    settings(3, 1, 200, 500);
    write_map_rows(16);
    write_register(10'(row_early), 32'h5A5A_0003);
    if (!(row_early inside {stim.map_rows}))
      stim.map_rows.push_back(row_early);
    first_accept_cycle = -1;
    enable_and_start();
    while (first_accept_cycle < 0)
      @(posedge clk);
    if (first_accept_cycle != model.start_cycle)
      fail("descriptor waiting since the reset not accepted in the first ready cycle");
    ready_permille = 800;
    accepted_before = accepted_total;
    for (int i = 0; i < 400; i++)
      send(stim.make_desc(stim.random_key(600), i % 2 ? 8'(row_held) : 8'(row_early), 4'($urandom), $urandom, 2'($urandom)));
    send_traffic(1500, 350, 40);
    while (accepted_total < accepted_before + 1000)
      @(posedge clk);

    // core_reset_withdraw_write with CONTROL: enable written while traffic runs, withdrawn by the reset
    fork
      begin
        while (master_state != MASTER_SENT)
          @(posedge clk);
        @(negedge ring_clk);
        #2.7;
        rst_n = 0;
      end
    join_none
    ring_access(1, ADDR_CONTROL, 1, opcode, value);
    if (opcode != 2'd3)
      fail("CONTROL write held in the handshake by a core reset not refused");
    wait_cycles(30);
    @(negedge clk);
    rst_n = 1;
    wait_core_clear();
    accepted_before = accepted_total;
    wait_cycles(400);
    if (desc_queue.size() == 0)
      fail("bench error: no descriptor waiting after the reset");
    if (desc_ready || accepted_total != accepted_before)
      fail("descriptor accepted after the clear with CONTROL.enable not written again");
    read_register(ADDR_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads %h after a withdrawn enable write and the clear", value));
    write_map_rows(16);
    enable_and_start();
    wait_drained();

    // core_reset_after_serve: the reset begins from just before to just after the core serves a copy-map write,
    // so either response may leave, and the clear must leave the row at 0. A burst for one flow bank and one dedup
    // bank fills their queues when the reset comes.
    normal = 0;
    for (int i = 0; i < 8; i++) begin
      enable_and_start();
      for (int k = 0; k < 40; k++) begin
        burst_key = stim.key_at(i % FLOW_BANKS, -1, 600);
        send(stim.make_desc(burst_key, stim.pick_rule(), 4'($urandom), stim.signature_for_slot(burst_key, 256 * (i % 4) + k),
                            2'($urandom)));
      end
      while (expected.size() < 8)
        @(posedge clk);
      row = $urandom_range(255);
      written = $urandom | 32'h1;
      fork
        begin
          while (master_state != MASTER_SENT)
            @(posedge clk);
          #(10.3 + serve_delays[i]);
          rst_n = 0;
        end
      join_none
      ring_access(1, 10'(row), written, opcode, value);
      if (opcode == 2'd2)
        normal++;
      desc_queue.delete();
      wait_cycles(20);
      release_resets_core();
      read_register(10'(row), value);
      if (value != 0)
        fail($sformatf("copy-map row %0d reads %h after a core reset met its write", row, value));
    end
    $display("core_reset_after_serve: %0d of 8 writes answered normally", normal);

    // reset_overlap_access: a ring reset ends inside the post-reset clear, and an access follows at once; a long
    // ring reset held across the core reset, then a one-cycle pulse
    for (int i = 0; i < 6; i++) begin
      row = $urandom_range(255);
      master_hold = 1;
      master_first_edge = 2 + i % 3;
      if (i < 3)
        ring_rst_n = 0;
      wait_cycles(5);
      #0.4;
      rst_n = 0;
      wait_cycles(20);
      @(negedge clk);
      rst_n = 1;
      while (core_status != NORMAL)
        @(posedge clk);
      fork
        begin
          wait_cycles(25 + 45 * (i % 3));
          @(negedge ring_clk);
          if (i < 3)
            ring_rst_n = 1;
          else
            ring_reset_pulse(1);
        end
      join_none
      case (i % 3)
        0: ring_access(0, ADDR_CONTROL, 0, opcode, value);
        1: ring_access(1, ADDR_CONTROL, 1, opcode, value);
        default: ring_access(1, 10'(row), $urandom | 32'h1, opcode, value);
      endcase
      if (opcode != 2'd3)
        fail("reset_overlap_access: access answered normally inside the post-reset clear");
      master_first_edge = 2;
      wait_core_clear();
      read_register(ADDR_CONTROL, value);
      read_register(10'(row), value);
      if (value != 0)
        fail($sformatf("copy-map row %0d reads %h after a refused write", row, value));
      wait_cycles(100);
      if (desc_ready)
        fail("desc_ready high after a refused enable write");
    end

    // a reset with nothing in flight
    wait_cycles(20);
    #0.4;
    rst_n = 0;
    wait_cycles(20);
    release_resets_core();
    settings(1023, 0, 2047, 1024);
    write_map_rows(8);
    enable_and_start();
    ready_permille = 1000;
    send_traffic(800, 350, 40);
    final_checks();
  endtask

  task automatic release_resets_core();
    @(negedge clk);
    rst_n = 1;
    wait_core_clear();
  endtask

  task automatic ring_reset_pulse(input int low_cycles);
    ring_rst_n = 0;
    repeat (low_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic test_ring_reset();
    bit [31:0] value;
    bit [31:0] written;
    bit [1:0] opcode;
    int spare;
    int losses;
    int passes;
    int place;
    int variant;
    watchdog_cycles = 80000;
    pt_permille = 500;
    background_permille = 400;
    bring_up(15, 0, 400, 1024, 16);
    ready_permille = 900;
    send_traffic(6000, 350, 40);
    wait_cycles(500);

    // a reset while the node holds a request
    losses = ring_losses;
    for (int i = 0; i < 3; i++) begin
      do
        spare = $urandom_range(255);
      while (spare inside {stim.map_rows});
      fork
        begin
          while (master_state != MASTER_SENT)
            @(posedge clk);
          if (i > 0) begin
            @(posedge ring_clk);
            #(10.0 * i - 9.7);
          end
          ring_reset_pulse(5 + i);
        end
      join_none
      if (i == 1)
        write_register(10'(spare), $urandom);
      else
        read_register(ADDR_DESCRIPTORS, value);
      read_register(10'(spare), value);
      wait_cycles(200);
    end

    // ring_reset_short: a one-cycle reset at each ring cycle of a handshake, retried at once
    for (int i = 0; i < 8; i++) begin
      fork
        begin
          while (master_state != MASTER_SENT)
            @(posedge clk);
          repeat (1 + i / 2) @(posedge ring_clk);
          if (i % 2)
            #4.0;
          ring_reset_pulse(1);
        end
      join_none
      read_register(i % 2 ? ADDR_FLOW_PRESCALE : ADDR_FLOW_TIMEOUT, value);
      if (value != (i % 2 ? 15 : 400))
        fail($sformatf("read after a one-cycle ring reset gives %h", value));
      read_register(10'(stim.map_rows[i]), value);
      wait_cycles(100);
    end

    // ring_reset_second_access: a read taken just before a one-cycle reset, placed at each ring cycle of its
    // handshake, and then another access from the first ring cycles after the reset
    passes = stale_passes;
    for (int i = 0; i < 24; i++) begin
      place = i % 8;
      variant = (i + i / 8) % 3;
      case (variant)
        0: decoy_message = {2'd0, slice_id, ADDR_FLOW_TIMEOUT, 32'(i)};
        1: decoy_message = {2'd0, slice_id, ADDR_FLOW_PRESCALE, 32'(i)};
        default: decoy_message = {2'd0, slice_id, 10'(stim.map_rows[i % 16]), 32'(i)};
      endcase
      master_hold = 1;
      master_first_edge = 2 + i / 8;
      fork
        begin
          @(negedge ring_clk);
          decoy_armed = 1;
          repeat (place) @(negedge ring_clk);
          ring_reset_pulse(1);
        end
      join_none
      case (variant)
        0: begin
          read_register(ADDR_FLOW_PRESCALE, value);
          if (value != 15)
            fail($sformatf("ring_reset_second_access: FLOW_PRESCALE reads %h after a dropped read", value));
        end
        1: begin
          do
            spare = $urandom_range(255);
          while (spare inside {stim.map_rows});
          written = $urandom;
          ring_access(1, 10'(spare), written, opcode, value);
          if (opcode != 2'd2 || value != written)
            fail($sformatf("ring_reset_second_access: write answered %0d %h after a dropped read", opcode, value));
          master_first_edge = 2;
          read_register(10'(spare), value);
          if (value != written)
            fail($sformatf("ring_reset_second_access: row %0d reads %h, written %h", spare, value, written));
        end
        default: begin
          ring_access(1, ADDR_STATUS, $urandom, opcode, value);
          if (opcode != 2'd3)
            fail("ring_reset_second_access: write to STATUS after a dropped read not refused");
        end
      endcase
      master_first_edge = 2;
      wait_cycles(100);
    end
    if (stale_passes - passes < 8)
      fail($sformatf("ring_reset_second_access: %0d requests passed on after the resets, fewer than the settle cycles",
                     stale_passes - passes));

    // accesses in the first ring cycles after the reset ends
    for (int i = 0; i < 2; i++) begin
      drop_probe = 1;
      @(posedge ring_clk);
      #0.3;
      fork
        ring_reset_pulse(4);
      join_none
      @(posedge ring_clk);
      losses = ring_losses;
      read_register(ADDR_HITS, value);
      if (ring_losses != losses)
        fail("ring request in the first cycle after the ring reset not served");
      drop_probe = 0;
      wait_cycles(300);
    end
    counter_reads();
    wait_drained();
    final_checks();
  endtask

  // reset_edge: each edge of a reset whose pin falls between two edges. The domain is in reset from e3, the third
  // edge that samples the pin low, until the second edge after the pin rises. Core falls are parts of a clk period
  // after an edge, ring falls are ns after a ring_clk edge (period 10.004 ns).
  real core_falls [10] = '{0.002, 0.125, 0.25, 0.375, 0.497, 0.503, 0.625, 0.75, 0.875, 0.998};
  real ring_falls [10] = '{0.002, 1.1, 2.3, 3.6, 4.999, 5.005, 6.4, 7.7, 8.9, 10.002};

  bit watch_core;
  int watch_core_low;
  int watch_core_high;
  int watch_core_flowing;
  int watch_core_in_reset;
  int watch_core_wrong;
  string watch_core_fault;

  bit watch_ring;
  int watch_ring_low;
  int watch_ring_high;
  int watch_ring_flowing;
  int watch_ring_in_reset;
  int watch_ring_wrong;
  string watch_ring_fault;

  function automatic string joined(input string text, input string more);
    return text == "" ? more : {text, " and ", more};
  endfunction

  always @(posedge clk) begin : core_reset_edges
    bit accept;
    bit transfer;
    int number;
    string high;
    string moved;
    string wrong;
    if (watch_core) begin
      accept = desc_valid && desc_ready;
      transfer = dec_valid && dec_ready;
      if (!rst_n)
        watch_core_low++;
      else if (watch_core_low > 0)
        watch_core_high++;
      number = watch_core_low + watch_core_high;
      high = "";
      moved = "";
      wrong = "";

      // full rate up to the reset
      if (watch_core_low == 0)
        watch_core_flowing = accept && transfer ? watch_core_flowing + 1 : 0;
      else if (number <= 2) begin
        if (!accept)
          wrong = $sformatf("no descriptor accepted (desc_valid %b, desc_ready %b)", desc_valid, desc_ready);
        if (!transfer)
          wrong = joined(wrong, $sformatf("no decision transferred (dec_valid %b, dec_ready %b)", dec_valid, dec_ready));
        if (wrong != "")
          wrong = $sformatf("%s at e%0d, before the core is in reset", wrong, number);
      end

      // from e3 to the second edge after the rise
      else if (watch_core_high <= 2) begin
        watch_core_in_reset++;
        if (desc_ready)
          high = "desc_ready";
        if (dec_valid)
          high = joined(high, "dec_valid");
        if (accept)
          moved = "a descriptor was accepted";
        if (transfer)
          moved = joined(moved, "a decision transferred");
        if (high != "")
          wrong = $sformatf("%s high at e%0d%s%s", high, number,
                            number == 3 ? string'(", the first edge of the core reset") : string'(" of the core reset"),
                            moved == "" ? string'("") : {", so ", moved});
      end

      // out of reset, with CONTROL.enable not yet written again
      else if (accept || transfer)
        wrong = $sformatf("%s at e%0d, after the core reset",
                          accept ? string'("a descriptor accepted") : string'("a decision transferred"), number);

      if (wrong != "") begin
        watch_core_wrong++;
        if (watch_core_fault == "")
          watch_core_fault = wrong;
      end
    end
  end

  always @(posedge ring_clk) begin : ring_reset_edges
    int number;
    string wrong;
    if (watch_ring) begin
      if (!ring_rst_n)
        watch_ring_low++;
      else if (watch_ring_low > 0)
        watch_ring_high++;
      number = watch_ring_low + watch_ring_high;
      wrong = "";
      if (watch_ring_low == 0)
        watch_ring_flowing = ring_out_valid ? watch_ring_flowing + 1 : 0;
      else if (number <= 2) begin
        if (!ring_out_valid)
          wrong = $sformatf("ring_out_valid low at e%0d, before the node is in reset", number);
      end
      else if (watch_ring_high <= 2) begin
        watch_ring_in_reset++;
        if (ring_out_valid)
          wrong = $sformatf("ring_out_valid high at e%0d%s, so a message was sent", number,
                            number == 3 ? string'(", the first edge of the ring reset") : string'(" of the ring reset"));
      end
      if (wrong != "") begin
        watch_ring_wrong++;
        if (watch_ring_fault == "")
          watch_ring_fault = wrong;
      end
    end
  end

  // descriptors spread over the flow and dedup banks in turn, so that no bank queue holds back desc_ready
  task automatic send_spread(input int count);
    bit [103:0] key;
    for (int i = 0; i < count; i++) begin
      key = stim.key_at(i % FLOW_BANKS, -1, 600);
      send(stim.make_desc(key, stim.pick_rule(), 4'($urandom), stim.signature_for_slot(key, 256 * (i % 4) + $urandom_range(255)),
                          2'($urandom)));
    end
  endtask

  task automatic core_edge_phase(input int phase, input real offset, inout int failed);
    string what;
    watch_core_low = 0;
    watch_core_high = 0;
    watch_core_flowing = 0;
    watch_core_in_reset = 0;
    watch_core_wrong = 0;
    watch_core_fault = "";

    // a descriptor in and a decision out in each of 16 edges, then the fall
    send_spread(160);
    watch_core = 1;
    do
      @(posedge clk);
    while (watch_core_flowing < 16);
    #(offset);
    rst_n = 0;
    while (watch_core_low < 12)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    while (watch_core_high < 4)
      @(posedge clk);
    watch_core = 0;
    desc_queue.delete();

    what = $sformatf("core phase %0d, rst_n fell %0d ps after a clk edge", phase + 1, int'(offset * 1000.0));
    if (watch_core_wrong == 0)
      $display("reset_edge %s: accepted and decided at e1 and e2, desc_ready and dec_valid low from e3 to e%0d", what,
               2 + watch_core_in_reset);
    else begin
      $display("BENCH FAIL reset_edge %s: %s (%0d of %0d edges wrong)", what, watch_core_fault, watch_core_wrong,
               watch_core_low + watch_core_high);
      failed++;
    end

    // the clear, then the copy-map rows and the enable again
    wait_core_clear();
    write_map_rows(4);
    enable_and_start();
  endtask

  task automatic ring_edge_phase(input int phase, input real offset, inout int failed);
    string what;
    watch_ring_low = 0;
    watch_ring_high = 0;
    watch_ring_flowing = 0;
    watch_ring_in_reset = 0;
    watch_ring_wrong = 0;
    watch_ring_fault = "";

    watch_ring = 1;
    do
      @(posedge ring_clk);
    while (watch_ring_flowing < 4);
    #(offset);
    ring_rst_n = 0;
    while (watch_ring_low < 6)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    while (watch_ring_high < 3)
      @(posedge ring_clk);
    watch_ring = 0;

    what = $sformatf("ring phase %0d, ring_rst_n fell %0d ps after a ring_clk edge", phase + 1, int'(offset * 1000.0));
    if (watch_ring_wrong == 0)
      $display("reset_edge %s: ring_out_valid high at e1 and e2, low from e3 to e%0d", what, 2 + watch_ring_in_reset);
    else begin
      $display("BENCH FAIL reset_edge %s: %s (%0d of %0d edges wrong)", what, watch_ring_fault, watch_ring_wrong,
               watch_ring_low + watch_ring_high);
      failed++;
    end
  endtask

  task automatic test_reset_edge();
    int core_failed;
    int ring_failed;
    watchdog_cycles = cycle + 40000;
    pt_permille = 500;
    background_permille = 200;
    bring_up(1023, 0, 2047, 1024, 4);

    core_failed = 0;
    foreach (core_falls[phase])
      core_edge_phase(phase, core_falls[phase] * period_ns, core_failed);

    // every ring slot in use, beside descriptor traffic
    background_permille = 1000;
    send_spread(2000);
    ring_failed = 0;
    foreach (ring_falls[phase])
      ring_edge_phase(phase, ring_falls[phase], ring_failed);
    background_permille = 200;

    final_checks();

    // fail() returns, and $finish ends the run only after this time step, so wait here rather than go on to BENCH PASS
    if (core_failed > 0 || ring_failed > 0) begin
      fail($sformatf("reset_edge: %0d of %0d core resets and %0d of %0d ring resets failed", core_failed,
                     $size(core_falls), ring_failed, $size(ring_falls)));
      forever @(posedge clk);
    end
  endtask

  task automatic test_ring();
    bit [31:0] value;
    bit [9:0] unlisted [7] = '{10'h107, 10'h10E, 10'h10F, 10'h180, 10'h1FF, 10'h200, 10'h3FF};
    int rows [$];
    int row;
    watchdog_cycles = 80000;
    pt_permille = 300;
    background_permille = 400;
    probe_permille = 500;
    release_resets();

    // reset values and refusals before the start
    for (int address = ADDR_CONTROL; address <= ADDR_AGED_OUT; address++)
      if (address != 10'h107)
        read_register(10'(address), value);
    foreach (unlisted[i]) begin
      expect_refusal(0, unlisted[i], 0);
      expect_refusal(1, unlisted[i], $urandom);
    end
    for (int address = ADDR_STATUS; address <= ADDR_AGED_OUT; address++)
      if (address != 10'h107)
        expect_refusal(1, 10'(address), $urandom);
    for (int address = ADDR_FLOW_PRESCALE; address <= ADDR_DEDUP_WINDOW; address++) begin
      write_register(10'(address), 32'h5555_5555);
      read_register(10'(address), value);
      write_register(10'(address), 32'hAAAA_AAAA);
      read_register(10'(address), value);
      write_register(10'(address), 32'h0000_FFFF);
      read_register(10'(address), value);
    end
    write_register(ADDR_CONTROL, 32'h0000_0001);
    read_register(ADDR_CONTROL, value);
    read_register(ADDR_STATUS, value);
    write_register(ADDR_CONTROL, 32'h0000_0000);
    write_register(ADDR_FLOW_PRESCALE, 32'hABCD_0005);
    write_register(ADDR_DEDUP_PRESCALE, 32'h1234_0002);
    write_register(ADDR_FLOW_TIMEOUT, 32'hFFFF_F87F);
    write_register(ADDR_DEDUP_WINDOW, 32'hFFFF_8123);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    for (int address = ADDR_CONTROL; address <= ADDR_STATUS; address++)
      read_register(10'(address), value);
    write_register(ADDR_FLUSH, 32'h5555_5551);
    poll_flush();
    stim.configuration = 1;

    // copy-map rows
    write_map_rows(40);
    for (int i = 0; i < 40; i++)
      read_register(10'(stim.map_rows[i]), value);
    for (int i = 0; i < 12; i++) begin
      row = $urandom_range(255);
      read_register(10'(row), value);
    end

    enable_and_start();
    read_register(ADDR_STATUS, value);
    expect_refusal(1, ADDR_FLOW_PRESCALE, 7);
    expect_refusal(1, ADDR_DEDUP_PRESCALE, 0);
    expect_refusal(1, ADDR_FLOW_TIMEOUT, 100);
    expect_refusal(1, ADDR_DEDUP_WINDOW, 100);
    for (int address = ADDR_FLOW_PRESCALE; address <= ADDR_DEDUP_WINDOW; address++)
      read_register(10'(address), value);

    // traffic with counters and copy-map writes meeting releases
    ready_permille = 900;
    send_traffic(8000, 350, 40);
    for (int i = 0; i < 4; i++) begin
      counter_reads();
      map_rewrites(4);
      read_register(10'(stim.map_rows[$urandom_range(stim.map_rows.size() - 1)]), value);
    end

    // enable cleared stops acceptance only
    write_register(ADDR_CONTROL, 0);
    wait_cycles(40);
    read_register(ADDR_STATUS, value);
    read_register(ADDR_CONTROL, value);
    while (expected.size() > 0)
      @(posedge clk);
    if (desc_queue.size() == 0)
      fail("bench error: traffic ended before enable was cleared");
    counter_reads();
    write_register(ADDR_CONTROL, 1);
    wait_drained();
    probe_permille = 0;
    final_checks();
  endtask

  task automatic test_tcp();
    bit [103:0] key;
    bit [103:0] keys [4];
    bit [175:0] batch [$];
    int bank;
    int row;
    watchdog_cycles = 60000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(1023, 0, 2047, 1024, 16);

    // every flag combination from every state that a new flow can take
    for (int first = 0; first < 16; first++)
      for (int second = 0; second < 16; second++) begin
        key = stim.random_key(1000);
        send(stim.make_desc(key, stim.pick_rule(), 4'(first), $urandom, 0));
        batch.push_back(stim.make_desc(key, stim.pick_rule(), 4'(second), $urandom, 0));
        batch.push_back(stim.make_desc(key, stim.pick_rule(), 4'($urandom), $urandom, 0));
      end
    foreach (batch[i])
      send(batch[i]);
    batch.delete();
    wait_drained();

    // from closing and closed
    for (int second = 0; second < 16; second++) begin
      key = stim.random_key(1000);
      send(stim.make_desc(key, stim.pick_rule(), 4'h4, $urandom, 0));
      send(stim.make_desc(key, stim.pick_rule(), 4'h4, $urandom, 0));
      send(stim.make_desc(key, stim.pick_rule(), 4'(second), $urandom, 0));
      send(stim.make_desc(key, stim.pick_rule(), 4'(second), $urandom, 0));
    end

    // other protocols keep state 0
    for (int flags = 0; flags < 16; flags++) begin
      key = stim.random_key(0);
      send(stim.make_desc(key, stim.pick_rule(), 4'(flags), $urandom, 0));
      send(stim.make_desc(key, stim.pick_rule(), 4'(15 - flags), $urandom, 0));
      key[103:96] = 8'd6;
      send(stim.make_desc(key, stim.pick_rule(), 4'(flags), $urandom, 0));
    end
    wait_drained();

    // three flows in one row, the third not tracked
    for (int i = 0; i < 6; i++) begin
      bank = $urandom_range(FLOW_BANKS - 1);
      row = $urandom_range(255);
      for (int k = 0; k < 4; k++)
        keys[k] = stim.key_at(bank, row, k == 3 ? 0 : 800);
      send(stim.make_desc(keys[0], stim.pick_rule(), 4'h1, $urandom, 0));
      send(stim.make_desc(keys[1], stim.pick_rule(), 4'h2, $urandom, 0));
      send(stim.make_desc(keys[2], stim.pick_rule(), 4'h4, $urandom, 0));
      send(stim.make_desc(keys[3], stim.pick_rule(), 4'h1, $urandom, 0));
      send(stim.make_desc(keys[2], stim.pick_rule(), 4'h1, $urandom, 0));
      send(stim.make_desc(keys[0], stim.pick_rule(), 4'h2, $urandom, 0));
      send(stim.make_desc(keys[1], stim.pick_rule(), 4'h8, $urandom, 0));
      send(stim.make_desc(keys[2], stim.pick_rule(), 4'h0, $urandom, 1));
    end
    wait_drained();
    final_checks();
  endtask

  // closing flows: a lookup that takes a TCP flow to state 4 writes its way aged
  localparam int KIND_NEW = 0;
  localparam int KIND_HIT = 1;
  localparam int KIND_UNTRACKED = 2;

  int closing_tag = 100;
  bit row_taken [FLOW_BANKS][256];
  string closing_failures [$];
  event closing_failed;

  // A failed check ends its case and not the run, so that every closing case gives a verdict. run_closing then
  // stops the case and resets the core for the next one.
  task automatic closing_fail(input string reason);
    $display("BENCH FAIL %s: %s (clk cycle %0d, time %0t)", test_name, reason, cycle, $time);
    closing_failures.push_back(test_name);
    ->closing_failed;
    forever @(posedge clk);
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_NEW: return "new flow";
      KIND_HIT: return "hit";
      default: return "not tracked";
    endcase
  endfunction

  function automatic void fresh_row(input int bank_wanted, output int bank, output int row);
    do begin
      bank = bank_wanted >= 0 ? bank_wanted : $urandom_range(FLOW_BANKS - 1);
      row = $urandom_range(255);
    end while (row_taken[bank][row]);
    row_taken[bank][row] = 1;
  endfunction

  // a descriptor whose decision is kept under its tag; a send at a given cycle must be accepted in that cycle
  task automatic send_kept(input bit [103:0] key, input bit [3:0] flags, input longint at, output int tag);
    send_t item;
    tag = closing_tag++;
    item.data = stim.make_desc(key, stim.pick_rule(), flags, $urandom, 2'($urandom));
    item.not_before = at;
    item.tag = tag;
    item.exact = at > 0;
    desc_queue.push_back(item);
  endtask

  task automatic expect_decision(input string what, input int tag, input int kind, input bit [2:0] state,
                                 input bit reused);
    bit [63:0] decision;
    int seen;
    if (!tag_decision.exists(tag))
      closing_fail($sformatf("%s: no decision kept for tag %0d", what, tag));
    decision = tag_decision[tag];
    seen = decision[49] ? KIND_NEW : decision[50] ? KIND_HIT : KIND_UNTRACKED;
    if (seen != kind || decision[48:46] != state || decision[63] != reused)
      closing_fail($sformatf("%s: decision %h is %s in state %0d with bit 63 %b, expected %s in state %0d with bit 63 %b",
                     what, decision, kind_name(seen), decision[48:46], decision[63], kind_name(kind), state, reused));
  endtask

  // AGED_OUT once every decision has left and a scan's count has had time to land
  task automatic read_aged_out(output longint count);
    bit [31:0] value;
    wait_drained();
    wait_cycles(40);
    read_register(ADDR_AGED_OUT, value);
    count = value;
  endtask

  task automatic expect_aged_out(input string what, input longint from, input longint added, output longint count);
    read_aged_out(count);
    if (count - from != added)
      closing_fail($sformatf("%s: AGED_OUT went from %0d to %0d, expected %0d more", what, from, count, added));
  endtask

  function automatic string closing_name(input bit fin);
    if (fin)
      return "FIN after FIN";
    return "RST";
  endfunction

  function automatic bit [3:0] reset_flags();
    return 4'h8 | 4'($urandom_range(7));
  endfunction

  function automatic bit [3:0] fin_flags();
    return $urandom_range(1) ? 4'h4 : 4'h6;
  endfunction

  // close_on_hit: the flow in one way closed by RST or by FIN after FIN beside a live flow in the other way, then
  // the flow again, or a third flow of the row, gap cycles after the close
  task automatic close_on_hit(input int way, input bit fin, input int gap, input bit third);
    bit [103:0] target;
    bit [103:0] other;
    bit [103:0] newcomer;
    int bank;
    int row;
    int open_tag;
    int other_tag;
    int step_tag;
    int close_tag;
    int next_tag;
    int again_tag;
    int other_again_tag;
    int lost_tag;
    longint at;
    string what;
    what = $sformatf("close_on_hit way %0d, %s, next %s %0d cycles later", way, closing_name(fin),
                     third ? string'("third flow") : string'("same flow"), gap);
    fresh_row(-1, bank, row);
    target = stim.key_at(bank, row, 1000);
    other = stim.key_at(bank, row, 700);
    newcomer = stim.key_at(bank, row, 1000);

    // target in the chosen way, a live flow in the other
    if (way == 1)
      send_kept(other, 4'h1, 0, other_tag);
    send_kept(target, 4'h1, 0, open_tag);
    if (way == 0)
      send_kept(other, 4'h1, 0, other_tag);
    send_kept(target, fin ? fin_flags() : 4'h2, 0, step_tag);
    wait_drained();

    at = cycle + 10;
    send_kept(target, fin ? fin_flags() : reset_flags(), at, close_tag);
    send_kept(third ? newcomer : target, 4'h2, at + gap, next_tag);
    send_kept(third ? newcomer : target, 4'h2, at + gap + 1, again_tag);
    send_kept(other, 4'h2, at + gap + 2, other_again_tag);
    if (third)
      send_kept(target, 4'h2, at + gap + 3, lost_tag);
    wait_drained();

    expect_decision(what, open_tag, KIND_NEW, 1, 0);
    expect_decision(what, other_tag, KIND_NEW, other[103:96] == 8'd6 ? 3'd1 : 3'd0, 0);
    expect_decision(what, step_tag, KIND_HIT, fin ? 3 : 2, 0);
    expect_decision({what, ", close"}, close_tag, KIND_HIT, 4, 0);
    expect_decision({what, ", next"}, next_tag, KIND_NEW, 2, 1);
    expect_decision(what, again_tag, KIND_HIT, 2, 0);
    expect_decision({what, ", other way"}, other_again_tag, KIND_HIT, other[103:96] == 8'd6 ? 3'd2 : 3'd0, 0);
    if (third)
      expect_decision({what, ", closed flow after the third"}, lost_tag, KIND_UNTRACKED, 2, 0);
  endtask

  // RST and FIN on flows that are not TCP, and a single FIN on TCP, keep the way
  task automatic keep_on_hit();
    bit [103:0] key;
    int bank;
    int row;
    int tags [4];
    longint at;
    for (int i = 0; i < 8; i++) begin
      fresh_row(-1, bank, row);
      key = stim.key_at(bank, row, i < 4 ? 0 : 1000);
      send_kept(key, 4'h1, 0, tags[0]);
      wait_drained();
      at = cycle + 10;
      send_kept(key, i < 4 ? reset_flags() : 4'h6, at, tags[1]);
      send_kept(key, i < 4 ? 4'h4 : 4'h2, at + 1 + i % 4, tags[2]);
      send_kept(key, 4'h2, at + 2 + i % 4, tags[3]);
      wait_drained();
      expect_decision("keep_on_hit", tags[1], KIND_HIT, i < 4 ? 3'd0 : 3'd3, 0);
      expect_decision("keep_on_hit", tags[2], KIND_HIT, i < 4 ? 3'd0 : 3'd3, 0);
      expect_decision("keep_on_hit", tags[3], KIND_HIT, i < 4 ? 3'd0 : 3'd3, 0);
    end
  endtask

  task automatic test_closing_hit();
    int gaps [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 300};
    longint aged_start;
    longint aged_end;
    int closes;
    watchdog_cycles = cycle + 60000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(1023, 0, 2047, 1024, 16);
    read_aged_out(aged_start);
    keep_on_hit();
    expect_aged_out("keep_on_hit", aged_start, 0, aged_end);
    closes = 0;
    for (int way = 0; way < 2; way++)
      for (int fin = 0; fin < 2; fin++)
        foreach (gaps[g])
          for (int third = 0; third < 2; third++) begin
            close_on_hit(way, fin, gaps[g], third);
            closes++;
          end
    expect_aged_out("closing hits", aged_start, closes, aged_end);
    $display("closing_hit: %0d closing hits, AGED_OUT %0d to %0d", closes, aged_start, aged_end);
    final_checks();
  endtask

  // open_closed: a new TCP flow whose descriptor carries RST, in an empty row or beside a live flow in way 0
  task automatic open_closed(input int way, input int gap, input bit third);
    bit [103:0] target;
    bit [103:0] other;
    bit [103:0] newcomer;
    int bank;
    int row;
    int other_tag;
    int open_tag;
    int next_tag;
    int again_tag;
    int other_again_tag;
    int lost_tag;
    longint at;
    string what;
    what = $sformatf("open_closed way %0d, next %s %0d cycles later", way, third ? string'("third flow") : string'("same flow"), gap);
    fresh_row(-1, bank, row);
    target = stim.key_at(bank, row, 1000);
    other = stim.key_at(bank, row, 700);
    newcomer = stim.key_at(bank, row, 1000);
    if (way == 1) begin
      send_kept(other, 4'h1, 0, other_tag);
      wait_drained();
    end

    at = cycle + 10;
    send_kept(target, reset_flags(), at, open_tag);
    send_kept(third ? newcomer : target, 4'h1, at + gap, next_tag);
    send_kept(third ? newcomer : target, 4'h2, at + gap + 1, again_tag);
    if (way == 1)
      send_kept(other, 4'h2, at + gap + 2, other_again_tag);
    if (third)
      send_kept(target, 4'h2, at + gap + 3, lost_tag);
    wait_drained();

    expect_decision({what, ", RST"}, open_tag, KIND_NEW, 4, 0);
    expect_decision({what, ", next"}, next_tag, KIND_NEW, 1, 1);
    expect_decision(what, again_tag, KIND_HIT, 2, 0);
    if (way == 1)
      expect_decision({what, ", way 0"}, other_again_tag, KIND_HIT, other[103:96] == 8'd6 ? 3'd2 : 3'd0, 0);
    if (third)
      expect_decision({what, ", RST flow after the third"}, lost_tag, way == 1 ? KIND_UNTRACKED : KIND_NEW, 2, 0);
  endtask

  task automatic test_closing_new();
    int gaps [9] = '{1, 2, 3, 4, 5, 6, 7, 8, 100};
    longint aged_start;
    longint aged_end;
    int count;
    watchdog_cycles = cycle + 50000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(1023, 0, 2047, 1024, 16);
    read_aged_out(aged_start);
    count = 0;
    for (int way = 0; way < 2; way++)
      foreach (gaps[g])
        for (int third = 0; third < 2; third++) begin
          open_closed(way, gaps[g], third);
          count++;
        end
    expect_aged_out("new flows written aged", aged_start, 0, aged_end);
    $display("closing_new: %0d new flows with RST, AGED_OUT %0d to %0d", count, aged_start, aged_end);
    final_checks();
  endtask

  // an RST flow not tracked in a row of two live TCP flows, met back to back with hits on both ways; then one of
  // the two flows is closed and the RST flow finds its way
  task automatic test_closing_untracked();
    bit [103:0] live [8][2];
    bit [103:0] refused [8];
    int tags [8][8];
    int bank;
    int row;
    int gap;
    longint at;
    longint aged_start;
    longint aged_end;
    string what;
    watchdog_cycles = cycle + 40000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(1023, 0, 2047, 1024, 16);
    read_aged_out(aged_start);

    for (int i = 0; i < 8; i++) begin
      fresh_row(i % FLOW_BANKS, bank, row);
      live[i][0] = stim.key_at(bank, row, 1000);
      live[i][1] = stim.key_at(bank, row, 1000);
      refused[i] = stim.key_at(bank, row, 1000);
      send_kept(live[i][0], 4'h1, 0, tags[i][0]);
      send_kept(live[i][1], 4'h1, 0, tags[i][0]);
      send_kept(live[i][0], 4'h2, 0, tags[i][0]);
      send_kept(live[i][1], 4'h2, 0, tags[i][0]);
    end
    wait_drained();

    // untracked RST between hits of both ways
    for (int i = 0; i < 8; i++) begin
      gap = 1 + i;
      at = cycle + 10;
      send_kept(live[i][i % 2], 4'h2, at, tags[i][0]);
      send_kept(refused[i], reset_flags(), at + gap, tags[i][1]);
      send_kept(live[i][1 - i % 2], 4'h2, at + 2 * gap, tags[i][2]);
      send_kept(live[i][i % 2], 4'h2, at + 2 * gap + 1, tags[i][3]);
      send_kept(refused[i], 4'h2, at + 2 * gap + 2, tags[i][4]);
      wait_drained();
      what = $sformatf("closing_untracked row %0d, gap %0d", i, gap);
      expect_decision(what, tags[i][0], KIND_HIT, 2, 0);
      expect_decision({what, ", RST"}, tags[i][1], KIND_UNTRACKED, 4, 0);
      expect_decision({what, ", other way after the RST"}, tags[i][2], KIND_HIT, 2, 0);
      expect_decision({what, ", way after the RST"}, tags[i][3], KIND_HIT, 2, 0);
      expect_decision(what, tags[i][4], KIND_UNTRACKED, 2, 0);
    end
    expect_aged_out("closing_untracked", aged_start, 0, aged_end);

    // one live flow closed, and the RST flow takes its way
    for (int i = 0; i < 8; i++) begin
      at = cycle + 10;
      send_kept(live[i][1 - i % 2], reset_flags(), at, tags[i][5]);
      send_kept(refused[i], reset_flags(), at + 1 + i % 4, tags[i][6]);
      send_kept(live[i][i % 2], 4'h2, at + 2 + i % 4, tags[i][7]);
      wait_drained();
      what = $sformatf("closing_untracked row %0d after a close", i);
      expect_decision({what, ", close"}, tags[i][5], KIND_HIT, 4, 0);
      expect_decision({what, ", RST flow"}, tags[i][6], KIND_NEW, 4, 1);
      expect_decision({what, ", live way"}, tags[i][7], KIND_HIT, 2, 0);
    end
    expect_aged_out("closing_untracked after the closes", aged_end, 8, aged_end);
    final_checks();
  endtask

  // close_beside_expired: a closing hit whose row holds an expired entry in the other way (FLOW_TIMEOUT 100, one
  // tick a cycle); both ways are aged, and the flows then come back into the aged ways. Every entry ends aged, so
  // no scan can count one between the reads.
  task automatic close_beside_expired(input int way, input bit fin, input bit stale_tcp, input int gap,
                                      output int added);
    bit [103:0] first;
    bit [103:0] second;
    bit [103:0] closer;
    bit [103:0] stale;
    int bank;
    int row;
    int tags [8];
    longint base;
    longint close_at;
    string what;
    what = $sformatf("close_beside_expired way %0d, %s, expired flow %s, next %0d cycles later", way,
                     closing_name(fin), stale_tcp ? string'("TCP") : string'("not TCP"), gap);
    fresh_row(-1, bank, row);
    first = stim.key_at(bank, row, way == 0 || stale_tcp ? 1000 : 0);
    second = stim.key_at(bank, row, way == 1 || stale_tcp ? 1000 : 0);
    closer = way == 0 ? first : second;
    stale = way == 0 ? second : first;

    base = flow_now() + 20;
    send_kept(first, 4'h1, flow_tick_cycle(base), tags[0]);
    send_kept(second, 4'h1, flow_tick_cycle(base + 1), tags[1]);
    send_kept(closer, fin ? fin_flags() : 4'h2, flow_tick_cycle(base + 90), tags[2]);
    close_at = flow_tick_cycle(base + 110);
    send_kept(closer, fin ? fin_flags() : reset_flags(), close_at, tags[3]);
    send_kept(closer, 4'h1, close_at + gap, tags[4]);
    if (stale_tcp)
      send_kept(stale, 4'h1, close_at + gap + 1, tags[5]);
    send_kept(closer, reset_flags(), close_at + gap + 2, tags[6]);
    if (stale_tcp)
      send_kept(stale, reset_flags(), close_at + gap + 3, tags[7]);
    wait_drained();

    expect_decision(what, tags[2], KIND_HIT, fin ? 3 : 2, 0);
    expect_decision({what, ", close"}, tags[3], KIND_HIT, 4, 0);
    expect_decision({what, ", closed flow again"}, tags[4], KIND_NEW, 1, 1);
    if (stale_tcp)
      expect_decision({what, ", expired flow again"}, tags[5], KIND_NEW, 1, 1);
    expect_decision({what, ", second close"}, tags[6], KIND_HIT, 4, 0);
    if (stale_tcp)
      expect_decision({what, ", expired flow closed"}, tags[7], KIND_HIT, 4, 0);
    added = stale_tcp ? 4 : 3;
  endtask

  // a new flow with RST that replaces an expired entry: bit 63, and one count for the expired entry
  task automatic open_closed_on_expired(input int gap);
    bit [103:0] stale;
    bit [103:0] target;
    int bank;
    int row;
    int tags [4];
    longint base;
    string what;
    what = $sformatf("open_closed_on_expired, next %0d cycles later", gap);
    fresh_row(-1, bank, row);
    stale = stim.key_at(bank, row, 0);
    target = stim.key_at(bank, row, 1000);
    base = flow_now() + 20;
    send_kept(stale, 4'h1, flow_tick_cycle(base), tags[0]);
    send_kept(target, reset_flags(), flow_tick_cycle(base + 110), tags[1]);
    send_kept(target, 4'h1, flow_tick_cycle(base + 110) + gap, tags[2]);
    send_kept(target, reset_flags(), flow_tick_cycle(base + 110) + gap + 1, tags[3]);
    wait_drained();
    expect_decision({what, ", RST"}, tags[1], KIND_NEW, 4, 1);
    expect_decision({what, ", next"}, tags[2], KIND_NEW, 1, 1);
    expect_decision({what, ", close"}, tags[3], KIND_HIT, 4, 0);
  endtask

  task automatic test_closing_expired();
    int gaps [6] = '{1, 2, 3, 5, 8, 30};
    longint aged_start;
    longint aged_end;
    int added;
    watchdog_cycles = cycle + 60000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(0, 0, 100, 1024, 16);
    read_aged_out(aged_start);
    for (int way = 0; way < 2; way++)
      for (int fin = 0; fin < 2; fin++)
        for (int stale_tcp = 0; stale_tcp < 2; stale_tcp++)
          for (int g = 0; g < 3; g++) begin
            close_beside_expired(way, fin, stale_tcp, gaps[(g + 3 * (way + fin)) % 6], added);
            expect_aged_out($sformatf("close_beside_expired way %0d, %s", way, closing_name(fin)), aged_start,
                            added, aged_end);
            aged_start = aged_end;
          end
    foreach (gaps[g]) begin
      open_closed_on_expired(gaps[g]);
      expect_aged_out("open_closed_on_expired", aged_start, 2, aged_end);
      aged_start = aged_end;
    end
    final_checks();
  endtask

  // close_in_scan: the row's other way holds an entry old enough for the scan (FLOW_TIMEOUT 300, one tick a cycle),
  // and the close is accepted from 14 cycles before to 4 cycles after the visit of that row takes the port
  task automatic close_in_scan(input int way, input int offset, input int bank_wanted, output int added);
    bit [103:0] first;
    bit [103:0] second;
    bit [103:0] closer;
    bit [103:0] stale;
    int bank;
    int row;
    int tags [8];
    longint n;
    longint visit;
    longint base;
    string what;

    // the first visit far enough ahead whose row is free in the bank
    bank = bank_wanted;
    n = 1;
    while (scan_visit_cycle(0, n) < cycle + 620 || row_taken[bank][(n - 1) % 256])
      n++;
    row = int'((n - 1) % 256);
    row_taken[bank][row] = 1;
    visit = scan_visit_cycle(0, n);
    base = model.flow_time(visit) - 566;
    what = $sformatf("close_in_scan way %0d, close %0d cycles from the visit of bank %0d row %0d", way, offset, bank, row);

    first = stim.key_at(bank, row, 1000);
    second = stim.key_at(bank, row, 1000);
    closer = way == 0 ? first : second;
    stale = way == 0 ? second : first;
    send_kept(first, 4'h1, flow_tick_cycle(base), tags[0]);
    send_kept(second, 4'h1, flow_tick_cycle(base + 1), tags[1]);
    send_kept(closer, 4'h2, flow_tick_cycle(base + 280), tags[2]);
    send_kept(closer, reset_flags(), visit + offset, tags[3]);
    send_kept(closer, 4'h1, visit + 40, tags[4]);
    send_kept(stale, 4'h1, visit + 41, tags[5]);
    send_kept(closer, reset_flags(), visit + 42, tags[6]);
    send_kept(stale, reset_flags(), visit + 43, tags[7]);
    wait_drained();

    expect_decision(what, tags[2], KIND_HIT, 2, 0);
    expect_decision({what, ", close"}, tags[3], KIND_HIT, 4, 0);
    expect_decision({what, ", closed flow again"}, tags[4], KIND_NEW, 1, 1);
    expect_decision({what, ", old flow again"}, tags[5], KIND_NEW, 1, 1);
    expect_decision(what, tags[6], KIND_HIT, 4, 0);
    expect_decision(what, tags[7], KIND_HIT, 4, 0);
    added = 4;
  endtask

  task automatic test_closing_scan();
    longint aged_start;
    longint aged_end;
    int added;
    int count;
    watchdog_cycles = cycle + 60000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(0, 0, 300, 1024, 16);
    read_aged_out(aged_start);
    count = 0;
    for (int offset = -14; offset <= 4; offset++)
      for (int way = 0; way < 2; way++) begin
        close_in_scan(way, offset, count % FLOW_BANKS, added);
        expect_aged_out($sformatf("close_in_scan way %0d, close %0d cycles from the visit", way, offset), aged_start, added,
                        aged_end);
        aged_start = aged_end;
        count++;
      end
    $display("closing_scan: %0d closes met by a scan visit, AGED_OUT %0d", count, aged_end);
    final_checks();
  endtask

  // closing hits in AGED_OUT at once, and the entries that expire within the bounds of the scan (FLOW_TIMEOUT 100,
  // one tick a cycle: counted only past 356 ticks and surely past 1,396)
  int closed_tags [$];

  task automatic close_flows(input int count, output int added);
    bit [103:0] key;
    int bank;
    int row;
    int tag;
    bit fin;
    closed_tags.delete();
    for (int i = 0; i < count; i++) begin
      fresh_row(i % FLOW_BANKS, bank, row);
      key = stim.key_at(bank, row, 1000);
      fin = i % 2;
      send_kept(key, 4'h1, 0, tag);
      send_kept(key, fin ? fin_flags() : 4'h2, 0, tag);
      send_kept(key, fin ? fin_flags() : reset_flags(), 0, tag);
      closed_tags.push_back(tag);
      send_kept(key, 4'h1, 0, tag);
      closed_tags.push_back(tag);
      send_kept(key, reset_flags(), 0, tag);
      closed_tags.push_back(tag);
    end
    wait_drained();
    added = 2 * count;
  endtask

  task automatic check_closed(input string what);
    for (int i = 0; i < closed_tags.size(); i += 3) begin
      expect_decision({what, ", close"}, closed_tags[i], KIND_HIT, 4, 0);
      expect_decision({what, ", again"}, closed_tags[i + 1], KIND_NEW, 1, 1);
      expect_decision({what, ", second close"}, closed_tags[i + 2], KIND_HIT, 4, 0);
    end
  endtask

  task automatic test_closing_aged_out();
    bit [103:0] key;
    longint aged_start;
    longint aged_end;
    longint stale_from;
    longint stale_to;
    int bank;
    int row;
    int added;
    int extra;
    watchdog_cycles = cycle + 40000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(0, 0, 100, 1024, 16);
    read_aged_out(aged_start);
    if (aged_start != 0)
      closing_fail($sformatf("AGED_OUT reads %0d before any traffic", aged_start));

    // closes alone
    close_flows(16, added);
    expect_aged_out("closing hits alone", aged_start, added, aged_end);
    check_closed("closing hits alone");

    // entries left to expire, then more closes while none of them may count yet
    stale_from = flow_now();
    for (int i = 0; i < 24; i++) begin
      fresh_row(i % FLOW_BANKS, bank, row);
      key = stim.key_at(bank, row, 600);
      send(stim.make_desc(key, stim.pick_rule(), key[103:96] == 8'd6 ? 4'h2 : 4'($urandom), $urandom, 2'($urandom)));
    end
    wait_drained();
    stale_to = flow_now();
    close_flows(8, extra);
    if (flow_now() > stale_from + 356 - 60)
      closing_fail("bench error: the young entries came too close to the scan's limit");
    expect_aged_out("closing hits beside young entries", aged_end, extra, aged_end);
    if (flow_now() > stale_from + 356)
      closing_fail("bench error: AGED_OUT read after the young entries could count");
    check_closed("closing hits beside young entries");
    added += extra;

    // between the bounds
    while (flow_now() <= stale_to + 356 + 100)
      @(posedge clk);
    close_flows(8, extra);
    added += extra;
    read_aged_out(aged_end);
    check_closed("closing hits beside expiring entries");
    if (flow_now() > stale_from + 1396)
      closing_fail("bench error: AGED_OUT read after the expiring entries must all count");
    if (aged_end - aged_start < added || aged_end - aged_start > added + 24)
      closing_fail($sformatf("AGED_OUT went from %0d to %0d with %0d closing hits and 24 expiring entries", aged_start, aged_end, added));
    $display("closing_aged_out: %0d of 24 expiring entries counted %0d to %0d ticks after them", aged_end - aged_start - added,
             flow_now() - stale_to, flow_now() - stale_from);

    // every expired entry overdue, every closed entry past the same age
    while (flow_now() <= stale_to + 1396 + 200)
      @(posedge clk);
    expect_aged_out("closing hits and overdue entries", aged_start, added + 24, aged_end);
    $display("closing_aged_out: AGED_OUT %0d to %0d, %0d closing hits and 24 overdue entries", aged_start, aged_end, added);
    final_checks();
  endtask

  // closing_traffic: the next decision of a flow after one in state 4 is never a hit, and when no other descriptor
  // of its row came in between it is a new flow with bit 63. The stream is built from its own seed before the block
  // is brought up, so it is the same on either release and after any earlier case.
  task automatic test_closing_traffic();
    bit [103:0] key;
    bit [63:0] decision;
    bit [31:0] checksum;
    bit [31:0] value;
    longint closed_touch [bit [103:0]];
    longint touches [FLOW_BANKS * 256];
    int count;
    int bank;
    int row;
    int slot;
    int closes [3];
    int reopened;
    int refused;
    int later;
    int hits_after;
    int wrong_reuse;
    int seed;
    string first_wrong;
    count = 16000;
    watchdog_cycles = cycle + 60000;
    pt_permille = 300;
    background_permille = 150;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stim.next_packet = 0;
    stim.map_rows.delete();
    stim.closing_mix(count, 1200, 200);
    checksum = 0;
    foreach (stim.mix[i])
      checksum = {checksum[26:0], checksum[31:27]} ^ stim.mix[i][31:0] ^ stim.mix[i][63:32] ^ stim.mix[i][95:64]
                 ^ stim.mix[i][127:96] ^ stim.mix[i][159:128] ^ 32'(stim.mix[i][175:160]);
    $display("closing_traffic: %0d descriptors of %0d flows, %0d ending with RST or FIN after FIN, checksum %h", count,
             stim.mix_flows, stim.mix_closing, checksum);
    bring_up(63, 0, 100, 1024, 24);
    foreach (stim.mix[i])
      send(stim.mix[i], 0, 100 + i);
    wait_drained();

    read_register(ADDR_DESCRIPTORS, value);
    $display("closing_traffic: DESCRIPTORS %0d", value);
    read_register(ADDR_NEW_FLOWS, value);
    $display("closing_traffic: NEW_FLOWS %0d", value);
    read_register(ADDR_HITS, value);
    $display("closing_traffic: HITS %0d", value);
    read_register(ADDR_NOT_TRACKED, value);
    $display("closing_traffic: NOT_TRACKED %0d", value);
    read_register(ADDR_AGED_OUT, value);
    $display("closing_traffic: AGED_OUT %0d", value);

    foreach (touches[i])
      touches[i] = 0;
    closes = '{0, 0, 0};
    reopened = 0;
    refused = 0;
    later = 0;
    hits_after = 0;
    wrong_reuse = 0;
    first_wrong = "";
    for (int i = 0; i < count; i++) begin
      decision = tag_decision[100 + i];
      key = stim.mix[i][103:0];
      stim.key_place(key, bank, row);
      slot = bank * 256 + row;
      if (closed_touch.exists(key)) begin
        if (decision[50]) begin
          hits_after++;
          if (first_wrong == "")
            first_wrong = $sformatf("descriptor %0d (packet %0d) is a hit after its flow closed: %h", i,
                                    stim.mix[i][175:164], decision);
        end
        else if (closed_touch[key] == touches[slot]) begin
          if (decision[49] && decision[63])
            reopened++;
          else begin
            wrong_reuse++;
            if (first_wrong == "")
              first_wrong = $sformatf("descriptor %0d (packet %0d), first of its row after its flow closed: %h", i,
                                      stim.mix[i][175:164], decision);
          end
        end
        else if (decision[52])
          refused++;
        else
          later++;
        closed_touch.delete(key);
      end
      touches[slot]++;
      if (key[103:96] == 8'd6 && decision[48:46] == 3'd4) begin
        closes[decision[49] ? KIND_NEW : decision[50] ? KIND_HIT : KIND_UNTRACKED]++;
        closed_touch[key] = decision[52] ? -1 : touches[slot];
      end
    end
    $display("closing_traffic: decisions in state 4: %0d hits, %0d new flows, %0d not tracked", closes[KIND_HIT],
             closes[KIND_NEW], closes[KIND_UNTRACKED]);
    $display("closing_traffic: next descriptor of a closed flow: %0d new with bit 63 at once, %0d new after other flows of the row, %0d not tracked, %0d hits",
             reopened, later, refused, hits_after);
    if (hits_after > 0 || wrong_reuse > 0)
      closing_fail($sformatf("%0d hits and %0d other decisions against the closing rule; %s", hits_after,
                     wrong_reuse, first_wrong));
    final_checks();
  endtask

  // the other flow of a row opened in a given TCP state: SYN for 1, SYN and ACK for 2, then FIN for 3, no flags for 5
  task automatic open_in_state(input bit [103:0] key, input bit [2:0] state, output int tag);
    if (state == 5) begin
      send_kept(key, 4'h0, 0, tag);
      return;
    end
    send_kept(key, 4'h1, 0, tag);
    if (state >= 2)
      send_kept(key, 4'h2, 0, tag);
    if (state == 3)
      send_kept(key, fin_flags(), 0, tag);
  endtask

  // close_beside_live: the flow in one way closed by RST or by FIN after FIN, or given a single FIN, while another
  // TCP flow in state 1, 2, 3 or 5 holds the other way. The other flow must keep its way and state, a third flow
  // must take the closed way, and a fourth must then find the row full.
  task automatic close_beside_live(input int way, input bit [2:0] other_state, input int close, input int gap,
                                   output int added);
    bit [103:0] target;
    bit [103:0] other;
    bit [103:0] newcomer;
    bit [103:0] late;
    bit [2:0] other_next;
    bit closes;
    int bank;
    int row;
    int tags [10];
    longint at;
    string what;
    closes = close < 2;
    what = $sformatf("close_beside_live way %0d, %s, other flow in state %0d, next %0d cycles later", way,
                     closes ? closing_name(close == 1) : string'("single FIN"), other_state, gap);
    fresh_row(-1, bank, row);
    target = stim.key_at(bank, row, 1000);
    other = stim.key_at(bank, row, 1000);
    newcomer = stim.key_at(bank, row, 1000);
    late = stim.key_at(bank, row, 1000);

    if (way == 1)
      open_in_state(other, other_state, tags[0]);
    send_kept(target, 4'h1, 0, tags[1]);
    if (way == 0)
      open_in_state(other, other_state, tags[0]);
    send_kept(target, close == 1 ? fin_flags() : 4'h2, 0, tags[2]);
    wait_drained();

    at = cycle + 10;
    send_kept(target, close == 0 ? reset_flags() : fin_flags(), at, tags[3]);
    send_kept(other, 4'h0, at + gap, tags[4]);
    send_kept(other, 4'h2, at + gap + 1, tags[5]);
    send_kept(newcomer, 4'h1, at + gap + 2, tags[6]);
    send_kept(other, 4'h0, at + gap + 3, tags[7]);
    send_kept(late, 4'h1, at + gap + 4, tags[8]);
    send_kept(target, 4'h2, at + gap + 5, tags[9]);
    wait_drained();

    other_next = other_state == 1 || other_state == 5 ? 3'd2 : other_state;
    expect_decision({what, ", other flow opened"}, tags[0], other_state == 1 || other_state == 5 ? KIND_NEW : KIND_HIT,
                    other_state, 0);
    expect_decision(what, tags[1], KIND_NEW, 1, 0);
    expect_decision(what, tags[2], KIND_HIT, close == 1 ? 3 : 2, 0);
    expect_decision({what, ", close"}, tags[3], KIND_HIT, closes ? 4 : 3, 0);
    expect_decision({what, ", other way"}, tags[4], KIND_HIT, other_state, 0);
    expect_decision({what, ", other way with ACK"}, tags[5], KIND_HIT, other_next, 0);
    expect_decision({what, ", third flow"}, tags[6], closes ? KIND_NEW : KIND_UNTRACKED, 1, closes);
    expect_decision({what, ", other way after the third flow"}, tags[7], KIND_HIT, other_next, 0);
    expect_decision({what, ", fourth flow"}, tags[8], KIND_UNTRACKED, 1, 0);
    expect_decision({what, ", first flow again"}, tags[9], closes ? KIND_UNTRACKED : KIND_HIT, closes ? 2 : 3, 0);
    added = closes;
  endtask

  task automatic test_closing_beside_live();
    bit [2:0] states [4] = '{1, 2, 3, 5};
    longint aged_start;
    longint aged_end;
    int added;
    int closes;
    int count;
    watchdog_cycles = cycle + 60000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(1023, 0, 2047, 1024, 16);
    read_aged_out(aged_start);
    closes = 0;
    count = 0;
    for (int way = 0; way < 2; way++)
      foreach (states[s])
        for (int close = 0; close < 3; close++) begin
          close_beside_live(way, states[s], close, 1 + count % 8, added);
          closes += added;
          count++;
        end
    expect_aged_out("closing hits beside live flows", aged_start, closes, aged_end);
    $display("closing_beside_live: %0d rows, %0d closing hits, AGED_OUT %0d to %0d", count, closes, aged_start, aged_end);
    final_checks();
  endtask

  bit [103:0] stream_keys [FLOW_BANKS][16];

  // scan_beside_queue: the scan visits a row of two live TCP flows while a stream into other rows of the bank keeps
  // its queue full, every descriptor carrying RST, or FIN with both flows of the row in state 3. One flow of the row
  // is closed from position place of the stream. Neither way may be closed or aged by the scan.
  task automatic scan_beside_queue(input int place, input bit fin, input int closer, input int bank,
                                   output int close_offset, output int hold_offset);
    bit [103:0] flows [2];
    int row;
    int tag;
    int run;
    int tags [5];
    longint n;
    longint visit;
    string what;

    n = 1;
    while (scan_visit_cycle(0, n) < cycle + 400 || row_taken[bank][(n - 1) % 256])
      n++;
    row = int'((n - 1) % 256);
    row_taken[bank][row] = 1;
    visit = scan_visit_cycle(0, n);
    what = $sformatf("scan_beside_queue %s, close of way %0d at place %0d of the stream, bank %0d row %0d",
                     fin ? "FIN" : "RST", closer, place, bank, row);

    foreach (flows[way])
      flows[way] = stim.key_at(bank, row, 1000);
    foreach (flows[way])
      send_kept(flows[way], 4'h1, 0, tag);
    foreach (flows[way])
      send_kept(flows[way], 4'h2, 0, tag);
    if (fin)
      foreach (flows[way])
        send_kept(flows[way], 4'h4, 0, tag);
    wait_drained();
    if (cycle > visit - 60)
      closing_fail($sformatf("bench error: %s opened %0d cycles before the visit", what, visit - cycle));

    // the stream starts 30 cycles ahead of the visit and fills the queue until well after it
    accept_log.delete();
    accept_logging = 1;
    for (int i = 0; i < 64; i++)
      if (i == place)
        send_kept(flows[closer], fin ? fin_flags() : reset_flags(), 0, tags[0]);
      else
        send(stim.make_desc(stream_keys[bank][i % 16], stim.pick_rule(), fin ? fin_flags() : reset_flags(), $urandom,
                            2'($urandom)), i == 0 ? visit - 30 : 0);
    send_kept(flows[closer], 4'h1, 0, tags[1]);
    send_kept(flows[1 - closer], 4'h0, 0, tags[2]);
    send_kept(flows[1 - closer], 4'h2, 0, tags[3]);
    send_kept(flows[closer], 4'h2, 0, tags[4]);
    wait_drained();
    accept_logging = 0;

    // desc_ready falls once the queue is within one entry of full, and that must be before the visit
    run = 1;
    while (run < 64 && accept_log[run] == accept_log[run - 1] + 1)
      run++;
    hold_offset = int'(accept_log[run - 1] - visit);
    close_offset = int'(accept_log[place] - visit);
    if (hold_offset > 0 || accept_log[63] < visit + 30)
      closing_fail($sformatf("bench error: %s, queue full from %0d to %0d cycles after the visit", what, hold_offset,
                             accept_log[63] - visit));

    expect_decision({what, ", close"}, tags[0], KIND_HIT, 4, 0);
    expect_decision({what, ", closed flow again"}, tags[1], KIND_NEW, 1, 1);
    expect_decision({what, ", other way"}, tags[2], KIND_HIT, fin ? 3 : 2, 0);
    expect_decision({what, ", other way with ACK"}, tags[3], KIND_HIT, fin ? 3 : 2, 0);
    expect_decision({what, ", reopened flow"}, tags[4], KIND_HIT, 2, 0);
  endtask

  task automatic test_closing_scan_queue();
    int bank;
    int row;
    int count;
    int close_offset;
    int hold_offset;
    int close_first;
    int close_last;
    int hold_last;
    watchdog_cycles = cycle + 80000;
    pt_permille = 300;
    background_permille = 150;
    bring_up(0, 0, 2047, 1024, 16);

    // four rows of each bank for the streams
    for (int b = 0; b < FLOW_BANKS; b++)
      for (int r = 0; r < 4; r++) begin
        fresh_row(b, bank, row);
        for (int k = 0; k < 4; k++)
          stream_keys[b][4 * r + k] = stim.key_at(bank, row, 1000);
      end

    count = 0;
    close_first = 1000;
    close_last = -1000;
    hold_last = -1000;
    for (int place = 1; place <= 32; place++)
      for (int fin = 0; fin < 2; fin++) begin
        scan_beside_queue(place, fin, (place + fin) % 2, count % FLOW_BANKS, close_offset, hold_offset);
        close_first = close_offset < close_first ? close_offset : close_first;
        close_last = close_offset > close_last ? close_offset : close_last;
        hold_last = hold_offset > hold_last ? hold_offset : hold_last;
        count++;
      end
    $display("closing_scan_queue: %0d rows, queue full from at least %0d cycles before each visit, closes accepted %0d to %0d cycles from it",
             count, -hold_last, close_first, close_last);
    final_checks();
  endtask

  // every closing case, in turn and each from a core reset, after the released tcp checks
  string closing_names [9] = '{"closing_hit", "closing_beside_live", "closing_new", "closing_untracked",
                               "closing_expired", "closing_scan", "closing_scan_queue", "closing_aged_out",
                               "closing_traffic"};

  function automatic bit closing_known(input string name);
    foreach (closing_names[i])
      if (closing_names[i] == name)
        return 1;
    return 0;
  endfunction

  task automatic run_closing(input string name, input bit reset_first);
    string run_name;
    int failed_before;
    run_name = test_name;
    watchdog_cycles = cycle + 1000;
    if (reset_first) begin
      wait_cycles(20);
      #0.4;
      rst_n = 0;
      wait_cycles(20);
      desc_queue.delete();
    end
    tag_decision.delete();
    foreach (row_taken[bank, row])
      row_taken[bank][row] = 0;
    failed_before = closing_failures.size();
    test_name = name;
    $display("%s: start at clk cycle %0d", name, cycle);
    fork
      case (name)
        "closing_hit": test_closing_hit();
        "closing_beside_live": test_closing_beside_live();
        "closing_new": test_closing_new();
        "closing_untracked": test_closing_untracked();
        "closing_expired": test_closing_expired();
        "closing_scan": test_closing_scan();
        "closing_scan_queue": test_closing_scan_queue();
        "closing_aged_out": test_closing_aged_out();
        "closing_traffic": test_closing_traffic();
        default: closing_fail("unknown closing case");
      endcase
      @(closing_failed);
    join_any
    disable fork;
    if (closing_failures.size() == failed_before)
      $display("%s: pass at clk cycle %0d", name, cycle);
    test_name = run_name;
  endtask

  task automatic closing_verdict();
    string names;
    if (closing_failures.size() == 0) begin
      $display("closing cases: none failed");
      return;
    end
    names = closing_failures[0];
    for (int i = 1; i < closing_failures.size(); i++)
      names = {names, ", ", closing_failures[i]};
    fail($sformatf("%0d closing cases failed: %s", closing_failures.size(), names));
  endtask

  task automatic closing_cases();
    foreach (closing_names[i])
      run_closing(closing_names[i], 1);
    closing_verdict();
  endtask

  initial begin
    int seed;
    model = new();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    cycle = 0;
    ring_cycle = 0;
    watchdog_cycles = 100000;
    core_low_edges = 0;
    core_high_edges = 0;
    core_status = UNSURE;
    core_epoch = 0;
    core_exit_cycle = 0;
    started_seen = 0;
    first_accept_cycle = -1;
    accepted_total = 0;
    transferred_total = 0;
    seen_new = 0;
    seen_hits = 0;
    seen_duplicates = 0;
    seen_not_tracked = 0;
    seen_aged = 0;
    head_wait = 0;
    idle_cycles = 0;
    flush_writing = 0;
    max_latency = 0;
    last_latency = 0;
    foreach (flow_bank_latency[bank])
      flow_bank_latency[bank] = 1000000;
    foreach (dedup_bank_latency[bank])
      dedup_bank_latency[bank] = 1000000;
    accept_logging = 0;
    enable_state = ENABLE_OFF;
    enable_off_at = 0;
    quiet_from = 0;
    quiet_until = -1;
    flush_phase = 0;
    ready_permille = 1000;
    ready_hold_low = 0;
    ready_drop_cycle = -1;
    drop_offset = 0;
    pt_permille = 500;
    verbose = $test$plusargs("verbose");
    timed_sends = 0;
    timed_late = 0;
    rate_from = -1;
    rate_to = -1;
    rate_count = 0;
    hold_previous = 0;
    held_data = 0;
    pt_in_history[0] = 0;
    pt_in_history[1] = 0;
    pt_out_previous = 0;
    pt_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_last_low = 1000;
    ring_status = UNSURE;
    ring_previous_status = UNSURE;
    ring_epoch = 0;
    ring_fell = 0;
    wire_valid = 0;
    wire_message = 0;
    wire_master = 0;
    wire_decoy = 0;
    sampled_valid = 0;
    sampled_message = 0;
    sampled_master = 0;
    sampled_decoy = 0;
    node_busy = 0;
    node_request = 0;
    master_state = MASTER_IDLE;
    master_message = 0;
    master_sent = -1;
    master_answered = 0;
    master_wait_start = 0;
    master_epoch = 0;
    master_opcode = 0;
    master_data = 0;
    ring_passes = 0;
    stale_passes = 0;
    ring_losses = 0;
    ring_probes = 0;
    background_permille = 200;
    probe_permille = 0;
    drop_probe = 0;
    master_hold = 0;
    master_first_edge = 2;
    decoy_armed = 0;
    decoy_message = 0;
    watch_core = 0;
    watch_ring = 0;
    stim = new();

    slice_id = test_name == "ring" ? 3'd2 : 3'd5;
    rst_n = 0;
    ring_rst_n = 0;
    desc_valid = 0;
    desc_data = 0;
    dec_ready = 1;
    ring_in_valid = 0;
    ring_in_data = 0;
    pt_in = 0;
    scan_en = 0;
    scan_in = 0;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "virus": test_virus();
      "same_flow": test_same_flow();
      "backpressure": test_backpressure();
      "ageing": test_ageing();
      "dedup": test_dedup();
      "flush": test_flush();
      "core_reset": begin
        test_core_reset();
        wait_cycles(20);
        #0.4;
        rst_n = 0;
        ring_rst_n = 0;
        wait_cycles(20);
        test_reset_edge();
      end
      "ring_reset": test_ring_reset();
      "reset_edge": test_reset_edge();
      "ring": test_ring();
      "tcp": begin
        test_tcp();
        closing_cases();
      end
      "scan_schedule": test_scan_schedule();
      default:
        if (closing_known(test_name)) begin
          run_closing(test_name, 0);
          closing_verdict();
        end
        else
          fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
