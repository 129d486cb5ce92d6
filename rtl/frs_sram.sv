module frs_sram #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  if (WIDTH == 256) begin : g_flow
    fakeram7_256x256 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WIDTH == 64) begin : g_dedup
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_copy_map
    fakeram7_256x32 u_ram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
