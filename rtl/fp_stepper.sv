// Ray stepper, one plane a cycle.
module fp_stepper (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // RAY FROM QUEUE
  input  logic            ray_valid,
  input  logic [124:0]    ray_descriptor,
  input  logic            region_full,       // two rays already between stepper and exponential unit
  output logic            ray_start,
  output logic            ray_slot,
  output logic            ray_rejected,
  output logic            stepping,

  // PLANE TO BANKS AND INTERPOLATOR
  output logic            plane_valid,
  output logic            plane_first,
  output logic            plane_last,
  output logic            plane_sample,      // 0 for a rejected ray
  output logic            plane_slot,
  output logic            plane_clamped,     // some plane of the ray so far was clamped
  output logic [3:0][7:0] plane_address,
  output logic [3:0][1:0] plane_word,
  output logic [7:0]      plane_fraction_u,
  output logic [7:0]      plane_fraction_v,
  output logic [3:0]      plane_select_u,
  output logic [3:0]      plane_select_v
);

  // DESCRIPTOR FIELDS
  logic [1:0]  axis_in;
  logic [3:0]  first_in;
  logic [4:0]  planes_in;
  logic [15:0] u0;
  logic [15:0] v0;
  logic [13:0] du_in;
  logic [13:0] dv_in;
  logic [5:0]  plane_end;

  assign axis_in = ray_descriptor[124:123];
  assign first_in = ray_descriptor[122:119];
  assign planes_in = ray_descriptor[118:114];
  assign u0 = ray_descriptor[109:94];
  assign v0 = ray_descriptor[93:78];
  assign du_in = ray_descriptor[77:64];
  assign dv_in = ray_descriptor[63:50];

  // REJECT RULES
  assign plane_end = {2'b00, first_in} + {1'b0, planes_in};
  assign ray_rejected = (planes_in == 5'd0) | (plane_end > 6'd16) | (axis_in == 2'd3);

  // STEPPER STATE
  logic               busy;
  logic               first_plane;
  logic               rejected;
  logic               slot;
  logic [1:0]         axis;
  logic [3:0]         plane;
  logic [3:0]         remaining;
  logic signed [19:0] u;
  logic signed [19:0] v;
  logic signed [13:0] du;
  logic signed [13:0] dv;
  logic               last_plane;

  assign last_plane = remaining == 4'd0;
  assign stepping = busy;

  // START
  assign ray_start = ray_valid & ~region_full & (~busy | last_plane);
  assign ray_slot = ~slot;

  // CLOCK GATE
  logic step_clk;

  fp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ray_start | busy | plane_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // PLANE WALK
  always_ff @(posedge step_clk) begin
    if (reset) begin
      busy <= 1'b0;
      slot <= 1'b0;
    end else if (ray_start) begin
      busy <= 1'b1;
      slot <= ~slot;
    end else if (last_plane) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge step_clk) begin
    if (ray_start) begin
      first_plane <= 1'b1;
      rejected <= ray_rejected;
      axis <= axis_in;
      plane <= first_in;
      remaining <= ray_rejected ? 4'd0 : 4'(planes_in - 5'd1);
      u <= {4'b0000, u0};
      v <= {4'b0000, v0};
      du <= du_in;
      dv <= dv_in;
    end else if (busy) begin
      first_plane <= 1'b0;
      plane <= plane + 4'd1;
      remaining <= remaining - 4'd1;
      u <= u + 20'(du);
      v <= v + 20'(dv);
    end
  end

  // CLAMP
  logic        u_low;
  logic        u_high;
  logic        v_low;
  logic        v_high;
  logic [15:0] u_clamped;
  logic [15:0] v_clamped;
  logic        clamp_now;

  assign u_low = u[19];
  assign u_high = ~u[19] & ((u[18:16] != 3'd0) | (u[15:12] == 4'hf));
  assign v_low = v[19];
  assign v_high = ~v[19] & ((v[18:16] != 3'd0) | (v[15:12] == 4'hf));

  assign u_clamped = u_low ? 16'h0000 : (u_high ? 16'hefff : u[15:0]);
  assign v_clamped = v_low ? 16'h0000 : (v_high ? 16'hefff : v[15:0]);
  assign clamp_now = ~rejected & (u_low | u_high | v_low | v_high);

  // NEIGHBOUR PER BANK PAIR
  // Position q = {(x+z) mod 2, (y+z) mod 2} of a bank. The plane's parities decide which of the
  // four neighbours (i, j) lands there, and the weight select follows the voxel.
  logic [3:0] cell_u;
  logic [3:0] cell_v;
  logic [3:0] cell_u_next;
  logic [3:0] cell_v_next;
  logic [3:0] select_u;
  logic [3:0] select_v;
  logic [3:0][7:0] address;
  logic [3:0][1:0] word;

  assign cell_u = u_clamped[15:12];
  assign cell_v = v_clamped[15:12];
  assign cell_u_next = cell_u + 4'd1;
  assign cell_v_next = cell_v + 4'd1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic       parity_xz;
      logic       parity_yz;
      logic [3:0] coord_u;
      logic [3:0] coord_v;
      logic [3:0] x;
      logic [3:0] y;
      logic [3:0] z;

      parity_xz = q[1];
      parity_yz = q[0];

      case (axis)
        2'd0: begin
          select_v[q] = parity_xz ^ plane[0] ^ cell_v[0];
          select_u[q] = parity_yz ^ cell_u[0] ^ cell_v[0] ^ select_v[q];
        end
        2'd1: begin
          select_v[q] = parity_yz ^ plane[0] ^ cell_v[0];
          select_u[q] = parity_xz ^ cell_u[0] ^ cell_v[0] ^ select_v[q];
        end
        default: begin
          select_u[q] = parity_xz ^ cell_u[0] ^ plane[0];
          select_v[q] = parity_yz ^ cell_v[0] ^ plane[0];
        end
      endcase

      coord_u = select_u[q] ? cell_u_next : cell_u;
      coord_v = select_v[q] ? cell_v_next : cell_v;

      case (axis)
        2'd0: begin
          x = plane;
          y = coord_u;
          z = coord_v;
        end
        2'd1: begin
          x = coord_u;
          y = plane;
          z = coord_v;
        end
        default: begin
          x = coord_u;
          y = coord_v;
          z = plane;
        end
      endcase

      address[q] = {x[3:1], y[3:1], z[3:2]};
      word[q] = z[1:0];
    end
  end

  // ADDRESS STAGE
  always_ff @(posedge step_clk) begin
    if (reset) begin
      plane_valid <= 1'b0;
    end else begin
      plane_valid <= busy;
    end
  end

  always_ff @(posedge step_clk) begin
    if (busy) begin
      plane_first <= first_plane;
      plane_last <= last_plane;
      plane_sample <= ~rejected;
      plane_slot <= slot;
      plane_clamped <= (~first_plane & plane_clamped) | clamp_now;
      plane_address <= address;
      plane_word <= word;
      plane_fraction_u <= u_clamped[11:4];
      plane_fraction_v <= v_clamped[11:4];
      plane_select_u <= select_u;
      plane_select_v <= select_v;
    end
  end

endmodule
