// Round-sum adder tree over the eight tiles, three lanes, modulo 2^31 - 1.
module peacock_adder_tree (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // TILE SUMS
  input  logic [7:0]          sum_valid,
  input  logic [7:0][30:0]    sum_g0,
  input  logic [7:0][30:0]    sum_g1,
  input  logic [7:0][30:0]    sum_g2,

  // GATHER SELECT
  input  logic                select_mode,
  input  logic                select_valid,
  input  logic [2:0]          select_index,

  // TOTAL
  output logic                total_valid,
  output logic [30:0]         total_g0,
  output logic [30:0]         total_g1,
  output logic [30:0]         total_g2,
  output logic                active
);

  function automatic logic [30:0] add_mod_p(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    logic [31:0] sum_plus_one;
    sum = {1'b0, a} + {1'b0, b};
    sum_plus_one = sum + 32'd1;
    // sum >= p exactly when sum + 1 carries into bit 31
    return sum_plus_one[31] ? sum_plus_one[30:0] : sum[30:0];
  endfunction

  // First half of add_mod_p: the low bits of the plain sum, and in bit 31
  // whether the sum reaches p
  function automatic logic [31:0] add_split(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    logic [31:0] sum_plus_one;
    sum = {1'b0, a} + {1'b0, b};
    sum_plus_one = {1'b0, a} + {1'b0, b} + 32'd1;
    return {sum_plus_one[31], sum[30:0]};
  endfunction

  // Second half, where subtracting p is adding 1 and dropping bit 31
  function automatic logic [30:0] add_finish(input logic [31:0] split);
    return split[30:0] + {30'd0, split[31]};
  endfunction

  // TILE MASK
  // A tile takes part when its sum_valid pulses, or, while gathering, when it
  // is the selected tile.
  logic [7:0]            tile_mask;
  logic                  input_valid;
  logic [2:0][7:0][30:0] masked;

  for (genvar t = 0; t < 8; t++) begin : gen_mask
    assign tile_mask[t] = select_mode ? select_valid & (select_index == 3'(t)) : sum_valid[t];
    assign masked[0][t] = tile_mask[t] ? sum_g0[t] : 31'd0;
    assign masked[1][t] = tile_mask[t] ? sum_g1[t] : 31'd0;
    assign masked[2][t] = tile_mask[t] ? sum_g2[t] : 31'd0;
  end

  assign input_valid = select_mode ? select_valid : |sum_valid;

  // VALID PIPELINE
  logic spine_valid;
  logic column_raw_valid;
  logic column_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      column_raw_valid <= 1'b0;
      column_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      spine_valid <= input_valid;
      column_raw_valid <= spine_valid;
      column_valid <= column_raw_valid;
      total_valid <= column_valid;
    end
  end

  assign active = spine_valid | column_raw_valid | column_valid | total_valid;

  // SPINE LEVEL, TILES t AND t + 4 OF ONE COLUMN
  logic                  spine_clk;
  logic [2:0][3:0][30:0] spine_sum;

  peacock_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (input_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  for (genvar lane = 0; lane < 3; lane++) begin : gen_spine
    for (genvar c = 0; c < 4; c++) begin : gen_column
      always_ff @(posedge spine_clk) begin
        spine_sum[lane][c] <= add_mod_p(masked[lane][c], masked[lane][c + 4]);
      end
    end
  end

  // COLUMN LEVEL, WEST AND EAST PAIRS
  // The column add takes two cycles, the plain sum and the compare with p in
  // the first, the subtraction of p in the second.
  logic                  column_raw_clk;
  logic [2:0][1:0][31:0] column_raw;
  logic                  column_clk;
  logic [2:0][1:0][30:0] column_sum;

  peacock_clock_gate u_column_raw_gate (
    .clk         (clk),
    .enable      (spine_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (column_raw_clk)
  );

  peacock_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_raw_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  for (genvar lane = 0; lane < 3; lane++) begin : gen_column_pair
    for (genvar h = 0; h < 2; h++) begin : gen_half
      always_ff @(posedge column_raw_clk) begin
        column_raw[lane][h] <= add_split(spine_sum[lane][2 * h], spine_sum[lane][2 * h + 1]);
      end

      always_ff @(posedge column_clk) begin
        column_sum[lane][h] <= add_finish(column_raw[lane][h]);
      end
    end
  end

  // EAST END
  logic total_clk;

  peacock_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (column_valid),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_g0 <= add_mod_p(column_sum[0][0], column_sum[0][1]);
    total_g1 <= add_mod_p(column_sum[1][0], column_sum[1][1]);
    total_g2 <= add_mod_p(column_sum[2][0], column_sum[2][1]);
  end

endmodule
