// Core reset distribution, one register a column outward from the middle of the spine.
module fp_top_reset_tree
  import fp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  output logic [3:0]       column_reset,
  output logic [LANES-1:0] lane_rst_n
);

  // Each column's register is a process of its own marked keep. Synthesis otherwise merges the two
  // middle registers, which share their input, and then the two outer ones: build 1.1's netlist held
  // two registers where this module has four, and the one left for columns 1 and 2 sat 120 um south of
  // the spine, 0.74 ns from its clock pin to column 1's clock-gate enables (top setup -73.1 ps).

  // MIDDLE COLUMNS
  (* keep *) always_ff @(posedge clk) column_reset[1] <= reset;
  (* keep *) always_ff @(posedge clk) column_reset[2] <= reset;

  // OUTER COLUMNS
  (* keep *) always_ff @(posedge clk) column_reset[0] <= column_reset[1];
  (* keep *) always_ff @(posedge clk) column_reset[3] <= column_reset[2];

  // Lane i sits at column i mod 4 and registers its reset once more at its pin.
  assign lane_rst_n = ~{column_reset, column_reset};

endmodule
