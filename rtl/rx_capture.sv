// Radio word capture and sample strobe of one lane
module rx_capture (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [5:0]        rf_d,
  input  logic              i_capture,
  input  logic              q_capture,
  input  logic              enable,
  output logic              sample_strobe,
  output logic signed [5:0] sample_i,
  output logic signed [5:0] sample_q
);

  logic i_taken;

  // I word at the phase 3 edge, Q word at the phase 8 edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      i_taken  <= 1'b0;
    end else if (i_capture) begin
      sample_i <= rf_d;
      i_taken  <= enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else if (q_capture && enable) begin
      sample_q <= rf_d;
    end
  end

  // A sample counts only when its I word was taken under the same enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= q_capture && enable && i_taken;
    end
  end

endmodule
