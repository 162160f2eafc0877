// Final scale by the step length and add of the incoming line integrals.
module fp_interp_scale (
  input  logic         clk,
  input  logic         reset,

  // RAY START
  input  logic         ray_start,
  input  logic         ray_slot,
  input  logic         ray_rejected,
  input  logic [124:0] ray_descriptor,

  // ACCUMULATORS
  input  logic         accumulate_next,  // last plane of a ray in the sample stage
  input  logic         accumulate_next_slot,
  input  logic         accumulate_done,
  input  logic         accumulate_slot,
  input  logic         accumulate_clamped,
  input  logic [31:0]  accumulator1,
  input  logic [31:0]  accumulator2,
  output logic         busy,

  // HANDOFF
  output logic         handoff_valid,
  input  logic         handoff_taken,
  output logic [21:0]  handoff_line1,
  output logic [21:0]  handoff_line2,
  output logic [3:0]   handoff_spectrum,
  output logic [16:0]  handoff_metadata
);

  // RAY RECORDS
  // One slot for each ray allowed between the stepper and the exponential unit.
  logic        record_rejected [2];
  logic [3:0]  record_spectrum [2];
  logic [1:0]  record_axis [2];
  logic [4:0]  record_planes [2];
  logic [3:0]  record_first [2];
  logic [9:0]  record_step [2];
  logic [19:0] record_line1 [2];
  logic [19:0] record_line2 [2];

  always_ff @(posedge clk) begin
    if (ray_start) begin
      record_rejected[ray_slot] <= ray_rejected;
      record_axis[ray_slot] <= ray_descriptor[124:123];
      record_first[ray_slot] <= ray_descriptor[122:119];
      record_planes[ray_slot] <= ray_descriptor[118:114];
      record_spectrum[ray_slot] <= ray_descriptor[113:110];
      record_step[ray_slot] <= ray_descriptor[49:40];
      record_line1[ray_slot] <= ray_descriptor[39:20];
      record_line2[ray_slot] <= ray_descriptor[19:0];
    end
  end

  // SCALE, FIRST STAGE
  // Take the step from its slot a cycle early to keep the slot select out of the products. Only
  // the low 24 accumulator bits are scaled, because sixteen samples below 2^20 stay below 2^24.
  logic        stage_valid;
  logic [26:0] stage_part0 [2];     // step bits 2:0
  logic [26:0] stage_part1 [2];     // step bits 5:3
  logic [27:0] stage_part2 [2];     // step bits 9:6
  logic [19:0] stage_line [2];
  logic [1:0]  stage_status;
  logic [3:0]  stage_spectrum;
  logic [10:0] stage_shape;         // axis, planes, first
  logic        stage_move;

  logic [9:0]  step;
  logic [23:0] accumulated [2];

  assign accumulated[0] = accumulator1[23:0];
  assign accumulated[1] = accumulator2[23:0];

  always_ff @(posedge clk) begin
    if (accumulate_next) begin
      step <= record_step[accumulate_next_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (accumulate_done) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_done) begin
      for (int m = 0; m < 2; m++) begin
        stage_part0[m] <= accumulated[m] * step[2:0];
        stage_part1[m] <= accumulated[m] * step[5:3];
        stage_part2[m] <= accumulated[m] * step[9:6];
      end
      stage_line[0] <= record_line1[accumulate_slot];
      stage_line[1] <= record_line2[accumulate_slot];
      stage_spectrum <= record_spectrum[accumulate_slot];
      stage_shape <= {record_axis[accumulate_slot], record_planes[accumulate_slot], record_first[accumulate_slot]};
      if (record_rejected[accumulate_slot]) begin
        stage_status <= 2'd2;
      end else if (accumulate_clamped) begin
        stage_status <= 2'd1;
      end else begin
        stage_status <= 2'd0;
      end
    end
  end

  // SCALE, SECOND STAGE
  // This is the handoff register. It holds its ray until the exponential unit takes it, with the
  // first stage waiting behind it. No ray finishes accumulating while both are full, because at
  // most two rays are let past the stepper.
  assign stage_move = stage_valid & (~handoff_valid | handoff_taken);
  assign busy = stage_valid | handoff_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      handoff_valid <= 1'b0;
    end else if (stage_move) begin
      handoff_valid <= 1'b1;
    end else if (handoff_taken) begin
      handoff_valid <= 1'b0;
    end
  end

  // LINE INTEGRALS
  // The incoming value enters the sum at bit 13, where it adds exactly as after the shift.
  logic [21:0] line_out [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [34:0] total;

      total = {8'd0, stage_part0[m]}
            + {5'd0, stage_part1[m], 3'd0}
            + {1'b0, stage_part2[m], 6'd0}
            + {2'd0, stage_line[m], 13'd0};
      line_out[m] = total[34:13];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      handoff_line1 <= line_out[0];
      handoff_line2 <= line_out[1];
      handoff_spectrum <= stage_spectrum;
      handoff_metadata <= {stage_status, stage_spectrum, stage_shape};
    end
  end

endmodule
