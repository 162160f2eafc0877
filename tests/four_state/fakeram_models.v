// Plain SRAM models for four-state simulation, contents unknown at power-up.
module four_state_ram #(
  parameter WIDTH = 64
) (
  output reg [WIDTH-1:0] rd_out,
  input      [7:0]       addr_in,
  input                  we_in,
  input      [WIDTH-1:0] wd_in,
  input                  clk,
  input                  ce_in
);

  reg [WIDTH-1:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  four_state_ram #(.WIDTH(64)) u_ram (.*);

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  four_state_ram #(.WIDTH(128)) u_ram (.*);

endmodule
