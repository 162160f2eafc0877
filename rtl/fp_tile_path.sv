// Tile write path with the table pair rule.
module fp_tile_path (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         mbist_mode,

  // TILE PORT
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [11:0]  tile_addr,
  input  logic [63:0]  tile_data,
  output logic         tile_error,

  // ORDERING
  input  logic         bank_idle,        // no earlier ray has bank reads left
  input  logic         table_idle,       // no earlier ray has table reads left

  // WRITES
  output logic [7:0]   bank_write,
  output logic         table_write,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,
  output logic [127:0] table_write_data
);

  // ACCEPT
  // Accept a write only once every earlier ray is past the memory it writes. Ready is registered,
  // and after an acceptance it stays high only if a write of any target would be allowed next.
  logic [3:0] target_in;
  logic       allowed;
  logic       accept;

  assign target_in = tile_addr[11:8];
  assign accept = tile_valid & tile_ready;

  always_comb begin
    if (target_in[3] == 1'b0) begin
      allowed = bank_idle;
    end else if (target_in == 4'd9) begin
      allowed = table_idle;
    end else begin
      allowed = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= ~mbist_mode & tile_valid & (accept ? table_idle : allowed);
    end
  end

  // INPUT REGISTER
  logic       pending;
  logic [3:0] target;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      target <= target_in;
      write_address <= tile_addr[7:0];
      write_data <= tile_data;
    end
  end

  // PAIR RULES
  logic       held;
  logic [7:0] held_address;
  logic [63:0] held_data;
  logic       low_half;
  logic       high_half;
  logic       pair_match;
  logic       dropped;

  assign low_half = pending & (target == 4'd8);
  assign high_half = pending & (target == 4'd9);
  assign pair_match = held & (held_address == write_address);
  assign dropped = (low_half & held) | (high_half & ~pair_match) | (pending & (target >= 4'd10));

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else if (low_half) begin
      held <= 1'b1;
    end else if (high_half) begin
      held <= 1'b0;
    end
  end

  // HOLDING REGISTER
  logic hold_clk;

  fp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (low_half),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_address <= write_address;
    held_data <= write_data;
  end

  // WRITES
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = pending & (target == 4'(b));
    end
  end

  assign table_write = high_half & pair_match;
  assign table_write_data = {write_data, held_data};

  // ERROR PULSE
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_error <= 1'b0;
    end else begin
      tile_error <= dropped;
    end
  end

endmodule
