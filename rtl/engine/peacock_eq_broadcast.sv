// Equality-weight tables, their register access, and the weight and challenge broadcast.
module peacock_eq_broadcast (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // WEIGHT READ FROM THE FEEDER, ISSUED IN THE NEXT CYCLE
  input  logic                weight_read,
  input  logic [7:0]          weight_index,
  input  logic                weight_block,   // 0 EQ_ROW, 1 EQ_COL

  // CHALLENGE
  input  logic                fold_mode,
  input  logic [30:0]         challenge,
  input  logic                challenge_update,

  // TABLE ACCESS OUTSIDE A JOB
  input  logic                table_request,
  input  logic                table_write,
  input  logic                table_column,
  input  logic [7:0]          table_index,
  input  logic [31:0]         table_wdata,
  output logic                table_response,
  output logic [31:0]         table_rdata,

  // TABLE MACROS
  output logic                row_ce,
  output logic                col_ce,
  output logic                table_we,
  output logic [7:0]          table_addr,     // shared by both macros
  output logic [31:0]         table_wdata_q,  // shared by both macros
  input  logic [31:0]         row_rdata,
  input  logic [31:0]         col_rdata,

  // BROADCAST, ONE REGISTER A LANE GROUP
  output logic [3:0][30:0]    bc_group
);

  // MACRO CONTROL
  logic [30:0] table_residue;

  peacock_entry_reduce u_table_reduce (
    .value   (table_wdata),
    .residue (table_residue)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ce <= 1'b0;
      col_ce <= 1'b0;
      table_we <= 1'b0;
      table_addr <= 8'd0;
    end else if (weight_read) begin
      row_ce <= ~weight_block;
      col_ce <= weight_block;
      table_we <= 1'b0;
      table_addr <= weight_index;
    end else begin
      row_ce <= table_request & ~table_column;
      col_ce <= table_request & table_column;
      table_we <= table_request & table_write;
      table_addr <= table_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wdata_q <= 32'd0;
    end else if (table_request & table_write) begin
      table_wdata_q <= {1'b0, table_residue};
    end
  end

  // READ PIPELINE
  logic       weight_valid_x;
  logic       weight_block_x;
  logic       weight_valid_d;
  logic       weight_block_d;
  logic [2:0] weight_tail;
  logic       table_read_x;
  logic       table_column_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid_x <= 1'b0;
      weight_block_x <= 1'b0;
      weight_valid_d <= 1'b0;
      weight_block_d <= 1'b0;
      weight_tail <= 3'd0;
      table_read_x <= 1'b0;
      table_response <= 1'b0;
    end else begin
      weight_valid_x <= weight_read;
      weight_block_x <= weight_block;
      weight_valid_d <= weight_valid_x;
      weight_block_d <= weight_block_x;
      weight_tail <= {weight_tail[1:0], weight_valid_d};
      table_read_x <= table_request & ~table_write;
      table_response <= table_request & table_write | table_read_x;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_column_x <= 1'b0;
    end else if (table_request) begin
      table_column_x <= table_column;
    end
  end

  assign table_rdata = table_column_x ? col_rdata : row_rdata;

  // BROADCAST CHAIN
  // Lane group g sees element i of its row g cycles after group 0, so the
  // weight moves one register along the chain a cycle.
  logic broadcast_clk;
  logic broadcast_enable;

  assign broadcast_enable = fold_mode ? weight_valid_d | (|weight_tail) : challenge_update;

  peacock_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (!rst_n) begin
      bc_group <= '0;
    end else if (fold_mode) begin
      bc_group[0] <= weight_block_d ? col_rdata[30:0] : row_rdata[30:0];
      bc_group[1] <= bc_group[0];
      bc_group[2] <= bc_group[1];
      bc_group[3] <= bc_group[2];
    end else begin
      bc_group <= {4{challenge}};
    end
  end

endmodule
