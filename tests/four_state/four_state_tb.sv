// Four-state reset check: every control output is known once both resets have acted. With +test_mode the
// clock roots follow scan_clk and both resets act directly, so an output whose register the reset leaves
// alone stays unknown while the resets are held, which in func mode the synchronizers' unknown first
// cycles can hide.
`timescale 1ns/1ps
module four_state_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic [127:0] ray_data = 'x;
  logic [15:0] tile_addr = 'x;
  logic [63:0] tile_data = 'x;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [37:0] scan_in = 'x;
  logic ray_valid = 1'b0;
  logic tile_valid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic ray_ready;
  logic tile_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [37:0] scan_out;
  integer failures = 0;
  integer cycle;

  always #0.4465 clk = ~clk;
  always #5.13 pclk = ~pclk;
  always #5 scan_clk = ~scan_clk;

  syenite_fp dut (.*);

  // CHECKS
  task automatic check_known(input string when);
    if ((^{ray_ready, tile_ready, res_valid, apb_pready, apb_pslverr}) === 1'bx) begin
      $display("FOUR-STATE FAIL %s: ray_ready=%b tile_ready=%b res_valid=%b apb_pready=%b apb_pslverr=%b",
               when, ray_ready, tile_ready, res_valid, apb_pready, apb_pslverr);
      failures = failures + 1;
    end
  endtask

  // In scan capture the clock roots and the reset lengths follow scan_clk
  logic count_clk;
  string suffix;
  integer cycles_after;

  assign count_clk = test_mode ? scan_clk : clk;

  initial begin
    test_mode = $test$plusargs("test_mode") ? 1'b1 : 1'b0;
    suffix = test_mode ? ", test mode" : "";
    cycles_after = test_mode ? 20 : 200;
    #3;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Minimum lengths: 96 clk cycles and 4 pclk cycles (in scan capture, scan_clk cycles), both covered here
    repeat (96) @(posedge count_clk);
    #0.1;
    check_known({"in reset", suffix});
    rst_n = 1'b1;
    presetn = 1'b1;

    for (cycle = 0; cycle < cycles_after; cycle = cycle + 1) begin
      @(negedge count_clk);
      check_known($sformatf("cycle %0d after reset%s", cycle, suffix));
    end

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d checks", failures);
    end
    $finish;
  end

endmodule
