// March C- memory BIST for the nine lane macros.
module fp_mbist (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       mbist_mode,
  input  logic       mbist_start,

  // MACRO PORTS
  output logic       bist_enable,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_check,       // compare the read data of the previous cycle
  output logic       bist_expect,
  input  logic [8:0] bist_mismatch,    // banks 0 to 7, table as bit 8

  // STATUS
  output logic       mbist_done,
  output logic [8:0] mbist_fail
);

  // START PULSE
  logic start_pulse;
  logic begin_run;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= mbist_start;
    end
  end

  assign begin_run = start_pulse & mbist_mode;

  // CLOCK GATE
  logic bist_clk;
  logic active;
  logic check_late;
  logic final_check;
  logic final_late;

  fp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (begin_run | active | bist_check | check_late),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic [2:0] element;
  logic       second;
  logic       read_op;
  logic       write_value;
  logic       read_value;
  logic       element_down;
  logic       next_down;
  logic       op_last;
  logic       address_last;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign read_op = (element != 3'd0) & ~second;
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign op_last = second | (element == 3'd0) | (element == 3'd5);
  assign address_last = element_down ? (bist_address == 8'h00) : (bist_address == 8'hff);

  assign bist_enable = active;
  assign bist_write = active & ~read_op;
  assign bist_data = write_value;

  // SEQUENCER
  always_ff @(posedge bist_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (begin_run) begin
      active <= 1'b1;
    end else if (active & op_last & address_last & (element == 3'd5)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (begin_run) begin
      element <= 3'd0;
      second <= 1'b0;
      bist_address <= 8'h00;
    end else if (active) begin
      if (~op_last) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (~address_last) begin
          bist_address <= element_down ? bist_address - 8'd1 : bist_address + 8'd1;
        end else begin
          element <= element + 3'd1;
          bist_address <= next_down ? 8'hff : 8'h00;
        end
      end
    end
  end

  // COMPARE PIPELINE
  // A read is compared in the wrappers one cycle later and folded into the fail bits one cycle
  // after that. Done waits for the last read to pass both stages.
  always_ff @(posedge bist_clk) begin
    if (reset | begin_run) begin
      bist_check <= 1'b0;
      check_late <= 1'b0;
      final_check <= 1'b0;
      final_late <= 1'b0;
    end else begin
      bist_check <= active & read_op;
      check_late <= bist_check;
      final_check <= active & (element == 3'd5) & address_last;
      final_late <= final_check;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_expect <= read_value;
  end

  // STATUS
  always_ff @(posedge bist_clk) begin
    if (reset | begin_run) begin
      mbist_done <= 1'b0;
      mbist_fail <= 9'd0;
    end else begin
      if (check_late) begin
        mbist_fail <= mbist_fail | bist_mismatch;
      end
      if (final_late) begin
        mbist_done <= 1'b1;
      end
    end
  end

endmodule
