// Residue modulo 2^31 - 1 of a 32-bit value entering the engine.
module peacock_entry_reduce (
  input  logic [31:0] value,
  output logic [30:0] residue
);

  logic [31:0] sum;
  logic        wrap;

  // Bit 31 weighs 2^31 = 1 (mod p), so one fold and one compare are enough.
  assign sum = {1'b0, value[30:0]} + {31'd0, value[31]};
  assign wrap = sum[31] | (&sum[30:0]);
  assign residue = wrap ? {30'd0, sum[31]} : sum[30:0];

endmodule
