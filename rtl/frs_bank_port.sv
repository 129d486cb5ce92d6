module frs_bank_port #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [7:0]       clear_row,
  input  logic             lookup_valid,
  input  logic [7:0]       lookup_row,
  input  logic             scan_want,
  input  logic             scan_forced,
  input  logic [7:0]       scan_row,
  input  logic             read_stale,
  output logic             lookup_take,
  output logic             scan_take,
  output logic             issue_valid,
  output logic             issue_scan,
  output logic             read_valid,
  output logic             read_scan,
  output logic [WIDTH-1:0] read_data,
  output logic             compare_valid,
  output logic             compare_scan,
  output logic             compare_write,
  output logic [7:0]       compare_row,
  output logic             compare_forward,
  output logic [WIDTH-1:0] compare_data,
  input  logic [WIDTH-1:0] merged
);

  logic             issue_forced;
  logic [7:0]       issue_row;
  logic             read_forced;
  logic [7:0]       read_row;
  logic             compare_drop;
  logic             scan_drop;
  logic             lookup_slot;
  logic             scan_slot;
  logic [WIDTH-1:0] read_hold;
  logic [WIDTH-1:0] forward_hold;

  // slot schedule
  // a read started now lands on the write slot of the access in the read stage, which a scan with
  // nothing to age gives to any read and one with an entry to age gives only to a lookup when unforced
  assign lookup_slot = !read_valid || (read_scan && (!read_stale || !read_forced));
  assign scan_slot = !read_valid || (read_scan && !read_stale);
  assign scan_take = scan_want && scan_slot && (scan_forced || !lookup_valid);
  assign lookup_take = lookup_valid && lookup_slot && !(scan_forced && scan_slot);
  assign scan_drop = read_valid && (lookup_take || scan_take);

  // stage control
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      issue_valid <= 1'b0;
      issue_scan <= 1'b0;
      issue_forced <= 1'b0;
      read_valid <= 1'b0;
      read_scan <= 1'b0;
      read_forced <= 1'b0;
      compare_valid <= 1'b0;
      compare_scan <= 1'b0;
      compare_drop <= 1'b0;
      compare_forward <= 1'b0;
    end else begin
      issue_valid <= lookup_take || scan_take;
      issue_scan <= scan_take;
      issue_forced <= scan_take && scan_forced;
      read_valid <= issue_valid;
      read_scan <= issue_scan;
      read_forced <= issue_forced;
      compare_valid <= read_valid;
      compare_scan <= read_scan;
      compare_drop <= scan_drop;
      compare_forward <= read_valid && compare_write && read_row == compare_row;
      assert (!(issue_valid && compare_write)) else $error("bank read on a write slot");
      assert (!(read_valid && compare_write && read_row == compare_row && compare_forward))
        else $error("bank forwarding chain");
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= scan_take ? scan_row : lookup_row;
    read_row <= issue_row;
    compare_row <= read_row;
  end

  assign compare_write = compare_valid && !compare_drop && !clear;

  // macro port
  frs_sram #(
    .WIDTH (WIDTH)
  ) u_sram (
    .clk   (clk),
    .ce    (clear || issue_valid || compare_write),
    .we    (clear || !issue_valid),
    .addr  (clear ? clear_row : (issue_valid ? issue_row : compare_row)),
    .wdata (clear ? '0 : merged),
    .rdata (read_data)
  );

  // read data and forwarding registers
  frs_bank_register #(
    .WIDTH (WIDTH)
  ) u_read_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (read_valid),
    .d       (read_data),
    .q       (read_hold)
  );

  frs_bank_register #(
    .WIDTH (WIDTH)
  ) u_forward_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (compare_write),
    .d       (merged),
    .q       (forward_hold)
  );

  assign compare_data = compare_forward ? forward_hold : read_hold;

endmodule
