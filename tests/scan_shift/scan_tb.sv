`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED = 200;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           desc_ready;
  wire           dec_valid;
  wire  [63:0]   dec_data;
  wire           ring_out_valid;
  wire  [46:0]   ring_out_data;
  wire  [576:0]  pt_out;

  frs dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (176'b0),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b0),
    .dec_data       (dec_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (47'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .slice_id       (3'd0),
    .pt_in          (577'b0),
    .pt_out         (pt_out),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks shift at 100 MHz
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int          length [CHAINS];
  int          next_marker [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH + COMPARED];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          markers [CHAINS];
  int          longest;
  int          value;
  int          failed;
  logic        expected;

  initial begin
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("FAIL  no usable length for chain %0d", chain);
        $display("scan shift FAIL");
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      next_marker[chain] = chain + 1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      markers[chain] = 0;
    end

    // The stream is low with a marker every 5 to 27 cycles, at uneven gaps that differ from chain
    // to chain, and stays low once no more of it will be compared. A busier pattern makes the
    // logic behind the registers switch in every cycle and slows the simulation severalfold.
    //
    // Scan_in changes at the falling edge, and scan_out is sampled there just before, so the
    // bit sent at cycle c leaves a chain of n registers at cycle c + n, inverted n times.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          compared[chain]++;
          markers[chain] += sent[chain][cycle - length[chain]];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        sent[chain][cycle] = cycle == next_marker[chain] && cycle < longest + COMPARED - length[chain];
        scan_in[chain] = sent[chain][cycle];
        if (sent[chain][cycle]) begin
          next_marker[chain] += 5 + (cycle * 7 + chain * 3) % 23;
        end
      end
    end

    // report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS  chain %2d  %-8s %5d registers  %0d bits and %0d markers back intact", chain,
                 chain == 15 ? "ring_clk" : "clk", length[chain], compared[chain], markers[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %2d  %-8s %5d registers  %0d of %0d bits wrong, first at cycle %0d", chain,
                 chain == 15 ? "ring_clk" : "clk", length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    $display("scan shift %s: %0d of %0d chains intact", failed == 0 ? "PASS" : "FAIL", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
