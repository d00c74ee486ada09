// One SRAM whose read data bit 0 goes straight into a register
module sram_case (clk, rst_n, q);
  input clk;
  input rst_n;
  output q;
  wire [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(clk), .A_DOUT(dout));
  sg13g2_dfrbp_1 r0 (.CLK(clk), .D(dout[0]), .RESET_B(rst_n), .Q(q));
endmodule
