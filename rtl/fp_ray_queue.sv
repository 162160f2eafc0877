// Ray input register and two-entry queue.
module fp_ray_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         mbist_mode,

  // RAY PORT
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [124:0] ray_data,

  // TO STEPPER
  output logic         head_valid,
  output logic [124:0] head_data,
  input  logic         head_pop
);

  // INPUT REGISTER
  logic         input_valid;
  logic [124:0] input_data;

  // QUEUE
  logic [124:0] entry [2];
  logic [1:0]   count;
  logic         read_pointer;
  logic         write_pointer;

  logic         accept;
  logic         bypass;
  logic         push;
  logic         queue_pop;
  logic         input_valid_next;
  logic [1:0]   count_next;
  logic         full_next;

  // HEAD
  assign head_valid = input_valid | (count != 2'd0);
  assign head_data = (count != 2'd0) ? entry[read_pointer] : input_data;

  // MOVES
  assign accept = ray_valid & ray_ready;
  assign bypass = head_pop & (count == 2'd0);
  assign queue_pop = head_pop & (count != 2'd0);
  assign push = input_valid & ~bypass & ((count != 2'd2) | queue_pop);

  assign input_valid_next = accept | (input_valid & ~bypass & ~push);
  assign count_next = count + {1'b0, push} - {1'b0, queue_pop};

  // Ready is registered and must leave room for the ray that may arrive while it is high.
  assign full_next = input_valid_next & (count_next == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ray_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      count <= count_next;
      if (queue_pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      ray_ready <= ~mbist_mode & ~full_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= ray_data;
    end
    if (push) begin
      entry[write_pointer] <= input_data;
    end
  end

endmodule
