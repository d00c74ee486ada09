// Radio word capture and sample strobe of one lane
module rx_capture (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [5:0]        rf_d,
  input  logic              i_capture,
  input  logic              q_capture,
  input  logic              enable,
  output logic              sample_strobe,
  output logic signed [5:0] sample_i,
  output logic signed [5:0] sample_q
);

  logic i_taken;

  // Capture gate
  logic capture_en;
  logic capture_clk;

  assign capture_en = i_capture || (q_capture && enable);

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_en),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // I word at the phase 3 edge, Q word at the phase 8 edge
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      i_taken  <= 1'b0;
    end else if (i_capture) begin
      sample_i <= rf_d;
      i_taken  <= enable;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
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

  // Gate check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(i_capture || (q_capture && enable)) || capture_en)
        else $error("rx_capture: a word register loads with its gate closed");
    end
  end

endmodule
