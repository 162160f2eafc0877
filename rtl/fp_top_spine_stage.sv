// One column of the dispatch spine, a slot register with a skid behind it.
module fp_top_spine_stage
  import fp_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter bit LAST = 1'b0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            hold,            // keeps in_ready low

  // WEST SIDE
  input  logic                            in_write_valid,
  input  logic                            in_ray_valid,
  input  logic [2:0]                      in_write_lane,
  input  logic [LANE_TILE_ADDR_WIDTH-1:0] in_write_addr,
  input  logic [TILE_DATA_WIDTH-1:0]      in_write_data,
  input  logic [RAY_WIDTH-1:0]            in_ray_data,
  output logic                            in_ready,

  // EAST SIDE
  output logic                            out_write_valid,
  output logic                            out_ray_valid,
  output logic [2:0]                      out_write_lane,
  output logic [LANE_TILE_ADDR_WIDTH-1:0] out_write_addr,
  output logic [TILE_DATA_WIDTH-1:0]      out_write_data,
  output logic [RAY_WIDTH-1:0]            out_ray_data,
  input  logic                            out_ready,

  // LANE QUEUES OF THIS COLUMN
  input  logic [1:0]                      queue_room,      // bit 0 south lane, bit 1 north lane
  output logic [1:0]                      queue_push_write,
  output logic [1:0]                      queue_push_ray
);

  localparam logic [1:0] PLACE = COLUMN[1:0];

  // SLOT REGISTERS
  logic                            main_write_valid;
  logic                            main_ray_valid;
  logic [2:0]                      main_write_lane;
  logic [LANE_TILE_ADDR_WIDTH-1:0] main_write_addr;
  logic [TILE_DATA_WIDTH-1:0]      main_write_data;
  logic [RAY_WIDTH-1:0]            main_ray_data;

  logic                            skid_write_valid;
  logic                            skid_ray_valid;
  logic [2:0]                      skid_write_lane;
  logic [LANE_TILE_ADDR_WIDTH-1:0] skid_write_addr;
  logic [TILE_DATA_WIDTH-1:0]      skid_write_data;
  logic [RAY_WIDTH-1:0]            skid_ray_data;

  // EXITS AT THIS COLUMN
  logic write_here;
  logic ray_here;
  logic write_east;
  logic ray_east;
  logic write_north;
  logic ray_north;
  logic same_queue;
  logic local_ok;
  logic advance;
  logic split;
  logic push_write;
  logic push_ray;

  // Lane i sits at column i mod 4, so the two low lane bits pick the column and bit 2 the row.
  assign write_here = main_write_valid & (LAST | (main_write_lane[1:0] == PLACE));
  assign ray_here = main_ray_valid & (LAST | (main_ray_data[RAY_WIDTH-2:RAY_WIDTH-3] == PLACE));
  assign write_east = main_write_valid & ~write_here;
  assign ray_east = main_ray_valid & ~ray_here;
  assign write_north = main_write_lane[2];
  assign ray_north = main_ray_data[RAY_WIDTH-1];

  // A queue takes one entry a cycle. A write and a ray for the same lane leave in two cycles,
  // write first, and the ray stays in the slot meanwhile.
  assign same_queue = write_here & ray_here & (write_north == ray_north);
  assign local_ok = (~write_here | queue_room[write_north]) & (~ray_here | queue_room[ray_north]) & ~same_queue;
  assign advance = local_ok & (~(write_east | ray_east) | out_ready);
  assign split = same_queue & queue_room[write_north];

  assign push_write = write_here & (advance | split);
  assign push_ray = ray_here & advance;
  assign queue_push_write = {push_write & write_north, push_write & ~write_north};
  assign queue_push_ray = {push_ray & ray_north, push_ray & ~ray_north};

  // EAST OUTPUT
  assign out_write_valid = write_east & local_ok;
  assign out_ray_valid = ray_east & local_ok;
  assign out_write_lane = main_write_lane;
  assign out_write_addr = main_write_addr;
  assign out_write_data = main_write_data;
  assign out_ray_data = main_ray_data;

  // SLOT CONTROL
  logic in_write_fire;
  logic in_ray_fire;
  logic in_fire;
  logic skid_valid;
  logic main_load;
  logic skid_load;

  assign in_write_fire = in_write_valid & in_ready;
  assign in_ray_fire = in_ray_valid & in_ready;
  assign in_fire = in_write_fire | in_ray_fire;
  assign skid_valid = skid_write_valid | skid_ray_valid;
  assign main_load = advance & (skid_valid | in_fire);
  assign skid_load = ~advance & in_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_write_valid <= 1'b0;
      main_ray_valid <= 1'b0;
      skid_write_valid <= 1'b0;
      skid_ray_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        main_write_valid <= skid_valid ? skid_write_valid : in_write_fire;
        main_ray_valid <= skid_valid ? skid_ray_valid : in_ray_fire;
        skid_write_valid <= 1'b0;
        skid_ray_valid <= 1'b0;
      end else begin
        if (split) begin
          main_write_valid <= 1'b0;
        end
        if (in_fire) begin
          skid_write_valid <= in_write_fire;
          skid_ray_valid <= in_ray_fire;
        end
      end
      in_ready <= ~hold & (advance | ~(skid_valid | in_fire));
    end
  end

  // SLOT DATA
  logic main_clk;
  logic skid_clk;

  fp_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_write_lane <= skid_valid ? skid_write_lane : in_write_lane;
    main_write_addr <= skid_valid ? skid_write_addr : in_write_addr;
    main_write_data <= skid_valid ? skid_write_data : in_write_data;
    main_ray_data <= skid_valid ? skid_ray_data : in_ray_data;
  end

  fp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_write_lane <= in_write_lane;
    skid_write_addr <= in_write_addr;
    skid_write_data <= in_write_data;
    skid_ray_data <= in_ray_data;
  end

endmodule
