// Self-checking testbench of syenite_fp against the reference model.
module syenite_fp_tb;

  import fp_model_pkg::*;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 38;

  // Acceptances in the first READY_GRACE clk edges after rst_n falls, and results in the first
  // RESULT_GRACE, are allowed, because rst_n reaches the ports through a synchronizer and the spine.
  localparam int READY_GRACE = 6;
  localparam int RESULT_GRACE = 8;
  localparam int START_GRACE = 16;               // edges into the first reset before outputs are judged
  localparam int READY_AFTER_RESET = 9;          // 8 cycles, plus one for an unaligned rst_n edge
  localparam int SCAN_READY_CYCLES = 3;          // scan_clk edges from rst_n to ready in scan capture
  localparam int TABLE_WORD_INTERVAL = 59;       // cycles between the results of two rays around a table word
  localparam int PRESET_GRACE = 3;
  localparam int IN_FLIGHT_CYCLES = 2000;        // a write this recent may be lost by a core reset
  localparam int APB_LIMIT = 64;                 // pclk cycles for any access
  localparam int IDLE_CYCLES = 200;              // counters settle within this after the last transfer
  localparam int MAX_ERRORS = 10;

  // REGISTERS
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_MBIST_CONTROL = 12'h00C;
  localparam logic [11:0] ADDRESS_MBIST_DONE = 12'h010;
  localparam logic [11:0] ADDRESS_MBIST_FAIL0 = 12'h014;
  localparam logic [11:0] ADDRESS_RAY_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_TILE_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_RESULT_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_RAY_ERROR_COUNT = 12'h02C;
  localparam logic [11:0] ADDRESS_TILE_ERROR_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5346_0100;

  // CLOCKS, RESETS AND MODES
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // CORE PORTS
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [127:0] ray_data = '0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [15:0] tile_addr = '0;
  logic [63:0] tile_data = '0;
  logic res_valid;
  logic [127:0] res_data;

  // APB PORTS
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  syenite_fp dut (
    .clk         (clk),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_data    (ray_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_addr   (tile_addr),
    .tile_data   (tile_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  int seed = 1;
  real clk_period = 0.893;
  real pclk_phase = 0.0;
  bit scan_clocks = 0;
  int errors = 0;

  // CHECKING
  function automatic void error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check_value(string what, longint unsigned actual, longint unsigned expected);
    if (actual != expected) begin
      error($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endfunction

  function automatic void check_result_value(string what, lane_result_t actual, lane_result_t expected);
    if (actual !== expected) begin
      error($sformatf("%s\n  actual   %s\n  expected %s", what, result_text({15'h0, actual}), result_text({15'h0, expected})));
    end
  endfunction

  function automatic string result_text(logic [127:0] result);
    return $sformatf("lane %0d seq %0d status %0d spectrum %0d axis %0d planes %0d first %0d j2 0x%08h j1 0x%08h count 0x%08h",
                     result[127:125], result[124:113], result[112:111], result[110:107], result[106:105],
                     result[104:100], result[99:96], result[95:64], result[63:32], result[31:0]);
  endfunction

  // CYCLE COUNT
  longint unsigned cycle = 0;
  realtime edge_time = 0;

  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
  end

  // CORE TRAFFIC
  typedef struct {
    bit has_ray;
    descriptor_t ray;
    bit has_tile;
    logic [15:0] address;
    logic [63:0] data;
    int gap;                                     // idle cycles before the beat is offered
    int tag;                                     // 0 when untracked
  } beat_t;

  typedef struct {
    logic [127:0] result;
    bit certain;
    longint unsigned accept_cycle;
    int tag;
  } expected_t;

  typedef struct {
    longint unsigned accepted;
    int lane;
    logic [15:0] address;
  } written_t;

  beat_t beats [$];
  beat_t current;
  bit beat_active = 0;
  bit gap_loaded = 0;
  int gap_left = 0;
  bit ray_fire = 0;
  bit tile_fire = 0;

  lane_memory memory [LANES];
  expected_t expected [LANES][$];
  int unsigned next_sequence [LANES] = '{default: 0};
  bit queued_bank [LANES][8][256];
  bit queued_table [LANES][256];
  written_t written [$];

  // Counts that the APB counters must show
  longint unsigned ray_count = 0;
  longint unsigned tile_count = 0;
  longint unsigned result_count = 0;
  longint unsigned ray_error_count = 0;
  longint unsigned tile_error_count = 0;

  // Handshake history for the tests
  longint unsigned ray_accepted_at [int];
  longint unsigned tile_accepted_at [int];
  longint unsigned result_at [int];
  longint unsigned latency_of [int];
  longint unsigned result_cycles [LANES][$];
  longint unsigned last_transfer = 0;
  int lost_in_reset = 0;

  // Reset tracking
  int reset_low = 0;                             // clk edges seen with rst_n low
  int since_rise = 1000;
  bit judged = 0;
  bit ray_ready_back = 1;
  bit tile_ready_back = 1;
  longint unsigned ray_ready_again = 0;          // first cycle after a reset with ray_ready high
  logic [7:0] lanes_enabled = 8'hFF;

  // Read activity of the macros, sampled every cycle
  longint unsigned bank_reads_seen = 0;
  longint unsigned table_reads_seen = 0;
  int bank_reads_cycle = 0;
  bit recording = 0;
  int activity_banks [$];
  int activity_tables [$];
  realtime activity_time [$];
  longint unsigned activity_cycle [$];
  int table_reads_cycle = 0;

  function automatic void forget_in_flight_writes();
    foreach (written[i]) begin
      if (written[i].accepted + IN_FLIGHT_CYCLES >= cycle) begin
        memory[written[i].lane].forget(written[i].address[11:0]);
        forget_queued(written[i].lane, written[i].address);
      end
    end
    written.delete();
  endfunction

  function automatic void forget_queued(int lane, logic [15:0] address);
    if (address[11:8] < 8) begin
      queued_bank[lane][address[11:8]][address[7:0]] = 0;
    end else if (address[11:8] == TARGET_TABLE_HIGH) begin
      queued_table[lane][address[7:0]] = 0;
    end
  endfunction

  function automatic void flush_core_state();
    for (int lane = 0; lane < LANES; lane++) begin
      lost_in_reset += expected[lane].size();
      expected[lane].delete();
      next_sequence[lane] = 0;
      memory[lane].reset();
    end
    forget_in_flight_writes();
    lanes_enabled = 8'hFF;
    ray_count = 0;
    tile_count = 0;
    result_count = 0;
    ray_error_count = 0;
    tile_error_count = 0;
  endfunction

  function automatic void accept_tile(logic [15:0] address, logic [63:0] data, int tag);
    int lane;

    lane = address[15:13];
    if (reset_low > READY_GRACE) begin
      error($sformatf("tile write 0x%04h accepted %0d cycles into a core reset", address, reset_low));
    end
    if (reset_low > 0) begin
      memory[lane].forget(address[11:0]);
      forget_queued(lane, address);
      return;
    end
    if (memory[lane].write(address[11:0], data)) begin
      tile_error_count++;
    end
    tile_count++;
    written.push_back('{cycle, lane, address});
    if (written.size() > 4096) begin
      void'(written.pop_front());
    end
    if (tag != 0) begin
      tile_accepted_at[tag] = cycle;
    end
    last_transfer = cycle;
  endfunction

  function automatic void accept_ray(descriptor_t ray, int tag);
    int lane;
    expected_t entry;
    bit certain;

    lane = ray[127:125];
    if (reset_low > READY_GRACE) begin
      error($sformatf("ray for lane %0d accepted %0d cycles into a core reset", lane, reset_low));
    end
    if (reset_low > 0) begin
      return;
    end
    entry.result = {3'(lane), 12'(next_sequence[lane]), project(ray, memory[lane], certain)};
    entry.certain = certain;
    entry.accept_cycle = cycle;
    entry.tag = tag;
    expected[lane].push_back(entry);
    next_sequence[lane] = (next_sequence[lane] + 1) % 4096;
    ray_count++;
    if (tag != 0) begin
      ray_accepted_at[tag] = cycle;
    end
    last_transfer = cycle;
  endfunction

  function automatic void check_result(logic [127:0] result);
    int lane;
    expected_t entry;

    lane = result[127:125];
    result_count++;
    last_transfer = cycle;
    if (expected[lane].size() == 0) begin
      error($sformatf("result with no ray outstanding: %s", result_text(result)));
      return;
    end
    entry = expected[lane].pop_front();
    if (entry.result[112:111] != STATUS_NORMAL) begin
      ray_error_count++;
    end
    if (!entry.certain) begin
      error($sformatf("the bench sent a ray that reads unknown memory words: %s", result_text(entry.result)));
    end else if (result !== entry.result) begin
      error($sformatf("result mismatch\n  actual   %s\n  expected %s", result_text(result), result_text(entry.result)));
    end
    result_cycles[lane].push_back(cycle);
    if (entry.tag != 0) begin
      result_at[entry.tag] = cycle;
      latency_of[entry.tag] = cycle - entry.accept_cycle;
    end
  endfunction

  // Inputs change on the falling edge and outputs are sampled there, half a period from the rising
  // edge that moves them. A handshake sampled here completes on the next rising edge.
  always @(negedge clk) begin
    // RESET TRACKING
    if (!rst_n) begin
      if (reset_low < 1000000) begin
        reset_low++;
      end
      since_rise = 0;
    end else begin
      if (reset_low != 0) begin
        reset_low = 0;
        since_rise = 0;
        ray_ready_back = 0;
        tile_ready_back = 0;
      end
      if (since_rise < 1000000) begin
        since_rise++;
      end
    end
    if (reset_low == RESULT_GRACE) begin
      flush_core_state();
    end
    if (reset_low == START_GRACE) begin
      judged = 1;
    end

    // ACCEPTED ON THE LAST EDGE
    if (tile_fire) begin
      accept_tile(tile_addr, tile_data, current.tag);
      tile_valid = 1'b0;
      tile_addr = 16'($urandom);
      tile_data = {$urandom, $urandom};
    end
    if (ray_fire) begin
      accept_ray(ray_data, current.tag);
      ray_valid = 1'b0;
      ray_data = {$urandom, $urandom, $urandom, $urandom};
    end

    // RESULTS
    if (judged && res_valid) begin
      if (reset_low > RESULT_GRACE) begin
        error($sformatf("result %0d cycles into a core reset: %s", reset_low, result_text(res_data)));
      end else begin
        check_result(res_data);
      end
    end

    // PORT RULES
    if (judged && reset_low > RESULT_GRACE && (ray_ready || tile_ready)) begin
      error($sformatf("ray_ready %b, tile_ready %b %0d cycles into a core reset", ray_ready, tile_ready, reset_low));
    end
    if (judged && mbist_mode && (rst_n || reset_low > READY_GRACE) && (ray_ready || tile_ready)) begin
      error($sformatf("ray_ready %b, tile_ready %b in mbist mode", ray_ready, tile_ready));
    end
    if (rst_n && !mbist_mode) begin
      if (ray_ready && !ray_ready_back) begin
        ray_ready_again = cycle;
      end
      ray_ready_back |= ray_ready;
      tile_ready_back |= tile_ready;
      if (since_rise == READY_AFTER_RESET && !(ray_ready_back && tile_ready_back)) begin
        error($sformatf("ray_ready %b, tile_ready %b still low %0d cycles after rst_n rose", ray_ready_back,
                        tile_ready_back, since_rise));
      end
    end

    // MACRO ACTIVITY
    bank_reads_cycle = int'(fp_fault_pkg::bank_reads - bank_reads_seen);
    table_reads_cycle = int'(fp_fault_pkg::table_reads - table_reads_seen);
    bank_reads_seen = fp_fault_pkg::bank_reads;
    table_reads_seen = fp_fault_pkg::table_reads;

    // The reads are stored here, in the block that counts them. A block of its own on the same edge could
    // run first and store the previous cycle's reads with this edge's time, a cycle late.
    if (recording) begin
      activity_banks.push_back(bank_reads_cycle);
      activity_tables.push_back(table_reads_cycle);
      activity_time.push_back(edge_time);
      activity_cycle.push_back(cycle);
    end

    // NEXT BEAT
    if (beat_active && !ray_valid && !tile_valid) begin
      beat_active = 0;
    end
    if (!beat_active && beats.size() != 0) begin
      if (!gap_loaded) begin
        gap_left = beats[0].gap;
        gap_loaded = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        current = beats.pop_front();
        gap_loaded = 0;
        beat_active = 1;
        if (current.has_ray) begin
          ray_valid = 1'b1;
          ray_data = current.ray;
        end
        if (current.has_tile) begin
          tile_valid = 1'b1;
          tile_addr = current.address;
          tile_data = current.data;
        end
      end
    end

    ray_fire = ray_valid && ray_ready;
    tile_fire = tile_valid && tile_ready;
  end

  // OUTPUTS BETWEEN EDGES
  // Every input changes on a falling edge, so an output that moves between a rising edge and the next
  // falling one depends on an input without a register.
  logic [130:0] core_outputs;
  logic [33:0] apb_outputs;

  always @(posedge clk) begin
    #0.1;
    core_outputs = {ray_ready, tile_ready, res_valid, res_data};
    @(negedge clk);
    #0.1;
    if ({ray_ready, tile_ready, res_valid, res_data} !== core_outputs) begin
      error("a core output changed away from the rising edge of clk");
    end
  end

  always @(posedge pclk) begin
    #0.1;
    apb_outputs = {apb_pready, apb_pslverr, apb_prdata};
    @(negedge pclk);
    #0.1;
    if ({apb_pready, apb_pslverr, apb_prdata} !== apb_outputs) begin
      error("an APB output changed away from the rising edge of pclk");
    end
  end

  // APB RESET WATCH
  int preset_low = 0;

  always @(negedge pclk) begin
    if (presetn) begin
      preset_low = 0;
    end else begin
      preset_low++;
      if (preset_low > PRESET_GRACE && (apb_pready || apb_pslverr || apb_prdata != 0)) begin
        error($sformatf("pready %b, pslverr %b, prdata 0x%08h while presetn is low", apb_pready, apb_pslverr,
                        apb_prdata));
      end
    end
  end

  // BEATS
  function automatic void note_queued(logic [15:0] address);
    if (address[11:8] < 8) begin
      queued_bank[address[15:13]][address[11:8]][address[7:0]] = 1;
    end
  endfunction

  function automatic void queue_ray(descriptor_t ray, int gap = 0, int tag = 0);
    beat_t beat;

    beat = '{default: '0};
    beat.has_ray = 1;
    beat.ray = ray;
    beat.gap = gap;
    beat.tag = tag;
    beats.push_back(beat);
  endfunction

  function automatic void queue_tile(logic [15:0] address, logic [63:0] data, int gap = 0, int tag = 0);
    beat_t beat;

    beat = '{default: '0};
    beat.has_tile = 1;
    beat.address = address;
    beat.data = data;
    beat.gap = gap;
    beat.tag = tag;
    beats.push_back(beat);
    note_queued(address);
  endfunction

  function automatic void queue_both(descriptor_t ray, logic [15:0] address, logic [63:0] data, int tag);
    beat_t beat;

    beat = '{default: '0};
    beat.has_ray = 1;
    beat.ray = ray;
    beat.has_tile = 1;
    beat.address = address;
    beat.data = data;
    beat.tag = tag;
    beats.push_back(beat);
    note_queued(address);
  endfunction

  function automatic logic [15:0] tile_address(int lane, int target, int word);
    return {3'(lane), 1'b0, 4'(target), 8'(word)};
  endfunction

  function automatic void queue_pair(int lane, int word, logic [127:0] data, int gap = 0);
    queue_tile(tile_address(lane, TARGET_TABLE_LOW, word), data[63:0], gap);
    queue_tile(tile_address(lane, TARGET_TABLE_HIGH, word), data[127:64]);
    queued_table[lane][word] = 1;
  endfunction

  // RANDOM CONTENTS
  function automatic logic [63:0] random_sample();
    logic [63:0] sample;

    sample = {$urandom, $urandom};
    if ($urandom_range(3, 0) != 0) begin
      sample[15:0] = 16'($urandom_range(511, 0));
      sample[31:16] = 16'($urandom_range(511, 0));
    end
    return sample;
  endfunction

  function automatic logic [127:0] random_table_word();
    return {random_sample(), random_sample()};
  endfunction

  function automatic logic [63:0] random_bank_word();
    return {$urandom, $urandom};
  endfunction

  // Writes every word that the ray reads and the bench does not know yet
  function automatic void load_footprint(descriptor_t ray);
    int lane;
    bit certain;

    lane = ray[127:125];
    memory[lane].clear_reads();
    void'(project(ray, memory[lane], certain));
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 256; w++) begin
        if (memory[lane].bank_read[b][w] && !memory[lane].bank_known[b][w] && !queued_bank[lane][b][w]) begin
          queue_tile(tile_address(lane, b, w), random_bank_word());
        end
      end
    end
    for (int w = 0; w < 256; w++) begin
      if (memory[lane].attenuation_read[w] && !memory[lane].attenuation_known[w] && !queued_table[lane][w]) begin
        queue_pair(lane, w, random_table_word());
      end
    end
  endfunction

  function automatic void queue_checked_ray(descriptor_t ray, int gap = 0, int tag = 0);
    load_footprint(ray);
    queue_ray(ray, gap, tag);
  endfunction

  // Every word of the lanes in lane_mask, interleaved over the lanes
  function automatic void load_everything(logic [7:0] lane_mask);
    for (int w = 0; w < 256; w++) begin
      for (int b = 0; b < 8; b++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_mask[lane]) begin
            queue_tile(tile_address(lane, b, w), random_bank_word());
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_mask[lane]) begin
          queue_pair(lane, w, random_table_word());
        end
      end
    end
  endfunction

  // RAYS
  function automatic descriptor_t make_ray(int lane, int axis, int first, int planes, int spectrum, int u0, int v0,
                                            int du, int dv, int step, int line1, int line2);
    ray_fields_t fields;

    fields.lane = lane;
    fields.axis = axis;
    fields.first = first;
    fields.planes = planes;
    fields.spectrum = spectrum;
    fields.u0 = u0;
    fields.v0 = v0;
    fields.du = du;
    fields.dv = dv;
    fields.step = step;
    fields.line1 = line1;
    fields.line2 = line2;
    return pack_ray(fields);
  endfunction

  // A slope that keeps every plane inside the tile, from a random exit point
  function automatic int inside_slope(int start, int planes);
    int finish;
    int slope;

    if (planes < 2) begin
      return $urandom_range(1, 0) ? int'($urandom_range(8191, 0)) : -int'($urandom_range(8192, 0));
    end
    finish = $urandom_range(COORDINATE_LIMIT, 0);
    slope = (finish - start) / (planes - 1);
    return slope > 8191 ? 8191 : slope < -8192 ? -8192 : slope;
  endfunction

  // may_fail also gives clamped and rejected rays
  function automatic descriptor_t random_ray(int lane, bit may_fail);
    int axis;
    int first;
    int planes;
    int u0;
    int v0;
    int du;
    int dv;

    first = $urandom_range(15, 0);
    planes = $urandom_range(16 - first, 1);
    u0 = $urandom_range(COORDINATE_LIMIT, 0);
    v0 = $urandom_range(COORDINATE_LIMIT, 0);
    du = inside_slope(u0, planes);
    dv = inside_slope(v0, planes);
    axis = $urandom_range(2, 0);
    if (may_fail && $urandom_range(3, 0) == 0) begin
      u0 = $urandom_range(65535, 0);
      du = int'($urandom_range(16383, 0)) - 8192;
    end
    if (may_fail && $urandom_range(9, 0) == 0) begin
      case ($urandom_range(2, 0))
        0: planes = 0;
        1: planes = $urandom_range(31, 17 - first);
        default: axis = 3;
      endcase
    end
    return make_ray(lane, axis, first, planes, $urandom_range(15, 0), u0, v0, du, dv, $urandom_range(1023, 0),
                    $urandom_range(20'hFFFFF, 0), $urandom_range(20'hFFFFF, 0));
  endfunction

  // Whether a write, applied now, changes what the ray reads
  function automatic bit write_matters(descriptor_t ray, logic [15:0] address, logic [63:0] data);
    lane_memory changed;
    bit certain;

    changed = memory[ray[127:125]].copy();
    void'(changed.write(address[11:0], data));
    return project(ray, changed, certain) != project(ray, memory[ray[127:125]], certain);
  endfunction

  // WAITS
  function automatic int outstanding();
    int total;

    total = beats.size() + (beat_active ? 1 : 0);
    for (int lane = 0; lane < LANES; lane++) begin
      total += expected[lane].size();
    end
    return total;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;

    waited = 0;
    while (outstanding() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("traffic did not drain in %0d cycles: %0d beats left, %0d results missing", limit,
                        beats.size() + (beat_active ? 1 : 0), outstanding() - beats.size() - (beat_active ? 1 : 0)));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Once every lane is enabled and the traffic has drained, every write accepted so far is done
  task automatic wait_quiet();
    wait_idle();
    while (cycle < last_transfer + IDLE_CYCLES) begin
      @(negedge clk);
    end
    if (lanes_enabled == 8'hFF) begin
      written.delete();
    end
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // APB MASTER
  bit apb_chained = 0;                           // start the next access right after this one

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, output bit aborted);
    int waited;

    read_data = '0;
    slave_error = 0;
    aborted = 0;
    if (!apb_chained) begin
      @(negedge pclk);
    end

    // SETUP
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);

    // ACCESS
    apb_penable = 1'b1;
    if (apb_pready && presetn) begin
      error($sformatf("APB access to 0x%03h completed with no wait state", address));
    end
    waited = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (!presetn) begin
        aborted = 1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (waited > APB_LIMIT) begin
        error($sformatf("APB access to 0x%03h hangs", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    bit aborted;

    apb_access(0, address, '0, data, slave_error, aborted);
    if (slave_error) begin
      error($sformatf("read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit slave_error;
    bit aborted;

    apb_access(1, address, data, ignored, slave_error, aborted);
    if (slave_error) begin
      error($sformatf("write of 0x%03h ended with pslverr", address));
    end else if (address[11:2] == ADDRESS_LANE_ENABLE[11:2]) begin
      lanes_enabled = data[7:0];
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected_value, input string name);
    logic [31:0] data;

    apb_read(address, data);
    check_value(name, data, expected_value);
  endtask

  task automatic check_counters();
    wait_quiet();
    apb_expect(ADDRESS_RAY_COUNT, 32'(ray_count), "RAY_COUNT");
    apb_expect(ADDRESS_TILE_COUNT, 32'(tile_count), "TILE_COUNT");
    apb_expect(ADDRESS_RESULT_COUNT, 32'(result_count), "RESULT_COUNT");
    apb_expect(ADDRESS_RAY_ERROR_COUNT, 32'(ray_error_count), "RAY_ERROR_COUNT");
    apb_expect(ADDRESS_TILE_ERROR_COUNT, 32'(tile_error_count), "TILE_ERROR_COUNT");
  endtask

  task automatic clear_counters();
    wait_quiet();
    apb_write(ADDRESS_COUNTER_CLEAR, $urandom);
    ray_count = 0;
    tile_count = 0;
    result_count = 0;
    ray_error_count = 0;
    tile_error_count = 0;
  endtask

  task automatic check_mbist_clear();
    apb_expect(ADDRESS_MBIST_DONE, 0, "MBIST_DONE");
    for (int i = 0; i < 3; i++) begin
      apb_expect(ADDRESS_MBIST_FAIL0 + 12'(4 * i), 0, $sformatf("MBIST_FAIL%0d", i));
    end
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic both_resets(int core_cycles, int apb_cycles);
    fork
      core_reset(core_cycles);
      apb_reset(apb_cycles);
    join
  endtask

  // Both resets from time 0, then the ports ready for traffic
  task automatic start_up();
    both_resets(100, 5);
    wait_cycles(READY_AFTER_RESET + 1);
  endtask

  task automatic wait_pclk_after_core_reset();
    repeat (5) @(negedge pclk);
  endtask

  // TESTS

  // The reference values below were worked out by hand.
  task automatic test_model();
    int unsigned worst_t;
    real worst;
    lane_memory hand;
    lane_memory rules;
    bit certain;

    // EXPONENTIAL BOUND
    worst = exp_error_bound(worst_t);
    $display("exponential: worst error %0.3f units of 2^-16 at t = %0d", worst, worst_t);
    if (worst > 2.0) begin
      error($sformatf("exponential error %0.3f exceeds 2 units", worst));
    end
    check_value("worst t of the exponential", worst_t, 12);

    // EXPONENTIAL POINTS
    check_value("T[0]", power_table(0), 65536);
    check_value("T[113]", power_table(113), 48262);
    check_value("T[255]", power_table(255), 32857);
    check_value("e(0)", exp_unit(0), 65535);
    check_value("e(12)", exp_unit(12), 65346);
    check_value("e(4096)", exp_unit(4096), 24109);
    check_value("e(40000)", exp_unit(40000), 3);
    check_value("e(65535)", exp_unit(65535), 0);
    check_value("e(65536)", exp_unit(65536), 0);

    // HAND TILE
    // Material 1 holds x / 16 at every voxel, material 2 holds 0.5. Every spectrum has mu1 = 2^-8,
    // mu2 = 2^-9 and w = 0.5 + k / 256 for sample k.
    hand = new();
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        for (int z = 0; z < 16; z++) begin
          hand.set_voxel(0, x, y, z, 16'(x * 256));
          hand.set_voxel(1, x, y, z, 16'h0800);
        end
      end
    end
    for (int word = 0; word < 256; word++) begin
      int k;

      k = 2 * (word % 16);
      void'(hand.write({4'(TARGET_TABLE_LOW), 8'(word)}, {16'h0, 16'(32768 + 256 * k), 16'h0080, 16'h0100}));
      void'(hand.write({4'(TARGET_TABLE_HIGH), 8'(word)}, {16'h0, 16'(32768 + 256 * (k + 1)), 16'h0080, 16'h0100}));
    end

    // HAND RAYS
    check_result_value("ray on z", project(make_ray(0, 2, 5, 1, 3, 'h1800, 'h3000, 0, 0, 'h200, 'h100, 0), hand, certain),
                113'h01c150008f49c0011e94811e957f0);
    check_result_value("clamped ray on x", project(make_ray(0, 0, 4, 4, 7, 'hE000, 'h2000, 'h800, 0, 'h200, 0, 'h400), hand,
                certain), 113'h0b8440008e1a00011c35011c35dd0);
    check_result_value("axis 3", project(make_ray(0, 3, 0, 16, 1, 'h1000, 'h1000, 0, 0, 'h200, 'h3000, 'h2000), hand, certain),
                113'h10f000008d4600011a8c011a8cf80);
    check_result_value("first 12 with 8 planes", project(make_ray(0, 1, 12, 8, 15, 'h1000, 'h1000, 0, 0, 'h200, 'h3000, 'h2000),
                hand, certain), 113'h17a8c0008d4600011a8c011a8cf80);
    check_result_value("ray below the tile", project(make_ray(0, 1, 2, 3, 0, 0, 'h400, -'h100, 'h100, 'h3FF, 0, 0), hand, certain),
                113'h082320008eb1e0011d64a11d65ae0);
    check_value("known words", certain, 1);

    // PAIR RULES
    rules = new();
    check_value("low half", rules.write({4'd8, 8'd5}, 64'h1111), 0);
    check_value("table before its high half", rules.attenuation_known[5], 0);
    check_value("high half", rules.write({4'd9, 8'd5}, 64'h2222), 0);
    check_value("complete pair", {rules.attenuation[5][127:64] ^ 64'h2222, rules.attenuation[5][63:0] ^ 64'h1111} == 0, 1);
    check_value("orphan high half", rules.write({4'd9, 8'd6}, 64'h3333), 1);
    check_value("table after an orphan", rules.attenuation_known[6], 0);
    check_value("first low half", rules.write({4'd8, 8'd7}, 64'h4444), 0);
    check_value("second low half", rules.write({4'd8, 8'd7}, 64'h5555), 1);
    check_value("pair after a repeat", rules.write({4'd9, 8'd7}, 64'h6666), 0);
    check_value("word after a repeat", {rules.attenuation[7][127:64] ^ 64'h6666, rules.attenuation[7][63:0] ^ 64'h5555} == 0, 1);
    check_value("low half of word 8", rules.write({4'd8, 8'd8}, 64'h7777), 0);
    check_value("high half of word 9", rules.write({4'd9, 8'd9}, 64'h8888), 1);
    check_value("high half of word 8", rules.write({4'd9, 8'd8}, 64'h9999), 1);
    check_value("words 8 and 9", {rules.attenuation_known[8], rules.attenuation_known[9]}, 0);
    check_value("low half before a reset", rules.write({4'd8, 8'd10}, 64'hAAAA), 0);
    rules.reset();
    check_value("high half after a reset", rules.write({4'd9, 8'd10}, 64'hBBBB), 1);
    check_value("invalid target", rules.write({4'd12, 8'd0}, 64'hCCCC), 1);
    check_value("bank write", rules.write({4'd3, 8'd200}, 64'hDDDD), 0);
    check_value("bank word", rules.bank[3][200], 64'hDDDD);
    check_value("tile errors", rules.tile_errors, 6);
  endtask

  // WORKLOAD
  localparam int VIRUS_RAYS_PER_LANE = 12;

  // Weights swing between one full neighbour and four quarters on every plane
  function automatic descriptor_t virus_ray(int lane);
    int u0;
    int v0;
    int du;
    int dv;

    du = $urandom_range(1, 0) ? 2048 : -2048;
    dv = $urandom_range(1, 0) ? 2048 : -2048;
    u0 = (du > 0 ? $urandom_range(7, 0) : $urandom_range(14, 8)) << 12;
    v0 = (dv > 0 ? $urandom_range(7, 0) : $urandom_range(14, 8)) << 12;
    return make_ray(lane, $urandom_range(2, 0), 0, 16, $urandom_range(15, 0), u0, v0, du, dv,
                    $urandom_range(1023, 256), $urandom_range(20'hFFFFF, 0), $urandom_range(20'hFFFFF, 0));
  endfunction

  task automatic test_workload();
    int worst_latency;
    real worst_interval;
    int best_start;
    int best_length;
    int run_start;
    int table_reads;
    longint unsigned steady;

    start_up();

    // RANDOM TILES
    load_everything(8'hFF);
    wait_idle(40000);

    // LATENCY, ONE LANE AT A TIME
    worst_latency = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      queue_ray(virus_ray(lane), 0, 100 + lane);
      wait_idle();
      $display("lane %0d: latency %0d cycles", lane, latency_of[100 + lane]);
      if (int'(latency_of[100 + lane]) > worst_latency) begin
        worst_latency = int'(latency_of[100 + lane]);
      end
    end
    $display("FIGURE ray_latency_cycles %0d", worst_latency);

    // SATURATION
    // All lanes are held while their queues fill, then released by one write, so that they start in step.
    apb_write(ADDRESS_LANE_ENABLE, 32'h00);
    for (int lane = 0; lane < LANES; lane++) begin
      result_cycles[lane].delete();
    end
    for (int ray = 0; ray < VIRUS_RAYS_PER_LANE; ray++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_ray(virus_ray(lane));
      end
    end
    wait_cycles(200);
    recording = 1;
    apb_write(ADDRESS_LANE_ENABLE, 32'hFF);
    wait_idle();
    recording = 0;

    // RESULT INTERVAL
    worst_interval = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      real interval;
      int results;

      results = result_cycles[lane].size();
      if (results < 6) begin
        error($sformatf("lane %0d returned %0d results at saturation", lane, results));
        continue;
      end
      interval = real'(result_cycles[lane][results - 1] - result_cycles[lane][3]) / real'(results - 4);
      $display("lane %0d: %0.2f cycles a result", lane, interval);
      if (interval > worst_interval) begin
        worst_interval = interval;
      end
    end
    $display("FIGURE result_interval_cycles %0.2f", worst_interval);

    // POWER WINDOW
    // The first run of cycles with all 64 banks read after every lane has returned three results at
    // saturation. Earlier runs are longer, because the steppers run ahead while the exponential units fill.
    steady = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_cycles[lane].size() > 3 && result_cycles[lane][2] > steady) begin
        steady = result_cycles[lane][2];
      end
    end
    best_start = 0;
    best_length = 0;
    run_start = -1;
    for (int i = 0; i < activity_banks.size() && best_length == 0; i++) begin
      if (activity_cycle[i] > steady && activity_banks[i] == 8 * LANES) begin
        if (run_start < 0) begin
          run_start = i;
        end
      end else if (run_start >= 0) begin
        best_start = run_start;
        best_length = i - run_start;
      end
    end
    if (best_length == 0) begin
      error("no cycle of the saturated workload reads all 64 banks");
    end else begin
      table_reads = 0;
      for (int i = best_start; i < best_start + best_length; i++) begin
        table_reads += activity_tables[i];
      end
      $display("power window: %0d cycles with every bank read, %0d table reads", best_length, table_reads);
      if (best_length < 16) begin
        error($sformatf("the lanes did not step in step: %0d cycles with every bank read, not 16", best_length));
      end
      if (table_reads < LANES * (best_length / 2 - 1)) begin
        error("the exponential units are not busy in the power window");
      end
      $display("FIGURE virus_start_ns %0.3f", activity_time[best_start]);
      $display("FIGURE virus_end_ns %0.3f", activity_time[best_start + best_length - 1] + clk_period);
    end
  endtask

  // ORDERING
  // A ray that stays inside the tile over all 16 planes
  function automatic descriptor_t inside_ray(int lane);
    int u0;
    int v0;

    u0 = $urandom_range(COORDINATE_LIMIT, 0);
    v0 = $urandom_range(COORDINATE_LIMIT, 0);
    return make_ray(lane, $urandom_range(2, 0), 0, 16, $urandom_range(15, 0), u0, v0, inside_slope(u0, 16),
                    inside_slope(v0, 16), $urandom_range(1023, 256), $urandom_range(20'hFFFFF, 0),
                    $urandom_range(20'hFFFFF, 0));
  endfunction

  // A bank word that the ray reads, as a tile address
  function automatic logic [15:0] bank_word_of(descriptor_t ray);
    int lane;
    bit certain;
    logic [15:0] found [$];

    lane = ray[127:125];
    memory[lane].clear_reads();
    void'(project(ray, memory[lane], certain));
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 256; w++) begin
        if (memory[lane].bank_read[b][w]) begin
          found.push_back(tile_address(lane, b, w));
        end
      end
    end
    return found[$urandom_range(found.size() - 1, 0)];
  endfunction

  // Data for a bank word that changes the ray's result
  function automatic logic [63:0] changing_data(descriptor_t ray, logic [15:0] address);
    logic [63:0] data;

    repeat (20) begin
      data = random_bank_word();
      if (write_matters(ray, address, data)) begin
        return data;
      end
    end
    error($sformatf("no data for 0x%04h changes the ray", address));
    return data;
  endfunction

  // Data for a table word that changes the ray's result
  function automatic logic [127:0] changing_pair(descriptor_t ray, int word);
    lane_memory changed;
    logic [127:0] data;
    bit certain;

    repeat (20) begin
      data = random_table_word();
      changed = memory[ray[127:125]].copy();
      changed.attenuation[word] = data;
      if (project(ray, changed, certain) != project(ray, memory[ray[127:125]], certain)) begin
        return data;
      end
    end
    error($sformatf("no data for table word 0x%02h changes the ray", word));
    return data;
  endfunction

  function automatic void expect_before(string what, longint unsigned first, longint unsigned second);
    if (first >= second) begin
      error($sformatf("%s: cycle %0d is not before cycle %0d", what, first, second));
    end
  endfunction

  task automatic set_lanes(logic [7:0] enable);
    apb_write(ADDRESS_LANE_ENABLE, {24'h0, enable});
  endtask

  task automatic test_ordering();
    descriptor_t probe;
    descriptor_t fillers [$];
    logic [15:0] address;
    int word;
    int spectrum;
    int word_other;
    logic [127:0] pair;
    descriptor_t rays_between [$];

    start_up();

    // WRITE AND RAY IN ONE CYCLE
    probe = inside_ray(2);
    queue_checked_ray(probe);
    wait_idle();
    address = bank_word_of(probe);
    queue_both(probe, address, changing_data(probe, address), 10);
    wait_idle();
    if (ray_accepted_at[10] != tile_accepted_at[10]) begin
      error("the ray and the write offered together were not accepted in one cycle");
    end

    // RAYS WAITING FOR A FULL LANE, THEN A WRITE
    probe = inside_ray(4);
    queue_checked_ray(probe);
    for (int i = 0; i < 6; i++) begin
      fillers.push_back(inside_ray(4));
      load_footprint(fillers[i]);
    end
    wait_idle();
    address = bank_word_of(probe);
    foreach (fillers[i]) begin
      queue_ray(fillers[i], 0, 20 + i);
    end
    queue_ray(probe, 0, 30);
    queue_ray(probe, 0, 31);
    queue_tile(address, changing_data(probe, address), 0, 32);
    queue_ray(probe, 0, 33);
    wait_idle();
    expect_before("R5 accepted before W", ray_accepted_at[31], tile_accepted_at[32]);
    expect_before("W accepted before R4 finished", tile_accepted_at[32], result_at[30]);

    // WRITE WAITING FOR A FULL LANE, THEN RAYS
    foreach (fillers[i]) begin
      queue_ray(fillers[i], 0, 40 + i);
    end
    queue_tile(address, changing_data(probe, address), 0, 46);
    queue_ray(probe, 0, 47);
    queue_ray(probe, 0, 48);
    wait_idle();
    expect_before("W accepted before the last filler finished", tile_accepted_at[46], result_at[45]);

    // SPINE: A RAY STALLED FOR LANE 0 AHEAD OF LANE 6 TRAFFIC
    // Lane 0 is disabled, four rays fill its queue and ray A stalls in column 0. Lane 6 sits in column 2,
    // so ray B and write W for lane 6 queue behind A.
    probe = inside_ray(6);
    queue_checked_ray(probe);
    fillers.delete();
    for (int i = 0; i < 5; i++) begin
      fillers.push_back(inside_ray(0));
      load_footprint(fillers[i]);
    end
    wait_idle();
    address = bank_word_of(probe);
    set_lanes(8'hFE);
    foreach (fillers[i]) begin
      queue_ray(fillers[i], 0, 50 + i);
    end
    queue_ray(probe, 0, 56);
    queue_tile(address, changing_data(probe, address), 0, 57);
    queue_ray(probe, 0, 58);
    wait_cycles(300);
    if (result_at.exists(56)) begin
      error("ray B for lane 6 finished while lane 0 stalled the spine ahead of it");
    end
    $display("spine case: B accepted while A stalled: %0d", ray_accepted_at.exists(56));
    set_lanes(8'hFF);
    wait_idle();
    expect_before("B accepted before W", ray_accepted_at[56], tile_accepted_at[57]);

    // SPINE IN REVERSE: THE WRITE AHEAD OF THE RAY
    set_lanes(8'hFE);
    foreach (fillers[i]) begin
      queue_ray(fillers[i], 0, 60 + i);
    end
    queue_tile(address, changing_data(probe, address), 0, 66);
    queue_ray(probe, 0, 67);
    wait_cycles(300);
    $display("spine case in reverse: W accepted while A stalled: %0d", tile_accepted_at.exists(66));
    set_lanes(8'hFF);
    wait_idle();
    expect_before("W accepted before B", tile_accepted_at[66], ray_accepted_at[67]);

    // A WRITE BESIDE A STALLED RAY IN ONE SLOT
    // A ray for lane 1 (column 1) with its queue full and a table low half for lane 3 (column 3) are
    // offered together, so they share a spine slot. The write must reach lane 3 exactly once, which the
    // tile error count shows.
    spectrum = $urandom_range(15, 0);
    probe = make_ray(3, 1, 0, 16, spectrum, 'h2345, 'h6543, 'h211, -'h123, 'h1FF, 'h3000, 'h1000);
    queue_checked_ray(probe);
    fillers.delete();
    for (int i = 0; i < 5; i++) begin
      fillers.push_back(inside_ray(1));
      load_footprint(fillers[i]);
    end
    check_counters();
    word = spectrum * 16 + $urandom_range(15, 0);
    pair = changing_pair(probe, word);
    set_lanes(8'hFD);
    for (int i = 0; i < 4; i++) begin
      queue_ray(fillers[i]);
    end
    queue_both(fillers[4], tile_address(3, TARGET_TABLE_LOW, word), pair[63:0], 70);
    queue_tile(tile_address(3, TARGET_TABLE_HIGH, word), pair[127:64]);
    queue_ray(probe);
    wait_cycles(300);
    set_lanes(8'hFF);
    check_counters();
    check_value("tile errors of a write beside a stalled ray", tile_error_count, 0);

    // TABLE PAIR: RAYS BETWEEN THE HALVES READ THE OLD WORD
    spectrum = $urandom_range(15, 0);
    probe = make_ray(1, 2, 0, 16, spectrum, 'h4321, 'h7654, 'h123, -'h234, 'h200, 'h1000, 'h2000);
    queue_checked_ray(probe);
    wait_idle();
    word = spectrum * 16 + $urandom_range(15, 0);
    word_other = spectrum * 16 + (word + 1) % 16;
    pair = changing_pair(probe, word);
    queue_tile(tile_address(1, TARGET_TABLE_LOW, word), pair[63:0]);
    queue_ray(probe);
    address = bank_word_of(probe);
    queue_tile(address, changing_data(probe, address));
    queue_ray(probe);
    queue_tile(tile_address(1, TARGET_TABLE_HIGH, word), pair[127:64]);
    queue_ray(probe);

    // ORPHAN HIGH HALF
    queue_tile(tile_address(1, TARGET_TABLE_HIGH, word), random_bank_word());
    queue_ray(probe);

    // TWO LOW HALVES, THEN THE HIGH HALF
    queue_tile(tile_address(1, TARGET_TABLE_LOW, word), random_bank_word());
    queue_tile(tile_address(1, TARGET_TABLE_LOW, word), random_bank_word());
    queue_tile(tile_address(1, TARGET_TABLE_HIGH, word), random_bank_word());
    queue_ray(probe);

    // ABORTED PAIR, THEN A PAIR FOR ANOTHER WORD
    queue_tile(tile_address(1, TARGET_TABLE_LOW, word), random_bank_word());
    queue_pair(1, word_other, random_table_word());
    queue_ray(probe);

    // HIGH HALF OF ANOTHER WORD
    queue_tile(tile_address(1, TARGET_TABLE_LOW, word), random_bank_word());
    queue_tile(tile_address(1, TARGET_TABLE_HIGH, word_other), random_bank_word());
    queue_tile(tile_address(1, TARGET_TABLE_HIGH, word), random_bank_word());
    queue_ray(probe);

    // INVALID TARGETS AND THE RESERVED BIT
    for (int target = 10; target < 16; target++) begin
      queue_tile(tile_address(1, target, $urandom_range(255, 0)), random_bank_word());
    end
    queue_tile(tile_address(1, TARGET_TABLE_LOW, word) | 16'h1000, random_bank_word());
    queue_tile(tile_address(1, TARGET_TABLE_HIGH, word) | 16'h1000, random_bank_word());
    queue_ray(probe);
    check_counters();
    check_value("tile errors of the pair cases", tile_error_count, 11);
    check_value("ray and write accepted together", ray_accepted_at[70] == tile_accepted_at[70], 1);

    // A TABLE WORD BETWEEN TWO RAYS
    // In each lane alone, the high half waits for the first ray's last table read, and the second ray
    // for the write.
    for (int lane = 0; lane < LANES; lane++) begin
      rays_between.push_back(inside_ray(lane));
      load_footprint(rays_between[lane]);
    end
    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      probe = rays_between[lane];
      word = probe[113:110] * 16 + $urandom_range(15, 0);
      pair = changing_pair(probe, word);
      queue_tile(tile_address(lane, TARGET_TABLE_LOW, word), pair[63:0]);
      queue_ray(probe, 0, 80 + lane);
      queue_tile(tile_address(lane, TARGET_TABLE_HIGH, word), pair[127:64]);
      queue_ray(probe, 0, 90 + lane);
      wait_idle();
      if (!result_at.exists(80 + lane) || !result_at.exists(90 + lane)) begin
        error($sformatf("lane %0d lost a ray around a table word", lane));
      end else if (result_at[90 + lane] > result_at[80 + lane] + TABLE_WORD_INTERVAL) begin
        error($sformatf("lane %0d: the results around a table word are %0d cycles apart, not at most %0d", lane,
                        result_at[90 + lane] - result_at[80 + lane], TABLE_WORD_INTERVAL));
      end
    end

    // CORE RESET BETWEEN THE HALVES
    queue_tile(tile_address(1, TARGET_TABLE_LOW, word), random_bank_word());
    wait_quiet();
    core_reset(100);
    queue_tile(tile_address(1, TARGET_TABLE_HIGH, word), random_bank_word());
    queue_ray(probe);
    check_counters();
    check_value("tile errors after the reset", tile_error_count, 1);
  endtask

  // STEPPER
  task automatic test_stepper();
    int lane;
    descriptor_t ray;
    descriptor_t rays [$];

    start_up();

    // CLAMPS AND ROUNDING ON EVERY AXIS
    for (int axis = 0; axis < 3; axis++) begin
      rays.push_back(make_ray(0, axis, 0, 4, 1, 'hE99A, 'h4000, 'h400, 0, 'h200, 'h100, 'h100));
      rays.push_back(make_ray(0, axis, 0, 4, 2, 'h4000, 'hE99A, 0, 'h400, 'h200, 'h100, 'h100));
      rays.push_back(make_ray(0, axis, 0, 16, 3, 'h1000, 'h2000, 'hEEF, 'h100, 'h180, 'h200, 'h300));
      rays.push_back(make_ray(0, axis, 0, 16, 4, 'h2000, 'h1000, 'h100, 'hEEF, 'h180, 'h200, 'h300));
      rays.push_back(make_ray(0, axis, 0, 16, 5, 'h1000, 'h1000, 'hEEE, 'hEEE, 'h180, 'h200, 'h300));
      rays.push_back(make_ray(0, axis, 3, 8, 6, 'h0100, 'h0050, -'h200, -'h100, 'h3FF, 'h400, 0));
      rays.push_back(make_ray(0, axis, 2, 6, 7, 'hF800, 'hFFFF, -'h400, -'h1000, 'h155, 0, 'h500));
      rays.push_back(make_ray(0, axis, 0, 3, 8, 'h8000, 'hEF00, 0, 'h1FFF, 'h200, 'h800, 'h800));
      rays.push_back(make_ray(0, axis, 0, 16, 9, 'hEFFF, 'h0000, -'h2000, 'h1FFF, 'h3FF, 'hFFFFF, 'hFFFFF));
      rays.push_back(make_ray(0, axis, 0, 16, 10, 'hEFFF, 'hEFFF, 0, 0, 'h3FF, 0, 0));
      rays.push_back(make_ray(0, axis, 0, 16, 11, 0, 0, 0, 0, 'h001, 'h12345, 'h54321));
      rays.push_back(make_ray(0, axis, 15, 1, 12, 'h7FFF, 'h8001, -'h2000, 'h1FFF, 'h200, 'h100, 'h100));
    end

    // REJECTED RAYS
    rays.push_back(make_ray(0, 0, 0, 0, 13, 'h1000, 'h1000, 0, 0, 'h200, 'h1000, 'h1000));
    rays.push_back(make_ray(0, 1, 12, 8, 14, 'h1000, 'h1000, 0, 0, 'h200, 'h1000, 'h1000));
    rays.push_back(make_ray(0, 2, 15, 2, 15, 'h1000, 'h1000, 0, 0, 'h200, 'h1000, 'h1000));
    rays.push_back(make_ray(0, 3, 0, 4, 0, 'h1000, 'h1000, 0, 0, 'h200, 'h1000, 'h1000));
    rays.push_back(make_ray(0, 0, 0, 31, 1, 'h1000, 'h1000, 0, 0, 'h200, 'h1000, 'h1000));
    rays.push_back(make_ray(0, 1, 0, 17, 2, 'h1000, 'h1000, 0, 0, 'h200, 'h1000, 'h1000));
    rays.push_back(make_ray(0, 3, 15, 0, 3, 'hFFFF, 'hFFFF, 'h1FFF, 'h1FFF, 'h3FF, 'hFFFFF, 'hFFFFF));

    // Every directed ray goes to every lane
    lane = 0;
    foreach (rays[i]) begin
      for (int copy = 0; copy < LANES; copy++) begin
        ray = rays[i];
        ray[127:125] = 3'(lane);
        lane = (lane + 1) % LANES;
        queue_checked_ray(ray, $urandom_range(2, 0));
      end
    end

    // RANDOM RAYS
    repeat (160) begin
      queue_checked_ray(random_ray($urandom_range(LANES - 1, 0), 1), $urandom_range(3, 0));
    end
    check_counters();
    $display("stepper: %0d results, %0d with status 1 or 2", result_count, ray_error_count);
  endtask

  // APB REGISTERS
  task automatic test_apb();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    descriptor_t probe;
    descriptor_t replay [$];
    logic [15:0] address;
    logic [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};

    start_up();

    // RESET VALUES
    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_expect(ADDRESS_LANE_ENABLE, 32'hFF, "LANE_ENABLE");
    apb_expect(ADDRESS_COUNTER_CLEAR, 0, "COUNTER_CLEAR");
    apb_expect(ADDRESS_MBIST_CONTROL, 0, "MBIST_CONTROL");
    check_mbist_clear();
    check_counters();

    // BYTE ADDRESS BITS
    apb_expect(ADDRESS_ID | 12'h3, ID_VALUE, "ID at offset 3");
    apb_expect(ADDRESS_LANE_ENABLE | 12'h1, 32'hFF, "LANE_ENABLE at offset 1");
    apb_expect(ADDRESS_LANE_ENABLE | 12'h2, 32'hFF, "LANE_ENABLE at offset 2");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], '0, data, slave_error, aborted);
      check_value($sformatf("pslverr of a read of 0x%03h", unmapped[i]), slave_error, 1);
      apb_access(1, unmapped[i], 32'h0, data, slave_error, aborted);
      check_value($sformatf("pslverr of a write of 0x%03h", unmapped[i]), slave_error, 1);
    end
    apb_expect(ADDRESS_LANE_ENABLE, 32'hFF, "LANE_ENABLE after unmapped writes");

    // READ-ONLY REGISTERS AND UNUSED BITS
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_MBIST_DONE, 32'hFF);
    apb_write(ADDRESS_MBIST_FAIL0, 32'hFFFF_FFFF);
    apb_write(ADDRESS_RAY_COUNT, 32'h1234);
    apb_write(ADDRESS_TILE_ERROR_COUNT, 32'h1234);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    check_mbist_clear();
    apb_write(ADDRESS_LANE_ENABLE, 32'hFFFF_FF5A);
    apb_expect(ADDRESS_LANE_ENABLE, 32'h5A, "LANE_ENABLE bits");

    // BACK-TO-BACK ACCESSES
    apb_chained = 1;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID, chained");
    apb_write(ADDRESS_LANE_ENABLE, 32'h81);
    apb_expect(ADDRESS_LANE_ENABLE, 32'h81, "LANE_ENABLE, chained");
    apb_write(ADDRESS_LANE_ENABLE, 32'hFF);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID, chained");
    apb_chained = 0;

    // DISABLED LANE
    // Lane 2 holds a write and its rays, lane 5 (column 1) goes on meanwhile.
    probe = inside_ray(2);
    load_footprint(probe);
    replay.push_back(probe);
    for (int i = 0; i < 2; i++) begin
      replay.push_back(inside_ray(5));
      load_footprint(replay[$]);
    end
    wait_idle();
    set_lanes(8'hFB);
    address = bank_word_of(probe);
    queue_tile(address, changing_data(probe, address));
    queue_ray(probe, 0, 1);
    queue_ray(probe, 0, 2);
    queue_ray(replay[1], 0, 3);
    queue_ray(replay[2], 0, 4);
    wait_cycles(400);
    if (result_at.exists(1) || result_at.exists(2)) begin
      error("disabled lane 2 returned a result");
    end
    if (!result_at.exists(3) || !result_at.exists(4)) begin
      error("lane 5 was held by disabled lane 2");
    end

    // A DISABLED LANE FILLS ITS QUEUE AND STALLS THE PORT
    repeat (12) begin
      queue_ray(probe);
    end
    wait_cycles(300);
    if (ray_ready || beats.size() == 0) begin
      error("rays for disabled lane 2 did not stall the ray port");
    end
    set_lanes(8'hFF);
    wait_idle();
    check_counters();

    // COUNTER CLEAR
    clear_counters();
    check_counters();
    queue_checked_ray(make_ray(3, 3, 0, 4, 0, 0, 0, 0, 0, 'h200, 'h1000, 'h1000));
    queue_checked_ray(make_ray(4, 2, 0, 16, 0, 'hE000, 'h1000, 'h200, 0, 'h200, 'h1000, 'h1000));
    queue_tile(tile_address(7, 14, 3), random_bank_word());
    queue_tile(tile_address(6, TARGET_TABLE_HIGH, 3), random_bank_word());
    repeat (20) begin
      queue_checked_ray(random_ray($urandom_range(LANES - 1, 0), 1), $urandom_range(2, 0));
      replay.push_back(beats[$].ray);
    end
    check_counters();

    // MBIST_CONTROL OUTSIDE MBIST MODE
    apb_write(ADDRESS_MBIST_CONTROL, 32'h1);
    wait_cycles(3000);
    check_mbist_clear();
    foreach (replay[i]) begin
      queue_checked_ray(replay[i]);
    end
    check_counters();
  endtask

  // MEMORY BIST
  task automatic enter_mode(bit bist);
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESULT_GRACE + 1);
    mbist_mode = bist;
    fork
      begin
        wait_cycles(100);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_cycles(READY_AFTER_RESET + 1);
  endtask

  // March C- makes 10 operations on each of 256 words, so no lane may report done within the
  // first 2,300 cycles, and every lane must have done so 4,000 cycles after the start.
  task automatic start_mbist(output longint unsigned started);
    apb_write(ADDRESS_MBIST_CONTROL, 32'h1);
    started = cycle;
  endtask

  task automatic finish_mbist(longint unsigned started, logic [8:0] fails [LANES]);
    logic [31:0] done;
    logic [31:0] expected_fail [3];

    apb_expect(ADDRESS_MBIST_DONE, 0, "MBIST_DONE right after the start");
    wait_cycles(2300 - int'(cycle - started));
    apb_expect(ADDRESS_MBIST_DONE, 0, "MBIST_DONE 2,300 cycles after the start");
    done = 0;
    while (done != 32'hFF) begin
      apb_read(ADDRESS_MBIST_DONE, done);
      if (cycle > started + 4000) begin
        error($sformatf("MBIST did not finish, MBIST_DONE 0x%02h", done));
        break;
      end
    end
    expected_fail = '{default: 0};
    for (int lane = 0; lane < LANES; lane++) begin
      expected_fail[lane / 3] |= 32'(fails[lane]) << (9 * (lane % 3));
    end
    for (int i = 0; i < 3; i++) begin
      apb_expect(ADDRESS_MBIST_FAIL0 + 12'(4 * i), expected_fail[i], $sformatf("MBIST_FAIL%0d", i));
    end
  endtask

  task automatic run_mbist(logic [8:0] fails [LANES]);
    longint unsigned started;

    start_mbist(started);
    finish_mbist(started, fails);
  endtask

  // The instance name of a macro is taken from the write that reaches it, so the bench needs no
  // knowledge of the hierarchy.
  task automatic find_macro(int lane, int target, output string name);
    fp_fault_pkg::last_write_instance = "";
    if (target == TARGET_TABLE_HIGH) begin
      queue_pair(lane, $urandom_range(255, 0), random_table_word());
    end else begin
      queue_tile(tile_address(lane, target, $urandom_range(255, 0)), random_bank_word());
    end
    for (int i = 0; i < 200 && fp_fault_pkg::last_write_instance == ""; i++) begin
      @(negedge clk);
    end
    name = fp_fault_pkg::last_write_instance;
    $display("lane %0d target %0d is %s", lane, target, name);
    if (name == "") begin
      error($sformatf("the macro of lane %0d target %0d was not found", lane, target));
    end
  endtask

  task automatic test_mbist();
    string bank_instance;
    string table_instance;
    string lane_bank [LANES];
    logic [8:0] fails [LANES];
    longint unsigned started;
    longint unsigned restarted;
    longint unsigned write_cycles;
    descriptor_t probe;
    int spectrum;

    start_up();

    // FIND THE MACROS TO BREAK
    // Bank i of lane i, bank 5 of lane 3 and the table of lane 6
    for (int lane = 0; lane < LANES; lane++) begin
      find_macro(lane, lane, lane_bank[lane]);
    end
    find_macro(3, 5, bank_instance);
    find_macro(6, TARGET_TABLE_HIGH, table_instance);
    wait_quiet();

    // MBIST MODE
    enter_mode(1);
    queue_checked_ray(inside_ray(5));
    queue_tile(tile_address(5, 0, 0), random_bank_word());
    check_mbist_clear();

    // CLEAN RUN
    fails = '{default: 0};
    run_mbist(fails);
    for (int lane = 0; lane < LANES; lane++) begin
      memory[lane].erase();
    end

    // STUCK BITS AND LINKED WORDS
    // In bank i of lane i a write to word 0xFF also writes word 0xFE. Only the down elements of
    // March C- find this, because only there is word 0xFE read after word 0xFF is written.
    fp_fault_pkg::set_fault(0, bank_instance, 17, 1'b1, 8'hA7);
    fp_fault_pkg::set_fault(1, table_instance, 100, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      fp_fault_pkg::set_link(lane, lane_bank[lane], 8'hFF, 8'hFE);
      fails[lane] = 9'(1) << lane;
    end
    fails[3] |= 9'h020;
    fails[6] |= 9'h100;
    run_mbist(fails);

    // START DURING A RUN
    // A bit of bank i in lane i is stuck at 1 in every word, so every read of the last element fails.
    // The run is started again in that element and the fault removed, and the new run must find
    // nothing, since a start also drops the compare of the read in flight.
    fp_fault_pkg::clear_faults();
    for (int lane = 0; lane < LANES; lane++) begin
      fp_fault_pkg::set_fault(lane, lane_bank[lane], $urandom_range(63, 0), 1'b1);
    end
    write_cycles = cycle;
    start_mbist(started);
    write_cycles = cycle - write_cycles;

    // The last element reads one word a cycle from cycle 2,304 to 2,559 of the run. The second start
    // is aimed at cycle 2,430, and the bench checks from the two writes that it landed there.
    wait_cycles(2430 - int'(write_cycles) - int'(cycle - started));
    start_mbist(restarted);
    fp_fault_pkg::clear_faults();
    if (restarted < started + 2330 || restarted > started + 2530) begin
      error($sformatf("MBIST was started again %0d cycles into the run, not in its last element",
                      restarted - started));
    end
    fails = '{default: 0};
    finish_mbist(restarted, fails);
    wait_cycles(100);
    if (ray_count != 0 || tile_count != 0) begin
      error("a transfer was accepted in mbist mode");
    end

    // BACK TO FUNCTIONAL MODE
    enter_mode(0);
    check_mbist_clear();
    wait_idle();

    // CONTENTS AFTER MBIST
    // One spectrum of the table is loaded again, so the first ray reads voxels of 0 and the second
    // a table of 0.
    for (int lane = 0; lane < LANES; lane++) begin
      spectrum = $urandom_range(15, 0);
      probe = make_ray(lane, $urandom_range(2, 0), 0, 16, spectrum, $urandom_range(COORDINATE_LIMIT, 0),
                       $urandom_range(COORDINATE_LIMIT, 0), 0, 0, 'h3FF, 'h1000, 'h2000);
      for (int word = 0; word < 16; word++) begin
        queue_pair(lane, spectrum * 16 + word, random_table_word());
      end
      queue_ray(probe);
      probe[113:110] = 4'(spectrum + 1);
      queue_ray(probe);
    end
    check_counters();
  endtask

  // RESETS
  // Rays for lanes 0 to 3 on loaded words and writes for lanes 4 to 6, so that a reset can only make
  // words unknown that no ray reads. Lane 7 is left idle, since it is disabled before the first reset.
  function automatic void queue_reset_traffic(descriptor_t rays [$], int beats_wanted);
    repeat (beats_wanted) begin
      if ($urandom_range(2, 0) != 0) begin
        queue_ray(rays[$urandom_range(rays.size() - 1, 0)], $urandom_range(1, 0));
      end else begin
        queue_tile(tile_address($urandom_range(6, 4), $urandom_range(7, 0), $urandom_range(255, 0)),
                   random_bank_word(), $urandom_range(1, 0));
      end
    end
  endfunction

  // Rays queued behind a core reset could read words that the reset left unknown, so every reset
  // waits for the port to take the last beat.
  task automatic wait_port_idle();
    while (beats.size() != 0 || beat_active) begin
      @(negedge clk);
    end
  endtask

  // Waits until the last beat is taken while rays and writes are still inside the design
  task automatic wait_for_traffic_inside();
    repeat (4) begin
      queue_tile(tile_address($urandom_range(6, 4), $urandom_range(7, 0), $urandom_range(255, 0)),
                 random_bank_word());
    end
    wait_port_idle();
    if (outstanding() < 4) begin
      error("the traffic drained before the reset");
    end
  endtask

  // A ray offered while rst_n is low, to be taken in the first cycle that ray_ready is high
  task automatic offer_ray_across_reset(descriptor_t ray, int tag);
    wait (reset_low > RESULT_GRACE);
    queue_ray(ray, 0, tag);
  endtask

  // An access that starts 4 pclk cycles after rst_n rises, the earliest that must succeed
  task automatic access_after_core_reset(realtime rise);
    wait_until(rise + 35.0);
    @(negedge pclk);
    apb_chained = 1;
    apb_expect(ADDRESS_LANE_ENABLE, 32'hFF, "LANE_ENABLE 4 pclk cycles after rst_n rose");
    apb_chained = 0;
  endtask

  // Back-to-back reads of ID, each a setup and one access cycle, from a master on a reset of its own that
  // does not see presetn: presetn falls at the falling edge of pclk `fall` cycles after the first setup,
  // the master stops 6 cycles later, as if its own reset had then arrived, and presetn rises 4 cycles
  // after that. apb_pready is 1 in every other cycle before the reset acts, so of two falls one cycle
  // apart, one has the reset act while apb_pready is 1. The APB reset watch judges the outputs from the
  // third rising edge of pclk after the fall, and every read that completes must return ID.
  task automatic apb_reads_across_preset(int fall);
    int completed;

    completed = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_ID;
    for (int edge_count = 1; edge_count <= fall + 6; edge_count++) begin
      @(negedge pclk);
      if (edge_count == fall) begin
        presetn = 1'b0;
      end
      if (apb_penable && apb_pready) begin
        check_value($sformatf("ID read completing %0d pclk cycles after the first setup", edge_count),
                    apb_prdata, ID_VALUE);
        completed++;
        apb_penable = 1'b0;
      end else begin
        apb_penable = 1'b1;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed == 0) begin
      error($sformatf("no read of ID completed before presetn fell at cycle %0d", fall));
    end
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // SCAN CAPTURE
  // Both resets are asserted in func mode, test_mode rises with the clocks moved to scan_clk, and
  // both resets are released together on a falling edge of scan_clk after the minimum core reset.
  longint unsigned scan_rise_cycle = 0;

  task automatic enter_scan_capture();
    wait_quiet();
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RESULT_GRACE + 1);
    test_mode = 1'b1;
    scan_clocks = 1;
    wait_cycles(96);
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_rise_cycle = cycle;
  endtask

  task automatic leave_scan_capture();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(RESULT_GRACE + 1);
    scan_clocks = 0;
    wait_cycles(2);
    test_mode = 1'b0;
    fork
      begin
        wait_cycles(96);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_cycles(READY_AFTER_RESET + 1);
  endtask

  task automatic test_resets();
    descriptor_t rays [$];
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    int word;
    realtime rise;

    start_up();
    for (int i = 0; i < 24; i++) begin
      rays.push_back(inside_ray(i % 4));
      load_footprint(rays[i]);
    end
    wait_quiet();

    // rst_n IN MID TRAFFIC
    // A low half is held in lane 2 and LANE_ENABLE is changed before the reset, and both must be cleared.
    word = rays[2][113:110] * 16 + 3;
    queue_tile(tile_address(2, TARGET_TABLE_LOW, word), random_bank_word());
    set_lanes(8'h7F);
    queue_reset_traffic(rays, 80);
    wait_for_traffic_inside();
    fork
      offer_ray_across_reset(rays[0], 200);
      core_reset(200);
      begin
        // Core access during the reset, then the pclk registers
        repeat (4) @(negedge pclk);
        apb_access(0, ADDRESS_RAY_COUNT, '0, data, slave_error, aborted);
        check_value("pslverr of a core read during rst_n", slave_error, 1);
        apb_access(1, ADDRESS_LANE_ENABLE, 32'h0, data, slave_error, aborted);
        check_value("pslverr of a core write during rst_n", slave_error, 1);
        apb_expect(ADDRESS_ID, ID_VALUE, "ID during rst_n");
      end
    join
    rise = $realtime;
    queue_tile(tile_address(2, TARGET_TABLE_HIGH, word), random_bank_word());
    queue_ray(rays[2]);
    access_after_core_reset(rise);
    wait_idle();
    if (!ray_accepted_at.exists(200) || ray_accepted_at[200] != ray_ready_again + 1) begin
      error($sformatf("the ray offered across the reset was not taken in the first cycle of ray_ready (%0d, ready at %0d)",
                      ray_accepted_at.exists(200) ? ray_accepted_at[200] : 0, ray_ready_again));
    end
    check_counters();
    check_value("tile errors after the reset", tile_error_count, 1);
    $display("rst_n: %0d rays lost in flight", lost_in_reset);

    // presetn IN MID ACCESS
    queue_reset_traffic(rays, 60);
    fork
      begin
        apb_access(0, ADDRESS_RAY_COUNT, '0, data, slave_error, aborted);
        check_value("read aborted by presetn", aborted, 1);
      end
      begin
        repeat (3) @(negedge pclk);
        apb_reset(6);
      end
    join
    apb_chained = 1;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after presetn");
    apb_chained = 0;
    fork
      begin
        apb_access(1, ADDRESS_LANE_ENABLE, 32'hFF, data, slave_error, aborted);
        check_value("write aborted by presetn", aborted, 1);
      end
      begin
        repeat (4) @(negedge pclk);
        apb_reset(4);
      end
    join
    apb_chained = 1;
    apb_expect(ADDRESS_LANE_ENABLE, 32'hFF, "LANE_ENABLE in the first cycle after presetn");
    apb_chained = 0;

    // presetn UNDER A MASTER THAT GOES ON
    for (int fall = 2; fall < 4; fall++) begin
      apb_reads_across_preset(fall);
      apb_chained = 1;
      apb_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after presetn under back-to-back reads");
      apb_chained = 0;
    end
    check_counters();

    // BOTH RESETS IN MID TRAFFIC
    queue_reset_traffic(rays, 60);
    wait_for_traffic_inside();
    fork
      offer_ray_across_reset(rays[1], 201);
      both_resets(100, 5);
    join
    rise = $realtime;
    apb_chained = 1;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after both resets");
    apb_chained = 0;
    access_after_core_reset(rise);
    wait_idle();
    if (!ray_accepted_at.exists(201) || ray_accepted_at[201] != ray_ready_again + 1) begin
      error("the ray offered across both resets was not taken in the first cycle of ray_ready");
    end
    check_counters();

    // RESETS IN SCAN CAPTURE
    // The bench's clk and pclk follow scan_clk here, so that its checks keep to the edges that both
    // clock roots see. No ray is sent, since test mode holds the macros idle.
    set_lanes(8'h3C);
    enter_scan_capture();
    rise = $realtime;
    apb_chained = 1;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID in the first scan_clk cycle after presetn");
    apb_chained = 0;
    access_after_core_reset(rise);
    set_lanes(8'hA5);
    apb_expect(ADDRESS_LANE_ENABLE, 32'hA5, "LANE_ENABLE written in scan capture");
    if (ray_ready_again < scan_rise_cycle || ray_ready_again > scan_rise_cycle + SCAN_READY_CYCLES) begin
      error($sformatf("ray_ready rose %0d scan_clk cycles after rst_n in scan capture, not within %0d",
                      ray_ready_again - scan_rise_cycle, SCAN_READY_CYCLES));
    end
    leave_scan_capture();
    apb_expect(ADDRESS_LANE_ENABLE, 32'hFF, "LANE_ENABLE after scan capture");
    check_counters();
  endtask

  // MINIMUM RESETS
  localparam int SWEEP_CASES = 36;

  task automatic core_reset_at_minimum();
    rst_n = 1'b0;
    repeat (96) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_at_minimum();
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
  endtask

  task automatic ray_to_every_lane();
    for (int lane = 0; lane < LANES; lane++) begin
      queue_checked_ray(random_ray(lane, 1), $urandom_range(3, 0));
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    bit slave_error;
    bit aborted;
    int failed;
    int passed;
    realtime rise;
    real delay;

    // BOTH RESETS FROM A RANDOM START
    // The simulator starts every register at random, and the bench judges nothing before the reset acts.
    fork
      core_reset_at_minimum();
      apb_reset_at_minimum();
    join
    rise = $realtime;
    apb_chained = 1;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after reset");
    apb_chained = 0;
    wait_until(rise + 40.0);
    apb_expect(ADDRESS_LANE_ENABLE, 32'hFF, "LANE_ENABLE after reset");
    check_mbist_clear();
    check_counters();
    ray_to_every_lane();
    check_counters();

    // rst_n ALONE
    ray_to_every_lane();
    wait_port_idle();
    #(real'($urandom_range(890, 0)) / 1000.0);
    core_reset_at_minimum();
    access_after_core_reset($realtime);
    ray_to_every_lane();
    check_counters();

    // presetn ALONE
    ray_to_every_lane();
    #(real'($urandom_range(9999, 0)) / 1000.0);
    apb_reset_at_minimum();
    @(negedge pclk);
    apb_chained = 1;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after presetn");
    apb_chained = 0;
    check_counters();

    // BOTH, AT AN OFFSET
    ray_to_every_lane();
    wait_port_idle();
    fork
      core_reset_at_minimum();
      begin
        #(real'($urandom_range(50000, 0)) / 1000.0);
        apb_reset_at_minimum();
      end
    join
    access_after_core_reset($realtime);
    ray_to_every_lane();
    check_counters();

    // rst_n ACROSS A PENDING CORE ACCESS
    // The access starts 2 pclk cycles after the reference edge. rst_n falls from 20 ns before the access
    // to the end of its handshake, in steps of a third of a pclk cycle with a random fraction of a clk
    // cycle added. A failed write must not take effect once the core leaves reset.
    failed = 0;
    passed = 0;
    for (int i = 0; i < SWEEP_CASES; i++) begin
      delay = 3.3 * i + real'($urandom_range(893, 0)) / 1000.0;
      @(negedge pclk);
      fork
        begin
          repeat (2) @(negedge pclk);
          apb_chained = 1;
          if (i % 3 == 1) begin
            apb_access(0, ADDRESS_LANE_ENABLE, '0, data, slave_error, aborted);
            if (!slave_error) begin
              check_value("LANE_ENABLE read across rst_n", data, 32'hFF);
            end
          end else begin
            apb_access(1, i % 3 == 0 ? ADDRESS_LANE_ENABLE : ADDRESS_COUNTER_CLEAR, 32'h0, data, slave_error, aborted);
          end
          apb_chained = 0;
          if (slave_error) begin
            failed++;
          end else begin
            passed++;
          end
        end
        begin
          #(delay);
          core_reset_at_minimum();
        end
      join
      access_after_core_reset($realtime);
    end
    $display("rst_n across an access: %0d accesses failed, %0d completed", failed, passed);
    if (failed == 0 || passed == 0) begin
      error("the sweep did not reach both outcomes of an access across rst_n");
    end
    ray_to_every_lane();
    check_counters();
  endtask

  // MIXED TRAFFIC
  task automatic test_traffic();
    int choice;
    int lane;
    int word;

    start_up();
    fork
      begin
        repeat (12) begin
          wait_cycles($urandom_range(600, 200));
          set_lanes(8'($urandom));
          wait_cycles($urandom_range(300, 50));
          set_lanes(8'hFF);
        end
      end
      begin
        repeat (1500) begin
          choice = $urandom_range(99, 0);
          lane = $urandom_range(LANES - 1, 0);
          word = $urandom_range(255, 0);
          if (choice < 55) begin
            queue_checked_ray(random_ray(lane, 1), $urandom_range(4, 0));
          end else if (choice < 75) begin
            queue_tile(tile_address(lane, $urandom_range(7, 0), word), random_bank_word(), $urandom_range(4, 0));
          end else if (choice < 85) begin
            queue_pair(lane, word, random_table_word(), $urandom_range(2, 0));
          end else if (choice < 90) begin
            queue_tile(tile_address(lane, $urandom_range(15, 8), word), random_bank_word(), $urandom_range(2, 0));
          end else begin
            descriptor_t ray;

            ray = random_ray($urandom_range(LANES - 1, 0), 1);
            load_footprint(ray);
            queue_both(ray, tile_address(lane, $urandom_range(7, 0), word), random_bank_word(), 0);
          end
          while (beats.size() > 40) begin
            @(negedge clk);
          end
        end
      end
    join
    check_counters();
    $display("traffic: %0d rays, %0d tile writes, %0d tile errors, %0d results", ray_count, tile_count,
             tile_error_count, result_count);
  endtask

  // MAIN
  initial begin
    real high;
    int watchdog_us;
    int unsigned mixed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    mixed = 32'(seed) * 32'd2654435761;
    foreach (test_name[i]) begin
      mixed = (mixed ^ test_name[i]) * 32'd16777619;
    end
    void'($urandom(mixed));
    pclk_phase = real'($urandom_range(9999, 0)) / 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      memory[lane] = new();
      for (int w = 0; w < 256; w++) begin
        queued_table[lane][w] = 0;
        for (int b = 0; b < 8; b++) begin
          queued_bank[lane][b][w] = 0;
        end
      end
    end
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, clk_period, pclk_phase);

    // CLOCKS
    // Half periods are rounded to the picosecond and the low phase takes the rest, so that the
    // period stays exact. While scan_clocks is set, one 10 ns source drives clk, pclk and scan_clk.
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    fork
      forever begin
        #(clk_period - high);
        if (!scan_clocks) clk = 1'b1;
        #(high);
        if (!scan_clocks) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          #5.0;
          if (!scan_clocks) pclk = 1'b1;
          #5.0;
          if (!scan_clocks) pclk = 1'b0;
        end
      end
      forever begin
        #5.0;
        if (scan_clocks) begin
          clk = 1'b1;
          pclk = 1'b1;
          scan_clk = 1'b1;
        end
        #5.0;
        if (scan_clocks) begin
          clk = 1'b0;
          pclk = 1'b0;
          scan_clk = 1'b0;
        end
      end
    join_none

    // WATCHDOG
    watchdog_us = 100;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        error($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "model": test_model();
      "workload": test_workload();
      "ordering": test_ordering();
      "stepper": test_stepper();
      "apb": test_apb();
      "mbist": test_mbist();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "traffic": test_traffic();
      default: error($sformatf("no test named '%s'", test_name));
    endcase

    if (test_name != "model") begin
      wait_idle();
    end
    if (errors != 0) begin
      $display("BENCH FAIL with %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
