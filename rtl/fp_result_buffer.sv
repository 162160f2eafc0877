// Two-entry result buffer in ray order.
module fp_result_buffer (
  input  logic         clk,
  input  logic         reset,

  // FROM EXPONENTIAL UNIT
  input  logic         push,
  input  logic [112:0] push_data,

  // RESULT PORT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [112:0] res_data,
  output logic         pop
);

  logic         tail_valid;
  logic [112:0] tail_data;
  logic         head_free;
  logic         head_from_tail;
  logic         head_from_push;
  logic         tail_from_push;

  // MOVES
  // Pushes never find both entries full, because the exponential unit only takes a ray that has
  // an entry reserved for it.
  assign pop = res_valid & res_ready;
  assign head_free = ~res_valid | res_ready;
  assign head_from_tail = head_free & tail_valid;
  assign head_from_push = head_free & ~tail_valid & push;
  assign tail_from_push = push & ~head_from_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      res_valid <= ~head_free | tail_valid | push;
      tail_valid <= tail_from_push | (tail_valid & ~head_free);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      res_data <= tail_data;
    end else if (head_from_push) begin
      res_data <= push_data;
    end
    if (tail_from_push) begin
      tail_data <= push_data;
    end
  end

endmodule
