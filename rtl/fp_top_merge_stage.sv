// One column of the result merge, round robin over the west stream and the column's two lanes.
module fp_top_merge_stage
  import fp_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter bit LAST = 1'b0                                // output register of the block
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // WEST STREAM
  input  logic                         west_valid,
  input  logic [RESULT_WIDTH-1:0]      west_data,
  output logic                         west_ready,

  // LANES OF THIS COLUMN
  input  logic                         south_valid,
  input  logic [LANE_RESULT_WIDTH-1:0] south_data,
  output logic                         south_ready,
  input  logic                         north_valid,
  input  logic [LANE_RESULT_WIDTH-1:0] north_data,
  output logic                         north_ready,

  // EAST STREAM
  output logic                         out_valid,
  output logic [RESULT_WIDTH-1:0]      out_data,
  input  logic                         out_ready
);

  localparam int SEQUENCE_WIDTH = RESULT_WIDTH - LANE_RESULT_WIDTH - 3;
  localparam logic [2:0] SOUTH_LANE = 3'(COLUMN);
  localparam logic [2:0] NORTH_LANE = 3'(COLUMN + 4);

  // Sources in round robin order
  localparam int WEST = 0;
  localparam int SOUTH = 1;
  localparam int NORTH = 2;

  // GRANTS AND TRANSFERS
  logic [2:0] grant;                                       // registered ready, one hot
  logic [2:0] valid;
  logic [2:0] fire;
  logic       in_fire;

  assign valid = {north_valid, south_valid, west_valid};
  assign fire = valid & grant;
  assign in_fire = |fire;
  assign west_ready = grant[WEST];
  assign south_ready = grant[SOUTH];
  assign north_ready = grant[NORTH];

  // SEQUENCE NUMBERS
  logic [SEQUENCE_WIDTH-1:0] south_sequence;
  logic [SEQUENCE_WIDTH-1:0] north_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      south_sequence <= '0;
      north_sequence <= '0;
    end else begin
      south_sequence <= south_sequence + SEQUENCE_WIDTH'(fire[SOUTH]);
      north_sequence <= north_sequence + SEQUENCE_WIDTH'(fire[NORTH]);
    end
  end

  // INPUT SELECT
  logic [RESULT_WIDTH-1:0] selected;

  always_comb begin
    if (grant[NORTH]) begin
      selected = {NORTH_LANE, north_sequence, north_data};
    end else if (grant[SOUTH]) begin
      selected = {SOUTH_LANE, south_sequence, south_data};
    end else begin
      selected = west_data;
    end
  end

  // OUTPUT BUFFER
  logic                    main_valid;
  logic [RESULT_WIDTH-1:0] main_data;
  logic                    skid_valid;
  logic [RESULT_WIDTH-1:0] skid_data;
  logic                    head_free;
  logic                    room_next;

  assign out_valid = main_valid;
  assign out_data = main_data;
  assign head_free = ~main_valid | out_ready;

  if (LAST) begin : drain
    // The result link never stalls (out_ready is tied high), so one input a cycle always fits
    // and no skid is kept.
    assign skid_valid = 1'b0;
    assign skid_data = '0;
    assign room_next = 1'b1;
  end else begin : skid
    logic skid_clk;

    assign room_next = head_free | ~(skid_valid | in_fire);

    always_ff @(posedge clk) begin
      if (reset) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= ~head_free & (skid_valid | in_fire);
      end
    end

    fp_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (~head_free & in_fire),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= selected;
    end
  end

  logic main_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
    end else if (head_free) begin
      main_valid <= skid_valid | in_fire;
    end
  end

  fp_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (head_free & (skid_valid | in_fire)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : selected;
  end

  // ROUND ROBIN
  // A source that is valid and not taken this cycle is waiting. With nobody waiting the west
  // stream is granted ahead of time, so a stream of results passes at one a cycle. A lane is
  // granted only after it is seen valid, which costs it one cycle. Granting the lanes ahead of
  // time too could bring three results in one cycle, more than the two entries hold.
  logic [1:0] served;
  logic [2:0] waiting;
  logic [2:0] choice;

  assign waiting = valid & ~fire;

  always_comb begin
    case (served)
      2'(WEST): choice = waiting[SOUTH] ? 3'b010 : waiting[NORTH] ? 3'b100 : 3'b001;
      2'(SOUTH): choice = waiting[NORTH] ? 3'b100 : waiting[WEST] ? 3'b001 : waiting[SOUTH] ? 3'b010 : 3'b001;
      default: choice = waiting[WEST] ? 3'b001 : waiting[SOUTH] ? 3'b010 : waiting[NORTH] ? 3'b100 : 3'b001;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= 3'b000;
      served <= 2'(NORTH);
    end else begin
      grant <= room_next ? choice : 3'b000;
      if (fire[WEST]) begin
        served <= 2'(WEST);
      end else if (fire[SOUTH]) begin
        served <= 2'(SOUTH);
      end else if (fire[NORTH]) begin
        served <= 2'(NORTH);
      end
    end
  end

endmodule
