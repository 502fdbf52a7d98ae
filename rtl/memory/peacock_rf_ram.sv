// Register file wrapper around the 128 x 64 macro, masked by half-word.

module peacock_rf_ram (
  input  logic        clk,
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

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (bit_mask)
  );

endmodule
