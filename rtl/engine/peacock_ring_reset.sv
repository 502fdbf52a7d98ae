// Reset synchronizers and cross notification for the ring crossing.

module peacock_ring_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_reset_n,   // ring domain, own reset
  output logic clk_done_ring,  // ring domain, clk reset is over
  output logic ring_clear_n,   // ring domain, FIFO pointers and ports
  output logic ring_done_clk,  // clk domain, ring reset is over
  output logic clk_clear_n     // clk domain, FIFO pointers and ports
);

  logic rst_late_n;

  // RING DOMAIN
  peacock_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_n)
  );

  peacock_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_clk_done_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_done_ring)
  );

  assign ring_clear_n = ring_reset_n && clk_done_ring;

  // CLK DOMAIN
  peacock_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ring_done_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_reset_n),
    .q     (ring_done_clk)
  );

  // Clear the clk side pointers eight cycles after rst_n falls. The jump to
  // zero is not Gray coded, so the ring side must close its ports before the
  // jump can reach its synchronizers. The notification may be captured one
  // ring_clk cycle late, and eight clk cycles cover that cycle.
  peacock_sync #(
    .WIDTH  (1),
    .STAGES (8)
  ) u_rst_delay (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_late_n)
  );

  assign clk_clear_n = rst_late_n && ring_done_clk;

endmodule
