// Frequency discriminator and frequency-offset loop of one lane.
// The discriminator takes the wrapped phase step between consecutive
// samples. The loop is first order: a 16-bit integrator, 2^-20 turn per
// sample per LSB, drives the NCO. While the lane searches, the integrator
// sums every phase step between samples above about 6 codes, at a gain of
// 2^-8, so it holds its value over noise. Once a packet is tracked it sums
// the offset that the GFSK decisions measure once per symbol instead, which
// the data pattern does not bias. It holds while loop_hold is asserted.
module freq_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_strobe,
  input  logic               phase_valid,
  input  logic        [11:0] phase,
  input  logic               present,
  input  logic               tracking,
  input  logic               loop_hold,
  input  logic               symbol_error_valid,
  input  logic signed [12:0] symbol_error,
  input  logic               restore_apply,
  input  logic signed [15:0] restore_value,
  output logic               freq_valid,
  output logic signed [11:0] freq,
  output logic        [11:0] freq_phase,
  output logic               freq_present,
  output logic               nco_update,
  output logic signed [15:0] integrator
);

  // Integrator limit, 93.7 kHz at 12 MS/s
  localparam logic signed [16:0] LIMIT = 17'sd8191;

  logic        [11:0] last_phase;
  logic               last_present;
  logic               first;
  logic signed [15:0] correction;
  logic signed [12:0] pending_error;

  // Frequency error, cycle 8. A symbol's offset is taken at the next
  // sample, which gives it a gain of 1/21 against a per-sample step.
  logic signed [11:0] step;
  logic signed [15:0] search_correction;

  assign step              = first ? 12'sd0 : $signed(phase - last_phase);
  assign search_correction = present && last_present ? 16'(step) : 16'sd0;
  assign freq_present      = last_present;

  // Error gate. A symbol's offset can arrive in any frame cycle, not only
  // with the phase, and opens the gate by itself.
  logic error_en;
  logic error_clk;

  assign error_en = phase_valid || restore_apply || symbol_error_valid;

  clock_gate u_error_gate (
    .clk     (clk),
    .en      (error_en),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_valid <= 1'b0;
    end else begin
      freq_valid <= phase_valid;
    end
  end

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq          <= '0;
      freq_phase    <= '0;
      last_phase    <= '0;
      last_present  <= 1'b0;
      correction    <= '0;
      pending_error <= '0;
      first         <= 1'b1;
    end else begin
      if (restore_apply) begin
        first <= 1'b1;
      end else if (phase_valid) begin
        first <= 1'b0;
      end
      if (phase_valid) begin
        freq         <= step;
        freq_phase   <= phase;
        last_phase   <= phase;
        last_present <= present;
        correction   <= tracking ? 16'(pending_error) : search_correction;
      end
      if (symbol_error_valid) begin
        pending_error <= symbol_error;
      end else if (phase_valid) begin
        pending_error <= '0;
      end
    end
  end

  // Integrator, cycle 9
  logic signed [16:0] sum;
  logic               integrator_en;
  logic               integrator_clk;

  assign sum           = 17'(integrator) + 17'(correction);
  assign integrator_en = restore_apply || (freq_valid && !loop_hold);

  clock_gate u_integrator_gate (
    .clk     (clk),
    .en      (integrator_en),
    .scan_en (scan_en),
    .gclk    (integrator_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_update <= 1'b0;
    end else begin
      nco_update <= freq_valid;
    end
  end

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (restore_apply) begin
      integrator <= restore_value;
    end else if (freq_valid && !loop_hold) begin
      if (sum > LIMIT) begin
        integrator <= LIMIT[15:0];
      end else if (sum < -LIMIT) begin
        integrator <= 16'(-LIMIT);
      end else begin
        integrator <= sum[15:0];
      end
    end
  end

  // Gate checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(restore_apply || phase_valid || symbol_error_valid) || error_en)
        else $error("freq_loop: a frequency error register loads with its gate closed");
      assert (!(restore_apply || (freq_valid && !loop_hold)) || integrator_en)
        else $error("freq_loop: the integrator loads with its gate closed");
    end
  end

  // Latency bound: the correction of every sample reaches the NCO in the
  // tenth cycle after its strobe, before the next sample's table lookup.
  logic       in_flight;
  logic [3:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      age       <= '0;
    end else begin
      if (nco_update) begin
        assert (in_flight && age <= 4'd10)
          else $error("freq_loop: NCO update %0d cycles after its sample strobe", age);
      end
      assert (!(in_flight && age > 4'd10))
        else $error("freq_loop: no NCO update within 11 cycles of a sample strobe");
      assert (!(sample_strobe && in_flight && !nco_update))
        else $error("freq_loop: sample strobe before the previous sample reached the NCO");
      if (sample_strobe) begin
        in_flight <= 1'b1;
        age       <= 4'd1;
      end else if (nco_update) begin
        in_flight <= 1'b0;
      end else if (in_flight && age != 4'd15) begin
        age <= age + 4'd1;
      end
    end
  end

endmodule
