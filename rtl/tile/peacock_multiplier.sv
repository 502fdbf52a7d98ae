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

  // STAGE 1: FIVE PARTIAL PRODUCTS
  // Operand b is cut into a 7-bit and four 6-bit pieces, so each partial
  // product is an array of at most 31 x 7 with its own carry network.
  logic [37:0]  partial0;
  logic [36:0]  partial1;
  logic [36:0]  partial2;
  logic [36:0]  partial3;
  logic [36:0]  partial4;
  logic [185:0] product_stage1;

  assign partial0 = operand_a * operand_b[6:0];
  assign partial1 = operand_a * operand_b[12:7];
  assign partial2 = operand_a * operand_b[18:13];
  assign partial3 = operand_a * operand_b[24:19];
  assign partial4 = operand_a * operand_b[30:25];

  always_ff @(posedge gated_clk) begin
    product_stage1 <= {partial4, partial3, partial2, partial1, partial0};
  end

  // STAGE 2: RAW PRODUCT
  logic [61:0] product_sum;
  logic [61:0] product_stage2;

  assign product_sum = {24'd0, product_stage1[37:0]}
                     + {18'd0, product_stage1[74:38], 7'd0}
                     + {12'd0, product_stage1[111:75], 13'd0}
                     + {6'd0, product_stage1[148:112], 19'd0}
                     + {product_stage1[185:149], 25'd0};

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
