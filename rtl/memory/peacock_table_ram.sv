// Weight table wrapper around the 256 x 32 single-port macro.

module peacock_table_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // MACRO CLOCK
  // The gate takes the registered ce that the macro samples on the same edge.
  logic macro_clk;

  peacock_clock_gate #(
    .DRIVE (5)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
