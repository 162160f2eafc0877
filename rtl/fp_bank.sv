// Voxel bank wrapper around one 256x64 macro.
module fp_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        mbist_mode,

  // STEPPER READ
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic [1:0]  read_word,
  output logic [15:0] voxel,

  // TILE WRITE
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  // MBIST
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  // PORT SELECT
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;
  logic [63:0] ram_out;

  always_comb begin
    if (mbist_mode) begin
      ram_enable = bist_enable;
      ram_write = bist_write;
      ram_address = bist_address;
      ram_data = {64{bist_data}};
    end else begin
      ram_enable = read | write;
      ram_write = write;
      ram_address = write ? write_address : read_address;
      ram_data = write_data;
    end
  end

  // Hold the macro idle in test mode to keep its contents through scan shift and capture.
  fakeram_256x64 u_ram (
    .rd_out  (ram_out),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_data),
    .clk     (clk),
    .ce_in   (ram_enable & ~test_mode)
  );

  // WORD MUX
  logic       read_pending;
  logic [1:0] word_pending;

  always_ff @(posedge clk) begin
    read_pending <= read & ~test_mode;
    word_pending <= read_word;
  end

  // Load the voxel register only after a read, because the macro output is undefined otherwise.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      voxel <= ram_out[16 * word_pending +: 16];
    end
  end

  // MBIST COMPARE
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_check & (ram_out != {64{bist_expect}});
  end

endmodule
