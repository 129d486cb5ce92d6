`timescale 1ns/1ps

module reset_tb;

  localparam int OUTPUTS = 4;
  localparam int RESET_RING_CYCLES = 20;
  localparam int CHECK_FROM_RING_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire          desc_ready;
  wire          dec_valid;
  wire  [63:0]  dec_data;
  wire          ring_out_valid;
  wire  [46:0]  ring_out_data;
  wire  [576:0] pt_out;
  wire  [15:0]  scan_out;

  frs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (176'b0),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_data       (dec_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (47'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .slice_id       (3'd2),
    .pt_in          (577'b0),
    .pt_out         (pt_out),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // control outputs
  wire [OUTPUTS-1:0] control = {pt_out[576], ring_out_valid, dec_valid, desc_ready};
  string             names [OUTPUTS] = '{"desc_ready", "dec_valid", "ring_out_valid", "pt_out[576]"};

  int        unknown [OUTPUTS];
  realtime   first_unknown [OUTPUTS];
  logic      seen_low [OUTPUTS];
  logic      seen_high [OUTPUTS];
  int        samples;
  int        failed;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      seen_low[index] = 1'b0;
      seen_high[index] = 1'b0;
    end
    samples = 0;
    failed = 0;

    // Both resets are low from the start, so every register and memory begins at X. Checks start
    // once both synchronizers have had time to pass the reset on.
    repeat (CHECK_FROM_RING_CYCLES) @(posedge ring_clk);
    fork
      begin
        repeat (RESET_RING_CYCLES - CHECK_FROM_RING_CYCLES) @(posedge ring_clk);
        #2.2;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("resets released at %0t", $realtime);
        repeat (IDLE_CYCLES) @(posedge clk);
      end
      forever begin
        @(negedge clk);
        samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if ($isunknown(control[index])) begin
            if (unknown[index] == 0) begin
              first_unknown[index] = $realtime;
            end
            unknown[index]++;
          end else if (control[index]) begin
            seen_high[index] = 1'b1;
          end else begin
            seen_low[index] = 1'b1;
          end
        end
      end
    join_any
    disable fork;

    // report
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS  %-14s known in all %0d samples, seen %0s", names[index], samples,
                 seen_low[index] && seen_high[index] ? "low and high" : seen_high[index] ? "high" : "low");
      end else begin
        failed++;
        $display("FAIL  %-14s X or Z in %0d of %0d samples, first at %0t", names[index], unknown[index], samples,
                 first_unknown[index]);
      end
    end
    $display("reset X check %s: %0d of %0d control outputs known after reset, %0d idle cycles",
             failed == 0 ? "PASS" : "FAIL", OUTPUTS - failed, OUTPUTS, IDLE_CYCLES);
    $finish;
  end

endmodule
