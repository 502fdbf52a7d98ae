// 64-bit accumulator of raw products with the 2^64 = 4 (mod p) carry fold.

module peacock_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,        // load the product instead of adding it
  input  logic [61:0] product,
  output logic [63:0] accumulator
);

  // CLOCK GATE
  logic gated_clk;

  peacock_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ADD AND FOLD
  // Both sums are formed at once and the carry out of the plain sum picks
  // one. After a carry the plain sum is below 2^62, so adding 4 cannot carry.
  logic [64:0] sum;
  logic [63:0] sum_folded;
  logic [63:0] accumulator_next;

  assign sum = {1'b0, accumulator} + {3'd0, product};
  assign sum_folded = accumulator + {2'd0, product} + 64'd4;

  always_comb begin
    if (clear) begin
      accumulator_next = {2'd0, product};
    end else if (sum[64]) begin
      accumulator_next = sum_folded;
    end else begin
      accumulator_next = sum[63:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

endmodule
