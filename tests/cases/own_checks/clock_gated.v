// Small clock tree with a clock gate on one branch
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
  sg13g2_buf_8 clkbuf_branch_1 (.A(gated), .X(leaf_1));

  sg13g2_dfrbp_1 r0 (.CLK(leaf_0), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbp_1 r1 (.CLK(leaf_0), .D(d), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbp_1 r2 (.CLK(leaf_1), .D(d), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbp_1 r3 (.CLK(leaf_1), .D(d), .RESET_B(rst_n), .Q(q[3]));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(leaf_0));
endmodule
