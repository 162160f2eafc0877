// One-cycle 32-bit accumulator of exponential-sum terms.
module fp_exp_accumulator #(
  parameter int TERMS = 1
) (
  input  logic                   clk,     // ticks once for every accumulated cycle
  input  logic                   first,   // first cycle of a ray
  input  logic [TERMS-1:0][23:0] term,
  output logic [31:0]            total
);

  logic [31:0] base;
  logic [31:0] sum;

  assign base = first ? '0 : total;

  always_comb begin
    sum = base;
    for (int i = 0; i < TERMS; i++) begin
      sum = sum + 32'(term[i]);
    end
  end

  always_ff @(posedge clk) begin
    total <= sum;
  end

endmodule
