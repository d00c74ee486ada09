// One SRAM whose read data bit 0 goes straight into a register, and a
// register on a second clock that cs_n resets
module sram_case (clk, rst_n, sck, cs_n, d, q, q_sck);
  input clk;
  input rst_n;
  input sck;
  input cs_n;
  input d;
  output q;
  output q_sck;
  wire [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(clk), .A_DOUT(dout));
  sg13g2_dfrbp_1 r0 (.CLK(clk), .D(dout[0]), .RESET_B(rst_n), .Q(q));
  sg13g2_dfrbp_1 r1 (.CLK(sck), .D(d), .RESET_B(cs_n), .Q(q_sck));
endmodule
