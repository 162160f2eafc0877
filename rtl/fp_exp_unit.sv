// Exponential-sum unit of the projector lane.
module fp_exp_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [21:0]  in_line1,
  input  logic [21:0]  in_line2,
  input  logic [3:0]   in_spectrum,
  input  logic [16:0]  in_meta,
  output logic         table_read,
  output logic [7:0]   table_addr,       // {spectrum, pair}
  input  logic [127:0] table_data,
  output logic         out_valid,
  output logic [112:0] out_data,         // {meta, jacobian2, jacobian1, count}
  output logic         busy
);

  import fp_pkg::EXP_LANES;

  localparam int COUNT_WIDTH = (EXP_LANES == 1) ? 5 : 4;  // 32 / EXP_LANES cycles a ray
  localparam int DEPTH = 12;                              // stage of the last lane register
  localparam bit SHARED_WORD = (EXP_LANES == 1);          // one lane takes both samples of a word

  // ISSUE

  logic       accept;
  logic       issue_valid;
  logic       second;                    // odd sample of the word, one lane only
  logic       word_done;                 // last sample of the word
  logic       issue_last;
  logic [3:0] pair;
  logic       valid_next;
  logic       second_next;
  logic [3:0] pair_next;
  logic [3:0] spectrum_next;
  logic       last_next;

  assign accept = in_valid & in_ready;
  assign pair = table_addr[3:0];
  assign word_done = ~SHARED_WORD | second;
  assign issue_last = word_done & (pair == 4'd15);

  always_comb begin
    valid_next = 1'b0;
    second_next = 1'b0;
    pair_next = pair;
    spectrum_next = table_addr[7:4];
    if (accept) begin
      valid_next = 1'b1;
      pair_next = '0;
      spectrum_next = in_spectrum;
    end else if (issue_valid & ~issue_last) begin
      valid_next = 1'b1;
      second_next = SHARED_WORD & ~second;
      pair_next = pair + {3'd0, word_done};
    end
  end

  assign last_next = (~SHARED_WORD | second_next) & (pair_next == 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      second <= 1'b0;
      table_read <= 1'b0;
      table_addr <= '0;
      in_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      issue_valid <= valid_next;
      second <= second_next;
      table_read <= valid_next & ~second_next;
      table_addr <= {spectrum_next, pair_next};
      in_ready <= ~valid_next | last_next;
      busy <= valid_next & (~second_next | (pair_next != 4'd15));
    end
  end

  // STAGE VALIDS

  logic [DEPTH:1] stage_valid;
  logic           start;                 // stage 1 holds the first sample of a ray

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      start <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], issue_valid};
      start <= issue_valid & (pair == 4'd0) & ~second;
    end
  end

  // RAY REGISTERS

  // Keep a second copy of the line integrals, loaded when the first sample reaches stage 2.
  // The next ray is accepted while the last samples of this one are still two stages
  // short of their products.
  logic        ray_clk;
  logic        line_clk;
  logic [21:0] ray_line1;
  logic [21:0] ray_line2;
  logic [16:0] ray_meta;
  logic [21:0] line1;
  logic [21:0] line2;

  fp_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  fp_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (stage_valid[1] & start),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_line1 <= in_line1;
    ray_line2 <= in_line2;
    ray_meta <= in_meta;
  end

  always_ff @(posedge line_clk) begin
    line1 <= ray_line1;
    line2 <= ray_line2;
  end

  // TABLE SAMPLES

  logic [EXP_LANES-1:0][47:0] sample;

  if (SHARED_WORD) begin : g_shared_word
    logic        second_stage;           // stage 1 holds an odd sample
    logic        hold_clk;
    logic [47:0] word_high;

    always_ff @(posedge clk) begin
      second_stage <= second;
    end

    // The table is read once a word. The odd sample takes the high half from this
    // register one cycle after the even sample.
    fp_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (stage_valid[1] & ~second_stage),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word_high <= table_data[111:64];
    end

    assign sample[0] = second_stage ? word_high : table_data[47:0];
  end else begin : g_split_word
    assign sample[0] = table_data[47:0];
    assign sample[1] = table_data[111:64];
  end

  // LANES

  logic                            lane_active;
  logic [EXP_LANES-1:0][23:0]      count_term;
  logic [EXP_LANES-1:0][2:0][23:0] jacobian1_term;
  logic [EXP_LANES-1:0][2:0][23:0] jacobian2_term;

  assign lane_active = |stage_valid[DEPTH-1:1];

  for (genvar lane = 0; lane < EXP_LANES; lane++) begin : g_lane
    fp_exp_lane u_exp_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .active         (lane_active),
      .sample         (sample[lane]),
      .line1          (line1),
      .line2          (line2),
      .count_term     (count_term[lane]),
      .jacobian1_term (jacobian1_term[lane]),
      .jacobian2_term (jacobian2_term[lane])
    );
  end

  // ACCUMULATE

  logic                   sum_clk;
  logic [COUNT_WIDTH-1:0] sum_cycle;     // cycles of the current ray accumulated
  logic                   sum_first;     // next accumulated cycle starts a ray
  logic [31:0]            count;
  logic [31:0]            jacobian1;
  logic [31:0]            jacobian2;
  logic [16:0]            meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_cycle <= '0;
      sum_first <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (stage_valid[DEPTH]) begin
        sum_cycle <= sum_cycle + 1'b1;
        sum_first <= &sum_cycle;
      end
      out_valid <= stage_valid[DEPTH] & (&sum_cycle);
    end
  end

  fp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[DEPTH]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  fp_exp_accumulator #(.TERMS(EXP_LANES)) u_count (
    .clk   (sum_clk),
    .first (sum_first),
    .term  (count_term),
    .total (count)
  );

  fp_exp_accumulator #(.TERMS(3 * EXP_LANES)) u_jacobian1 (
    .clk   (sum_clk),
    .first (sum_first),
    .term  (jacobian1_term),
    .total (jacobian1)
  );

  fp_exp_accumulator #(.TERMS(3 * EXP_LANES)) u_jacobian2 (
    .clk   (sum_clk),
    .first (sum_first),
    .term  (jacobian2_term),
    .total (jacobian2)
  );

  // Take the ray fields when the first sample is accumulated, 13 cycles after acceptance.
  // The next ray is accepted 16 cycles after this one at the earliest (two lanes).
  always_ff @(posedge sum_clk) begin
    if (sum_first) begin
      meta <= ray_meta;
    end
  end

  assign out_data = {meta, jacobian2, jacobian1, count};

endmodule
