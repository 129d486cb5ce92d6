module frs_regs #(
  parameter int FLOW_BANKS = 6
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       ring_req,
  input  logic                       ring_write,
  input  logic [9:0]                 ring_address,
  input  logic [31:0]                ring_wdata,
  output logic                       ring_ack,
  output logic                       ring_error,
  output logic [31:0]                ring_rdata,
  input  logic                       core_ready,
  input  logic                       started,
  input  logic                       desc_ready,
  input  logic                       flushing,
  input  logic [1:0]                 config_in_use,
  output logic                       enable,
  output logic                       flush_start,
  output logic [1:0]                 flush_config,
  output logic [15:0]                flow_prescale,
  output logic [15:0]                dedup_prescale,
  output logic [10:0]                flow_timeout,
  output logic [14:0]                dedup_window,
  input  logic                       accept,
  input  logic                       released,
  input  logic                       released_new,
  input  logic                       released_hit,
  input  logic                       released_duplicate,
  input  logic                       released_not_tracked,
  input  logic [FLOW_BANKS-1:0][1:0] aged_count,
  output logic                       map_start,
  output logic                       map_write,
  output logic [7:0]                 map_address,
  output logic [31:0]                map_wdata,
  input  logic                       map_done,
  input  logic [31:0]                map_rdata
);

  localparam logic [9:0] CONTROL        = 10'h100;
  localparam logic [9:0] FLUSH          = 10'h101;
  localparam logic [9:0] FLOW_PRESCALE  = 10'h102;
  localparam logic [9:0] DEDUP_PRESCALE = 10'h103;
  localparam logic [9:0] FLOW_TIMEOUT   = 10'h104;
  localparam logic [9:0] DEDUP_WINDOW   = 10'h105;
  localparam logic [9:0] STATUS         = 10'h106;
  localparam logic [9:0] DESCRIPTORS    = 10'h108;
  localparam logic [9:0] NEW_FLOWS      = 10'h109;
  localparam logic [9:0] HITS           = 10'h10A;
  localparam logic [9:0] DUPLICATES     = 10'h10B;
  localparam logic [9:0] NOT_TRACKED    = 10'h10C;
  localparam logic [9:0] AGED_OUT       = 10'h10D;

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    MAP_WAIT,
    ACKED
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        armed;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;

  frs_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_req),
    .q   (req_seen)
  );

  // after a reset and its clear, a request line still high belongs to an access from before
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (core_ready && !req_seen) begin
      armed <= 1'b1;
    end
  end

  // request capture, held stable by the ring node while the request is high
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen && armed) begin
      access_write   <= ring_write;
      access_address <= ring_address;
      access_data    <= ring_wdata;
    end
  end

  // register decode
  logic        static_open;
  logic        to_map;
  logic        refused;
  logic [31:0] read_value;

  logic [31:0] descriptors;
  logic [31:0] new_flows;
  logic [31:0] hits;
  logic [31:0] duplicates;
  logic [31:0] not_tracked;
  logic [31:0] aged_out;

  assign static_open = !started && !desc_ready;
  assign to_map      = access_address[9:8] == 2'b00;

  always_comb begin
    refused    = 1'b0;
    read_value = '0;
    case (access_address)
      CONTROL:        read_value = {31'h0, enable};
      FLUSH: begin
        read_value = {23'h0, flushing, 6'h0, config_in_use};
        refused    = access_write && flushing;
      end
      FLOW_PRESCALE: begin
        read_value = {16'h0, flow_prescale};
        refused    = access_write && !static_open;
      end
      DEDUP_PRESCALE: begin
        read_value = {16'h0, dedup_prescale};
        refused    = access_write && !static_open;
      end
      FLOW_TIMEOUT: begin
        read_value = {21'h0, flow_timeout};
        refused    = access_write && !static_open;
      end
      DEDUP_WINDOW: begin
        read_value = {17'h0, dedup_window};
        refused    = access_write && !static_open;
      end
      STATUS: begin
        read_value = {29'h0, desc_ready, flushing, started};
        refused    = access_write;
      end
      DESCRIPTORS: begin
        read_value = descriptors;
        refused    = access_write;
      end
      NEW_FLOWS: begin
        read_value = new_flows;
        refused    = access_write;
      end
      HITS: begin
        read_value = hits;
        refused    = access_write;
      end
      DUPLICATES: begin
        read_value = duplicates;
        refused    = access_write;
      end
      NOT_TRACKED: begin
        read_value = not_tracked;
        refused    = access_write;
      end
      AGED_OUT: begin
        read_value = aged_out;
        refused    = access_write;
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  // handshake
  logic register_write;

  assign register_write = state == SERVE && !to_map && access_write && !refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      ring_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen && armed) begin
            state <= SERVE;
          end
        end
        // a request that fell during service (ring reset) gets no ack, so that a stale answer
        // cannot meet the next request
        SERVE: begin
          if (to_map) begin
            state <= MAP_WAIT;
          end else if (req_seen) begin
            state    <= ACKED;
            ring_ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        MAP_WAIT: begin
          if (map_done) begin
            state    <= req_seen ? ACKED : IDLE;
            ring_ack <= req_seen;
          end
        end
        default: begin
          if (!req_seen) begin
            state    <= IDLE;
            ring_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SERVE && !to_map) begin
      ring_error <= refused;
      ring_rdata <= refused ? 32'h0 : read_value;
    end else if (state == MAP_WAIT && map_done) begin
      ring_error <= 1'b0;
      ring_rdata <= map_rdata;
    end
  end

  assign map_start   = state == SERVE && to_map;
  assign map_write   = access_write;
  assign map_address = access_address[7:0];
  assign map_wdata   = access_data;

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable         <= 1'b0;
      flow_prescale  <= 16'd1023;
      dedup_prescale <= 16'd0;
      flow_timeout   <= 11'd2047;
      dedup_window   <= 15'd1024;
    end else if (register_write) begin
      case (access_address)
        CONTROL:        enable         <= access_data[0];
        FLOW_PRESCALE:  flow_prescale  <= access_data[15:0];
        DEDUP_PRESCALE: dedup_prescale <= access_data[15:0];
        FLOW_TIMEOUT:   flow_timeout   <= access_data[10:0];
        DEDUP_WINDOW:   dedup_window   <= access_data[14:0];
        default: ;
      endcase
    end
  end

  assign flush_start  = register_write && access_address == FLUSH;
  assign flush_config = access_data[1:0];

  // counters
  logic [4:0] aged_sum;

  always_comb begin
    aged_sum = '0;
    for (int bank = 0; bank < FLOW_BANKS; bank++) begin
      aged_sum = aged_sum + 5'(aged_count[bank]);
    end
  end

  logic [4:0] aged_recent;
  logic       accept_recent;

  // acceptance is counted a cycle late, to keep desc_valid off the counter's carry chain
  always_ff @(posedge clk) begin
    if (rst) begin
      aged_recent <= '0;
      accept_recent <= 1'b0;
      descriptors <= '0;
      new_flows   <= '0;
      hits        <= '0;
      duplicates  <= '0;
      not_tracked <= '0;
      aged_out    <= '0;
    end else begin
      aged_recent <= aged_sum;
      accept_recent <= accept;
      aged_out    <= aged_out + 32'(aged_recent);
      if (accept_recent) begin
        descriptors <= descriptors + 32'd1;
      end
      if (released && released_new) begin
        new_flows <= new_flows + 32'd1;
      end
      if (released && released_hit) begin
        hits <= hits + 32'd1;
      end
      if (released && released_duplicate) begin
        duplicates <= duplicates + 32'd1;
      end
      if (released && released_not_tracked) begin
        not_tracked <= not_tracked + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(map_done && state != MAP_WAIT)) else $error("copy-map response without an access");
    end
  end

endmodule
