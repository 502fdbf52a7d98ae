// Behavioural model of the fakeregfile_128x64 two-port macro with bit mask.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // READ PORT
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
    end else if (ren_in && $isunknown(raddr_in)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // The macro gives no defined result for a read and a write of one address
  // in one cycle. This check assumes rclk and wclk are the same clock. It
  // starts once the read port has been idle for eight cycles in a row, as it
  // is during a reset, so a random power-up state of the driving registers
  // is not judged before their reset. The read port alone arms it: a write
  // enable that never falls must not keep the check off.
  logic [3:0] idle_cycles = 4'd0;
  logic       ports_seen_idle = 1'b0;

  always @(posedge rclk) begin
    if (ren_in === 1'b0) begin
      if (idle_cycles == 4'd7) begin
        ports_seen_idle <= 1'b1;
      end else begin
        idle_cycles <= idle_cycles + 4'd1;
      end
    end else begin
      idle_cycles <= 4'd0;
    end
  end

  read_write_collision : assert property (
    @(posedge rclk) !(ports_seen_idle && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in)
  );

endmodule
