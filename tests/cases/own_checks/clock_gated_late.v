// Small clock tree with a clock gate and six delay cells on one branch
module clock_case (clk, rst_n, en, d, q);
  input clk;
  input rst_n;
  input en;
  input d;
  output [3:0] q;
  wire clk_core, trunk, leaf_0, leaf_1, gated;

  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_buf_16 clkbuf_root (.A(clk_core), .X(trunk));
  sg13g2_buf_8 clkbuf_branch_0 (.A(trunk), .X(leaf_0));
  sg13g2_slgcp_1 u_gate (.CLK(trunk), .GATE(en), .SCE(1'b0), .GCLK(gated));
  wire [5:0] delayed;
  sg13g2_dlygate4sd3_1 delay_0 (.A(gated), .X(delayed[0]));
  sg13g2_dlygate4sd3_1 delay_1 (.A(delayed[0]), .X(delayed[1]));
  sg13g2_dlygate4sd3_1 delay_2 (.A(delayed[1]), .X(delayed[2]));
  sg13g2_dlygate4sd3_1 delay_3 (.A(delayed[2]), .X(delayed[3]));
  sg13g2_dlygate4sd3_1 delay_4 (.A(delayed[3]), .X(delayed[4]));
  sg13g2_dlygate4sd3_1 delay_5 (.A(delayed[4]), .X(delayed[5]));
  sg13g2_buf_8 clkbuf_branch_1 (.A(delayed[5]), .X(leaf_1));

  sg13g2_dfrbp_1 r0 (.CLK(leaf_0), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbp_1 r1 (.CLK(leaf_0), .D(d), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbp_1 r2 (.CLK(leaf_1), .D(d), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbp_1 r3 (.CLK(leaf_1), .D(d), .RESET_B(rst_n), .Q(q[3]));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(leaf_0));
endmodule
