// APB slave on pclk, holding ID and the request side of the core register handshake.
module fp_top_apb (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_in_reset,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [7:0]  request_data,                 // LANE_ENABLE is the widest writable field
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID = 32'h5346_0100;
  localparam logic [3:0] LAST_INDEX = 4'd12;

  logic acknowledge_seen;

  fp_sync u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .in    (acknowledge),
    .out   (acknowledge_seen)
  );

  // ADDRESS DECODE
  logic [3:0] index;
  logic       listed;
  logic       core_register;
  logic       access;

  assign index = paddr[5:2];
  assign listed = (paddr[11:6] == 6'd0) & (index <= LAST_INDEX);
  assign core_register = listed & (index != 4'd0);
  assign access = psel & penable & ~pready;

  // ACCESS CONTROL
  // A new request waits until the acknowledge of the last one has fallen. A core access fails at
  // once while the core is in reset, including one that is already waiting for the core.
  logic start;
  logic core_done;
  logic finish;
  logic failed;
  logic read_core;
  logic read_id;

  assign start = access & ~request & core_register & ~core_in_reset & ~acknowledge_seen;
  assign core_done = request & acknowledge_seen;
  assign finish = access & (~core_register | core_in_reset | core_done);
  assign failed = ~listed | (core_register & core_in_reset);
  assign read_core = access & core_done & ~core_in_reset & ~request_write;
  assign read_id = access & ~pwrite & (paddr[11:2] == 10'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= finish;
      pslverr <= finish & failed;
      prdata <= read_core ? response_data : (read_id ? ID : 32'd0);
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // Index, direction and data stay unchanged from the rise of the request until the next start.
  always_ff @(posedge clk) begin
    if (start) begin
      request_index <= index;
      request_write <= pwrite;
      request_data <= pwdata[7:0];
    end
  end

endmodule
