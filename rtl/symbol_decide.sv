// Symbol decisions of one lane.
// GFSK: the phase change from one symbol boundary to the next (the sum of
// the frequency over the symbol) is compared with a threshold, the midpoint
// of the running means of the ones and the zeros. The threshold takes out
// what the frequency loop has not yet removed of the carrier offset.
// DPSK: the centre phase is taken at the true centre, which lies a fraction
// of a sample from the centre sample, by moving along the phase slope on
// that side. The change from one centre to the next, less the same threshold
// (the residual offset over one symbol), is mapped to bits, and the distance
// to the decided point refines the threshold while the frequency loop holds.
module symbol_decide (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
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
  output logic [2:0]         sym_dpsk,
  input  logic               stepped_later,
  input  logic               stepped_earlier,
  output logic               fraction_later,
  output logic               fraction_earlier
);

  logic dpsk;
  logic eight;

  assign dpsk  = decide_mode[1];
  assign eight = decide_mode == 2'd3;

  // Gated clocks, per sample and per symbol
  logic sample_clk;
  logic symbol_clk;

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
  logic signed [11:0] recent_freq [3];
  logic        [2:0]  after_count;
  logic signed [15:0] curvature;
  logic signed [12:0] before_slope;
  logic signed [12:0] after_slope;
  logic signed [14:0] spread;
  logic               fit_ready;
  logic               mix_ready;
  logic signed [14:0] slope_mix;
  logic signed [14:0] slope_mix_q;
  logic signed [20:0] centre_shift;
  logic        [11:0] centred_phase;
  logic               shift_ready;
  logic               centred_ready;
  logic signed [5:0]  fraction;

  // Both slope sums are twice the slope. The side where the centre sample lies counts
  // three times.
  assign slope_mix = fraction[5] ? (15'(before_slope) <<< 1) + 15'(before_slope) + 15'(after_slope)
                                 : (15'(after_slope) <<< 1) + 15'(after_slope) + 15'(before_slope);

  // Strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ready     <= 1'b0;
      step_ready    <= 1'b0;
      fit_ready     <= 1'b0;
      mix_ready     <= 1'b0;
      shift_ready   <= 1'b0;
      centred_ready <= 1'b0;
    end else if (sync_found) begin
      sum_ready     <= 1'b0;
      step_ready    <= 1'b0;
      fit_ready     <= 1'b0;
      mix_ready     <= 1'b0;
      shift_ready   <= 1'b0;
      centred_ready <= 1'b0;
    end else begin
      sum_ready     <= active && at_boundary;
      fit_ready     <= freq_valid && after_count == 3'd4;
      mix_ready     <= fit_ready;
      shift_ready   <= mix_ready;
      centred_ready <= shift_ready;
      step_ready    <= active && centred_ready;
    end
  end

  // Per-sample phases and frequencies
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_phase <= '0;
      symbol_sum     <= '0;
      centre_sample  <= '0;
      for (int k = 0; k < 3; k++) begin
        recent_freq[k] <= '0;
      end
      after_count    <= '0;
      curvature      <= '0;
      before_slope   <= '0;
      after_slope    <= '0;
      spread         <= '0;
    end else if (sync_found) begin
      boundary_phase <= sync_phase;
      after_count    <= '0;
    end else begin
      if (at_boundary) begin
        symbol_sum     <= $signed(freq_phase - boundary_phase);
        boundary_phase <= freq_phase;
      end

      // Frequencies from three samples before the centre to four after it
      if (freq_valid) begin
        recent_freq[0] <= freq;
        recent_freq[1] <= recent_freq[0];
        recent_freq[2] <= recent_freq[1];
      end
      if (at_centre) begin
        centre_sample <= freq_phase;
        after_count   <= 3'd1;
        curvature     <= 16'(recent_freq[1]) + 16'(recent_freq[2]) - (16'(freq) <<< 1);
        before_slope  <= 13'(recent_freq[0]) + 13'(recent_freq[1]);
        spread        <= 15'(recent_freq[0]) + (15'(freq) <<< 1);
      end else if (freq_valid && after_count != 3'd0) begin
        after_count <= after_count == 3'd4 ? 3'd0 : after_count + 3'd1;
        case (after_count)
          3'd1: begin
            curvature <= curvature + (16'(freq) <<< 1);
            spread    <= spread + (15'(freq) <<< 1);
          end
          3'd2: begin
            after_slope <= 13'(freq);
            spread      <= spread + 15'(freq);
          end
          3'd3: begin
            curvature   <= curvature - 16'(freq);
            after_slope <= after_slope + 13'(freq);
          end
          default: begin
            curvature <= curvature - 16'(freq);
          end
        endcase
      end
    end
  end

  // Phase at the true centre: the curvature term takes out what the two slopes
  // leave at the centre sample, and the fraction moves it along them
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_mix_q   <= '0;
      centre_shift  <= '0;
      centred_phase <= '0;
      centre_step   <= '0;
      centre_phase  <= '0;
    end else if (!sync_found) begin
      if (fit_ready) begin
        slope_mix_q <= slope_mix;
      end
      if (mix_ready) begin
        centre_shift <= 21'(fraction) * 21'(slope_mix_q);
      end
      if (shift_ready) begin
        centred_phase <= centre_sample + 12'(curvature >>> 3) - 12'(centre_shift >>> 7);
      end
      if (centred_ready) begin
        centre_step  <= $signed(centred_phase - centre_phase);
        centre_phase <= centred_phase;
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
      gfsk_valid <= 1'b0;
      sym_valid  <= 1'b0;
    end else if (sync_found) begin
      gfsk_valid <= 1'b0;
      sym_valid  <= 1'b0;
    end else begin
      gfsk_valid <= sum_ready && !dpsk;
      sym_valid  <= dpsk ? step_ready : sum_ready;
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      gfsk_bit    <= 1'b0;
      decided_sum <= '0;
      sym_bit     <= 1'b0;
      sym_dpsk    <= '0;
      dpsk_error  <= '0;
    end else if (!sync_found) begin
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

  // DPSK centre fraction. Where a symbol's step out is the exact opposite of its step in,
  // the phase runs symmetric about the true centre for any symmetric pulse, so the phase
  // change from the sample before the centre sample to the one after is zero when the
  // centre sample sits on the true centre. Otherwise it is twice the slope times the
  // offset, which gives the offset in sixteenths of a sample. Only steps of pi/2 and
  // 3 pi/4 are used, because pi/4 gives too little slope against the noise. Nine of the
  // ten EDR sync symbols qualify. The fraction is the centre sample's position less the
  // true centre, and beyond half a sample the timing loop moves the centre sample.
  // A pair counts as opposite when its two steps sum to less than pi/8, not when their
  // octants are opposite. A centre sample more than a sample off shrinks both steps of
  // a flat-envelope pair alike and can round them to octants 2 and 5, which would keep
  // the fraction from ever being measured.
  logic        [2:0]  last_octant;
  logic        [11:0] last_rotation;
  logic signed [12:0] pair_sum;
  logic signed [12:0] last_spread;
  logic signed [12:0] directed_spread;
  logic               symmetric;
  logic               measure_valid;
  logic signed [5:0]  measured;
  logic signed [12:0] scaled_spread;
  logic signed [5:0]  fraction_next;
  logic signed [5:0]  fraction_moved;

  assign pair_sum        = 13'($signed(rotation)) + 13'($signed(last_rotation));
  assign symmetric       = pair_sum > -13'sd256 && pair_sum < 13'sd256 && dpsk
                         && (last_octant == 3'd2 || last_octant == 3'd3 || last_octant == 3'd5 || last_octant == 3'd6);
  assign directed_spread = last_octant[2] ? last_spread : -last_spread;
  assign scaled_spread   = (last_octant == 3'd3 || last_octant == 3'd5)
                         ? directed_spread >>> 4
                         : (directed_spread + (directed_spread <<< 1)) >>> 5;

  // Only a step that the fraction asked for moves it. A GFSK step still pending
  // when the DPSK part starts is taken by the timing loop after the fraction has
  // been cleared, and must leave it alone.
  logic asked_later;
  logic asked_earlier;

  always_comb begin
    fraction_moved = fraction;
    if (stepped_later && asked_later) begin
      fraction_moved = fraction + 6'sd16;
    end else if (stepped_earlier && asked_earlier) begin
      fraction_moved = fraction - 6'sd16;
    end
    fraction_next = fraction_moved + 6'((7'(measured) - 7'(fraction_moved)) >>> 2);
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_octant   <= '0;
      last_rotation <= '0;
      last_spread   <= '0;
      measured      <= '0;
    end else if (sync_found) begin
      last_octant <= '0;
    end else if (step_ready) begin
      last_octant   <= dpsk ? octant : 3'd0;
      last_rotation <= rotation;
      last_spread <= 13'(spread >>> 1);
      if (scaled_spread > 13'sd16) begin
        measured <= 6'sd16;
      end else if (scaled_spread < -13'sd16) begin
        measured <= -6'sd16;
      end else begin
        measured <= 6'(scaled_spread);
      end
    end
  end

  // The fraction and its step requests load in every cycle and stay on the lane clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid    <= 1'b0;
      fraction         <= '0;
      fraction_later   <= 1'b0;
      fraction_earlier <= 1'b0;
      asked_later      <= 1'b0;
      asked_earlier    <= 1'b0;
    end else if (sync_found) begin
      measure_valid    <= 1'b0;
      fraction         <= '0;
      fraction_later   <= 1'b0;
      fraction_earlier <= 1'b0;
      asked_later      <= 1'b0;
      asked_earlier    <= 1'b0;
    end else begin
      measure_valid    <= step_ready && symmetric;
      fraction_later   <= 1'b0;
      fraction_earlier <= 1'b0;
      if (fraction_later) begin
        asked_later <= 1'b1;
      end else if (stepped_later || stepped_earlier || !dpsk) begin
        asked_later <= 1'b0;
      end
      if (fraction_earlier) begin
        asked_earlier <= 1'b1;
      end else if (stepped_later || stepped_earlier || !dpsk) begin
        asked_earlier <= 1'b0;
      end
      if (!dpsk) begin
        fraction <= '0;
      end else if (measure_valid) begin
        fraction         <= fraction_next;
        fraction_later   <= fraction_next < -6'sd8;
        fraction_earlier <= fraction_next > 6'sd8;
      end else begin
        fraction <= fraction_moved;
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
      update       <= 1'b0;
      new_mean     <= 1'b0;
      offset_valid <= 1'b0;
      dpsk_update  <= 1'b0;
    end else if (sync_found) begin
      update       <= 1'b0;
      new_mean     <= 1'b0;
      offset_valid <= 1'b0;
      dpsk_update  <= 1'b0;
    end else begin
      update       <= gfsk_valid;
      new_mean     <= update;
      offset_valid <= new_mean;
      dpsk_update  <= sym_valid && dpsk;
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      ones_mean   <= '0;
      zeros_mean  <= '0;
      leaked      <= '0;
      update_ones <= 1'b0;
      update_sum  <= '0;
      threshold   <= '0;
    end else if (sync_found) begin
      ones_mean  <= initial_mean;
      zeros_mean <= -initial_mean;
      threshold  <= '0;
    end else begin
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

  // Clock gates, opened by every load select of their registers
  logic sample_en;
  logic symbol_en;

  assign sample_en = freq_valid || sync_found;
  assign symbol_en = sync_found || sum_ready || fit_ready || mix_ready || shift_ready || centred_ready
                  || step_ready || gfsk_valid || update || new_mean || dpsk_update;

  clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_en),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  clock_gate u_symbol_gate (
    .clk     (clk),
    .en      (symbol_en),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sync_found || at_boundary || freq_valid || at_centre || (freq_valid && after_count != 3'd0))
              || sample_en)
        else $error("symbol_decide: a per-sample register loads with its gate closed");
      assert (!(sync_found || fit_ready || mix_ready || shift_ready || centred_ready || sum_ready || step_ready
                || gfsk_valid || update || new_mean || dpsk_update)
              || symbol_en)
        else $error("symbol_decide: a per-symbol register loads with its gate closed");
    end
  end

endmodule
