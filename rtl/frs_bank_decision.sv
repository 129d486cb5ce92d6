module frs_bank_decision #(
  parameter int BITS = 8
) (
  input  logic            clk,
  input  logic [BITS-1:0] read_direct,
  input  logic [BITS-1:0] read_forward,
  input  logic            compare_forward,
  output logic [BITS-1:0] decision
);

  logic [BITS-1:0] direct;
  logic [BITS-1:0] forward;

  // both outcomes are decided in the read stage, on the macro row and on the row that the older
  // access writes, so that the compare stage only selects
  always_ff @(posedge clk) begin
    direct <= read_direct;
    forward <= read_forward;
  end

  assign decision = compare_forward ? forward : direct;

endmodule
