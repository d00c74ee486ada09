// The same reset through a chain of 40 small buffers
module reset_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [3:0] q;
  wire sync_0, sync_1;

  sg13g2_dfrbp_1 u_sync_0 (.CLK(clk), .D(1'b1), .RESET_B(rst_n), .Q(sync_0));
  sg13g2_dfrbp_1 u_sync_1 (.CLK(clk), .D(sync_0), .RESET_B(rst_n), .Q(sync_1));
  wire [39:0] chain;

  sg13g2_buf_1 rstbuf_0 (.A(sync_1), .X(chain[0]));
  sg13g2_buf_1 rstbuf_1 (.A(chain[0]), .X(chain[1]));
  sg13g2_buf_1 rstbuf_2 (.A(chain[1]), .X(chain[2]));
  sg13g2_buf_1 rstbuf_3 (.A(chain[2]), .X(chain[3]));
  sg13g2_buf_1 rstbuf_4 (.A(chain[3]), .X(chain[4]));
  sg13g2_buf_1 rstbuf_5 (.A(chain[4]), .X(chain[5]));
  sg13g2_buf_1 rstbuf_6 (.A(chain[5]), .X(chain[6]));
  sg13g2_buf_1 rstbuf_7 (.A(chain[6]), .X(chain[7]));
  sg13g2_buf_1 rstbuf_8 (.A(chain[7]), .X(chain[8]));
  sg13g2_buf_1 rstbuf_9 (.A(chain[8]), .X(chain[9]));
  sg13g2_buf_1 rstbuf_10 (.A(chain[9]), .X(chain[10]));
  sg13g2_buf_1 rstbuf_11 (.A(chain[10]), .X(chain[11]));
  sg13g2_buf_1 rstbuf_12 (.A(chain[11]), .X(chain[12]));
  sg13g2_buf_1 rstbuf_13 (.A(chain[12]), .X(chain[13]));
  sg13g2_buf_1 rstbuf_14 (.A(chain[13]), .X(chain[14]));
  sg13g2_buf_1 rstbuf_15 (.A(chain[14]), .X(chain[15]));
  sg13g2_buf_1 rstbuf_16 (.A(chain[15]), .X(chain[16]));
  sg13g2_buf_1 rstbuf_17 (.A(chain[16]), .X(chain[17]));
  sg13g2_buf_1 rstbuf_18 (.A(chain[17]), .X(chain[18]));
  sg13g2_buf_1 rstbuf_19 (.A(chain[18]), .X(chain[19]));
  sg13g2_buf_1 rstbuf_20 (.A(chain[19]), .X(chain[20]));
  sg13g2_buf_1 rstbuf_21 (.A(chain[20]), .X(chain[21]));
  sg13g2_buf_1 rstbuf_22 (.A(chain[21]), .X(chain[22]));
  sg13g2_buf_1 rstbuf_23 (.A(chain[22]), .X(chain[23]));
  sg13g2_buf_1 rstbuf_24 (.A(chain[23]), .X(chain[24]));
  sg13g2_buf_1 rstbuf_25 (.A(chain[24]), .X(chain[25]));
  sg13g2_buf_1 rstbuf_26 (.A(chain[25]), .X(chain[26]));
  sg13g2_buf_1 rstbuf_27 (.A(chain[26]), .X(chain[27]));
  sg13g2_buf_1 rstbuf_28 (.A(chain[27]), .X(chain[28]));
  sg13g2_buf_1 rstbuf_29 (.A(chain[28]), .X(chain[29]));
  sg13g2_buf_1 rstbuf_30 (.A(chain[29]), .X(chain[30]));
  sg13g2_buf_1 rstbuf_31 (.A(chain[30]), .X(chain[31]));
  sg13g2_buf_1 rstbuf_32 (.A(chain[31]), .X(chain[32]));
  sg13g2_buf_1 rstbuf_33 (.A(chain[32]), .X(chain[33]));
  sg13g2_buf_1 rstbuf_34 (.A(chain[33]), .X(chain[34]));
  sg13g2_buf_1 rstbuf_35 (.A(chain[34]), .X(chain[35]));
  sg13g2_buf_1 rstbuf_36 (.A(chain[35]), .X(chain[36]));
  sg13g2_buf_1 rstbuf_37 (.A(chain[36]), .X(chain[37]));
  sg13g2_buf_1 rstbuf_38 (.A(chain[37]), .X(chain[38]));
  sg13g2_buf_1 rstbuf_39 (.A(chain[38]), .X(chain[39]));

  sg13g2_dfrbp_1 r0 (.CLK(clk), .D(d), .RESET_B(chain[39]), .Q(q[0]));
  sg13g2_dfrbp_1 r1 (.CLK(clk), .D(d), .RESET_B(chain[39]), .Q(q[1]));
  sg13g2_dfrbp_1 r2 (.CLK(clk), .D(d), .RESET_B(chain[39]), .Q(q[2]));
  sg13g2_dfrbp_1 r3 (.CLK(clk), .D(d), .RESET_B(chain[39]), .Q(q[3]));
endmodule
