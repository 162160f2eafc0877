// Top level of the forward projector: dispatch, lane queues, result merge and registers around eight lanes.
module syenite_fp
  import fp_pkg::*;
(
  input  logic                       clk,
  input  logic                       pclk,
  input  logic                       scan_clk,
  input  logic                       rst_n,
  input  logic                       presetn,

  // RAYS AND TILE WRITES
  input  logic                       ray_valid,
  output logic                       ray_ready,
  input  logic [RAY_WIDTH-1:0]       ray_data,
  input  logic                       tile_valid,
  output logic                       tile_ready,
  input  logic [TILE_ADDR_WIDTH-1:0] tile_addr,
  input  logic [TILE_DATA_WIDTH-1:0] tile_data,

  // RESULTS
  output logic                       res_valid,
  output logic [RESULT_WIDTH-1:0]    res_data,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // TEST
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       mbist_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int COLUMNS = LANES / 2;
  localparam int LANE_CHAINS = LANES * LANE_SCAN_CHAINS;

  // CLOCK ROOTS
  logic core_clk;
  logic apb_clk;

  fp_clock_mux u_clk_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  fp_clock_mux u_pclk_mux (
    .clk       (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_sync;
  logic apb_reset_sync;
  logic apb_reset_core_sync;
  logic core_in_reset;
  logic core_reset;
  logic apb_reset;
  logic apb_reset_core;

  fp_reset_sync u_rst_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .reset (core_reset_sync)
  );

  fp_reset_sync u_preset_sync (
    .clk   (apb_clk),
    .rst_n (presetn),
    .reset (apb_reset_sync)
  );

  // Each reset also reaches the other domain's side of the register handshake.
  fp_reset_sync u_preset_core_sync (
    .clk   (core_clk),
    .rst_n (presetn),
    .reset (apb_reset_core_sync)
  );

  fp_reset_sync u_core_flag_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .reset (core_in_reset)
  );

  // The reset tree reaches column 0 two cycles after the middle. A synchronizer of its own at the
  // west edge closes the input ports in the meantime.
  logic port_reset_sync;
  logic port_reset;

  fp_reset_sync u_port_rst_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .reset (port_reset_sync)
  );

  // In test mode the reset ports act directly, so the tester controls every reset.
  assign core_reset = test_mode ? ~rst_n : core_reset_sync;
  assign port_reset = test_mode ? ~rst_n : port_reset_sync;
  assign apb_reset = test_mode ? ~presetn : apb_reset_sync;
  assign apb_reset_core = test_mode ? ~presetn : apb_reset_core_sync;

  // RESET TREE
  logic [COLUMNS-1:0] column_reset;
  logic [LANES-1:0]   lane_rst_n;

  fp_top_reset_tree u_reset_tree (
    .clk          (core_clk),
    .reset        (core_reset),
    .column_reset (column_reset),
    .lane_rst_n   (lane_rst_n)
  );

  // LANE SIGNALS
  logic [LANES-1:0]                lane_ray_valid;
  logic [LANES-1:0]                lane_ray_ready;
  logic [RAY_WIDTH-1:0]            lane_ray_data [LANES];
  logic [LANES-1:0]                lane_tile_valid;
  logic [LANES-1:0]                lane_tile_ready;
  logic [LANE_TILE_ADDR_WIDTH-1:0] lane_tile_addr [LANES];
  logic [TILE_DATA_WIDTH-1:0]      lane_tile_data [LANES];
  logic [LANES-1:0]                lane_res_valid;
  logic [LANES-1:0]                lane_res_ready;
  logic [LANE_RESULT_WIDTH-1:0]    lane_res_data [LANES];
  logic [LANES-1:0]                lane_ray_error;
  logic [LANES-1:0]                lane_tile_error;
  logic [LANES-1:0]                lane_mbist_start;
  logic [LANES-1:0]                lane_mbist_done;
  logic [8:0]                      lane_mbist_fail [LANES];
  logic [LANES-1:0]                lane_enable_column;

  // SPINE LINKS
  // Link c enters the stage of column c. Link 0 is the input ports.
  logic                            link_write_valid [COLUMNS+1];
  logic                            link_ray_valid [COLUMNS+1];
  logic [2:0]                      link_write_lane [COLUMNS+1];
  logic [LANE_TILE_ADDR_WIDTH-1:0] link_write_addr [COLUMNS+1];
  logic [TILE_DATA_WIDTH-1:0]      link_write_data [COLUMNS+1];
  logic [RAY_WIDTH-1:0]            link_ray_data [COLUMNS+1];
  logic                            link_ready [COLUMNS+1];

  // The column 0 stage is the west edge input register. Bit 12 of the tile address is reserved.
  assign link_write_valid[0] = tile_valid;
  assign link_ray_valid[0] = ray_valid;
  assign link_write_lane[0] = tile_addr[15:13];
  assign link_write_addr[0] = tile_addr[LANE_TILE_ADDR_WIDTH-1:0];
  assign link_write_data[0] = tile_data;
  assign link_ray_data[0] = ray_data;
  assign link_ready[COLUMNS] = 1'b0;
  assign ray_ready = link_ready[0];
  assign tile_ready = link_ready[0];

  // MERGE LINKS
  // Link c enters the merge stage of column c from the west. The last link is the output register.
  logic                    merge_valid [COLUMNS+1];
  logic [RESULT_WIDTH-1:0] merge_data [COLUMNS+1];
  logic                    merge_ready [COLUMNS+1];

  assign merge_valid[0] = 1'b0;
  assign merge_data[0] = '0;
  assign merge_ready[COLUMNS] = 1'b1;
  assign res_valid = merge_valid[COLUMNS];
  assign res_data = merge_data[COLUMNS];

  // STATUS AND CONTROL AT THE MIDDLE
  logic [LANES-1:0]   center_ray_error;
  logic [LANES-1:0]   center_tile_error;
  logic [LANES-1:0]   center_mbist_done;
  logic [9*LANES-1:0] center_mbist_fail;
  logic [LANES-1:0]   lane_enable;
  logic               mbist_start;
  logic               counter_clear;

  // COLUMNS
  genvar c;
  for (c = 0; c < COLUMNS; c++) begin : column
    localparam int SOUTH = c;
    localparam int NORTH = c + COLUMNS;

    logic [1:0] queue_room;
    logic [1:0] queue_push_write;
    logic [1:0] queue_push_ray;
    logic       column_mbist_start;

    fp_top_spine_stage #(
      .COLUMN (c),
      .LAST   (c == COLUMNS - 1)
    ) u_spine (
      .clk              (core_clk),
      .reset            (column_reset[c]),
      .scan_en          (scan_en),
      .hold             ((c == 0) & (mbist_mode | port_reset)),
      .in_write_valid   (link_write_valid[c]),
      .in_ray_valid     (link_ray_valid[c]),
      .in_write_lane    (link_write_lane[c]),
      .in_write_addr    (link_write_addr[c]),
      .in_write_data    (link_write_data[c]),
      .in_ray_data      (link_ray_data[c]),
      .in_ready         (link_ready[c]),
      .out_write_valid  (link_write_valid[c+1]),
      .out_ray_valid    (link_ray_valid[c+1]),
      .out_write_lane   (link_write_lane[c+1]),
      .out_write_addr   (link_write_addr[c+1]),
      .out_write_data   (link_write_data[c+1]),
      .out_ray_data     (link_ray_data[c+1]),
      .out_ready        (link_ready[c+1]),
      .queue_room       (queue_room),
      .queue_push_write (queue_push_write),
      .queue_push_ray   (queue_push_ray)
    );

    for (genvar row = 0; row < 2; row++) begin : queue
      localparam int LANE = c + COLUMNS * row;

      fp_top_lane_queue #(
        .LANE (LANE)
      ) u_queue (
        .clk             (core_clk),
        .reset           (column_reset[c]),
        .scan_en         (scan_en),
        .enable          (lane_enable_column[LANE]),
        .push_write      (queue_push_write[row]),
        .push_ray        (queue_push_ray[row]),
        .write_addr      (link_write_addr[c+1]),
        .write_data      (link_write_data[c+1]),
        .ray_fields      (link_ray_data[c+1][RAY_WIDTH-4:0]),
        .room            (queue_room[row]),
        .lane_ray_valid  (lane_ray_valid[LANE]),
        .lane_ray_ready  (lane_ray_ready[LANE]),
        .lane_ray_data   (lane_ray_data[LANE]),
        .lane_tile_valid (lane_tile_valid[LANE]),
        .lane_tile_ready (lane_tile_ready[LANE]),
        .lane_tile_addr  (lane_tile_addr[LANE]),
        .lane_tile_data  (lane_tile_data[LANE])
      );
    end

    fp_top_merge_stage #(
      .COLUMN (c),
      .LAST   (c == COLUMNS - 1)
    ) u_merge (
      .clk         (core_clk),
      .reset       (column_reset[c]),
      .scan_en     (scan_en),
      .west_valid  (merge_valid[c]),
      .west_data   (merge_data[c]),
      .west_ready  (merge_ready[c]),
      .south_valid (lane_res_valid[SOUTH]),
      .south_data  (lane_res_data[SOUTH]),
      .south_ready (lane_res_ready[SOUTH]),
      .north_valid (lane_res_valid[NORTH]),
      .north_data  (lane_res_data[NORTH]),
      .north_ready (lane_res_ready[NORTH]),
      .out_valid   (merge_valid[c+1]),
      .out_data    (merge_data[c+1]),
      .out_ready   (merge_ready[c+1])
    );

    // Status goes to the middle and control comes back through two registers each way, so no
    // path spans more than one column.
    fp_top_pipe #(
      .WIDTH (24),
      .DEPTH (2)
    ) u_status_pipe (
      .clk (core_clk),
      .in  ({lane_mbist_fail[NORTH], lane_mbist_fail[SOUTH],
             lane_mbist_done[NORTH], lane_mbist_done[SOUTH],
             lane_tile_error[NORTH], lane_tile_error[SOUTH],
             lane_ray_error[NORTH], lane_ray_error[SOUTH]}),
      .out ({center_mbist_fail[9*NORTH+8:9*NORTH], center_mbist_fail[9*SOUTH+8:9*SOUTH],
             center_mbist_done[NORTH], center_mbist_done[SOUTH],
             center_tile_error[NORTH], center_tile_error[SOUTH],
             center_ray_error[NORTH], center_ray_error[SOUTH]})
    );

    fp_top_pipe #(
      .WIDTH (3),
      .DEPTH (2)
    ) u_control_pipe (
      .clk (core_clk),
      .in  ({lane_enable[NORTH], lane_enable[SOUTH], mbist_start}),
      .out ({lane_enable_column[NORTH], lane_enable_column[SOUTH], column_mbist_start})
    );

    assign lane_mbist_start[SOUTH] = column_mbist_start;
    assign lane_mbist_start[NORTH] = column_mbist_start;
  end

  // TRAFFIC EVENTS
  logic ray_accepted;
  logic tile_accepted;
  logic result_sent;

  fp_top_pipe #(
    .WIDTH (2),
    .DEPTH (2)
  ) u_accept_pipe (
    .clk (core_clk),
    .in  ({ray_valid & ray_ready, tile_valid & tile_ready}),
    .out ({ray_accepted, tile_accepted})
  );

  fp_top_pipe #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_result_pipe (
    .clk (core_clk),
    .in  (res_valid),
    .out (result_sent)
  );

  // COUNTERS
  logic [31:0] ray_count;
  logic [31:0] tile_count;
  logic [31:0] result_count;
  logic [31:0] ray_error_count;
  logic [31:0] tile_error_count;

  fp_top_counters u_counters (
    .clk              (core_clk),
    .reset            (core_reset),
    .clear            (counter_clear),
    .ray_accepted     (ray_accepted),
    .tile_accepted    (tile_accepted),
    .result_sent      (result_sent),
    .ray_error        (center_ray_error),
    .tile_error       (center_tile_error),
    .ray_count        (ray_count),
    .tile_count       (tile_count),
    .result_count     (result_count),
    .ray_error_count  (ray_error_count),
    .tile_error_count (tile_error_count)
  );

  // REGISTER HANDSHAKE
  logic        request;
  logic [3:0]  request_index;
  logic        request_write;
  logic [7:0]  request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  fp_top_apb u_apb (
    .clk           (apb_clk),
    .reset         (apb_reset),
    .core_in_reset (core_in_reset),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_data (response_data)
  );

  fp_top_core_regs u_core_regs (
    .clk              (core_clk),
    .reset            (core_reset),
    .apb_reset        (apb_reset_core),
    .mbist_mode       (mbist_mode),
    .request          (request),
    .request_index    (request_index),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .lane_enable      (lane_enable),
    .counter_clear    (counter_clear),
    .mbist_start      (mbist_start),
    .mbist_done       (center_mbist_done),
    .mbist_fail       (center_mbist_fail),
    .ray_count        (ray_count),
    .tile_count       (tile_count),
    .result_count     (result_count),
    .ray_error_count  (ray_error_count),
    .tile_error_count (tile_error_count)
  );

  // LANES
  // Chain i below 32 is chain i mod 4 of lane i / 4. The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:LANE_CHAINS] = '0;

  fp_lane u_lane0 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[0]),
    .ray_valid   (lane_ray_valid[0]),
    .ray_ready   (lane_ray_ready[0]),
    .ray_data    (lane_ray_data[0]),
    .tile_valid  (lane_tile_valid[0]),
    .tile_ready  (lane_tile_ready[0]),
    .tile_addr   (lane_tile_addr[0]),
    .tile_data   (lane_tile_data[0]),
    .res_valid   (lane_res_valid[0]),
    .res_ready   (lane_res_ready[0]),
    .res_data    (lane_res_data[0]),
    .ray_error   (lane_ray_error[0]),
    .tile_error  (lane_tile_error[0]),
    .mbist_start (lane_mbist_start[0]),
    .mbist_done  (lane_mbist_done[0]),
    .mbist_fail  (lane_mbist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  fp_lane u_lane1 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[1]),
    .ray_valid   (lane_ray_valid[1]),
    .ray_ready   (lane_ray_ready[1]),
    .ray_data    (lane_ray_data[1]),
    .tile_valid  (lane_tile_valid[1]),
    .tile_ready  (lane_tile_ready[1]),
    .tile_addr   (lane_tile_addr[1]),
    .tile_data   (lane_tile_data[1]),
    .res_valid   (lane_res_valid[1]),
    .res_ready   (lane_res_ready[1]),
    .res_data    (lane_res_data[1]),
    .ray_error   (lane_ray_error[1]),
    .tile_error  (lane_tile_error[1]),
    .mbist_start (lane_mbist_start[1]),
    .mbist_done  (lane_mbist_done[1]),
    .mbist_fail  (lane_mbist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  fp_lane u_lane2 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[2]),
    .ray_valid   (lane_ray_valid[2]),
    .ray_ready   (lane_ray_ready[2]),
    .ray_data    (lane_ray_data[2]),
    .tile_valid  (lane_tile_valid[2]),
    .tile_ready  (lane_tile_ready[2]),
    .tile_addr   (lane_tile_addr[2]),
    .tile_data   (lane_tile_data[2]),
    .res_valid   (lane_res_valid[2]),
    .res_ready   (lane_res_ready[2]),
    .res_data    (lane_res_data[2]),
    .ray_error   (lane_ray_error[2]),
    .tile_error  (lane_tile_error[2]),
    .mbist_start (lane_mbist_start[2]),
    .mbist_done  (lane_mbist_done[2]),
    .mbist_fail  (lane_mbist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  fp_lane u_lane3 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[3]),
    .ray_valid   (lane_ray_valid[3]),
    .ray_ready   (lane_ray_ready[3]),
    .ray_data    (lane_ray_data[3]),
    .tile_valid  (lane_tile_valid[3]),
    .tile_ready  (lane_tile_ready[3]),
    .tile_addr   (lane_tile_addr[3]),
    .tile_data   (lane_tile_data[3]),
    .res_valid   (lane_res_valid[3]),
    .res_ready   (lane_res_ready[3]),
    .res_data    (lane_res_data[3]),
    .ray_error   (lane_ray_error[3]),
    .tile_error  (lane_tile_error[3]),
    .mbist_start (lane_mbist_start[3]),
    .mbist_done  (lane_mbist_done[3]),
    .mbist_fail  (lane_mbist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  fp_lane u_lane4 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[4]),
    .ray_valid   (lane_ray_valid[4]),
    .ray_ready   (lane_ray_ready[4]),
    .ray_data    (lane_ray_data[4]),
    .tile_valid  (lane_tile_valid[4]),
    .tile_ready  (lane_tile_ready[4]),
    .tile_addr   (lane_tile_addr[4]),
    .tile_data   (lane_tile_data[4]),
    .res_valid   (lane_res_valid[4]),
    .res_ready   (lane_res_ready[4]),
    .res_data    (lane_res_data[4]),
    .ray_error   (lane_ray_error[4]),
    .tile_error  (lane_tile_error[4]),
    .mbist_start (lane_mbist_start[4]),
    .mbist_done  (lane_mbist_done[4]),
    .mbist_fail  (lane_mbist_fail[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  fp_lane u_lane5 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[5]),
    .ray_valid   (lane_ray_valid[5]),
    .ray_ready   (lane_ray_ready[5]),
    .ray_data    (lane_ray_data[5]),
    .tile_valid  (lane_tile_valid[5]),
    .tile_ready  (lane_tile_ready[5]),
    .tile_addr   (lane_tile_addr[5]),
    .tile_data   (lane_tile_data[5]),
    .res_valid   (lane_res_valid[5]),
    .res_ready   (lane_res_ready[5]),
    .res_data    (lane_res_data[5]),
    .ray_error   (lane_ray_error[5]),
    .tile_error  (lane_tile_error[5]),
    .mbist_start (lane_mbist_start[5]),
    .mbist_done  (lane_mbist_done[5]),
    .mbist_fail  (lane_mbist_fail[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  fp_lane u_lane6 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[6]),
    .ray_valid   (lane_ray_valid[6]),
    .ray_ready   (lane_ray_ready[6]),
    .ray_data    (lane_ray_data[6]),
    .tile_valid  (lane_tile_valid[6]),
    .tile_ready  (lane_tile_ready[6]),
    .tile_addr   (lane_tile_addr[6]),
    .tile_data   (lane_tile_data[6]),
    .res_valid   (lane_res_valid[6]),
    .res_ready   (lane_res_ready[6]),
    .res_data    (lane_res_data[6]),
    .ray_error   (lane_ray_error[6]),
    .tile_error  (lane_tile_error[6]),
    .mbist_start (lane_mbist_start[6]),
    .mbist_done  (lane_mbist_done[6]),
    .mbist_fail  (lane_mbist_fail[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  fp_lane u_lane7 (
    .clk         (core_clk),
    .rst_n       (lane_rst_n[7]),
    .ray_valid   (lane_ray_valid[7]),
    .ray_ready   (lane_ray_ready[7]),
    .ray_data    (lane_ray_data[7]),
    .tile_valid  (lane_tile_valid[7]),
    .tile_ready  (lane_tile_ready[7]),
    .tile_addr   (lane_tile_addr[7]),
    .tile_data   (lane_tile_data[7]),
    .res_valid   (lane_res_valid[7]),
    .res_ready   (lane_res_ready[7]),
    .res_data    (lane_res_data[7]),
    .ray_error   (lane_ray_error[7]),
    .tile_error  (lane_tile_error[7]),
    .mbist_start (lane_mbist_start[7]),
    .mbist_done  (lane_mbist_done[7]),
    .mbist_fail  (lane_mbist_fail[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

endmodule
