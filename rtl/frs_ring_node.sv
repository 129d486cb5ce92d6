module frs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [2:0]  slice_id,
  input  logic        ring_in_valid,
  input  logic [46:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [46:0] ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_address,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_data,
  input  logic        core_ready
);

  localparam logic [1:0] READ     = 2'd0;
  localparam logic [1:0] WRITE    = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR    = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE,
    RESPOND
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        core_ready_seen;
  logic        answer_error;
  logic [31:0] answer_data;

  frs_sync u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_seen)
  );

  frs_sync u_ready_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // message fields
  logic [1:0]  in_opcode;
  logic [2:0]  in_slice;
  logic [9:0]  in_address;
  logic [31:0] in_data;
  logic        for_us;
  logic        take;
  logic        settled;

  assign {in_opcode, in_slice, in_address, in_data} = ring_in_data;

  assign for_us = ring_in_valid && in_slice == slice_id && (in_opcode == READ || in_opcode == WRITE);
  assign take   = for_us && state == IDLE && !ack_seen && settled;

  // the node takes nothing in its first cycle after a reset. An acknowledge of an
  // access that a short reset dropped may then still be in the synchronizer's first
  // stage, and it must reach ack_seen before a new access can be taken.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  // access state
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            if (core_ready_seen) begin
              state <= WAIT_ACK;
              req   <= 1'b1;
            end else begin
              state <= RESPOND;
            end
          end
        end
        WAIT_ACK: begin
          if (ack_seen || !core_ready_seen) begin
            state <= WAIT_RELEASE;
            req   <= 1'b0;
          end
        end
        WAIT_RELEASE: begin
          if (!ack_seen) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (!ring_in_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      req_write   <= in_opcode == WRITE;
      req_address <= in_address;
      req_data    <= in_data;
    end
  end

  // a core reset withdraws a waiting access with an error
  always_ff @(posedge ring_clk) begin
    if (take) begin
      answer_error <= !core_ready_seen;
    end else if (state == WAIT_ACK) begin
      if (ack_seen) begin
        answer_error <= ack_error;
      end else if (!core_ready_seen) begin
        answer_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == WAIT_ACK && ack_seen) begin
      answer_data <= ack_data;
    end
  end

  // outgoing slot
  logic [31:0] response_data;

  assign response_data = answer_error ? 32'h0 : req_write ? req_data : answer_data;

  logic slot_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= (ring_in_valid && !take) || (state == RESPOND && !ring_in_valid);
    end
  end

  // the reset clears the slot only at the first edge in reset, so the port is gated by the reset
  // as well, to send no message at that edge
  assign ring_out_valid = slot_valid && !ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !take) begin
      ring_out_data <= ring_in_data;
    end else if (state == RESPOND && !ring_in_valid) begin
      ring_out_data <= {answer_error ? ERROR : RESPONSE, slice_id, req_address, response_data};
    end
  end

endmodule
