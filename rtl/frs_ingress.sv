module frs_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  logic         desc_ready,
  input  logic [175:0] desc_data,
  input  logic         hold,
  input  logic [1:0]   config_in_use,
  input  logic [11:0]  flow_now,
  input  logic [15:0]  dedup_now,
  output logic         accept,
  output logic         out_valid,
  output logic [103:0] out_key,
  output logic [11:0]  out_rule,
  output logic [31:0]  out_signature,
  output logic [1:0]   out_tap,
  output logic [11:0]  out_flow_time,
  output logic [15:0]  out_dedup_time,
  output logic [4:0]   out_tag,
  output logic [1:0]   out_config,
  output logic         alloc_valid,
  output logic [4:0]   alloc_tag,
  output logic [11:0]  alloc_packet,
  output logic [1:0]   alloc_tap,
  output logic [1:0]   alloc_config
);

  localparam int WIDTH = 104 + 12 + 32 + 2 + 12 + 16 + 5 + 2;

  logic [4:0]       tail;
  logic [WIDTH-1:0] arriving;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] input_data;
  logic             input_load;
  logic             skid_load;
  logic             input_clk;
  logic             skid_clk;

  assign accept = desc_valid & desc_ready;

  assign arriving = {desc_data[103:0], desc_data[115:104], desc_data[147:116], desc_data[163:162],
                     flow_now, dedup_now, tail, config_in_use};

  // reorder tag
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else if (accept) begin
      tail <= tail + 5'd1;
    end
  end

  // allocation record for the reorder buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      alloc_tag    <= tail;
      alloc_packet <= desc_data[175:164];
      alloc_tap    <= desc_data[163:162];
      alloc_config <= config_in_use;
    end
  end

  // input register and skid entry
  // The clock-gate enables are built from registers only (hold, skid_valid), so that no port path
  // ends at a clock gate, whose clock arrives ahead of the registers' behind it. The input register
  // therefore loads in every cycle without a hold, and the skid entry in every cycle of a hold
  // while it is empty; a word loaded without a descriptor is never marked valid.
  assign input_load = !hold;
  assign skid_load  = hold && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!hold) begin
        out_valid  <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  frs_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= skid_valid ? skid_data : arriving;
  end

  frs_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= arriving;
  end

  assign {out_key, out_rule, out_signature, out_tap, out_flow_time, out_dedup_time, out_tag, out_config} = input_data;

  // the skid entry is only filled in the first cycle of a hold
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && skid_valid)) else $error("descriptor accepted while the skid entry is full");
    end
  end

endmodule
