module frs_merge #(
  parameter int FLOW_BANKS = 6
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        accept,
  input  logic                        alloc_valid,
  input  logic [4:0]                  alloc_tag,
  input  logic [11:0]                 alloc_packet,
  input  logic [1:0]                  alloc_tap,
  input  logic [1:0]                  alloc_config,
  input  logic [FLOW_BANKS-1:0]       flow_res_valid,
  input  logic [FLOW_BANKS-1:0][4:0]  flow_res_tag,
  input  logic [FLOW_BANKS-1:0][1:0]  flow_res_kind,
  input  logic [FLOW_BANKS-1:0][7:0]  flow_res_cmi,
  input  logic [FLOW_BANKS-1:0][2:0]  flow_res_tcp,
  input  logic [FLOW_BANKS-1:0]       flow_res_took_expired,
  input  logic [3:0]                  dedup_res_valid,
  input  logic [3:0][4:0]             dedup_res_tag,
  input  logic [3:0]                  dedup_res_duplicate,
  input  logic                        copy_map_clear,
  input  logic [7:0]                  clear_row,
  input  logic                        ring_start,
  input  logic                        ring_write,
  input  logic [7:0]                  ring_address,
  input  logic [31:0]                 ring_wdata,
  output logic                        ring_done,
  output logic [31:0]                 ring_rdata,
  output logic                        rob_empty,
  output logic                        rob_room,
  output logic                        released,
  output logic                        released_new,
  output logic                        released_hit,
  output logic                        released_duplicate,
  output logic                        released_not_tracked,
  output logic                        dec_valid,
  input  logic                        dec_ready,
  output logic [63:0]                 dec_data
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic [11:0] packet;
    logic [1:0]  tap;
    logic [1:0]  config_sel;
  } origin_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] cmi;
    logic [2:0] tcp;
    logic       took_expired;
  } flow_t;

  typedef struct packed {
    origin_t    origin;
    flow_t      flow;
    logic       duplicate;
  } decision_t;

  // reorder buffer
  origin_t          origin [DEPTH];
  flow_t            flow_result [DEPTH];
  logic [DEPTH-1:0] duplicate;
  logic [DEPTH-1:0] flow_done;
  logic [DEPTH-1:0] dedup_done;
  logic [4:0]       head;
  logic [5:0]       count;

  // results arriving this cycle, by slot
  logic [DEPTH-1:0] flow_arrive;
  logic [DEPTH-1:0] dedup_arrive;
  flow_t            flow_arrive_value [DEPTH];
  logic [DEPTH-1:0] dedup_arrive_value;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      flow_arrive[slot]        = 1'b0;
      flow_arrive_value[slot]  = '0;
      dedup_arrive[slot]       = 1'b0;
      dedup_arrive_value[slot] = 1'b0;
      for (int bank = 0; bank < FLOW_BANKS; bank++) begin
        if (flow_res_valid[bank] && flow_res_tag[bank] == 5'(slot)) begin
          flow_arrive[slot]       = 1'b1;
          flow_arrive_value[slot] = flow_arrive_value[slot]
                                    | flow_t'{kind: flow_res_kind[bank], cmi: flow_res_cmi[bank],
                                        tcp: flow_res_tcp[bank], took_expired: flow_res_took_expired[bank]};
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (dedup_res_valid[bank] && dedup_res_tag[bank] == 5'(slot)) begin
          dedup_arrive[slot]       = 1'b1;
          dedup_arrive_value[slot] = dedup_arrive_value[slot] | dedup_res_duplicate[bank];
        end
      end
    end
  end

  // head release, straight from the banks when their results complete it
  logic      head_flow_ready;
  logic      head_dedup_ready;
  decision_t head_decision;
  logic      output_room;
  logic      ring_take;
  logic      release_head;

  // the arriving results are compared with the head directly, not through the slot
  // decode, because the bank result registers are far away and this feeds the release
  logic  head_flow_arrive;
  flow_t head_flow_value;
  logic  head_dedup_arrive;
  logic  head_dedup_value;

  always_comb begin
    head_flow_arrive  = 1'b0;
    head_flow_value   = '0;
    head_dedup_arrive = 1'b0;
    head_dedup_value  = 1'b0;
    for (int bank = 0; bank < FLOW_BANKS; bank++) begin
      if (flow_res_valid[bank] && flow_res_tag[bank] == head) begin
        head_flow_arrive = 1'b1;
        head_flow_value  = head_flow_value
                           | flow_t'{kind: flow_res_kind[bank], cmi: flow_res_cmi[bank],
                               tcp: flow_res_tcp[bank], took_expired: flow_res_took_expired[bank]};
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (dedup_res_valid[bank] && dedup_res_tag[bank] == head) begin
        head_dedup_arrive = 1'b1;
        head_dedup_value  = head_dedup_value | dedup_res_duplicate[bank];
      end
    end
  end

  assign head_flow_ready  = flow_done[head] || head_flow_arrive;
  assign head_dedup_ready = dedup_done[head] || head_dedup_arrive;

  assign head_decision.origin    = origin[head];
  assign head_decision.flow      = flow_done[head] ? flow_result[head] : head_flow_value;
  assign head_decision.duplicate = dedup_done[head] ? duplicate[head] : head_dedup_value;

  assign ring_take    = ring_start;
  assign release_head = count != 6'd0 && head_flow_ready && head_dedup_ready && output_room
                        && !ring_take && !copy_map_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= '0;
      count      <= '0;
      flow_done  <= '0;
      dedup_done <= '0;
    end else begin
      head  <= head + 5'(release_head);
      count <= count + 6'(accept) - 6'(release_head);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (release_head && head == 5'(slot)) begin
          flow_done[slot]  <= 1'b0;
          dedup_done[slot] <= 1'b0;
        end else begin
          if (flow_arrive[slot]) begin
            flow_done[slot] <= 1'b1;
          end
          if (dedup_arrive[slot]) begin
            dedup_done[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (alloc_valid && alloc_tag == 5'(slot)) begin
        origin[slot] <= '{packet: alloc_packet, tap: alloc_tap, config_sel: alloc_config};
      end
      if (flow_arrive[slot]) begin
        flow_result[slot] <= flow_arrive_value[slot];
      end
      if (dedup_arrive[slot]) begin
        duplicate[slot] <= dedup_arrive_value[slot];
      end
    end
  end

  logic [5:0] count_next;

  // room for one more whether or not a descriptor is accepted now, so that desc_valid
  // stays off this path
  assign count_next = count + 6'd1 - 6'(release_head);
  assign rob_room   = count_next < 6'(DEPTH);
  assign rob_empty  = count == 6'd0;

  // copy-map port
  logic        map_enable;
  logic        map_write;
  logic [7:0]  map_address;
  logic [31:0] map_wdata;
  logic [31:0] map_rdata;

  logic        read_valid;
  decision_t   read_decision;
  logic        read_ring;
  logic        lookup_valid;
  decision_t   lookup_decision;
  logic        lookup_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_enable <= 1'b0;
      map_write  <= 1'b0;
      read_valid <= 1'b0;
      read_ring  <= 1'b0;
    end else begin
      map_enable <= copy_map_clear || ring_take || release_head;
      map_write  <= copy_map_clear || (ring_take && ring_write);
      read_valid <= release_head;
      read_ring  <= ring_take;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_map_clear) begin
      map_address <= clear_row;
    end else if (ring_take) begin
      map_address <= ring_address;
    end else if (release_head) begin
      map_address <= head_decision.flow.cmi;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_map_clear) begin
      map_wdata <= '0;
    end else if (ring_take) begin
      map_wdata <= ring_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      read_decision <= head_decision;
    end
  end

  frs_sram #(
    .WIDTH (32)
  ) u_copy_map (
    .clk   (clk),
    .ce    (map_enable),
    .we    (map_write),
    .addr  (map_address),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_ring  <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
      lookup_ring  <= read_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      lookup_decision <= read_decision;
    end
  end

  // ring access result
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_done <= 1'b0;
    end else begin
      ring_done <= lookup_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_ring) begin
      ring_rdata <= map_rdata;
    end
  end

  // decision counters count at release
  assign released             = read_valid;
  assign released_new         = read_decision.flow.kind == 2'd0;
  assign released_hit         = read_decision.flow.kind == 2'd1;
  assign released_not_tracked = read_decision.flow.kind == 2'd2;
  assign released_duplicate   = read_decision.duplicate;

  // output buffer, the decision register and three entries behind it
  logic [63:0] lookup_word;
  logic [3:0]  out_valid;
  logic [63:0] out_word [4];
  logic        pop;
  logic [2:0]  out_count;
  logic [1:0]  write_slot;
  logic [2:0]  in_flight;

  assign lookup_word = {lookup_decision.flow.took_expired, lookup_decision.origin.config_sel,
                        lookup_decision.flow.cmi, lookup_decision.flow.kind == 2'd2,
                        lookup_decision.duplicate, lookup_decision.flow.kind == 2'd1,
                        lookup_decision.flow.kind == 2'd0, lookup_decision.flow.tcp,
                        lookup_decision.origin.tap, lookup_decision.origin.packet,
                        lookup_decision.duplicate ? 32'h0 : map_rdata};

  assign pop        = out_valid[0] && dec_ready;
  assign out_count  = 3'(out_valid[0]) + 3'(out_valid[1]) + 3'(out_valid[2]) + 3'(out_valid[3]);
  assign write_slot = 2'(out_count - 3'(pop));

  // a release needs room for every decision already on its way to the buffer, counted
  // without this cycle's pop. The fourth entry pays for keeping dec_ready, which arrives
  // late from the port, off the release and its fanout.
  assign in_flight   = out_count + 3'(read_valid) + 3'(lookup_valid);
  assign output_room = in_flight < 3'd4;

  logic [3:0]  shifted_valid;
  logic [63:0] shifted_word [4];

  assign shifted_valid   = pop ? {1'b0, out_valid[3:1]} : out_valid;
  assign shifted_word[0] = pop ? out_word[1] : out_word[0];
  assign shifted_word[1] = pop ? out_word[2] : out_word[1];
  assign shifted_word[2] = pop ? out_word[3] : out_word[2];
  assign shifted_word[3] = out_word[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= shifted_valid | (4'(lookup_valid) << write_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (lookup_valid && write_slot == 2'(slot)) begin
        out_word[slot] <= lookup_word;
      end else if (pop) begin
        out_word[slot] <= shifted_word[slot];
      end
    end
  end

  // gated like desc_ready, to offer no decision at the first edge in reset
  assign dec_valid = out_valid[0] && !rst;
  assign dec_data  = out_word[0];

  // impossible states
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_valid && out_count == 3'd4 && !pop)) else $error("decision output buffer overflow");
      assert (!(accept && count == 6'(DEPTH))) else $error("reorder buffer overflow");
      for (int slot = 0; slot < DEPTH; slot++) begin
        assert (!(flow_arrive[slot] && flow_done[slot])) else $error("second flow result for one slot");
        assert (!(dedup_arrive[slot] && dedup_done[slot])) else $error("second dedup result for one slot");
      end
    end
  end

endmodule
