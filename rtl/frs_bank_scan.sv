module frs_bank_scan #(
  parameter int FORCE_LAG = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       tick,
  input  logic       issue,
  input  logic       lost,
  input  logic [7:0] lost_row,
  output logic [7:0] row,
  output logic       want,
  output logic       forced
);

  logic [2:0] phase;
  logic       step;
  logic [5:0] owed;
  logic       issued;
  logic       reading;
  logic       comparing;
  logic       rewind;
  logic [5:0] base;

  // two rows every seven ticks, so that a full pass plus the forcing lag stays inside 1,024 ticks
  assign step = tick && (phase == 3'd2 || phase == 3'd6);

  // a scan that lost its write with a change still to make sends the pointer back to its row, and
  // younger scans in flight are then repeated
  assign rewind = lost && comparing;

  // issue and rewind arrive late in the cycle, so they only select among sums formed from registers
  assign base = owed + 6'(step);

  assign want = owed != 6'd0;
  assign forced = owed >= 6'(FORCE_LAG);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      phase <= '0;
      owed <= '0;
      row <= '0;
      issued <= 1'b0;
      reading <= 1'b0;
      comparing <= 1'b0;
    end else begin
      if (tick) begin
        phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
      end
      issued <= issue && !rewind;
      reading <= issued && !rewind;
      comparing <= reading && !rewind;
      if (rewind) begin
        row <= lost_row;
        owed <= reading ? base + 6'd2 : base + 6'd1;
      end else if (issue) begin
        row <= row + 8'd1;
        owed <= base - 6'd1;
      end else begin
        owed <= base;
      end
      assert (!rewind || row - lost_row == 8'd1 + 8'(reading)) else $error("scan rewind mismatch");
      assert (owed != 6'h3f) else $error("scan schedule lag overflow");
    end
  end

endmodule
