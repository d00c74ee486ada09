// The synchronizer's own reset through eight delay cells, as hold repair padded the pad net
module reset_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [3:0] q;
  wire [7:0] pad;
  wire sync_0, sync_1;

  sg13g2_dlygate4sd3_1 rstdly_0 (.A(rst_n), .X(pad[0]));
  sg13g2_dlygate4sd3_1 rstdly_1 (.A(pad[0]), .X(pad[1]));
  sg13g2_dlygate4sd3_1 rstdly_2 (.A(pad[1]), .X(pad[2]));
  sg13g2_dlygate4sd3_1 rstdly_3 (.A(pad[2]), .X(pad[3]));
  sg13g2_dlygate4sd3_1 rstdly_4 (.A(pad[3]), .X(pad[4]));
  sg13g2_dlygate4sd3_1 rstdly_5 (.A(pad[4]), .X(pad[5]));
  sg13g2_dlygate4sd3_1 rstdly_6 (.A(pad[5]), .X(pad[6]));
  sg13g2_dlygate4sd3_1 rstdly_7 (.A(pad[6]), .X(pad[7]));

  sg13g2_dfrbp_1 u_sync_0 (.CLK(clk), .D(1'b1), .RESET_B(pad[7]), .Q(sync_0));
  sg13g2_dfrbp_1 u_sync_1 (.CLK(clk), .D(sync_0), .RESET_B(pad[7]), .Q(sync_1));
  wire trunk, leaf_0, leaf_1;

  sg13g2_buf_8 rstbuf_root (.A(sync_1), .X(trunk));
  sg13g2_buf_4 rstbuf_0 (.A(trunk), .X(leaf_0));
  sg13g2_buf_4 rstbuf_1 (.A(trunk), .X(leaf_1));

  sg13g2_dfrbp_1 r0 (.CLK(clk), .D(d), .RESET_B(leaf_0), .Q(q[0]));
  sg13g2_dfrbp_1 r1 (.CLK(clk), .D(d), .RESET_B(leaf_0), .Q(q[1]));
  sg13g2_dfrbp_1 r2 (.CLK(clk), .D(d), .RESET_B(leaf_1), .Q(q[2]));
  sg13g2_dfrbp_1 r3 (.CLK(clk), .D(d), .RESET_B(leaf_1), .Q(q[3]));
endmodule
