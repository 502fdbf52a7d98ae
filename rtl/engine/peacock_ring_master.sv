// Register ring master with its clock-domain crossing to the engine.

module peacock_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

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

  logic        ring_reset_n;
  logic        clk_done_ring;
  logic        ring_clear_n;
  logic        ring_done_clk;
  logic        clk_clear_n;

  logic        request_push;
  logic [43:0] request_write_data;
  logic        request_full;
  logic        request_pop;
  logic [43:0] request_read_data;
  logic        request_empty;

  logic        response_push;
  logic [34:0] response_write_data;
  logic        response_full;
  logic        response_pop;
  logic [34:0] response_read_data;
  logic        response_empty;

  // RESET HANDSHAKE
  peacock_ring_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_reset_n  (ring_reset_n),
    .clk_done_ring (clk_done_ring),
    .ring_clear_n  (ring_clear_n),
    .ring_done_clk (ring_done_clk),
    .clk_clear_n   (clk_clear_n)
  );

  // CHIP RING SIDE
  peacock_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .clk_done       (clk_done_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .request_push   (request_push),
    .request_data   (request_write_data),
    .request_full   (request_full),
    .response_pop   (response_pop),
    .response_data  (response_read_data),
    .response_empty (response_empty)
  );

  // CROSSING
  // Each FIFO's storage is cleared by the reader's reset, seen in the write
  // domain. A reset of the writer alone keeps it, so an entry the reader is
  // still taking during the notification delay is never a cleared word.
  peacock_async_fifo #(
    .WIDTH (44)
  ) u_request_fifo (
    .write_clk     (ring_clk),
    .write_clear_n (ring_clear_n),
    .storage_rst_n (clk_done_ring),
    .test_enable   (scan_en),
    .write_en      (request_push),
    .write_data    (request_write_data),
    .write_full    (request_full),
    .read_clk      (clk),
    .read_clear_n  (clk_clear_n),
    .read_en       (request_pop),
    .read_data     (request_read_data),
    .read_empty    (request_empty)
  );

  peacock_async_fifo #(
    .WIDTH (35)
  ) u_response_fifo (
    .write_clk     (clk),
    .write_clear_n (clk_clear_n),
    .storage_rst_n (ring_done_clk),
    .test_enable   (scan_en),
    .write_en      (response_push),
    .write_data    (response_write_data),
    .write_full    (response_full),
    .read_clk      (ring_clk),
    .read_clear_n  (ring_clear_n),
    .read_en       (response_pop),
    .read_data     (response_read_data),
    .read_empty    (response_empty)
  );

  // CLK SIDE
  peacock_internal_ring u_execute (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_open      (clk_clear_n),
    .test_enable    (scan_en),
    .request_empty  (request_empty),
    .request_data   (request_read_data),
    .request_pop    (request_pop),
    .response_full  (response_full),
    .response_push  (response_push),
    .response_data  (response_write_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata),
    .node_out_data  (node_out_data),
    .node_out_frame (node_out_frame),
    .node_in_data   (node_in_data),
    .node_in_frame  (node_in_frame)
  );

endmodule
