// Four-stage 31 x 31 multiplier with raw and Mersenne-reduced products.

module peacock_multiplier
  import peacock_tile_pkg::*;
#(
  parameter bit REDUCED = 1'b1  // build the canonical product, for the bind multipliers
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,           // operands below are taken this cycle
  input  logic [30:0] operand_a_next,
  input  logic [30:0] operand_b_next,
  output logic [61:0] product_raw,     // two cycles after the operands
  output logic [30:0] product_reduced  // three cycles after the operands
);

  // CLOCK GATE
  logic [2:0] stage_valid;
  logic       pipeline_enable;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  assign pipeline_enable = issue | (|stage_valid);

  peacock_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // OPERANDS
  logic [30:0] operand_a;
  logic [30:0] operand_b;

  always_ff @(posedge gated_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // STAGE 1: FOUR PARTIAL PRODUCTS
  // Operand b is cut into bytes, so each partial product is a 31 x 8 array
  // with its own carry network.
  logic [38:0] partial0;
  logic [38:0] partial1;
  logic [38:0] partial2;
  logic [37:0] partial3;
  logic [154:0] product_stage1;

  assign partial0 = operand_a * operand_b[7:0];
  assign partial1 = operand_a * operand_b[15:8];
  assign partial2 = operand_a * operand_b[23:16];
  assign partial3 = operand_a * operand_b[30:24];

  always_ff @(posedge gated_clk) begin
    product_stage1 <= {partial3, partial2, partial1, partial0};
  end

  // STAGE 2: RAW PRODUCT
  logic [61:0] product_sum;
  logic [61:0] product_stage2;

  assign product_sum = {23'd0, product_stage1[38:0]}
                     + {15'd0, product_stage1[77:39], 8'd0}
                     + {7'd0, product_stage1[116:78], 16'd0}
                     + {product_stage1[154:117], 24'd0};

  always_ff @(posedge gated_clk) begin
    product_stage2 <= product_sum;
  end

  assign product_raw = product_stage2;

  // STAGE 3: CANONICAL PRODUCT
  if (REDUCED) begin : g_reduced
    always_ff @(posedge gated_clk) begin
      product_reduced <= mersenne_fold(product_stage2);
    end
  end else begin : g_no_reduced
    assign product_reduced = '0;
  end

endmodule
