// Register file wrapper around the 128 x 64 macro, masked by half-word.

module peacock_rf_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask
);

  logic [63:0] bit_mask;

  assign bit_mask = {{32{wmask[1]}}, {32{wmask[0]}}};

  // PORT CLOCKS
  // Each port's gate takes the registered enable that the port samples on the same edge.
  // An enable taken one cycle ahead would pass the edge that loads wen and stop the one
  // that writes.
  logic read_clk;
  logic write_clk;

  peacock_clock_gate #(
    .DRIVE (5)
  ) u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  peacock_clock_gate #(
    .DRIVE (5)
  ) u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (bit_mask)
  );

endmodule
