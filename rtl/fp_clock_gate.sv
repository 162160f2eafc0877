// Clock gate wrapper around the ASAP7 integrated clock gate.
module fp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,          // registered reset, opens the gate
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate so that gated flops see edges while it is asserted
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
