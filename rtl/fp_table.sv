// Attenuation table wrapper around one 256x128 macro.
module fp_table (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         mbist_mode,

  // EXPONENTIAL UNIT READ
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  // TILE WRITE
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // MBIST
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  // PORT SELECT
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;

  always_comb begin
    if (mbist_mode) begin
      ram_enable = bist_enable;
      ram_write = bist_write;
      ram_address = bist_address;
      ram_data = {128{bist_data}};
    end else begin
      ram_enable = read | write;
      ram_write = write;
      ram_address = write ? write_address : read_address;
      ram_data = write_data;
    end
  end

  // Hold the macro idle in test mode to keep its contents through scan shift and capture.
  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_data),
    .clk     (clk),
    .ce_in   (ram_enable & ~test_mode)
  );

  // MBIST COMPARE
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_check & (read_data != {128{bist_expect}});
  end

endmodule
