// External radio: takes rf_iq at each rf_clk rise and drives the I or Q word
module radio_model (
  input  logic       rf_clk,
  input  logic       rf_iq,
  input  logic       clk,
  input  var int     radio_index,
  input  var realtime output_delay,
  output logic [5:0] rf_d
);
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;

  bit [11:0] current;
  bit        word_is_i;
  bit [31:0] noise_state;

  // Each radio has a random stream of its own, so that rf_clk edges before
  // reset in a netlist run draw nothing from the bench's stream.
  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    noise_state = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (radio_index + 1);
    if (noise_state == 0) noise_state = 32'h1;
    rf_d = 6'd0;
  end

  function automatic bit [5:0] undefined_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[5:0];
  endfunction

  // The word is held past the rise, is undefined until the output delay, then
  // valid. The undefined part is random so that a capture at the wrong edge
  // shows up. Both changes are made at falling edges of clk, the first one
  // after the rise and the first one at or after the output delay: the chip
  // samples rf_d only at rising edges, and a radio with time steps of its own
  // would make the simulator evaluate the whole chip five more times a word.
  always @(posedge rf_clk) begin
    realtime valid_time;
    valid_time = $realtime + output_delay;
    word_is_i = rf_iq;
    if (word_is_i)
      current = (air_samples[radio_index].size() > 0) ? air_samples[radio_index].pop_front() : 12'd0;
    @(negedge clk);
    while ($realtime < valid_time) begin
      rf_d = undefined_word();
      @(negedge clk);
    end
    rf_d = word_is_i ? current[11:6] : current[5:0];
  end

endmodule
