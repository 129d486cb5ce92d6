module frs_hash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         in_valid,
  input  logic [103:0] in_key,
  input  logic [11:0]  in_rule,
  input  logic [31:0]  in_signature,
  input  logic [1:0]   in_tap,
  input  logic [11:0]  in_flow_time,
  input  logic [15:0]  in_dedup_time,
  input  logic [4:0]   in_tag,
  input  logic [1:0]   in_config,
  output logic         out_valid,
  output logic [15:0]  out_bucket,
  output logic [12:0]  out_flow_tag,
  output logic [9:0]   out_dedup_index,
  output logic [103:0] out_key,
  output logic [11:0]  out_rule,
  output logic [31:0]  out_signature,
  output logic [1:0]   out_tap,
  output logic [11:0]  out_flow_time,
  output logic [15:0]  out_dedup_time,
  output logic [4:0]   out_tag
);

  typedef struct packed {
    logic [103:0] key;
    logic [11:0]  rule;
    logic [31:0]  signature;
    logic [1:0]   tap;
    logic [11:0]  flow_time;
    logic [15:0]  dedup_time;
    logic [4:0]   tag;
  } fields_t;

  typedef struct packed {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [1:0]  config_sel;
    fields_t     fields;
  } stage_t;

  function automatic logic [31:0] rotl(input logic [31:0] word, input logic [4:0] amount);
    logic [63:0] doubled;
    doubled = {word, word} << amount;
    return doubled[63:32];
  endfunction

  localparam logic [4:0] ROTATE_B [4][4] = '{'{5'd5, 5'd11, 5'd17, 5'd23}, '{5'd9, 5'd21, 5'd3, 5'd14},
                                             '{5'd18, 5'd2, 5'd25, 5'd12}, '{5'd30, 5'd13, 5'd8, 5'd20}};
  localparam logic [4:0] ROTATE_C [4][4] = '{'{5'd13, 5'd7, 5'd27, 5'd19}, '{5'd26, 5'd16, 5'd10, 5'd6},
                                             '{5'd4, 5'd29, 5'd15, 5'd22}, '{5'd11, 5'd24, 5'd31, 5'd1}};
  localparam logic [31:0] CONSTANT [4][4] = '{'{32'h9E3779B9, 32'h85EBCA6B, 32'hC2B2AE35, 32'h27D4EB2F},
                                              '{32'h165667B1, 32'hD3A2646C, 32'hFD7046C5, 32'hB55A4F09},
                                              '{32'h7FEB352D, 32'h846CA68B, 32'h94D049BB, 32'h2545F491},
                                              '{32'h68E31DA4, 32'hB5297A4D, 32'h1B56C4E9, 32'h5BD1E995}};

  // each configuration rotates by a constant, so the select is a word mux and not a shifter
  function automatic stage_t mix(input stage_t prior, input int k);
    logic [31:0] rotated_b;
    logic [31:0] rotated_c;
    stage_t      next;
    rotated_b = '0;
    rotated_c = '0;
    for (int g = 0; g < 4; g++) begin
      if (prior.config_sel == 2'(g)) begin
        rotated_b = rotl(prior.b, ROTATE_B[k-1][g]);
        rotated_c = rotl(prior.c, ROTATE_C[k-1][g]) ^ CONSTANT[k-1][g];
      end
    end
    next   = prior;
    next.a = prior.a + prior.c;
    next.b = rotated_b ^ prior.a;
    next.c = rotated_c ^ prior.b;
    return next;
  endfunction

  stage_t folded;
  stage_t stage1;
  stage_t stage2;
  stage_t stage3;
  stage_t stage4_mix;
  logic   valid1;
  logic   valid2;
  logic   valid3;
  logic   valid4;

  // fold
  assign folded.a          = in_key[31:0];
  assign folded.b          = in_key[63:32];
  assign folded.c          = {in_key[79:64], in_key[95:80]} ^ {24'h0, in_key[103:96]};
  assign folded.config_sel = in_config;
  assign folded.fields     = '{key: in_key, rule: in_rule, signature: in_signature, tap: in_tap,
                               flow_time: in_flow_time, dedup_time: in_dedup_time, tag: in_tag};

  // stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else if (!hold) begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // stage registers
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  frs_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (!hold && in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  frs_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (!hold && valid1),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  frs_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (!hold && valid2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  frs_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (!hold && valid3),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= mix(folded, 1);
  end

  always_ff @(posedge stage2_clk) begin
    stage2 <= mix(stage1, 2);
  end

  always_ff @(posedge stage3_clk) begin
    stage3 <= mix(stage2, 3);
  end

  // indices
  logic [31:0] hash_word;
  logic [31:0] dedup_word;

  assign stage4_mix = mix(stage3, 4);
  assign hash_word  = stage4_mix.a ^ stage4_mix.b;
  assign dedup_word = stage3.fields.signature + (stage3.b ^ stage3.c);

  fields_t fields4;

  always_ff @(posedge stage4_clk) begin
    out_bucket      <= hash_word[31:16] ^ hash_word[15:0];
    out_flow_tag    <= stage4_mix.c[12:0];
    out_dedup_index <= dedup_word[25:16] ^ dedup_word[9:0];
    fields4         <= stage3.fields;
  end

  assign out_valid      = valid4;
  assign out_key        = fields4.key;
  assign out_rule       = fields4.rule;
  assign out_signature  = fields4.signature;
  assign out_tap        = fields4.tap;
  assign out_flow_time  = fields4.flow_time;
  assign out_dedup_time = fields4.dedup_time;
  assign out_tag        = fields4.tag;

endmodule
