// Two-stage reduction of a 64-bit accumulator to a canonical element.

module peacock_reduce
  import peacock_tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture,    // take value into the first stage
  input  logic        publish,    // take the canonical result into reduced
  input  logic [63:0] value,
  output logic [30:0] canonical,  // second stage before its register
  output logic [30:0] reduced
);

  // STAGE 1: ADD THE 31-BIT FIELDS
  // 2^62 = 1 (mod p), so bits 63:62 add in at weight 1.
  logic        partial_clk;
  logic [32:0] partial_sum;
  logic [32:0] partial;

  peacock_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (capture),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  assign partial_sum = {31'd0, value[63:62]} + {2'd0, value[61:31]} + {2'd0, value[30:0]};

  always_ff @(posedge partial_clk) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= partial_sum;
    end
  end

  // STAGE 2: FOLD THE CARRY AND SUBTRACT P
  logic reduced_clk;

  assign canonical = mod_add(partial[30:0], {29'd0, partial[32:31]});

  peacock_clock_gate u_reduced_gate (
    .clk         (clk),
    .enable      (publish),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (reduced_clk)
  );

  always_ff @(posedge reduced_clk) begin
    if (!rst_n) begin
      reduced <= '0;
    end else begin
      reduced <= canonical;
    end
  end

endmodule
