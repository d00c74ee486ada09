// Two clock gates, one enabled from a register and one from a port
module gate_case (clk, rst_n, en, d, q);
  input clk;
  input rst_n;
  input en;
  input d;
  output [3:0] q;
  wire enable_q, enable, gclk_0, gclk_1;

  sg13g2_dfrbp_1 r_enable (.CLK(clk), .D(en), .RESET_B(rst_n), .Q(enable_q));
  sg13g2_buf_1 enable_buf (.A(enable_q), .X(enable));

  sg13g2_slgcp_1 u_gate_0 (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gclk_0));
  sg13g2_slgcp_1 u_gate_1 (.CLK(clk), .GATE(en), .SCE(1'b0), .GCLK(gclk_1));

  sg13g2_dfrbp_1 r0 (.CLK(gclk_0), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbp_1 r1 (.CLK(gclk_0), .D(d), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbp_1 r2 (.CLK(gclk_1), .D(d), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbp_1 r3 (.CLK(gclk_1), .D(d), .RESET_B(rst_n), .Q(q[3]));
endmodule
