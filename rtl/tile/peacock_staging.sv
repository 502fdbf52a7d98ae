// Operand staging: input and read registers, differences, bind add and operand selection.

module peacock_staging
  import peacock_tile_pkg::*;
#(
  parameter int MULTIPLIERS = 3
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Tile inputs
  input  logic [30:0]                             op_lane0,
  input  logic [30:0]                             op_lane1,
  input  logic [30:0]                             bc_data,
  input  logic [63:0]                             rfa_rdata,
  input  logic [63:0]                             rfb_rdata,

  // Control
  input  logic                                    load_even,
  input  logic                                    load_odd,
  input  logic [BOUND_SLOTS-1:0]                  bound_load,
  input  logic [MULTIPLIERS-1:0][KINDS-1:0]       select,

  // Multipliers
  input  logic [30:0]                             bind_product_a,  // reduced product of multiplier 0
  input  logic [30:0]                             bind_product_b,  // reduced product of multiplier 1
  output logic [MULTIPLIERS-1:0]                  issue,
  output logic [MULTIPLIERS-1:0][30:0]            operand_a,
  output logic [MULTIPLIERS-1:0][30:0]            operand_b,

  // Write data and final binding
  output logic [30:0]                             lane0,
  output logic [30:0]                             lane1,
  output logic [BOUND_SLOTS-1:0][30:0]            bound
);

  // LANE AND BROADCAST REGISTERS
  logic [30:0] lane0_q;
  logic [30:0] lane1_q;
  logic [30:0] broadcast_q;

  always_ff @(posedge clk) begin
    lane0_q <= op_lane0;
    lane1_q <= op_lane1;
    broadcast_q <= bc_data;
  end

  assign lane0 = lane0_q;
  assign lane1 = lane1_q;

  // RF READ REGISTERS
  // Words 2u and 2u+1 of a group land in the even and odd slots and stay
  // there until the next group's words arrive.
  logic        even_clk;
  logic        odd_clk;
  logic [63:0] rdata_a_even;
  logic [63:0] rdata_b_even;
  logic [63:0] rdata_a_odd;
  logic [63:0] rdata_b_odd;

  peacock_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (load_even),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  peacock_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (load_odd),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    rdata_a_even <= rfa_rdata;
    rdata_b_even <= rfb_rdata;
  end

  always_ff @(posedge odd_clk) begin
    rdata_a_odd <= rfa_rdata;
    rdata_b_odd <= rfb_rdata;
  end

  // DIFFERENCES
  logic [30:0] low_a_even;
  logic [30:0] high_a_even;
  logic [30:0] low_b_even;
  logic [30:0] high_b_even;
  logic [30:0] low_a_odd;
  logic [30:0] high_a_odd;
  logic [30:0] low_b_odd;
  logic [30:0] high_b_odd;

  assign low_a_even = rdata_a_even[30:0];
  assign high_a_even = rdata_a_even[62:32];
  assign low_b_even = rdata_b_even[30:0];
  assign high_b_even = rdata_b_even[62:32];
  assign low_a_odd = rdata_a_odd[30:0];
  assign high_a_odd = rdata_a_odd[62:32];
  assign low_b_odd = rdata_b_odd[30:0];
  assign high_b_odd = rdata_b_odd[62:32];

  logic [30:0] difference_a_even;
  logic [30:0] difference_b_even;
  logic [30:0] difference_a_odd;
  logic [30:0] difference_b_odd;
  logic [30:0] twice_a_even;
  logic [30:0] twice_b_even;
  logic [30:0] twice_a_odd;
  logic [30:0] twice_b_odd;
  logic [30:0] twice_bound_a;
  logic [30:0] twice_bound_b;

  assign difference_a_even = mod_sub(high_a_even, low_a_even);
  assign difference_b_even = mod_sub(high_b_even, low_b_even);
  assign difference_a_odd = mod_sub(high_a_odd, low_a_odd);
  assign difference_b_odd = mod_sub(high_b_odd, low_b_odd);
  assign twice_a_even = mod_twice_minus(high_a_even, low_a_even);
  assign twice_b_even = mod_twice_minus(high_b_even, low_b_even);
  assign twice_a_odd = mod_twice_minus(high_a_odd, low_a_odd);
  assign twice_b_odd = mod_twice_minus(high_b_odd, low_b_odd);
  assign twice_bound_a = mod_twice_minus(bound[BOUND_A_ODD], bound[BOUND_A_EVEN]);
  assign twice_bound_b = mod_twice_minus(bound[BOUND_B_ODD], bound[BOUND_B_EVEN]);

  // OPERAND SOURCES
  logic [KINDS-1:0][30:0] source_a;
  logic [KINDS-1:0][30:0] source_b;

  always_comb begin
    source_a = '0;
    source_b = '0;
    source_a[KIND_FOLD_LANE0] = lane0_q;
    source_b[KIND_FOLD_LANE0] = broadcast_q;
    source_a[KIND_FOLD_LANE1] = lane1_q;
    source_b[KIND_FOLD_LANE1] = broadcast_q;
    source_a[KIND_BIND_A_EVEN] = difference_a_even;
    source_b[KIND_BIND_A_EVEN] = broadcast_q;
    source_a[KIND_BIND_B_EVEN] = difference_b_even;
    source_b[KIND_BIND_B_EVEN] = broadcast_q;
    source_a[KIND_BIND_A_ODD] = difference_a_odd;
    source_b[KIND_BIND_A_ODD] = broadcast_q;
    source_a[KIND_BIND_B_ODD] = difference_b_odd;
    source_b[KIND_BIND_B_ODD] = broadcast_q;
    source_a[KIND_LOW_EVEN] = low_a_even;
    source_b[KIND_LOW_EVEN] = low_b_even;
    source_a[KIND_HIGH_EVEN] = high_a_even;
    source_b[KIND_HIGH_EVEN] = high_b_even;
    source_a[KIND_TWICE_EVEN] = twice_a_even;
    source_b[KIND_TWICE_EVEN] = twice_b_even;
    source_a[KIND_LOW_ODD] = low_a_odd;
    source_b[KIND_LOW_ODD] = low_b_odd;
    source_a[KIND_HIGH_ODD] = high_a_odd;
    source_b[KIND_HIGH_ODD] = high_b_odd;
    source_a[KIND_TWICE_ODD] = twice_a_odd;
    source_b[KIND_TWICE_ODD] = twice_b_odd;
    source_a[KIND_BOUND_LOW] = bound[BOUND_A_EVEN];
    source_b[KIND_BOUND_LOW] = bound[BOUND_B_EVEN];
    source_a[KIND_BOUND_HIGH] = bound[BOUND_A_ODD];
    source_b[KIND_BOUND_HIGH] = bound[BOUND_B_ODD];
    source_a[KIND_BOUND_TWICE] = twice_bound_a;
    source_b[KIND_BOUND_TWICE] = twice_bound_b;
  end

  // OPERAND SELECTION
  // The select of each multiplier is one-hot, so the choice is an AND-OR
  // over the kinds that its schedule uses.
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int multiplier = 0; multiplier < MULTIPLIERS; multiplier++) begin
      for (int kind = 1; kind < KINDS; kind++) begin
        operand_a[multiplier] = operand_a[multiplier] | ({31{select[multiplier][kind]}} & source_a[kind]);
        operand_b[multiplier] = operand_b[multiplier] | ({31{select[multiplier][kind]}} & source_b[kind]);
      end
      issue[multiplier] = |select[multiplier];
    end
  end

  // BIND BASES
  // The base a0 of each bind product travels beside multipliers 0 and 1 so
  // that it meets the reduced product three cycles after the operands.
  logic       bind_issue_a;
  logic       bind_issue_b;
  logic [2:0] bind_valid_a;
  logic [2:0] bind_valid_b;
  logic       base_a_clk;
  logic       base_b_clk;

  assign bind_issue_a = select[0][KIND_BIND_A_EVEN] | select[0][KIND_BIND_A_ODD];
  assign bind_issue_b = select[1][KIND_BIND_B_EVEN] | select[1][KIND_BIND_B_ODD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_valid_a <= '0;
      bind_valid_b <= '0;
    end else begin
      bind_valid_a <= {bind_valid_a[1:0], bind_issue_a};
      bind_valid_b <= {bind_valid_b[1:0], bind_issue_b};
    end
  end

  peacock_clock_gate u_base_a_gate (
    .clk         (clk),
    .enable      (bind_issue_a | (|bind_valid_a)),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_a_clk)
  );

  peacock_clock_gate u_base_b_gate (
    .clk         (clk),
    .enable      (bind_issue_b | (|bind_valid_b)),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_b_clk)
  );

  logic [30:0] base_a_stage0;
  logic [30:0] base_a_stage1;
  logic [30:0] base_a_stage2;
  logic [30:0] base_a_stage3;
  logic [30:0] base_b_stage0;
  logic [30:0] base_b_stage1;
  logic [30:0] base_b_stage2;
  logic [30:0] base_b_stage3;

  always_ff @(posedge base_a_clk) begin
    base_a_stage0 <= select[0][KIND_BIND_A_ODD] ? low_a_odd : low_a_even;
    base_a_stage1 <= base_a_stage0;
    base_a_stage2 <= base_a_stage1;
    base_a_stage3 <= base_a_stage2;
  end

  always_ff @(posedge base_b_clk) begin
    base_b_stage0 <= select[1][KIND_BIND_B_ODD] ? low_b_odd : low_b_even;
    base_b_stage1 <= base_b_stage0;
    base_b_stage2 <= base_b_stage1;
    base_b_stage3 <= base_b_stage2;
  end

  // BIND ADD
  logic [30:0] bound_a_next;
  logic [30:0] bound_b_next;

  assign bound_a_next = mod_add(base_a_stage3, bind_product_a);
  assign bound_b_next = mod_add(base_b_stage3, bind_product_b);

  // BOUND PAIR REGISTERS
  logic [BOUND_SLOTS-1:0] bound_clk;
  logic [30:0]            bound_a_even;
  logic [30:0]            bound_b_even;
  logic [30:0]            bound_a_odd;
  logic [30:0]            bound_b_odd;

  for (genvar slot = 0; slot < BOUND_SLOTS; slot++) begin : g_bound_gate
    peacock_clock_gate u_bound_gate (
      .clk         (clk),
      .enable      (bound_load[slot]),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (bound_clk[slot])
    );
  end

  always_ff @(posedge bound_clk[BOUND_A_EVEN]) begin
    bound_a_even <= bound_a_next;
  end

  always_ff @(posedge bound_clk[BOUND_B_EVEN]) begin
    bound_b_even <= bound_b_next;
  end

  always_ff @(posedge bound_clk[BOUND_A_ODD]) begin
    bound_a_odd <= bound_a_next;
  end

  always_ff @(posedge bound_clk[BOUND_B_ODD]) begin
    bound_b_odd <= bound_b_next;
  end

  assign bound[BOUND_A_EVEN] = bound_a_even;
  assign bound[BOUND_B_EVEN] = bound_b_even;
  assign bound[BOUND_A_ODD] = bound_a_odd;
  assign bound[BOUND_B_ODD] = bound_b_odd;

endmodule
