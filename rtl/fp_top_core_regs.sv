// Core side of the register handshake, with the registers that live on clk.
module fp_top_core_regs
  import fp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  apb_reset,                 // presetn seen on clk
  input  logic                  mbist_mode,

  // HANDSHAKE
  input  logic                  request,
  input  logic [3:0]            request_index,
  input  logic                  request_write,
  input  logic [LANES-1:0]      request_data,
  output logic                  acknowledge,
  output logic [31:0]           response_data,

  // CONTROL
  output logic [LANES-1:0]      lane_enable,
  output logic                  counter_clear,
  output logic                  mbist_start,

  // STATUS
  input  logic [LANES-1:0]      mbist_done,
  input  logic [9*LANES-1:0]    mbist_fail,                // lane i in bits 9i + 8 to 9i
  input  logic [31:0]           ray_count,
  input  logic [31:0]           tile_count,
  input  logic [31:0]           result_count,
  input  logic [31:0]           ray_error_count,
  input  logic [31:0]           tile_error_count
);

  localparam logic [3:0] LANE_ENABLE = 4'd1;
  localparam logic [3:0] COUNTER_CLEAR = 4'd2;
  localparam logic [3:0] MBIST_CONTROL = 4'd3;
  localparam logic [3:0] MBIST_DONE = 4'd4;
  localparam logic [3:0] MBIST_FAIL0 = 4'd5;
  localparam logic [3:0] MBIST_FAIL1 = 4'd6;
  localparam logic [3:0] MBIST_FAIL2 = 4'd7;
  localparam logic [3:0] RAY_COUNT = 4'd8;
  localparam logic [3:0] TILE_COUNT = 4'd9;
  localparam logic [3:0] RESULT_COUNT = 4'd10;
  localparam logic [3:0] RAY_ERROR_COUNT = 4'd11;
  localparam logic [3:0] TILE_ERROR_COUNT = 4'd12;

  // REQUEST SYNCHRONIZER
  // Not reset, so that after a core reset it shows the true level of the request. A reset value
  // of 0 would pass for the low phase that arms the handshake.
  logic request_seen;

  fp_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .in    (request),
    .out   (request_seen)
  );

  // HANDSHAKE STATE
  // A request is served only after it has been seen low since the last reset of either side,
  // so one that was raised before a reset never executes after it.
  logic handshake_reset;
  logic armed;
  logic execute;
  logic write_enable;

  assign handshake_reset = reset | apb_reset;
  assign execute = request_seen & armed & ~acknowledge;
  assign write_enable = execute & request_write;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (~request_seen) begin
        armed <= 1'b1;
      end
      acknowledge <= request_seen & (acknowledge | execute);
    end
  end

  // WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_enable <= '1;
      counter_clear <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      if (write_enable & (request_index == LANE_ENABLE)) begin
        lane_enable <= request_data[LANES-1:0];
      end
      counter_clear <= write_enable & (request_index == COUNTER_CLEAR);
      mbist_start <= write_enable & (request_index == MBIST_CONTROL) & request_data[0] & mbist_mode;
    end
  end

  // READS
  logic [31:0] read_value;

  always_comb begin
    case (request_index)
      LANE_ENABLE: read_value = 32'(lane_enable);
      MBIST_DONE: read_value = 32'(mbist_done);
      MBIST_FAIL0: read_value = 32'(mbist_fail[26:0]);
      MBIST_FAIL1: read_value = 32'(mbist_fail[53:27]);
      MBIST_FAIL2: read_value = 32'(mbist_fail[71:54]);
      RAY_COUNT: read_value = ray_count;
      TILE_COUNT: read_value = tile_count;
      RESULT_COUNT: read_value = result_count;
      RAY_ERROR_COUNT: read_value = ray_error_count;
      TILE_ERROR_COUNT: read_value = tile_error_count;
      default: read_value = 32'd0;
    endcase
  end

  // The value is captured once, when the request executes, and held under the acknowledge.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= read_value;
    end
  end

endmodule
