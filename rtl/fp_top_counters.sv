// Traffic and error counters read through the APB registers.
module fp_top_counters
  import fp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,

  // EVENTS
  input  logic             ray_accepted,
  input  logic             tile_accepted,
  input  logic             result_sent,
  input  logic [LANES-1:0] ray_error,
  input  logic [LANES-1:0] tile_error,

  // COUNTS
  output logic [31:0]      ray_count,
  output logic [31:0]      tile_count,
  output logic [31:0]      result_count,
  output logic [31:0]      ray_error_count,
  output logic [31:0]      tile_error_count
);

  // ERROR SUMS
  // Up to eight lanes report in one cycle. The sums take a register of their own ahead of the
  // 32-bit adders, with no reset, because their inputs are held at zero through any reset.
  logic [3:0] ray_error_total;
  logic [3:0] tile_error_total;
  logic [3:0] ray_error_sum;
  logic [3:0] tile_error_sum;

  always_comb begin
    ray_error_total = 4'd0;
    tile_error_total = 4'd0;
    for (int i = 0; i < LANES; i++) begin
      ray_error_total = ray_error_total + 4'(ray_error[i]);
      tile_error_total = tile_error_total + 4'(tile_error[i]);
    end
  end

  always_ff @(posedge clk) begin
    ray_error_sum <= ray_error_total;
    tile_error_sum <= tile_error_total;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      ray_count <= 32'd0;
      tile_count <= 32'd0;
      result_count <= 32'd0;
      ray_error_count <= 32'd0;
      tile_error_count <= 32'd0;
    end else begin
      ray_count <= ray_count + 32'(ray_accepted);
      tile_count <= tile_count + 32'(tile_accepted);
      result_count <= result_count + 32'(result_sent);
      ray_error_count <= ray_error_count + 32'(ray_error_sum);
      tile_error_count <= tile_error_count + 32'(tile_error_sum);
    end
  end

endmodule
