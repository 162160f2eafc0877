// Projector lane partition with its nine macros.
module fp_lane
  import fp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // RAYS
  input  logic                            ray_valid,
  output logic                            ray_ready,
  input  logic [RAY_WIDTH-1:0]            ray_data,
  output logic                            ray_error,

  // TILE WRITES
  input  logic                            tile_valid,
  output logic                            tile_ready,
  input  logic [LANE_TILE_ADDR_WIDTH-1:0] tile_addr,
  input  logic [TILE_DATA_WIDTH-1:0]      tile_data,
  output logic                            tile_error,

  // RESULTS
  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [LANE_RESULT_WIDTH-1:0]    res_data,

  // MBIST
  input  logic                            mbist_start,
  output logic                            mbist_done,
  output logic [8:0]                      mbist_fail,

  // TEST
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic                            mbist_mode,
  input  logic [LANE_SCAN_CHAINS-1:0]     scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]     scan_out
);

  // PIN REGISTERS
  // test_mode and scan_en stay unregistered, because a flop on either would sit in a scan chain
  // and toggle the macro enables and clock gates during shift.
  logic reset;
  logic bist_mode;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    bist_mode <= mbist_mode;
  end

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // RAY QUEUE
  logic         head_valid;
  logic [124:0] head_data;
  logic         ray_start;

  fp_ray_queue u_ray_queue (
    .clk        (clk),
    .reset      (reset),
    .mbist_mode (bist_mode),
    .ray_valid  (ray_valid),
    .ray_ready  (ray_ready),
    .ray_data   (ray_data[124:0]),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (ray_start)
  );

  // STEPPER
  logic       region_full;
  logic       ray_slot;
  logic       ray_rejected;
  logic       stepping;
  logic       plane_valid;
  logic       plane_first;
  logic       plane_last;
  logic       plane_sample;
  logic       plane_slot;
  logic       plane_clamped;
  logic [3:0][7:0] plane_address;
  logic [3:0][1:0] plane_word;
  logic [7:0] plane_fraction_u;
  logic [7:0] plane_fraction_v;
  logic [3:0] plane_select_u;
  logic [3:0] plane_select_v;

  fp_stepper u_stepper (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ray_valid        (head_valid),
    .ray_descriptor   (head_data),
    .region_full      (region_full),
    .ray_start        (ray_start),
    .ray_slot         (ray_slot),
    .ray_rejected     (ray_rejected),
    .stepping         (stepping),
    .plane_valid      (plane_valid),
    .plane_first      (plane_first),
    .plane_last       (plane_last),
    .plane_sample     (plane_sample),
    .plane_slot       (plane_slot),
    .plane_clamped    (plane_clamped),
    .plane_address    (plane_address),
    .plane_word       (plane_word),
    .plane_fraction_u (plane_fraction_u),
    .plane_fraction_v (plane_fraction_v),
    .plane_select_u   (plane_select_u),
    .plane_select_v   (plane_select_v)
  );

  // RAY ERROR
  always_ff @(posedge clk) begin
    if (reset) begin
      ray_error <= 1'b0;
    end else begin
      ray_error <= plane_valid & plane_last & (~plane_sample | plane_clamped);
    end
  end

  // TILE PATH
  logic         bank_idle;
  logic         table_idle;
  logic [7:0]   bank_write;
  logic         table_write;
  logic [7:0]   write_address;
  logic [63:0]  write_data;
  logic [127:0] table_write_data;

  fp_tile_path u_tile_path (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .mbist_mode       (bist_mode),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_addr        (tile_addr),
    .tile_data        (tile_data),
    .tile_error       (tile_error),
    .bank_idle        (bank_idle),
    .table_idle       (table_idle),
    .bank_write       (bank_write),
    .table_write      (table_write),
    .write_address    (write_address),
    .write_data       (write_data),
    .table_write_data (table_write_data)
  );

  // MBIST
  logic       bist_enable;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic [8:0] bist_mismatch;

  fp_mbist u_mbist (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .mbist_mode    (bist_mode),
    .mbist_start   (mbist_start),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // VOXEL BANKS
  // Bank b = {material, (x+z) mod 2, (y+z) mod 2}. Both materials of a position share its address.
  logic        plane_read;
  logic [7:0][15:0] voxel;

  assign plane_read = plane_valid & plane_sample;

  fp_bank u_bank0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[0]),
    .read_word     (plane_word[0]),
    .voxel         (voxel[0]),
    .write         (bank_write[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  fp_bank u_bank1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[1]),
    .read_word     (plane_word[1]),
    .voxel         (voxel[1]),
    .write         (bank_write[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  fp_bank u_bank2 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[2]),
    .read_word     (plane_word[2]),
    .voxel         (voxel[2]),
    .write         (bank_write[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  fp_bank u_bank3 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[3]),
    .read_word     (plane_word[3]),
    .voxel         (voxel[3]),
    .write         (bank_write[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
  );

  fp_bank u_bank4 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[0]),
    .read_word     (plane_word[0]),
    .voxel         (voxel[4]),
    .write         (bank_write[4]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

  fp_bank u_bank5 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[1]),
    .read_word     (plane_word[1]),
    .voxel         (voxel[5]),
    .write         (bank_write[5]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[5])
  );

  fp_bank u_bank6 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[2]),
    .read_word     (plane_word[2]),
    .voxel         (voxel[6]),
    .write         (bank_write[6]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[6])
  );

  fp_bank u_bank7 (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (plane_read),
    .read_address  (plane_address[3]),
    .read_word     (plane_word[3]),
    .voxel         (voxel[7]),
    .write         (bank_write[7]),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[7])
  );

  // INTERPOLATOR
  logic        handoff_valid;
  logic        handoff_taken;
  logic [21:0] handoff_line1;
  logic [21:0] handoff_line2;
  logic [3:0]  handoff_spectrum;
  logic [16:0] handoff_metadata;

  fp_interpolator u_interp (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .plane_valid      (plane_valid),
    .plane_first      (plane_first),
    .plane_last       (plane_last),
    .plane_sample     (plane_sample),
    .plane_slot       (plane_slot),
    .plane_clamped    (plane_clamped),
    .plane_fraction_u (plane_fraction_u),
    .plane_fraction_v (plane_fraction_v),
    .plane_select_u   (plane_select_u),
    .plane_select_v   (plane_select_v),
    .voxel            (voxel),
    .ray_start        (ray_start),
    .ray_slot         (ray_slot),
    .ray_rejected     (ray_rejected),
    .ray_descriptor   (head_data),
    .handoff_valid    (handoff_valid),
    .handoff_taken    (handoff_taken),
    .handoff_line1    (handoff_line1),
    .handoff_line2    (handoff_line2),
    .handoff_spectrum (handoff_spectrum),
    .handoff_metadata (handoff_metadata)
  );

  // EXPONENTIAL UNIT
  logic         exp_in_valid;
  logic         exp_in_ready;
  logic         table_read;
  logic [7:0]   table_address;
  logic [127:0] table_data;
  logic         exp_out_valid;
  logic [112:0] exp_out_data;
  logic         exp_busy;

  fp_exp_unit u_exp (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (exp_in_valid),
    .in_ready    (exp_in_ready),
    .in_line1    (handoff_line1),
    .in_line2    (handoff_line2),
    .in_spectrum (handoff_spectrum),
    .in_meta     (handoff_metadata),
    .table_read  (table_read),
    .table_addr  (table_address),
    .table_data  (table_data),
    .out_valid   (exp_out_valid),
    .out_data    (exp_out_data),
    .busy        (exp_busy)
  );

  // ATTENUATION TABLE
  fp_table u_table (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (bist_mode),
    .read          (table_read),
    .read_address  (table_address),
    .read_data     (table_data),
    .write         (table_write),
    .write_address (write_address),
    .write_data    (table_write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[8])
  );

  // RESULT BUFFER
  logic result_pop;

  fp_result_buffer u_result (
    .clk       (clk),
    .reset     (reset),
    .push      (exp_out_valid),
    .push_data (exp_out_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .pop       (result_pop)
  );

  // FLOW CONTROL
  // A ray enters the exponential unit only with a result entry reserved for it, because the unit's
  // output cannot be stalled. Credits start at the two entries and return as results leave.
  logic [1:0] region_count;            // rays between stepper start and exponential unit
  logic [1:0] credits;

  assign exp_in_valid = handoff_valid & (credits != 2'd0);
  assign handoff_taken = exp_in_valid & exp_in_ready;
  assign region_full = region_count == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      region_count <= 2'd0;
      credits <= 2'd2;
    end else begin
      region_count <= region_count + {1'b0, ray_start} - {1'b0, handoff_taken};
      credits <= credits - {1'b0, handoff_taken} + {1'b0, result_pop};
    end
  end

  // ORDERING
  // A bank write waits for the rays before it to finish stepping, and a table high half also for
  // their table reads to end. A ray accepted after a write cannot overtake it, because the
  // write reaches the macro one cycle after acceptance and a ray at least three.
  assign bank_idle = ~head_valid & ~stepping;
  assign table_idle = ~head_valid & (region_count == 2'd0) & ~exp_busy;

endmodule
