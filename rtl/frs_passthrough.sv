module frs_passthrough (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [576:0] pt_in,
  output logic [576:0] pt_out
);

  // west column
  logic         west_valid;
  logic [575:0] west_data;

  // The west data registers load in every cycle: a clock gate enabled by pt_in[576] would need the
  // port's valid well ahead of the data, since the gate's clock arrives ahead of its 576 registers
  // spread along the west edge. The east column alone is gated, by the registered valid, so pt_out
  // still changes only with a valid word.
  always_ff @(posedge clk) begin
    west_valid <= pt_in[576];
    west_data  <= pt_in[575:0];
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
