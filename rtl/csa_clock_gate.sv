// ============================================================================
// csa_clock_gate.sv
// Clock gate wrapper on the kit's ICG cell
// ============================================================================

module csa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset so that a synchronous reset reaches the flops
  logic gate_enable;

  assign gate_enable = enable | ~reset_n;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
