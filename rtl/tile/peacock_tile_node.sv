// Internal ring node with the tile status and product counter registers.

module peacock_tile_node
  import peacock_tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,

  // Ring
  input  logic [15:0] node_in_data,
  input  logic        node_in_frame,
  output logic [15:0] node_out_data,
  output logic        node_out_frame,

  // Tile state
  input  logic        busy,
  input  logic [2:0]  pass_code,
  input  logic [2:0]  issue_count
);

  // TILE REGISTERS
  logic [31:0] products;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      products <= '0;
    end else begin
      products <= products + {29'd0, issue_count};
    end
  end

  // REQUEST DECODE
  // Words are forwarded straight from the pins into the output register, so
  // the decode of word 0 sits in front of that register.
  logic [1:0]  kind;
  logic [9:0]  address;
  logic [3:0]  register_index;
  logic        taken;
  logic [3:0]  status;
  logic [31:0] read_value;

  assign kind = node_in_data[11:10];
  assign address = node_in_data[9:0];
  assign register_index = address[3:0];
  assign taken = node_in_frame && (kind == RING_READ || kind == RING_WRITE) && address[9:7] == TILE_WINDOW && address[6:4] == node_id;

  always_comb begin
    status = RING_STATUS_ERROR;
    read_value = '0;
    case (register_index)
      REGISTER_STATUS: begin
        status = kind == RING_READ ? RING_STATUS_DATA : RING_STATUS_ERROR;
        read_value = {28'd0, pass_code, busy};
      end
      REGISTER_PRODUCTS: begin
        status = kind == RING_READ ? RING_STATUS_DATA : RING_STATUS_ERROR;
        read_value = products;
      end
      default: begin
        status = RING_STATUS_ERROR;
      end
    endcase
  end

  // FRAME STATE
  logic [1:0]  word_index;  // word of the frame that arrives next; 3 between frames
  logic        responding;
  logic [31:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 2'd3;
      responding <= 1'b0;
      response_data <= '0;
    end else if (node_in_frame) begin
      word_index <= 2'd1;
      responding <= taken;
      response_data <= (taken && status == RING_STATUS_DATA) ? read_value : 32'd0;
    end else if (word_index != 2'd3) begin
      word_index <= word_index + 2'd1;
    end
  end

  // OUTPUT REGISTERS
  logic [15:0] forward_data;

  always_comb begin
    forward_data = node_in_data;
    if (taken) begin
      forward_data = {status, RING_RESPONSE, address};
    end else if (!node_in_frame && responding && word_index == 2'd1) begin
      forward_data = response_data[31:16];
    end else if (!node_in_frame && responding && word_index == 2'd2) begin
      forward_data = response_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_out_data <= '0;
      node_out_frame <= 1'b0;
    end else begin
      node_out_data <= forward_data;
      node_out_frame <= node_in_frame;
    end
  end

endmodule
