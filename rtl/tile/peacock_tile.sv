// Peacock-SCE tile: fold and sumcheck round datapath for one slice of a and b.

module peacock_tile
  import peacock_tile_pkg::*;
#(
  parameter int MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Operand lanes and broadcast
  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [30:0] op_lane0,
  input  logic [30:0] op_lane1,
  input  logic [30:0] bc_data,

  // Commands and results
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_pass,
  input  logic [7:0]  cmd_count,
  output logic        cmd_done,
  output logic        sum_valid,
  output logic [30:0] sum_g0,
  output logic [30:0] sum_g1,
  output logic [30:0] sum_g2,

  // RF_A
  output logic        rfa_ren,
  output logic [6:0]  rfa_raddr,
  input  logic [63:0] rfa_rdata,
  output logic        rfa_wen,
  output logic [6:0]  rfa_waddr,
  output logic [63:0] rfa_wdata,
  output logic [1:0]  rfa_wmask,

  // RF_B
  output logic        rfb_ren,
  output logic [6:0]  rfb_raddr,
  input  logic [63:0] rfb_rdata,
  output logic        rfb_wen,
  output logic [6:0]  rfb_waddr,
  output logic [63:0] rfb_wdata,
  output logic [1:0]  rfb_wmask,

  // Internal ring
  input  logic [2:0]  node_id,
  input  logic [15:0] node_in_data,
  input  logic        node_in_frame,
  output logic [15:0] node_out_data,
  output logic        node_out_frame,

  // Scan
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // CONTROL
  logic [MULTIPLIERS-1:0][KINDS-1:0]        select;
  logic                                     load_even;
  logic                                     load_odd;
  logic [BOUND_SLOTS-1:0]                   bound_load;
  logic [ACCUMULATORS-1:0]                  accumulate;
  logic [ACCUMULATORS-1:0]                  clear;
  logic [ACCUMULATORS-1:0][MULTIPLIERS-1:0] source;
  logic                                     capture;
  logic                                     publish;
  logic                                     reduce_bound;
  logic                                     read;
  logic [6:0]                               read_address;
  logic                                     write_a;
  logic                                     write_b;
  logic [6:0]                               write_address;
  logic [1:0]                               write_mask;
  logic [1:0]                               write_source;
  logic                                     busy;
  logic [2:0]                               pass_code;
  logic [2:0]                               issue_count;

  peacock_tile_control #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_pass        (cmd_pass),
    .cmd_count       (cmd_count),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .cmd_done        (cmd_done),
    .sum_valid       (sum_valid),
    .select          (select),
    .load_even       (load_even),
    .load_odd        (load_odd),
    .bound_load      (bound_load),
    .accumulate      (accumulate),
    .clear           (clear),
    .source          (source),
    .capture         (capture),
    .publish         (publish),
    .reduce_bound    (reduce_bound),
    .read            (read),
    .read_address    (read_address),
    .write_a         (write_a),
    .write_b         (write_b),
    .write_address   (write_address),
    .write_mask      (write_mask),
    .write_source    (write_source),
    .busy            (busy),
    .pass_code       (pass_code),
    .issue_count     (issue_count)
  );

  // STAGING
  logic [MULTIPLIERS-1:0]       issue;
  logic [MULTIPLIERS-1:0][30:0] operand_a;
  logic [MULTIPLIERS-1:0][30:0] operand_b;
  logic [MULTIPLIERS-1:0][61:0] product_raw;
  logic [MULTIPLIERS-1:0][30:0] product_reduced;
  logic [30:0]                  lane0;
  logic [30:0]                  lane1;
  logic [BOUND_SLOTS-1:0][30:0] bound;

  peacock_staging #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .op_lane0       (op_lane0),
    .op_lane1       (op_lane1),
    .bc_data        (bc_data),
    .rfa_rdata      (rfa_rdata),
    .rfb_rdata      (rfb_rdata),
    .load_even      (load_even),
    .load_odd       (load_odd),
    .bound_load     (bound_load),
    .select         (select),
    .bind_product_a (product_reduced[0]),
    .bind_product_b (product_reduced[1]),
    .issue          (issue),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .lane0          (lane0),
    .lane1          (lane1),
    .bound          (bound)
  );

  // MULTIPLIERS
  // Only multipliers 0 and 1 bind, so only they reduce their products.
  peacock_multiplier u_mult0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue           (issue[0]),
    .operand_a_next  (operand_a[0]),
    .operand_b_next  (operand_b[0]),
    .product_raw     (product_raw[0]),
    .product_reduced (product_reduced[0])
  );

  peacock_multiplier u_mult1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue           (issue[1]),
    .operand_a_next  (operand_a[1]),
    .operand_b_next  (operand_b[1]),
    .product_raw     (product_raw[1]),
    .product_reduced (product_reduced[1])
  );

  if (MULTIPLIERS > 2) begin : g_mult2
    peacock_multiplier #(
      .REDUCED (1'b0)
    ) u_mult2 (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .issue           (issue[2]),
      .operand_a_next  (operand_a[2]),
      .operand_b_next  (operand_b[2]),
      .product_raw     (product_raw[2]),
      .product_reduced (product_reduced[2])
    );
  end

  if (MULTIPLIERS > 3) begin : g_mult3
    peacock_multiplier #(
      .REDUCED (1'b0)
    ) u_mult3 (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .issue           (issue[3]),
      .operand_a_next  (operand_a[3]),
      .operand_b_next  (operand_b[3]),
      .product_raw     (product_raw[3]),
      .product_reduced (product_reduced[3])
    );
  end

  // ACCUMULATORS
  logic [ACCUMULATORS-1:0][61:0] accumulator_product;
  logic [ACCUMULATORS-1:0][63:0] accumulator;

  always_comb begin
    accumulator_product = '0;
    for (int index = 0; index < ACCUMULATORS; index++) begin
      for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
        accumulator_product[index] = accumulator_product[index] | ({62{source[index][multiplier]}} & product_raw[multiplier]);
      end
    end
  end

  peacock_accumulator u_acc0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (accumulate[0]),
    .clear       (clear[0]),
    .product     (accumulator_product[0]),
    .accumulator (accumulator[0])
  );

  peacock_accumulator u_acc1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (accumulate[1]),
    .clear       (clear[1]),
    .product     (accumulator_product[1]),
    .accumulator (accumulator[1])
  );

  peacock_accumulator u_acc2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (accumulate[2]),
    .clear       (clear[2]),
    .product     (accumulator_product[2]),
    .accumulator (accumulator[2])
  );

  // REDUCTION
  // The final binding reduces the bound pair in place of the sums, so it
  // reaches sum_g0 and sum_g1 through the same registers.
  logic [ACCUMULATORS-1:0][63:0] reduce_value;
  logic [ACCUMULATORS-1:0][30:0] canonical;
  logic [ACCUMULATORS-1:0][30:0] reduced;

  assign reduce_value[0] = reduce_bound ? {33'd0, bound[BOUND_A_EVEN]} : accumulator[0];
  assign reduce_value[1] = reduce_bound ? {33'd0, bound[BOUND_B_EVEN]} : accumulator[1];
  assign reduce_value[2] = reduce_bound ? 64'd0 : accumulator[2];

  peacock_reduce u_reduce0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .capture   (capture),
    .publish   (publish),
    .value     (reduce_value[0]),
    .canonical (canonical[0]),
    .reduced   (reduced[0])
  );

  peacock_reduce u_reduce1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .capture   (capture),
    .publish   (publish),
    .value     (reduce_value[1]),
    .canonical (canonical[1]),
    .reduced   (reduced[1])
  );

  peacock_reduce u_reduce2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .capture   (capture),
    .publish   (publish),
    .value     (reduce_value[2]),
    .canonical (canonical[2]),
    .reduced   (reduced[2])
  );

  assign sum_g0 = reduced[0];
  assign sum_g1 = reduced[1];
  assign sum_g2 = reduced[2];

  // REGISTER FILE PORTS
  peacock_rf_port u_rf_port_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .read           (read),
    .read_address   (read_address),
    .write          (write_a),
    .write_address  (write_address),
    .write_mask     (write_mask),
    .write_source   (write_source),
    .bound_low      (bound[BOUND_A_EVEN]),
    .bound_high     (bound[BOUND_A_ODD]),
    .fold_low       (canonical[0]),
    .fold_high      (canonical[1]),
    .gather_element (lane0),
    .ren            (rfa_ren),
    .raddr          (rfa_raddr),
    .wen            (rfa_wen),
    .waddr          (rfa_waddr),
    .wdata          (rfa_wdata),
    .wmask          (rfa_wmask)
  );

  peacock_rf_port u_rf_port_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .read           (read),
    .read_address   (read_address),
    .write          (write_b),
    .write_address  (write_address),
    .write_mask     (write_mask),
    .write_source   (write_source),
    .bound_low      (bound[BOUND_B_EVEN]),
    .bound_high     (bound[BOUND_B_ODD]),
    .fold_low       (canonical[0]),
    .fold_high      (canonical[1]),
    .gather_element (lane1),
    .ren            (rfb_ren),
    .raddr          (rfb_raddr),
    .wen            (rfb_wen),
    .waddr          (rfb_waddr),
    .wdata          (rfb_wdata),
    .wmask          (rfb_wmask)
  );

  // RING NODE
  peacock_tile_node u_node (
    .clk             (clk),
    .rst_n           (rst_n),
    .node_id         (node_id),
    .node_in_data    (node_in_data),
    .node_in_frame   (node_in_frame),
    .node_out_data   (node_out_data),
    .node_out_frame  (node_out_frame),
    .busy            (busy),
    .pass_code       (pass_code),
    .issue_count     (issue_count)
  );

`ifndef SYNTHESIS
  // SUM LATENCY
  // Cycles from the last accumulator or bound-register update of a pass to
  // sum_valid, three at most. The engine adds its own part to this bound.
  localparam int SUM_LATENCY_LIMIT = 3;

  int update_age = 0;
  int update_age_largest = 0;

  always @(posedge clk) begin
    update_age <= (|accumulate || |bound_load) ? 1 : update_age + 1;
    if (rst_n === 1'b1 && sum_valid === 1'b1) begin
      sum_latency_bound : assert (update_age <= SUM_LATENCY_LIMIT) begin
        if (update_age > update_age_largest) begin
          update_age_largest = update_age;
          $display("%m: sum latency %0d cycles, the largest so far", update_age_largest);
        end
      end else begin
        $error("sum_valid %0d cycles after the last accumulator update, more than %0d",
               update_age, SUM_LATENCY_LIMIT);
      end
    end
  end
`endif

endmodule
