// Latch-based clock gate that stays open while its domain is in reset.

module peacock_clock_gate #(
  parameter int DRIVE = 1                  // 1 for register groups, 5 into a macro clock pin
) (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  // Keep the gate open in reset so the gated registers take the synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  // A macro clock pin loads about 25 fF, which the x1 cell drives with a 290 ps slew at SS,
  // over the macros' 227 ps limit, so a macro gate takes the x5 cell.
  if (DRIVE == 5) begin : g_cell
    ICGx5_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (gate_enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_cell
    ICGx1_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (gate_enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
