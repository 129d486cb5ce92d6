module frs_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        flush_start,
  input  logic [1:0]  flush_config,
  input  logic        rob_empty,
  input  logic        rob_room,
  input  logic        hold,
  input  logic [15:0] flow_prescale,
  input  logic [15:0] dedup_prescale,
  output logic        desc_ready,
  output logic        core_ready,
  output logic        clear,
  output logic [7:0]  clear_row,
  output logic        copy_map_clear,
  output logic        flushing,
  output logic [1:0]  config_in_use,
  output logic        started,
  output logic [11:0] flow_now,
  output logic        flow_tick,
  output logic [15:0] dedup_now,
  output logic        dedup_tick
);

  // clear after reset, and again inside a flush
  logic       draining;
  logic [1:0] next_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear         <= 1'b1;
      clear_row     <= '0;
      core_ready    <= 1'b0;
      flushing      <= 1'b0;
      draining      <= 1'b0;
      config_in_use <= '0;
    end else begin
      if (clear) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'hFF) begin
          clear      <= 1'b0;
          core_ready <= 1'b1;
          if (flushing) begin
            flushing      <= 1'b0;
            config_in_use <= next_config;
          end
        end
      end
      if (flush_start) begin
        flushing <= 1'b1;
        draining <= 1'b1;
      end else if (draining && rob_empty) begin
        draining <= 1'b0;
        clear    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      next_config <= flush_config;
    end
  end

  assign copy_map_clear = clear && !core_ready;

  // descriptor ready follows the registered hold a cycle late, and the ingress skid entry
  // keeps a descriptor accepted in the first cycle of a hold
  logic desc_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready_q <= 1'b0;
    end else begin
      desc_ready_q <= core_ready && !clear && enable && !flushing && !flush_start && rob_room && !hold;
    end
  end

  // the reset clears the register only at the first edge in reset, so the port is gated by the
  // reset as well, to take no descriptor at that edge
  assign desc_ready = desc_ready_q && !rst;

  // time bases run from the first cycle with desc_ready high
  logic        running;
  logic [15:0] flow_count;
  logic [15:0] dedup_count;

  assign running    = started || desc_ready;
  assign flow_tick  = running && flow_count == flow_prescale;
  assign dedup_tick = running && dedup_count == dedup_prescale;

  always_ff @(posedge clk) begin
    if (rst) begin
      started     <= 1'b0;
      flow_count  <= '0;
      flow_now    <= '0;
      dedup_count <= '0;
      dedup_now   <= '0;
    end else if (running) begin
      started <= 1'b1;
      if (flow_tick) begin
        flow_count <= '0;
        flow_now   <= flow_now + 12'd1;
      end else begin
        flow_count <= flow_count + 16'd1;
      end
      if (dedup_tick) begin
        dedup_count <= '0;
        dedup_now   <= dedup_now + 16'd1;
      end else begin
        dedup_count <= dedup_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(flush_start && flushing)) else $error("flush started during a flush");
      assert (!(flush_start && !core_ready)) else $error("flush started before the clear is done");
    end
  end

endmodule
