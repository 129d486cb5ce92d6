module frs_bank_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [3:0]       used
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  empty;
  logic                  push;
  logic                  pop;

  assign empty = used == 4'd0;
  assign head_valid = push_valid || !empty;
  assign head_data = empty ? push_data : entry[read_index];

  // an empty queue passes the request straight to the issue register
  assign pop = take && !empty;
  assign push = push_valid && !(take && empty);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_index <= '0;
      read_index <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST) ? '0 : read_index + 1'b1;
      end
      used <= used + 4'(push) - 4'(pop);
      assert (!(push && !pop && used == 4'(DEPTH))) else $error("bank queue overflow");
      assert (!take || head_valid) else $error("bank queue taken while empty");
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    frs_bank_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (push && write_index == INDEX_BITS'(i)),
      .d       (push_data),
      .q       (entry[i])
    );
  end

endmodule
