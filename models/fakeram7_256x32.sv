// Behavioural model of the fakeram7_256x32 single-port macro.

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // A write also reads, so read-during-write returns the old word.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in)) begin
      rd_out <= 'x;
    end else if (ce_in && $isunknown(addr_in)) begin
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if ($isunknown(we_in)) begin
        memory[addr_in] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
