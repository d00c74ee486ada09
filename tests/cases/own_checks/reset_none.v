// Latches and no asynchronous reset or set pin
module reset_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [3:0] q;

  sg13g2_dlhq_1 l0 (.GATE(clk), .D(d), .Q(q[0]));
  sg13g2_dlhq_1 l1 (.GATE(clk), .D(rst_n), .Q(q[1]));
  sg13g2_dlhq_1 l2 (.GATE(clk), .D(d), .Q(q[2]));
  sg13g2_dlhq_1 l3 (.GATE(clk), .D(rst_n), .Q(q[3]));
endmodule
