// Symbol timing of one lane.
// A sample index counts modulo the samples per symbol (12, or 6 for LE 2M),
// and the timing phase names the index of the sample that ends a symbol.
// The phase is set from the correlator at sync and then tracked. On GFSK,
// at each bit transition the phase change across the symbol boundary (three
// samples either side, one for LE 2M) shows whether the boundary sample is
// early or late. When the summed error reaches a step, the phase moves by
// one sample a quarter symbol after the boundary, so that symbol and its
// centre interval are 11 or 13 samples. For 31 symbols after a sync the
// step is a third as large, to pull in the up to 1.5 samples that the
// correlator leaves. On DPSK the decisions track the centre to a fraction of
// a sample and ask for a step when it is more than half a sample away.
module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               le_2m,
  input  logic               restore_apply,
  input  logic        [3:0]  restore_phase,
  input  logic               freq_valid,
  input  logic        [11:0] freq_phase,
  input  logic               sync_found,
  input  logic        [3:0]  sync_index,
  input  logic               track_enable,
  input  logic               dpsk_track,
  input  logic               gfsk_valid,
  input  logic               gfsk_bit,
  input  logic               fraction_later,
  input  logic               fraction_earlier,
  output logic               stepped_later,
  output logic               stepped_earlier,
  output logic        [3:0]  sample_index,
  output logic        [3:0]  timing_phase,
  output logic               at_boundary,
  output logic               at_centre
);

  localparam logic signed [10:0] STEP_SUM = 11'sd768;
  localparam logic signed [10:0] PULL_SUM = 11'sd256;

  logic [3:0] samples;
  logic [3:0] half;
  logic [3:0] centre;
  logic [3:0] before_boundary;
  logic [3:0] after_boundary;
  logic [3:0] step_point;

  assign samples = le_2m ? 4'd6 : 4'd12;
  assign half    = le_2m ? 4'd3 : 4'd6;

  function automatic logic [3:0] wrap(logic [4:0] index, logic [3:0] modulus);
    logic [4:0] result;
    result = index;
    if (result >= 5'(modulus)) begin
      result = result - 5'(modulus);
    end
    if (result >= 5'(modulus)) begin
      result = result - 5'(modulus);
    end
    return result[3:0];
  endfunction

  assign centre         = wrap(5'(timing_phase) + 5'(half), samples);
  assign before_boundary = wrap(5'(timing_phase) + (le_2m ? 5'd5 : 5'd9), samples);
  assign after_boundary  = wrap(5'(timing_phase) + (le_2m ? 5'd1 : 5'd3), samples);
  assign step_point      = after_boundary;
  assign at_boundary    = freq_valid && sample_index == timing_phase;
  assign at_centre      = freq_valid && sample_index == centre;

  // Loop gate
  logic loop_en;
  logic loop_clk;

  assign loop_en = freq_valid || restore_apply || sync_found || gfsk_valid
                || (dpsk_track && (fraction_later || fraction_earlier));

  clock_gate u_loop_gate (
    .clk     (clk),
    .en      (loop_en),
    .scan_en (scan_en),
    .gclk    (loop_clk)
  );

  // Sample index
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (freq_valid) begin
      if (sample_index >= samples - 4'd1) begin
        sample_index <= '0;
      end else begin
        sample_index <= sample_index + 4'd1;
      end
    end
  end

  // Phase change across the last boundary
  logic        [11:0] edge_start;
  logic signed [11:0] edge_freq;
  logic               edge_seen;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_start <= '0;
      edge_freq  <= '0;
    end else if (freq_valid) begin
      if (sample_index == before_boundary) begin
        edge_start <= freq_phase;
      end
      if (sample_index == after_boundary) begin
        edge_freq <= $signed(freq_phase - edge_start);
      end
    end
  end

  // Early-late error at each transition
  logic               last_bit;
  logic               bit_seen;
  logic signed [10:0] error_sum;
  logic signed [10:0] error_next;
  logic signed [8:0]  error;
  logic               step_later;
  logic               step_earlier;
  logic        [4:0]  pull_count;
  logic signed [10:0] step_sum;

  assign step_sum = pull_count != 5'd0 ? PULL_SUM : STEP_SUM;

  always_comb begin
    if (edge_freq > 12'sd255) begin
      error = 9'sd255;
    end else if (edge_freq < -12'sd255) begin
      error = -9'sd255;
    end else begin
      error = 9'(edge_freq);
    end
    if (!last_bit) begin
      error = -error;
    end
  end

  assign error_next = error_sum + 11'(error);

  // Step pulses stay on the incoming clock, because the decisions take them
  // as one-cycle pulses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped_later   <= 1'b0;
      stepped_earlier <= 1'b0;
    end else if (restore_apply || sync_found) begin
      stepped_later   <= 1'b0;
      stepped_earlier <= 1'b0;
    end else begin
      stepped_later   <= freq_valid && sample_index == step_point && step_later;
      stepped_earlier <= freq_valid && sample_index == step_point && !step_later && step_earlier;
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bit     <= 1'b0;
      bit_seen     <= 1'b0;
      edge_seen    <= 1'b0;
      error_sum    <= '0;
      step_later   <= 1'b0;
      step_earlier <= 1'b0;
      pull_count   <= '0;
      timing_phase <= '0;
    end else if (restore_apply || sync_found) begin
      pull_count   <= sync_found ? 5'd31 : 5'd0;
      bit_seen     <= 1'b0;
      edge_seen    <= 1'b0;
      error_sum    <= '0;
      step_later   <= 1'b0;
      step_earlier <= 1'b0;
      timing_phase <= restore_apply ? wrap(5'(restore_phase), samples) : sync_index;
    end else begin
      if (freq_valid && sample_index == after_boundary) begin
        edge_seen <= bit_seen;
      end
      if (gfsk_valid) begin
        last_bit <= gfsk_bit;
        bit_seen <= 1'b1;
        if (pull_count != 5'd0) begin
          pull_count <= pull_count - 5'd1;
        end
        if (track_enable && edge_seen && gfsk_bit != last_bit) begin
          if (error_next >= step_sum) begin
            step_later <= 1'b1;
            error_sum  <= '0;
          end else if (error_next <= -step_sum) begin
            step_earlier <= 1'b1;
            error_sum    <= '0;
          end else begin
            error_sum <= error_next;
          end
        end
      end
      if (dpsk_track && fraction_later) begin
        step_later <= 1'b1;
      end
      if (dpsk_track && fraction_earlier) begin
        step_earlier <= 1'b1;
      end
      if (freq_valid && sample_index == step_point) begin
        step_later   <= 1'b0;
        step_earlier <= 1'b0;
        if (step_later) begin
          timing_phase <= wrap(5'(timing_phase) + 5'd1, samples);
        end else if (step_earlier) begin
          timing_phase <= (timing_phase == 4'd0) ? samples - 4'd1 : timing_phase - 4'd1;
        end
      end
    end
  end

  // Gate check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(freq_valid || restore_apply || sync_found || gfsk_valid
                || (dpsk_track && fraction_later) || (dpsk_track && fraction_earlier)) || loop_en)
        else $error("timing_loop: a loop register loads with its gate closed");
    end
  end

endmodule
