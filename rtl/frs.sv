module frs #(
  parameter int FLOW_BANKS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [175:0] desc_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,
  input  logic         ring_in_valid,
  input  logic [46:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [46:0]  ring_out_data,
  input  logic [2:0]   slice_id,
  input  logic [576:0] pt_in,
  output logic [576:0] pt_out,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  frs_sync u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  frs_sync u_ring_rst_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst      = !rst_n_sync;
  assign ring_rst = !ring_rst_n_sync;

  // control
  logic        enable;
  logic        flush_start;
  logic [1:0]  flush_config;
  logic        rob_empty;
  logic        rob_room;
  logic        hold;
  logic [15:0] flow_prescale;
  logic [15:0] dedup_prescale;
  logic [10:0] flow_timeout;
  logic [14:0] dedup_window;
  logic        core_ready;
  logic        clear;
  logic [7:0]  clear_row;
  logic        copy_map_clear;
  logic        flushing;
  logic [1:0]  config_in_use;
  logic        started;
  logic [11:0] flow_now;
  logic        flow_tick;
  logic [15:0] dedup_now;
  logic        dedup_tick;

  frs_control u_control (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .flush_start    (flush_start),
    .flush_config   (flush_config),
    .rob_empty      (rob_empty),
    .rob_room       (rob_room),
    .hold           (hold),
    .flow_prescale  (flow_prescale),
    .dedup_prescale (dedup_prescale),
    .desc_ready     (desc_ready),
    .core_ready     (core_ready),
    .clear          (clear),
    .clear_row      (clear_row),
    .copy_map_clear (copy_map_clear),
    .flushing       (flushing),
    .config_in_use  (config_in_use),
    .started        (started),
    .flow_now       (flow_now),
    .flow_tick      (flow_tick),
    .dedup_now      (dedup_now),
    .dedup_tick     (dedup_tick)
  );

  // ingress
  logic         accept;
  logic         ingress_valid;
  logic [103:0] ingress_key;
  logic [11:0]  ingress_rule;
  logic [31:0]  ingress_signature;
  logic [1:0]   ingress_tap;
  logic [11:0]  ingress_flow_time;
  logic [15:0]  ingress_dedup_time;
  logic [4:0]   ingress_tag;
  logic [1:0]   ingress_config;
  logic         alloc_valid;
  logic [4:0]   alloc_tag;
  logic [11:0]  alloc_packet;
  logic [1:0]   alloc_tap;
  logic [1:0]   alloc_config;

  frs_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .hold           (hold),
    .config_in_use  (config_in_use),
    .flow_now       (flow_now),
    .dedup_now      (dedup_now),
    .accept         (accept),
    .out_valid      (ingress_valid),
    .out_key        (ingress_key),
    .out_rule       (ingress_rule),
    .out_signature  (ingress_signature),
    .out_tap        (ingress_tap),
    .out_flow_time  (ingress_flow_time),
    .out_dedup_time (ingress_dedup_time),
    .out_tag        (ingress_tag),
    .out_config     (ingress_config),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_packet   (alloc_packet),
    .alloc_tap      (alloc_tap),
    .alloc_config   (alloc_config)
  );

  // hash
  logic         hash_valid;
  logic [15:0]  hash_bucket;
  logic [12:0]  hash_flow_tag;
  logic [9:0]   hash_dedup_index;
  logic [103:0] hash_key;
  logic [11:0]  hash_rule;
  logic [31:0]  hash_signature;
  logic [1:0]   hash_tap;
  logic [11:0]  hash_flow_time;
  logic [15:0]  hash_dedup_time;
  logic [4:0]   hash_tag;

  frs_hash u_hash (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (hold),
    .in_valid        (ingress_valid),
    .in_key          (ingress_key),
    .in_rule         (ingress_rule),
    .in_signature    (ingress_signature),
    .in_tap          (ingress_tap),
    .in_flow_time    (ingress_flow_time),
    .in_dedup_time   (ingress_dedup_time),
    .in_tag          (ingress_tag),
    .in_config       (ingress_config),
    .out_valid       (hash_valid),
    .out_bucket      (hash_bucket),
    .out_flow_tag    (hash_flow_tag),
    .out_dedup_index (hash_dedup_index),
    .out_key         (hash_key),
    .out_rule        (hash_rule),
    .out_signature   (hash_signature),
    .out_tap         (hash_tap),
    .out_flow_time   (hash_flow_time),
    .out_dedup_time  (hash_dedup_time),
    .out_tag         (hash_tag)
  );

  // dispatch
  logic [FLOW_BANKS-1:0]         flow_req_valid;
  logic [FLOW_BANKS-1:0][7:0]    flow_req_row;
  logic [FLOW_BANKS-1:0][103:0]  flow_req_key;
  logic [FLOW_BANKS-1:0][11:0]   flow_req_time;
  logic [FLOW_BANKS-1:0][11:0]   flow_req_rule;
  logic [FLOW_BANKS-1:0][4:0]    flow_req_tag;
  logic [FLOW_BANKS-1:0][3:0]    flow_queue_used;
  logic [3:0]                    dedup_req_valid;
  logic [3:0][7:0]               dedup_req_row;
  logic [3:0][31:0]              dedup_req_signature;
  logic [3:0][12:0]              dedup_req_flow_tag;
  logic [3:0][1:0]               dedup_req_tap;
  logic [3:0][15:0]              dedup_req_time;
  logic [3:0][4:0]               dedup_req_tag;
  logic [3:0][3:0]               dedup_queue_used;

  frs_dispatch #(
    .FLOW_BANKS (FLOW_BANKS)
  ) u_dispatch (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .in_valid            (hash_valid),
    .in_bucket           (hash_bucket),
    .in_flow_tag         (hash_flow_tag),
    .in_dedup_index      (hash_dedup_index),
    .in_key              (hash_key),
    .in_rule             (hash_rule),
    .in_signature        (hash_signature),
    .in_tap              (hash_tap),
    .in_flow_time        (hash_flow_time),
    .in_dedup_time       (hash_dedup_time),
    .in_tag              (hash_tag),
    .hold                (hold),
    .flow_req_valid      (flow_req_valid),
    .flow_req_row        (flow_req_row),
    .flow_req_key        (flow_req_key),
    .flow_req_time       (flow_req_time),
    .flow_req_rule       (flow_req_rule),
    .flow_req_tag        (flow_req_tag),
    .flow_queue_used     (flow_queue_used),
    .dedup_req_valid     (dedup_req_valid),
    .dedup_req_row       (dedup_req_row),
    .dedup_req_signature (dedup_req_signature),
    .dedup_req_flow_tag  (dedup_req_flow_tag),
    .dedup_req_tap       (dedup_req_tap),
    .dedup_req_time      (dedup_req_time),
    .dedup_req_tag       (dedup_req_tag),
    .dedup_queue_used    (dedup_queue_used)
  );

  // flow banks
  logic [FLOW_BANKS-1:0]      flow_res_valid;
  logic [FLOW_BANKS-1:0][4:0] flow_res_tag;
  logic [FLOW_BANKS-1:0][1:0] flow_res_kind;
  logic [FLOW_BANKS-1:0][7:0] flow_res_cmi;
  logic [FLOW_BANKS-1:0][2:0] flow_res_tcp;
  logic [FLOW_BANKS-1:0]      flow_res_took_expired;
  logic [FLOW_BANKS-1:0][1:0] aged_count;

  for (genvar bank = 0; bank < FLOW_BANKS; bank++) begin : g_flow_bank
    frs_flow_bank #(
      .BANK (bank)
    ) u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .req_valid        (flow_req_valid[bank]),
      .req_row          (flow_req_row[bank]),
      .req_key          (flow_req_key[bank]),
      .req_time         (flow_req_time[bank]),
      .req_rule         (flow_req_rule[bank]),
      .req_tag          (flow_req_tag[bank]),
      .queue_used       (flow_queue_used[bank]),
      .now              (flow_now),
      .tick             (flow_tick),
      .timeout          (flow_timeout),
      .clear            (clear),
      .clear_row        (clear_row),
      .res_valid        (flow_res_valid[bank]),
      .res_tag          (flow_res_tag[bank]),
      .res_kind         (flow_res_kind[bank]),
      .res_cmi          (flow_res_cmi[bank]),
      .res_tcp          (flow_res_tcp[bank]),
      .res_took_expired (flow_res_took_expired[bank]),
      .aged_count       (aged_count[bank])
    );
  end

  // dedup banks
  logic [3:0]      dedup_res_valid;
  logic [3:0][4:0] dedup_res_tag;
  logic [3:0]      dedup_res_duplicate;

  for (genvar bank = 0; bank < 4; bank++) begin : g_dedup_bank
    frs_dedup_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .req_valid     (dedup_req_valid[bank]),
      .req_row       (dedup_req_row[bank]),
      .req_signature (dedup_req_signature[bank]),
      .req_flow_tag  (dedup_req_flow_tag[bank]),
      .req_tap       (dedup_req_tap[bank]),
      .req_time      (dedup_req_time[bank]),
      .req_tag       (dedup_req_tag[bank]),
      .queue_used    (dedup_queue_used[bank]),
      .now           (dedup_now),
      .tick          (dedup_tick),
      .window        (dedup_window),
      .clear         (clear),
      .clear_row     (clear_row),
      .res_valid     (dedup_res_valid[bank]),
      .res_tag       (dedup_res_tag[bank]),
      .res_duplicate (dedup_res_duplicate[bank])
    );
  end

  // merge
  logic        map_start;
  logic        map_write;
  logic [7:0]  map_address;
  logic [31:0] map_wdata;
  logic        map_done;
  logic [31:0] map_rdata;
  logic        released;
  logic        released_new;
  logic        released_hit;
  logic        released_duplicate;
  logic        released_not_tracked;

  frs_merge #(
    .FLOW_BANKS (FLOW_BANKS)
  ) u_merge (
    .clk                   (clk),
    .rst                   (rst),
    .accept                (accept),
    .alloc_valid           (alloc_valid),
    .alloc_tag             (alloc_tag),
    .alloc_packet          (alloc_packet),
    .alloc_tap             (alloc_tap),
    .alloc_config          (alloc_config),
    .flow_res_valid        (flow_res_valid),
    .flow_res_tag          (flow_res_tag),
    .flow_res_kind         (flow_res_kind),
    .flow_res_cmi          (flow_res_cmi),
    .flow_res_tcp          (flow_res_tcp),
    .flow_res_took_expired (flow_res_took_expired),
    .dedup_res_valid       (dedup_res_valid),
    .dedup_res_tag         (dedup_res_tag),
    .dedup_res_duplicate   (dedup_res_duplicate),
    .copy_map_clear        (copy_map_clear),
    .clear_row             (clear_row),
    .ring_start            (map_start),
    .ring_write            (map_write),
    .ring_address          (map_address),
    .ring_wdata            (map_wdata),
    .ring_done             (map_done),
    .ring_rdata            (map_rdata),
    .rob_empty             (rob_empty),
    .rob_room              (rob_room),
    .released              (released),
    .released_new          (released_new),
    .released_hit          (released_hit),
    .released_duplicate    (released_duplicate),
    .released_not_tracked  (released_not_tracked),
    .dec_valid             (dec_valid),
    .dec_ready             (dec_ready),
    .dec_data              (dec_data)
  );

  // registers and the core side of the ring handshake
  logic        ring_req;
  logic        ring_write;
  logic [9:0]  ring_address;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic        ring_error;
  logic [31:0] ring_rdata;

  frs_regs #(
    .FLOW_BANKS (FLOW_BANKS)
  ) u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .ring_req             (ring_req),
    .ring_write           (ring_write),
    .ring_address         (ring_address),
    .ring_wdata           (ring_wdata),
    .ring_ack             (ring_ack),
    .ring_error           (ring_error),
    .ring_rdata           (ring_rdata),
    .core_ready           (core_ready),
    .started              (started),
    .desc_ready           (desc_ready),
    .flushing             (flushing),
    .config_in_use        (config_in_use),
    .enable               (enable),
    .flush_start          (flush_start),
    .flush_config         (flush_config),
    .flow_prescale        (flow_prescale),
    .dedup_prescale       (dedup_prescale),
    .flow_timeout         (flow_timeout),
    .dedup_window         (dedup_window),
    .accept               (accept),
    .released             (released),
    .released_new         (released_new),
    .released_hit         (released_hit),
    .released_duplicate   (released_duplicate),
    .released_not_tracked (released_not_tracked),
    .aged_count           (aged_count),
    .map_start            (map_start),
    .map_write            (map_write),
    .map_address          (map_address),
    .map_wdata            (map_wdata),
    .map_done             (map_done),
    .map_rdata            (map_rdata)
  );

  // ring node
  frs_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .slice_id       (slice_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_write      (ring_write),
    .req_address    (ring_address),
    .req_data       (ring_wdata),
    .ack            (ring_ack),
    .ack_error      (ring_error),
    .ack_data       (ring_rdata),
    .core_ready     (core_ready)
  );

  // pass-through
  frs_passthrough u_passthrough (
    .clk     (clk),
    .scan_en (scan_en),
    .pt_in   (pt_in),
    .pt_out  (pt_out)
  );

endmodule
