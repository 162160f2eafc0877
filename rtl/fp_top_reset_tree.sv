// Core reset distribution, one register a column outward from the middle of the spine.
module fp_top_reset_tree
  import fp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  output logic [3:0]       column_reset,
  output logic [LANES-1:0] lane_rst_n
);

  // MIDDLE COLUMNS
  always_ff @(posedge clk) begin
    column_reset[1] <= reset;
    column_reset[2] <= reset;
  end

  // OUTER COLUMNS
  always_ff @(posedge clk) begin
    column_reset[0] <= column_reset[1];
    column_reset[3] <= column_reset[2];
  end

  // Lane i sits at column i mod 4 and registers its reset once more at its pin.
  assign lane_rst_n = ~{column_reset, column_reset};

endmodule
