module frs_dispatch #(
  parameter int FLOW_BANKS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [15:0]                   in_bucket,
  input  logic [12:0]                   in_flow_tag,
  input  logic [9:0]                    in_dedup_index,
  input  logic [103:0]                  in_key,
  input  logic [11:0]                   in_rule,
  input  logic [31:0]                   in_signature,
  input  logic [1:0]                    in_tap,
  input  logic [11:0]                   in_flow_time,
  input  logic [15:0]                   in_dedup_time,
  input  logic [4:0]                    in_tag,
  output logic                          hold,
  output logic [FLOW_BANKS-1:0]         flow_req_valid,
  output logic [FLOW_BANKS-1:0][7:0]    flow_req_row,
  output logic [FLOW_BANKS-1:0][103:0]  flow_req_key,
  output logic [FLOW_BANKS-1:0][11:0]   flow_req_time,
  output logic [FLOW_BANKS-1:0][11:0]   flow_req_rule,
  output logic [FLOW_BANKS-1:0][4:0]    flow_req_tag,
  input  logic [FLOW_BANKS-1:0][3:0]    flow_queue_used,
  output logic [3:0]                    dedup_req_valid,
  output logic [3:0][7:0]               dedup_req_row,
  output logic [3:0][31:0]              dedup_req_signature,
  output logic [3:0][12:0]              dedup_req_flow_tag,
  output logic [3:0][1:0]               dedup_req_tap,
  output logic [3:0][15:0]              dedup_req_time,
  output logic [3:0][4:0]               dedup_req_tag,
  input  logic [3:0][3:0]               dedup_queue_used
);

  localparam int FLOW_QUEUE  = 8;
  localparam int DEDUP_QUEUE = 10;

  logic [11:0]           bank_product;
  logic [3:0]            flow_bank;
  logic [FLOW_BANKS-1:0] flow_target;
  logic [3:0]            dedup_target;
  logic [FLOW_BANKS-1:0] flow_loaded;
  logic [3:0]            dedup_loaded;
  logic [FLOW_BANKS-1:0] flow_full;
  logic [3:0]            dedup_full;

  // range reduction of the bucket onto the flow banks
  assign bank_product = in_bucket[15:8] * 4'(FLOW_BANKS);
  assign flow_bank    = bank_product[11:8];

  for (genvar bank = 0; bank < FLOW_BANKS; bank++) begin : g_flow_target
    assign flow_target[bank] = in_valid && (flow_bank == 4'(bank));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_dedup_target
    assign dedup_target[bank] = in_valid && (in_dedup_index[9:8] == 2'(bank));
  end

  // flow channel registers
  for (genvar bank = 0; bank < FLOW_BANKS; bank++) begin : g_flow
    logic load;
    logic gated_clk;

    assign load = !hold && flow_target[bank];

    always_ff @(posedge clk) begin
      if (rst) begin
        flow_loaded[bank] <= 1'b0;
      end else if (!hold) begin
        flow_loaded[bank] <= flow_target[bank];
      end
    end

    frs_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flow_req_row[bank]  <= in_bucket[7:0];
      flow_req_key[bank]  <= in_key;
      flow_req_time[bank] <= in_flow_time;
      flow_req_rule[bank] <= in_rule;
      flow_req_tag[bank]  <= in_tag;
    end

    // requests still able to reach the queue once a hold raised now takes effect
    logic [4:0] reach;

    assign reach = {1'b0, flow_queue_used[bank]} + 5'(flow_loaded[bank]) + 5'(!hold && flow_target[bank]);
    assign flow_full[bank] = reach > 5'(FLOW_QUEUE);

    assign flow_req_valid[bank] = flow_loaded[bank] && !hold;
  end

  // dedup channel registers
  for (genvar bank = 0; bank < 4; bank++) begin : g_dedup
    logic load;
    logic gated_clk;

    assign load = !hold && dedup_target[bank];

    always_ff @(posedge clk) begin
      if (rst) begin
        dedup_loaded[bank] <= 1'b0;
      end else if (!hold) begin
        dedup_loaded[bank] <= dedup_target[bank];
      end
    end

    frs_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      dedup_req_row[bank]       <= in_dedup_index[7:0];
      dedup_req_signature[bank] <= in_signature;
      dedup_req_flow_tag[bank]  <= in_flow_tag;
      dedup_req_tap[bank]       <= in_tap;
      dedup_req_time[bank]      <= in_dedup_time;
      dedup_req_tag[bank]       <= in_tag;
    end

    logic [4:0] reach;

    assign reach = {1'b0, dedup_queue_used[bank]} + 5'(dedup_loaded[bank]) + 5'(!hold && dedup_target[bank]);
    assign dedup_full[bank] = reach > 5'(DEDUP_QUEUE);

    assign dedup_req_valid[bank] = dedup_loaded[bank] && !hold;
  end

  // front-end hold
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= |flow_full || |dedup_full;
    end
  end

  // a presented request must find room in its queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < FLOW_BANKS; bank++) begin
        assert (!(flow_req_valid[bank] && flow_queue_used[bank] >= 4'(FLOW_QUEUE)))
          else $error("request presented to a full flow queue");
      end
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(dedup_req_valid[bank] && dedup_queue_used[bank] >= 4'(DEDUP_QUEUE)))
          else $error("request presented to a full dedup queue");
      end
    end
  end

endmodule
