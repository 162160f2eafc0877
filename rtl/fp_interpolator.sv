// Bilinear interpolator and sample accumulators for both materials.
module fp_interpolator (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // PLANE FROM STEPPER
  input  logic             plane_valid,
  input  logic             plane_first,
  input  logic             plane_last,
  input  logic             plane_sample,
  input  logic             plane_slot,
  input  logic             plane_clamped,
  input  logic [7:0]       plane_fraction_u,
  input  logic [7:0]       plane_fraction_v,
  input  logic [3:0]       plane_select_u,
  input  logic [3:0]       plane_select_v,

  // VOXELS BY BANK
  input  logic [7:0][15:0] voxel,

  // RAY START
  input  logic             ray_start,
  input  logic             ray_slot,
  input  logic             ray_rejected,
  input  logic [124:0]     ray_descriptor,

  // HANDOFF TO EXPONENTIAL UNIT
  output logic             handoff_valid,
  input  logic             handoff_taken,
  output logic [21:0]      handoff_line1,
  output logic [21:0]      handoff_line2,
  output logic [3:0]       handoff_spectrum,
  output logic [16:0]      handoff_metadata
);

  // PIPELINE FLAGS
  typedef struct packed {
    logic first;
    logic last;
    logic sample;
    logic slot;
    logic clamped;
  } plane_flags_t;

  logic         read_valid;
  logic         voxel_valid;
  logic         partial_valid;
  logic         sample_valid;
  plane_flags_t plane_flags;
  plane_flags_t read_flags;
  plane_flags_t voxel_flags;
  plane_flags_t partial_flags;
  plane_flags_t sample_flags;

  // ACCUMULATOR RESULT
  logic         accumulate_next;
  logic         accumulate_done;
  logic         accumulate_slot;
  logic         accumulate_clamped;
  logic [31:0]  accumulator [2];

  // CLOCK GATE
  logic interp_clk;
  logic scale_busy;
  logic pipeline_busy;

  assign pipeline_busy = plane_valid | read_valid | voxel_valid | partial_valid | sample_valid | accumulate_done;

  fp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ray_start | pipeline_busy | scale_busy),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (interp_clk)
  );

  assign accumulate_next = sample_valid & sample_flags.last;

  assign plane_flags = {plane_first, plane_last, plane_sample, plane_slot, plane_clamped};

  always_ff @(posedge interp_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      voxel_valid <= 1'b0;
      partial_valid <= 1'b0;
      sample_valid <= 1'b0;
      accumulate_done <= 1'b0;
    end else begin
      read_valid <= plane_valid;
      voxel_valid <= read_valid;
      partial_valid <= voxel_valid;
      sample_valid <= partial_valid;
      accumulate_done <= accumulate_next;
    end
  end

  always_ff @(posedge interp_clk) begin
    read_flags <= plane_flags;
    voxel_flags <= read_flags;
    partial_flags <= voxel_flags;
    sample_flags <= partial_flags;
    accumulate_slot <= sample_flags.slot;
    accumulate_clamped <= sample_flags.clamped;
  end

  // WEIGHTS
  // The fractions and their complements wait a cycle beside the bank read, and the weights are
  // formed during the macro access to meet the registered voxels.
  logic [8:0]  read_fraction_u;
  logic [8:0]  read_fraction_v;
  logic [8:0]  read_complement_u;   // 256 - fraction
  logic [8:0]  read_complement_v;
  logic [3:0]  read_select_u;
  logic [3:0]  read_select_v;
  logic [16:0] weight [4];

  always_ff @(posedge interp_clk) begin
    read_fraction_u <= {1'b0, plane_fraction_u};
    read_fraction_v <= {1'b0, plane_fraction_v};
    read_complement_u <= 9'd256 - {1'b0, plane_fraction_u};
    read_complement_v <= 9'd256 - {1'b0, plane_fraction_v};
    read_select_u <= plane_select_u;
    read_select_v <= plane_select_v;
  end

  always_ff @(posedge interp_clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [8:0] factor_u;
      logic [8:0] factor_v;

      factor_u = read_select_u[q] ? read_fraction_u : read_complement_u;
      factor_v = read_select_v[q] ? read_fraction_v : read_complement_v;
      weight[q] <= factor_u * factor_v;
    end
  end

  // PRODUCT, FIRST STAGE
  logic [24:0] partial_low [8];
  logic [22:0] partial_high [8];     // weight[16:9] is at most 128

  always_ff @(posedge interp_clk) begin
    for (int b = 0; b < 8; b++) begin
      partial_low[b] <= voxel[b] * weight[b % 4][8:0];
      partial_high[b] <= voxel[b] * weight[b % 4][16:9];
    end
  end

  // PRODUCT, SECOND STAGE AND PLANE SAMPLES
  // The partial products of a material's four voxels go into one eight-term sum, which saves a
  // register stage. The sum stays below 2^32 because each voxel is below 2^16 and the weights add
  // up to 2^16.
  logic [19:0] sample [2];

  always_ff @(posedge interp_clk) begin
    for (int m = 0; m < 2; m++) begin
      logic [31:0] sum;

      sum = 32'd0;
      for (int k = 0; k < 4; k++) begin
        sum = sum + {7'd0, partial_low[4 * m + k]} + {partial_high[4 * m + k], 9'd0};
      end
      sample[m] <= sum[31:12];
    end
  end

  // SAMPLE ACCUMULATORS
  // Load the first plane's sample by select, which lets back-to-back rays follow without a clear cycle.
  always_ff @(posedge interp_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (sample_valid) begin
        if (sample_flags.first) begin
          accumulator[m] <= sample_flags.sample ? {12'd0, sample[m]} : 32'd0;
        end else begin
          accumulator[m] <= accumulator[m] + {12'd0, sample[m]};
        end
      end
    end
  end

  // FINAL SCALE
  fp_interp_scale u_scale (
    .clk                  (interp_clk),
    .reset                (reset),
    .ray_start            (ray_start),
    .ray_slot             (ray_slot),
    .ray_rejected         (ray_rejected),
    .ray_descriptor       (ray_descriptor),
    .accumulate_next      (accumulate_next),
    .accumulate_next_slot (sample_flags.slot),
    .accumulate_done      (accumulate_done),
    .accumulate_slot      (accumulate_slot),
    .accumulate_clamped   (accumulate_clamped),
    .accumulator1         (accumulator[0]),
    .accumulator2         (accumulator[1]),
    .busy                 (scale_busy),
    .handoff_valid        (handoff_valid),
    .handoff_taken        (handoff_taken),
    .handoff_line1        (handoff_line1),
    .handoff_line2        (handoff_line2),
    .handoff_spectrum     (handoff_spectrum),
    .handoff_metadata     (handoff_metadata)
  );

endmodule
