// In-order queue of rays and tile writes for one lane, of which only the head is offered.
module fp_top_lane_queue
  import fp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            enable,          // LANE_ENABLE bit of this lane

  // SPINE SIDE
  input  logic                            push_write,
  input  logic                            push_ray,
  input  logic [LANE_TILE_ADDR_WIDTH-1:0] write_addr,
  input  logic [TILE_DATA_WIDTH-1:0]      write_data,
  input  logic [RAY_WIDTH-4:0]            ray_fields,      // descriptor below the lane field
  output logic                            room,

  // LANE SIDE
  output logic                            lane_ray_valid,
  input  logic                            lane_ray_ready,
  output logic [RAY_WIDTH-1:0]            lane_ray_data,
  output logic                            lane_tile_valid,
  input  logic                            lane_tile_ready,
  output logic [LANE_TILE_ADDR_WIDTH-1:0] lane_tile_addr,
  output logic [TILE_DATA_WIDTH-1:0]      lane_tile_data
);

  localparam int DEPTH = 4;
  localparam int PAYLOAD_WIDTH = RAY_WIDTH - 3;
  localparam int WRITE_WIDTH = LANE_TILE_ADDR_WIDTH + TILE_DATA_WIDTH;
  localparam logic [2:0] LANE_NUMBER = LANE[2:0];

  // ENTRY FORMAT
  // Bit PAYLOAD_WIDTH marks a tile write. A write keeps {addr, data} in the low bits and
  // leaves the rest of the payload unused.
  logic [PAYLOAD_WIDTH:0] incoming;
  logic                   push;

  assign push = push_write | push_ray;
  assign incoming[PAYLOAD_WIDTH] = push_write;
  assign incoming[PAYLOAD_WIDTH-1:WRITE_WIDTH] = ray_fields[PAYLOAD_WIDTH-1:WRITE_WIDTH];
  assign incoming[WRITE_WIDTH-1:0] = push_write ? {write_addr, write_data} : ray_fields[WRITE_WIDTH-1:0];

  // POINTERS
  // Head and tail are one hot, so the head read is a flat AND-OR over the entries.
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [2:0]       count;
  logic             shown;                                 // head offered and not yet taken
  logic             offer;
  logic             pop;

  // STORAGE
  logic [PAYLOAD_WIDTH:0] stored [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic                   entry_clk;
    logic [PAYLOAD_WIDTH:0] contents;

    fp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & tail[k]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      contents <= incoming;
    end

    assign stored[k] = contents;
  end

  // HEAD TO THE LANE
  logic [PAYLOAD_WIDTH:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_entry = head_entry | (stored[k] & {(PAYLOAD_WIDTH + 1){head[k]}});
    end
  end

  // A head that is already offered stays offered when its enable bit clears, so that a valid
  // never falls at the lane without a transfer.
  assign offer = (count != 3'd0) & (enable | shown);
  assign lane_ray_valid = offer & ~head_entry[PAYLOAD_WIDTH];
  assign lane_tile_valid = offer & head_entry[PAYLOAD_WIDTH];
  assign lane_ray_data = {LANE_NUMBER, head_entry[PAYLOAD_WIDTH-1:0]};
  assign lane_tile_addr = head_entry[WRITE_WIDTH-1:TILE_DATA_WIDTH];
  assign lane_tile_data = head_entry[TILE_DATA_WIDTH-1:0];

  assign pop = (lane_ray_valid & lane_ray_ready) | (lane_tile_valid & lane_tile_ready);
  assign room = ~count[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= 3'd0;
      shown <= 1'b0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(pop);
      shown <= offer & ~pop;
    end
  end

endmodule
