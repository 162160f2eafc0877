// Reset synchronizer: two flops sample the asynchronous reset input.
module fp_reset_sync (
  input  logic clk,
  input  logic rst_n,           // asynchronous, active low
  output logic reset            // synchronous, active high
);

  // No reset of their own, since the reset input is their data and it is held for many cycles
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
