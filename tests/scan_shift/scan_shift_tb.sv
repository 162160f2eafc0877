// Scan shift through every chain of a placed netlist: each scan_out must repeat its scan_in after a fixed delay.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int CYCLES = 2400;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr = 32'h1234_5678;
  int total = 0;
  int failures = 0;

  always #5 clk = ~clk;

  fp_lane dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .ray_valid  (1'b0),
    .ray_data   ('0),
    .tile_valid (1'b0),
    .tile_addr  ('0),
    .tile_data  ('0),
    .res_ready  (1'b0),
    .mbist_start(1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .mbist_mode (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ray_ready  (),
    .tile_ready (),
    .res_valid  (),
    .res_data   (),
    .ray_error  (),
    .tile_error (),
    .mbist_done (),
    .mbist_fail ()
  );

  // SHIFT
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[CHAINS-1:0];
      sent[cycle] = scan_in;
    end

    // DELAY AND POLARITY OF EACH CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      for (int delay = 1; delay < CYCLES / 2 && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit match = 1'b1;
          for (int cycle = delay; cycle < CYCLES; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ polarity[0])) begin
              match = 1'b0;
              break;
            end
          end
          if (match) begin
            length = delay;
          end
        end
      end
      if (length < 0) begin
        $display("SCAN FAIL chain %0d: scan_out never repeats scan_in", chain);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d flops", chain, length);
        total += length;
      end
    end

    $display("SCAN TOTAL %0d", total);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
