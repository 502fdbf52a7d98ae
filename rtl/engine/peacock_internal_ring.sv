// Clk side of the ring master that executes one request at a time.

module peacock_internal_ring #(
  parameter int WATCHDOG_CYCLES = 63
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,       // crossing handshake complete
  input  logic        test_enable,

  input  logic        request_empty,
  input  logic [43:0] request_data,    // {epoch, write, address, data}
  output logic        request_pop,
  input  logic        response_full,
  output logic        response_push,
  output logic [34:0] response_data,   // {epoch, status, data}

  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata,

  output logic [15:0] node_out_data,
  output logic        node_out_frame,
  input  logic [15:0] node_in_data,
  input  logic        node_in_frame
);

  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [1:0] STATUS_ERROR  = 2'd3;
  localparam logic [9:0] NODE_BASE     = 10'h300;

  typedef enum logic [2:0] {
    IDLE,
    BUS_WAIT,
    RING_SEND,
    RING_WAIT,
    RING_DATA,
    PUSH
  } state_t;

  state_t      state;
  logic [1:0]  word_index;
  logic [5:0]  wait_count;

  logic        to_bus;
  logic        request_clk;
  logic        request_epoch;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_word;

  logic        node_frame;
  logic [15:0] node_data;
  logic        node_is_response;
  logic        keep_data;

  logic        bus_done;
  logic        ring_header;
  logic        ring_word;
  logic        timeout;
  logic        response_load;
  logic        response_clk;
  logic [1:0]  response_status;
  logic [31:0] response_word;

  // REQUEST REGISTER
  assign request_pop = state == IDLE && port_open && !request_empty;
  assign to_bus = request_data[41:32] < NODE_BASE;

  peacock_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_pop),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_epoch <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_word <= '0;
    end else begin
      {request_epoch, request_write, request_address, request_word} <= request_data;
    end
  end

  // REGISTER BUS
  assign reg_write = request_write;
  assign reg_addr = request_address;
  assign reg_wdata = request_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= request_pop && to_bus;
    end
  end

  // INTERNAL RING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_frame <= 1'b0;
      node_data <= '0;
    end else begin
      node_frame <= node_in_frame;
      node_data <= node_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_out_frame <= 1'b0;
      node_out_data <= '0;
    end else if (state == RING_SEND) begin
      node_out_frame <= word_index == 2'd0;
      case (word_index)
        2'd0: node_out_data <= {4'd0, request_write ? KIND_WRITE : KIND_READ, request_address};
        2'd1: node_out_data <= request_word[31:16];
        default: node_out_data <= request_word[15:0];
      endcase
    end else begin
      node_out_frame <= 1'b0;
      node_out_data <= '0;
    end
  end

  // A frame that comes back still as a request was taken by no tile.
  assign node_is_response = node_data[11:10] == KIND_RESPONSE && node_data[15:14] == 2'b00;

  // SEQUENCE
  assign bus_done = state == BUS_WAIT && reg_done;
  assign ring_header = state == RING_WAIT && node_frame;
  assign ring_word = state == RING_DATA;
  assign timeout = state == RING_WAIT && !node_frame && wait_count == 6'(WATCHDOG_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word_index <= '0;
      wait_count <= '0;
      keep_data <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          word_index <= '0;
          wait_count <= '0;
          if (request_pop && to_bus) begin
            state <= BUS_WAIT;
          end else if (request_pop) begin
            state <= RING_SEND;
          end
        end
        BUS_WAIT: begin
          if (reg_done) begin
            state <= PUSH;
          end
        end
        RING_SEND: begin
          word_index <= word_index + 2'd1;
          if (word_index == 2'd2) begin
            state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          wait_count <= wait_count + 6'd1;
          word_index <= '0;
          if (node_frame) begin
            keep_data <= node_is_response && node_data[13:12] == 2'd0;
            state <= RING_DATA;
          end else if (timeout) begin
            state <= PUSH;
          end
        end
        RING_DATA: begin
          word_index <= word_index + 2'd1;
          if (word_index == 2'd1) begin
            state <= PUSH;
          end
        end
        default: begin
          if (!port_open || !response_full) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE REGISTER
  // A response is discarded when the port closes while it waits, since
  // only a ring reset closes the port of a running clk side.
  assign response_push = state == PUSH && port_open && !response_full;
  assign response_data = {request_epoch, response_status, response_word};
  assign response_load = bus_done || ring_header || ring_word || timeout;

  peacock_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      response_status <= '0;
      response_word <= '0;
    end else if (bus_done) begin
      response_status <= reg_status;
      response_word <= (reg_status == 2'd0) ? reg_rdata : 32'd0;
    end else if (ring_header) begin
      response_status <= node_is_response ? node_data[13:12] : STATUS_ERROR;
      response_word <= '0;
    end else if (ring_word) begin
      response_word <= {response_word[15:0], keep_data ? node_data : 16'd0};
    end else if (timeout) begin
      response_status <= STATUS_ERROR;
      response_word <= '0;
    end
  end

endmodule
