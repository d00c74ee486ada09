// Symbol decisions of one lane.
// GFSK: the phase change from one symbol boundary to the next (the sum of
// the frequency over the symbol) is compared with a threshold, the midpoint
// of the running means of the ones and the zeros. The threshold takes out
// what the frequency loop has not yet removed of the carrier offset.
// DPSK: the centre phase is smoothed over its neighbours with weights 1, 2,
// 1, which takes 40% off the phase noise. The change from one centre to the
// next, less the same threshold (the residual offset over one symbol), is
// mapped to bits, and the distance to the decided point refines the
// threshold while the frequency loop holds.
module symbol_decide (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               freq_valid,
  input  logic signed [11:0] freq,
  input  logic               le,
  input  logic [1:0]         decide_mode,
  input  logic        [11:0] freq_phase,
  input  logic               at_boundary,
  input  logic               at_centre,
  input  logic               sync_found,
  input  logic        [11:0] sync_phase,
  output logic               gfsk_valid,
  output logic               gfsk_bit,
  output logic               offset_valid,
  output logic signed [12:0] offset,
  output logic               sym_valid,
  output logic               sym_bit,
  output logic [2:0]         sym_dpsk
);

  logic dpsk;
  logic eight;

  assign dpsk  = decide_mode[1];
  assign eight = decide_mode == 2'd3;

  // Initial cluster means: 90 degrees per symbol for LE, 53 for BR
  logic signed [14:0] initial_mean;

  assign initial_mean = le ? 15'sd8192 : 15'sd4800;

  // Phase changes
  logic        [11:0] boundary_phase;
  logic        [11:0] centre_phase;
  logic signed [11:0] symbol_sum;
  logic signed [11:0] centre_step;
  logic               sum_ready;
  logic               step_ready;
  logic        [11:0] centre_sample;
  logic signed [11:0] centre_freq;
  logic signed [12:0] curvature;
  logic        [11:0] smoothed;
  logic               after_centre;
  logic               curvature_ready;
  logic               smoothed_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_phase  <= '0;
      centre_phase    <= '0;
      symbol_sum      <= '0;
      centre_step     <= '0;
      sum_ready       <= 1'b0;
      step_ready      <= 1'b0;
      centre_sample   <= '0;
      centre_freq     <= '0;
      curvature       <= '0;
      smoothed        <= '0;
      after_centre    <= 1'b0;
      curvature_ready <= 1'b0;
      smoothed_ready  <= 1'b0;
    end else if (sync_found) begin
      boundary_phase  <= sync_phase;
      sum_ready       <= 1'b0;
      step_ready      <= 1'b0;
      after_centre    <= 1'b0;
      curvature_ready <= 1'b0;
      smoothed_ready  <= 1'b0;
    end else begin
      sum_ready       <= active && at_boundary;
      curvature_ready <= after_centre && freq_valid;
      smoothed_ready  <= curvature_ready;
      step_ready      <= active && smoothed_ready;
      if (at_boundary) begin
        symbol_sum     <= $signed(freq_phase - boundary_phase);
        boundary_phase <= freq_phase;
      end

      // centre, the sample after it, then the smoothed phase and its step
      if (at_centre) begin
        centre_sample <= freq_phase;
        centre_freq   <= freq;
        after_centre  <= 1'b1;
      end else if (freq_valid) begin
        after_centre <= 1'b0;
      end
      if (after_centre && freq_valid) begin
        curvature <= 13'(freq) - 13'(centre_freq);
      end
      if (curvature_ready) begin
        smoothed <= centre_sample + 12'(curvature >>> 2);
      end
      if (smoothed_ready) begin
        centre_step  <= $signed(smoothed - centre_phase);
        centre_phase <= smoothed;
      end
    end
  end

  // Decisions, second cycle. The octant is rounded to the nearest multiple
  // of pi/4. The error is the distance to the nearest ideal point, multiples
  // of pi/4 for 8DPSK and odd multiples for pi/4-DQPSK.
  logic signed [12:0] threshold;
  logic signed [11:0] decided_sum;
  logic        [11:0] rotation;
  logic        [2:0]  octant;
  logic signed [9:0]  dpsk_error;

  assign offset   = threshold;
  assign rotation = centre_step - threshold[11:0];
  assign octant   = rotation[11:9] + 3'(rotation[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gfsk_valid  <= 1'b0;
      gfsk_bit    <= 1'b0;
      decided_sum <= '0;
      sym_valid   <= 1'b0;
      sym_bit     <= 1'b0;
      sym_dpsk    <= '0;
      dpsk_error  <= '0;
    end else if (sync_found) begin
      gfsk_valid <= 1'b0;
      sym_valid  <= 1'b0;
    end else begin
      gfsk_valid <= sum_ready && !dpsk;
      sym_valid  <= dpsk ? step_ready : sum_ready;
      if (sum_ready) begin
        gfsk_bit    <= 13'(symbol_sum) > threshold;
        sym_bit     <= 13'(symbol_sum) > threshold;
        decided_sum <= symbol_sum;
      end
      if (step_ready) begin
        if (eight) begin
          sym_dpsk   <= octant ^ (octant >> 1);
          dpsk_error <= 10'($signed(rotation[8:0]));
        end else begin
          sym_dpsk   <= {1'b0, rotation[11], rotation[11] ^ rotation[10]};
          dpsk_error <= $signed({~rotation[9], rotation[8:0]});
        end
      end
    end
  end

  // Cluster means, 3 fraction bits, and their midpoint
  logic signed [14:0] ones_mean;
  logic signed [14:0] zeros_mean;
  logic signed [14:0] leaked;
  logic               update_ones;
  logic               update;
  logic               new_mean;
  logic signed [11:0] update_sum;
  logic               dpsk_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ones_mean    <= '0;
      zeros_mean   <= '0;
      leaked       <= '0;
      update       <= 1'b0;
      update_ones  <= 1'b0;
      update_sum   <= '0;
      new_mean     <= 1'b0;
      threshold    <= '0;
      offset_valid <= 1'b0;
      dpsk_update  <= 1'b0;
    end else if (sync_found) begin
      ones_mean  <= initial_mean;
      zeros_mean <= -initial_mean;
      update       <= 1'b0;
      new_mean     <= 1'b0;
      threshold    <= '0;
      offset_valid <= 1'b0;
      dpsk_update  <= 1'b0;
    end else begin
      update       <= gfsk_valid;
      new_mean     <= update;
      offset_valid <= new_mean;
      dpsk_update  <= sym_valid && dpsk;
      if (gfsk_valid) begin
        update_ones <= gfsk_bit;
        update_sum  <= decided_sum;
        if (gfsk_bit) begin
          leaked <= ones_mean - (ones_mean >>> 3);
        end else begin
          leaked <= zeros_mean - (zeros_mean >>> 3);
        end
      end
      if (update) begin
        if (update_ones) begin
          ones_mean <= leaked + 15'(update_sum);
        end else begin
          zeros_mean <= leaked + 15'(update_sum);
        end
      end
      if (new_mean) begin
        threshold <= 13'((16'(ones_mean) + 16'(zeros_mean)) >>> 4);
      end else if (dpsk_update) begin
        threshold <= threshold + 13'(dpsk_error >>> 4);
      end
    end
  end

endmodule
