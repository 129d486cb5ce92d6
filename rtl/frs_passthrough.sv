module frs_passthrough (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [576:0] pt_in,
  output logic [576:0] pt_out
);

  // west column
  logic         west_valid;
  logic [575:0] west_data;
  logic         west_clk;

  always_ff @(posedge clk) begin
    west_valid <= pt_in[576];
  end

  frs_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (pt_in[576]),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= pt_in[575:0];
  end

  // east column
  logic         east_valid;
  logic [575:0] east_data;
  logic         east_clk;

  always_ff @(posedge clk) begin
    east_valid <= west_valid;
  end

  frs_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= west_data;
  end

  assign pt_out = {east_valid, east_data};

endmodule
