// Two levels joined by one net each way: the top's driver into a block's input, and the block's driver out
// to the top's load. Netlist of the spef_stitch case.
module blk (in, out);
  input in;
  output out;
  wire n1;
  BUFx2_ASAP7_75t_R u_in (.A(in), .Y(n1));
  BUFx2_ASAP7_75t_R u_out (.A(n1), .Y(out));
endmodule

module top (a, y);
  input a;
  output y;
  wire t_in, t_out;
  BUFx2_ASAP7_75t_R u_drv (.A(a), .Y(t_in));
  blk u_blk (.in(t_in), .out(t_out));
  BUFx2_ASAP7_75t_R u_load (.A(t_out), .Y(y));
endmodule
