// External radio: takes rf_iq at each rf_clk rise and drives the I or Q word
module radio_model (
  input  logic       rf_clk,
  input  logic       rf_iq,
  input  var int     radio_index,
  input  var realtime output_delay,
  output logic [5:0] rf_d
);
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;

  bit [11:0] current;
  bit        word_is_i;

  initial rf_d = 6'd0;

  // The word is held 2 ns after the edge, is undefined until the output
  // delay, then valid. The undefined part is random so that a capture at
  // the wrong edge shows up.
  always @(posedge rf_clk) begin
    word_is_i = rf_iq;
    if (word_is_i)
      current = (air_samples[radio_index].size() > 0) ? air_samples[radio_index].pop_front() : 12'd0;
    #(2.0);
    if (output_delay > 2.0) begin
      rf_d = 6'($urandom);
      #(output_delay - 2.0);
    end
    rf_d = word_is_i ? current[11:6] : current[5:0];
  end

endmodule
