// Registered read and write port of one register file, with write data selection.

module peacock_rf_port
  import peacock_tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Next-cycle values from tile control
  input  logic        read,
  input  logic [6:0]  read_address,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [1:0]  write_mask,
  input  logic [1:0]  write_source,

  // Write data sources
  input  logic [30:0] bound_low,
  input  logic [30:0] bound_high,
  input  logic [30:0] fold_low,
  input  logic [30:0] fold_high,
  input  logic [30:0] gather_element,

  // Register file pins
  output logic        ren,
  output logic [6:0]  raddr,
  output logic        wen,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [1:0]  wmask
);

  // WRITE DATA
  logic [63:0] write_data;

  always_comb begin
    case (write_source)
      WRITE_FOLD: write_data = {1'b0, fold_high, 1'b0, fold_low};
      WRITE_GATHER: write_data = {1'b0, gather_element, 1'b0, gather_element};
      default: write_data = {1'b0, bound_high, 1'b0, bound_low};
    endcase
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren <= 1'b0;
      raddr <= '0;
      wen <= 1'b0;
      waddr <= '0;
      wmask <= '0;
    end else begin
      ren <= read;
      wen <= write;
      if (read) begin
        raddr <= read_address;
      end
      if (write) begin
        waddr <= write_address;
        wmask <= write_mask;
      end
    end
  end

  // Write data has no reset and is read only under wen
  always_ff @(posedge clk) begin
    if (write) begin
      wdata <= write_data;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been seen low, because a random start
  // can leave the synchronized reset high before the reset has arrived.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // One address is never read and written in one cycle
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(ren && wen && raddr == waddr));
`endif

endmodule
