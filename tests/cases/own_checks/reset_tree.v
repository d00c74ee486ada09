// Reset from a two-flop synchronizer through a small buffer tree
module reset_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [3:0] q;
  wire sync_0, sync_1;

  sg13g2_dfrbp_1 u_sync_0 (.CLK(clk), .D(1'b1), .RESET_B(rst_n), .Q(sync_0));
  sg13g2_dfrbp_1 u_sync_1 (.CLK(clk), .D(sync_0), .RESET_B(rst_n), .Q(sync_1));
  wire trunk, leaf_0, leaf_1;

  sg13g2_buf_8 rstbuf_root (.A(sync_1), .X(trunk));
  sg13g2_buf_4 rstbuf_0 (.A(trunk), .X(leaf_0));
  sg13g2_buf_4 rstbuf_1 (.A(trunk), .X(leaf_1));

  sg13g2_dfrbp_1 r0 (.CLK(clk), .D(d), .RESET_B(leaf_0), .Q(q[0]));
  sg13g2_dfrbp_1 r1 (.CLK(clk), .D(d), .RESET_B(leaf_0), .Q(q[1]));
  sg13g2_dfrbp_1 r2 (.CLK(clk), .D(d), .RESET_B(leaf_1), .Q(q[2]));
  sg13g2_dfrbp_1 r3 (.CLK(clk), .D(d), .RESET_B(leaf_1), .Q(q[3]));
endmodule
