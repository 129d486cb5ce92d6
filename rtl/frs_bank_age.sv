module frs_bank_age #(
  parameter int BITS = 12
) (
  input  logic [BITS-1:0] stamp,
  input  logic [BITS-1:0] lower,
  input  logic [BITS-1:0] upper,
  input  logic            wrap,
  output logic            recent
);

  logic above;
  logic below;

  // stamp inside the circular interval from lower to upper
  assign above = stamp >= lower;
  assign below = stamp <= upper;
  assign recent = wrap ? (above || below) : (above && below);

endmodule
