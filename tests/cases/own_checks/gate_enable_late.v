// The register enable reaches its gate through 20 delay cells, later than one clk period
module gate_case (clk, rst_n, en, d, q);
  input clk;
  input rst_n;
  input en;
  input d;
  output [3:0] q;
  wire enable_q, enable, gclk_0, gclk_1;

  sg13g2_dfrbp_1 r_enable (.CLK(clk), .D(en), .RESET_B(rst_n), .Q(enable_q));
  wire [19:0] delayed;
  sg13g2_dlygate4sd3_1 delay_0 (.A(enable_q), .X(delayed[0]));
  sg13g2_dlygate4sd3_1 delay_1 (.A(delayed[0]), .X(delayed[1]));
  sg13g2_dlygate4sd3_1 delay_2 (.A(delayed[1]), .X(delayed[2]));
  sg13g2_dlygate4sd3_1 delay_3 (.A(delayed[2]), .X(delayed[3]));
  sg13g2_dlygate4sd3_1 delay_4 (.A(delayed[3]), .X(delayed[4]));
  sg13g2_dlygate4sd3_1 delay_5 (.A(delayed[4]), .X(delayed[5]));
  sg13g2_dlygate4sd3_1 delay_6 (.A(delayed[5]), .X(delayed[6]));
  sg13g2_dlygate4sd3_1 delay_7 (.A(delayed[6]), .X(delayed[7]));
  sg13g2_dlygate4sd3_1 delay_8 (.A(delayed[7]), .X(delayed[8]));
  sg13g2_dlygate4sd3_1 delay_9 (.A(delayed[8]), .X(delayed[9]));
  sg13g2_dlygate4sd3_1 delay_10 (.A(delayed[9]), .X(delayed[10]));
  sg13g2_dlygate4sd3_1 delay_11 (.A(delayed[10]), .X(delayed[11]));
  sg13g2_dlygate4sd3_1 delay_12 (.A(delayed[11]), .X(delayed[12]));
  sg13g2_dlygate4sd3_1 delay_13 (.A(delayed[12]), .X(delayed[13]));
  sg13g2_dlygate4sd3_1 delay_14 (.A(delayed[13]), .X(delayed[14]));
  sg13g2_dlygate4sd3_1 delay_15 (.A(delayed[14]), .X(delayed[15]));
  sg13g2_dlygate4sd3_1 delay_16 (.A(delayed[15]), .X(delayed[16]));
  sg13g2_dlygate4sd3_1 delay_17 (.A(delayed[16]), .X(delayed[17]));
  sg13g2_dlygate4sd3_1 delay_18 (.A(delayed[17]), .X(delayed[18]));
  sg13g2_dlygate4sd3_1 delay_19 (.A(delayed[18]), .X(delayed[19]));
  sg13g2_buf_1 enable_buf (.A(delayed[19]), .X(enable));

  sg13g2_slgcp_1 u_gate_0 (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gclk_0));
  sg13g2_slgcp_1 u_gate_1 (.CLK(clk), .GATE(en), .SCE(1'b0), .GCLK(gclk_1));

  sg13g2_dfrbp_1 r0 (.CLK(gclk_0), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbp_1 r1 (.CLK(gclk_0), .D(d), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbp_1 r2 (.CLK(gclk_1), .D(d), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbp_1 r3 (.CLK(gclk_1), .D(d), .RESET_B(rst_n), .Q(q[3]));
endmodule
