// One energy-sample lane of the exponential sum.
module fp_exp_lane (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             active,          // a sample is in stages 1 to 11
  input  logic [47:0]      sample,          // {w, mu2, mu1}
  input  logic [21:0]      line1,
  input  logic [21:0]      line2,
  output logic [23:0]      count_term,
  output logic [2:0][23:0] jacobian1_term,  // {carry, high part, low part}
  output logic [2:0][23:0] jacobian2_term
);

  localparam logic [15:0] LOG2_E = 16'd47274;   // UQ1.15
  localparam logic [15:0] LN_2 = 16'd45426;     // UQ0.16

  logic lane_clk;

  fp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // TABLE FIELDS (STAGE 2)

  logic [15:0] mu1 [2:11];
  logic [15:0] mu2 [2:11];
  logic [15:0] weight [2:9];

  always_ff @(posedge lane_clk) begin
    mu1[2] <= sample[15:0];
    mu2[2] <= sample[31:16];
    weight[2] <= sample[47:32];
    for (int s = 3; s <= 11; s++) begin
      mu1[s] <= mu1[s-1];
      mu2[s] <= mu2[s-1];
    end
    for (int s = 3; s <= 9; s++) begin
      weight[s] <= weight[s-1];
    end
  end

  // LINE INTEGRAL PRODUCTS (STAGE 3)

  logic [26:0] line1_low;
  logic [26:0] line1_high;
  logic [26:0] line2_low;
  logic [26:0] line2_high;

  always_ff @(posedge lane_clk) begin
    line1_low <= mu1[2] * line1[10:0];
    line1_high <= mu1[2] * line1[21:11];
    line2_low <= mu2[2] * line2[10:0];
    line2_high <= mu2[2] * line2[21:11];
  end

  // ATTENUATION (STAGE 4)

  logic [38:0] line_sum;
  logic [15:0] attenuation;               // t, UQ4.12
  logic        saturated [4:8];           // t is 16.0 or more

  assign line_sum = 39'(line1_low) + 39'(line2_low) + (39'(line1_high) << 11) + (39'(line2_high) << 11);

  always_ff @(posedge lane_clk) begin
    attenuation <= line_sum[31:16];
    saturated[4] <= |line_sum[38:32];
    for (int s = 5; s <= 8; s++) begin
      saturated[s] <= saturated[s-1];
    end
  end

  // BASE 2 PRODUCTS (STAGE 5)

  logic [23:0] power_low;
  logic [23:0] power_high;

  always_ff @(posedge lane_clk) begin
    power_low <= attenuation[7:0] * LOG2_E;
    power_high <= attenuation[15:8] * LOG2_E;
  end

  // BASE 2 EXPONENT (STAGE 6)

  logic [31:0] power_sum;
  logic [20:0] power;                     // y = {n, fh, fl}

  assign power_sum = 32'(power_low) + (32'(power_high) << 8);

  always_ff @(posedge lane_clk) begin
    power <= power_sum[31:11];
  end

  // TABLE LOOKUP AND FRACTION CORRECTION (STAGE 7)

  logic [16:0] table_value;
  logic [23:0] fraction_product;
  logic [16:0] mantissa [7:8];            // T[fh]
  logic [7:0]  correction;                // 65536 - c
  logic [4:0]  shift [7:8];               // n

  fp_exp_rom u_rom (
    .index (power[15:8]),
    .value (table_value)
  );

  assign fraction_product = power[7:0] * LN_2;

  always_ff @(posedge lane_clk) begin
    mantissa[7] <= table_value;
    correction <= fraction_product[23:16];
    shift[7] <= power[20:16];
  end

  // MANTISSA CORRECTION PRODUCT (STAGE 8)

  logic [24:0] correction_product;

  always_ff @(posedge lane_clk) begin
    correction_product <= mantissa[7] * correction;
    mantissa[8] <= mantissa[7];
    shift[8] <= shift[7];
  end

  // EXPONENTIAL (STAGE 9)

  logic [32:0] scaled;                    // T[fh] * c
  logic [16:0] shifted;
  logic [15:0] exponential;               // e, UQ0.16

  // T[fh] * c is taken as T[fh] * 65536 less T[fh] * (65536 - c), because 65536 - c
  // fits in 8 bits and the stage 8 product shrinks from 17 x 17 to 17 x 8 bits.
  assign scaled = {mantissa[8], 16'd0} - 33'(correction_product);
  assign shifted = scaled[32:16] >> shift[8];

  always_ff @(posedge lane_clk) begin
    if (saturated[8]) begin
      exponential <= '0;
    end else if (shifted[16]) begin
      exponential <= 16'hFFFF;
    end else begin
      exponential <= shifted[15:0];
    end
  end

  // WEIGHT PRODUCTS (STAGE 10)

  logic [23:0] weighted_low;
  logic [23:0] weighted_high;

  always_ff @(posedge lane_clk) begin
    weighted_low <= weight[9] * exponential[7:0];
    weighted_high <= weight[9] * exponential[15:8];
  end

  // COUNT CONTRIBUTION (STAGE 11)

  logic [31:0] weighted_sum;
  logic [23:0] contribution [11:12];      // p

  assign weighted_sum = 32'(weighted_low) + (32'(weighted_high) << 8);

  always_ff @(posedge lane_clk) begin
    contribution[11] <= weighted_sum[31:8];
    contribution[12] <= contribution[11];
  end

  // JACOBIAN PRODUCTS (STAGE 12)

  logic [31:0] jacobian1_low;
  logic [31:0] jacobian1_high;
  logic [31:0] jacobian2_low;
  logic [31:0] jacobian2_high;

  always_ff @(posedge lane_clk) begin
    jacobian1_low <= contribution[11] * mu1[11][7:0];
    jacobian1_high <= contribution[11] * mu1[11][15:8];
    jacobian2_low <= contribution[11] * mu2[11][7:0];
    jacobian2_high <= contribution[11] * mu2[11][15:8];
  end

  // TERMS

  // The shifted adds of the Jacobian products are left to the accumulate stage to save a
  // cycle of latency. Each is passed on as its two upper parts and the carry out of its
  // low 16 bits, which the accumulator adds in one carry-save tree with its total.
  logic [16:0] jacobian1_fraction;
  logic [16:0] jacobian2_fraction;

  assign jacobian1_fraction = 17'(jacobian1_low[15:0]) + {1'b0, jacobian1_high[7:0], 8'd0};
  assign jacobian2_fraction = 17'(jacobian2_low[15:0]) + {1'b0, jacobian2_high[7:0], 8'd0};

  assign count_term = contribution[12];
  assign jacobian1_term[0] = 24'(jacobian1_low[31:16]);
  assign jacobian1_term[1] = jacobian1_high[31:8];
  assign jacobian1_term[2] = 24'(jacobian1_fraction[16]);
  assign jacobian2_term[0] = 24'(jacobian2_low[31:16]);
  assign jacobian2_term[1] = jacobian2_high[31:8];
  assign jacobian2_term[2] = 24'(jacobian2_fraction[16]);

endmodule
