// Bit-exact reference model of one projector lane and of its memories.
package fp_model_pkg;

  typedef logic [127:0] descriptor_t;
  typedef logic [112:0] lane_result_t;

  localparam longint COORDINATE_LIMIT = 'hEFFF;   // 15 - 2^-12 in UQ4.12
  localparam longint unsigned LOG2_E = 47274;     // UQ1.15
  localparam longint unsigned LN_2 = 45426;       // UQ0.16
  localparam int SAMPLES = 32;

  localparam int STATUS_NORMAL = 0;
  localparam int STATUS_CLAMPED = 1;
  localparam int STATUS_REJECTED = 2;

  localparam int TARGET_TABLE_LOW = 8;
  localparam int TARGET_TABLE_HIGH = 9;

  // DESCRIPTOR
  typedef struct {
    int unsigned lane;
    int unsigned axis;
    int unsigned first;
    int unsigned planes;
    int unsigned spectrum;
    int unsigned u0;
    int unsigned v0;
    int du;                                      // signed, SQ1.12
    int dv;
    int unsigned step;
    int unsigned line1;
    int unsigned line2;
  } ray_fields_t;

  function automatic ray_fields_t unpack_ray(descriptor_t ray);
    ray_fields_t fields;

    fields.lane = ray[127:125];
    fields.axis = ray[124:123];
    fields.first = ray[122:119];
    fields.planes = ray[118:114];
    fields.spectrum = ray[113:110];
    fields.u0 = ray[109:94];
    fields.v0 = ray[93:78];
    fields.du = int'(signed'(ray[77:64]));
    fields.dv = int'(signed'(ray[63:50]));
    fields.step = ray[49:40];
    fields.line1 = ray[39:20];
    fields.line2 = ray[19:0];
    return fields;
  endfunction

  function automatic descriptor_t pack_ray(ray_fields_t fields);
    descriptor_t ray;

    ray[127:125] = 3'(fields.lane);
    ray[124:123] = 2'(fields.axis);
    ray[122:119] = 4'(fields.first);
    ray[118:114] = 5'(fields.planes);
    ray[113:110] = 4'(fields.spectrum);
    ray[109:94] = 16'(fields.u0);
    ray[93:78] = 16'(fields.v0);
    ray[77:64] = 14'(fields.du);
    ray[63:50] = 14'(fields.dv);
    ray[49:40] = 10'(fields.step);
    ray[39:20] = 20'(fields.line1);
    ray[19:0] = 20'(fields.line2);
    return ray;
  endfunction

  function automatic bit is_rejected(ray_fields_t fields);
    return fields.planes == 0 || fields.first + fields.planes > 16 || fields.axis == 3;
  endfunction

  // VOXEL INTERLEAVE
  function automatic int unsigned voxel_bank(int unsigned material, int unsigned x, int unsigned y, int unsigned z);
    return material * 4 + ((x + z) % 2) * 2 + (y + z) % 2;
  endfunction

  function automatic int unsigned voxel_word(int unsigned x, int unsigned y, int unsigned z);
    return ((x >> 1) << 5) | ((y >> 1) << 2) | (z >> 2);
  endfunction

  function automatic int unsigned voxel_offset(int unsigned z);
    return 16 * (z % 4);
  endfunction

  // EXPONENTIAL
  function automatic longint unsigned power_table(int unsigned index);
    return longint'($floor(65536.0 * 2.0 ** (-real'(index) / 256.0) + 0.5));
  endfunction

  function automatic longint unsigned exp_unit(longint unsigned t);
    longint unsigned y;
    longint unsigned shift;
    longint unsigned high;
    longint unsigned low;
    longint unsigned correction;
    longint unsigned mantissa;
    longint unsigned result;

    if (t >= 65536) begin
      return 0;
    end

    y = (t * LOG2_E) >> 11;
    shift = (y >> 16) & 'h1F;
    high = (y >> 8) & 'hFF;
    low = y & 'hFF;

    correction = 65536 - ((low * LN_2) >> 16);
    mantissa = (power_table(int'(high)) * correction) >> 16;
    result = mantissa >> shift;
    return result > 65535 ? 65535 : result;
  endfunction

  // Worst |e - 65536 exp(-t / 4096)| over every 16-bit t, in units of 2^-16.
  function automatic real exp_error_bound(output int unsigned worst_t);
    real worst;
    real error;

    worst = 0.0;
    worst_t = 0;
    for (int unsigned t = 0; t < 65536; t++) begin
      error = real'(exp_unit(t)) - 65536.0 * $exp(-real'(t) / 4096.0);
      if (error < 0.0) begin
        error = -error;
      end
      if (error > worst) begin
        worst = error;
        worst_t = t;
      end
    end
    return worst;
  endfunction

  // LANE MEMORIES
  // Every word also carries a known flag. A word is unknown from time 0 until it is written, and again
  // when a write to it was in flight at a core reset, so that a ray reading it cannot be predicted.
  class lane_memory;
    logic [63:0] bank [8][256];
    logic [127:0] attenuation [256];
    bit bank_known [8][256];
    bit attenuation_known [256];
    bit bank_read [8][256];                      // words read since clear_reads
    bit attenuation_read [256];

    bit held;                                    // a table low half waits for its high half
    int unsigned held_word;
    logic [63:0] held_data;
    int unsigned tile_errors;

    function new();
      forget_all();
      clear_reads();
      held = 0;
      held_word = 0;
      held_data = '0;
      tile_errors = 0;
    endfunction

    function void forget_all();
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 256; w++) begin
          bank[b][w] = '0;
          bank_known[b][w] = 0;
        end
      end
      for (int w = 0; w < 256; w++) begin
        attenuation[w] = '0;
        attenuation_known[w] = 0;
      end
    endfunction

    // MBIST leaves every word at 0
    function void erase();
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 256; w++) begin
          bank[b][w] = '0;
          bank_known[b][w] = 1;
        end
      end
      for (int w = 0; w < 256; w++) begin
        attenuation[w] = '0;
        attenuation_known[w] = 1;
      end
      held = 0;
    endfunction

    // A tile write with the lane's 12-bit address. Returns 1 when the pair rules drop it.
    function bit write(logic [11:0] address, logic [63:0] data);
      int unsigned target;
      int unsigned word;

      target = address[11:8];
      word = address[7:0];

      if (target < 8) begin
        bank[target][word] = data;
        bank_known[target][word] = 1;
        return 0;
      end

      if (target == TARGET_TABLE_LOW) begin
        bit replaced;

        replaced = held;
        held = 1;
        held_word = word;
        held_data = data;
        if (replaced) begin
          tile_errors++;
        end
        return replaced;
      end

      if (target == TARGET_TABLE_HIGH && held && held_word == word) begin
        attenuation[word] = {data, held_data};
        attenuation_known[word] = 1;
        held = 0;
        return 0;
      end

      if (target == TARGET_TABLE_HIGH) begin
        held = 0;
      end
      tile_errors++;
      return 1;
    endfunction

    // The word that a write would change, made unknown
    function void forget(logic [11:0] address);
      int unsigned target;
      int unsigned word;

      target = address[11:8];
      word = address[7:0];
      if (target < 8) begin
        bank_known[target][word] = 0;
      end else if (target == TARGET_TABLE_HIGH) begin
        attenuation_known[word] = 0;
      end
    endfunction

    function void reset();
      held = 0;
    endfunction

    function void clear_reads();
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 256; w++) begin
          bank_read[b][w] = 0;
        end
      end
      for (int w = 0; w < 256; w++) begin
        attenuation_read[w] = 0;
      end
    endfunction

    function lane_memory copy();
      copy = new();
      copy.bank = bank;
      copy.attenuation = attenuation;
      copy.bank_known = bank_known;
      copy.attenuation_known = attenuation_known;
      copy.held = held;
      copy.held_word = held_word;
      copy.held_data = held_data;
      copy.tile_errors = tile_errors;
    endfunction

    function longint unsigned voxel(int unsigned material, int unsigned x, int unsigned y, int unsigned z,
                                    inout bit certain);
      int unsigned b;
      int unsigned w;

      b = voxel_bank(material, x, y, z);
      w = voxel_word(x, y, z);
      certain &= bank_known[b][w];
      bank_read[b][w] = 1;
      return (bank[b][w] >> voxel_offset(z)) & 'hFFFF;
    endfunction

    // mu1, mu2 and w of energy sample k
    function void sample(int unsigned spectrum, int unsigned k, output longint unsigned mu1,
                         output longint unsigned mu2, output longint unsigned weight, inout bit certain);
      int unsigned w;
      logic [63:0] half;

      w = (spectrum << 4) | (k >> 1);
      certain &= attenuation_known[w];
      attenuation_read[w] = 1;
      half = k % 2 ? attenuation[w][127:64] : attenuation[w][63:0];
      mu1 = half[15:0];
      mu2 = half[31:16];
      weight = half[47:32];
    endfunction

    function void set_voxel(int unsigned material, int unsigned x, int unsigned y, int unsigned z,
                            logic [15:0] value);
      int unsigned b;
      int unsigned w;

      b = voxel_bank(material, x, y, z);
      w = voxel_word(x, y, z);
      bank[b][w][voxel_offset(z) +: 16] = value;
      bank_known[b][w] = 1;
    endfunction
  endclass

  // PROJECTION
  function automatic longint clamp(longint value, inout bit clamped);
    if (value < 0) begin
      clamped = 1;
      return 0;
    end
    if (value > COORDINATE_LIMIT) begin
      clamped = 1;
      return COORDINATE_LIMIT;
    end
    return value;
  endfunction

  // The 113-bit lane result of a ray. certain is cleared when the ray reads a word that is not known.
  function automatic lane_result_t project(descriptor_t ray, lane_memory memory, output bit certain);
    ray_fields_t fields;
    lane_result_t result;
    bit rejected;
    bit clamped;
    longint unsigned accumulator [2];
    longint unsigned line [2];
    longint unsigned count;
    longint unsigned jacobian1;
    longint unsigned jacobian2;

    fields = unpack_ray(ray);
    rejected = is_rejected(fields);
    clamped = 0;
    certain = 1;
    accumulator[0] = 0;
    accumulator[1] = 0;

    // STEPPING AND INTERPOLATION
    if (!rejected) begin
      for (int i = 0; i < int'(fields.planes); i++) begin
        longint u;
        longint v;
        longint unsigned a;
        longint unsigned b;
        longint unsigned weight [2][2];
        int unsigned iu;
        int unsigned iv;
        int unsigned p;

        u = clamp(longint'(fields.u0) + i * fields.du, clamped);
        v = clamp(longint'(fields.v0) + i * fields.dv, clamped);
        iu = int'(u >> 12);
        iv = int'(v >> 12);
        a = (u >> 4) & 'hFF;
        b = (v >> 4) & 'hFF;
        weight[0][0] = (256 - a) * (256 - b);
        weight[1][0] = a * (256 - b);
        weight[0][1] = (256 - a) * b;
        weight[1][1] = a * b;
        p = fields.first + i;

        for (int m = 0; m < 2; m++) begin
          longint unsigned sum;

          sum = 0;
          for (int du = 0; du < 2; du++) begin
            for (int dv = 0; dv < 2; dv++) begin
              int unsigned x;
              int unsigned y;
              int unsigned z;

              case (fields.axis)
                0: begin
                  x = p;
                  y = iu + du;
                  z = iv + dv;
                end
                1: begin
                  x = iu + du;
                  y = p;
                  z = iv + dv;
                end
                default: begin
                  x = iu + du;
                  y = iv + dv;
                  z = p;
                end
              endcase
              sum += memory.voxel(m, x, y, z, certain) * weight[du][dv];
            end
          end
          accumulator[m] += sum >> 12;
        end
      end
    end

    // FINAL SCALE
    line[0] = fields.line1 + ((accumulator[0] * fields.step) >> 13);
    line[1] = fields.line2 + ((accumulator[1] * fields.step) >> 13);

    // EXPONENTIAL SUM
    count = 0;
    jacobian1 = 0;
    jacobian2 = 0;
    for (int unsigned k = 0; k < SAMPLES; k++) begin
      longint unsigned mu1;
      longint unsigned mu2;
      longint unsigned weight;
      longint unsigned t;
      longint unsigned product;

      memory.sample(fields.spectrum, k, mu1, mu2, weight, certain);
      t = (mu1 * line[0] + mu2 * line[1]) >> 16;
      product = (weight * exp_unit(t)) >> 8;
      count += product;
      jacobian1 += (product * mu1) >> 16;
      jacobian2 += (product * mu2) >> 16;
    end

    // RESULT FIELDS
    result[112:111] = rejected ? 2'(STATUS_REJECTED) : clamped ? 2'(STATUS_CLAMPED) : 2'(STATUS_NORMAL);
    result[110:107] = ray[113:110];
    result[106:105] = ray[124:123];
    result[104:100] = ray[118:114];
    result[99:96] = ray[122:119];
    result[95:64] = 32'(jacobian2);
    result[63:32] = 32'(jacobian1);
    result[31:0] = 32'(count);
    return result;
  endfunction

endpackage
