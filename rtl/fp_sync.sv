// Two-flop synchronizer with a synchronous reset value.
module fp_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic in,
  output logic out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule
