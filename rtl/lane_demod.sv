// Demodulation chain of one lane.
// Each complex sample is derotated by the NCO, turned into a phase by a
// CORDIC and differentiated into a frequency, which closes the frequency
// loop back to the NCO within ten cycles. The phase stream feeds the
// access correlator, which finds the sync word and the symbol timing, and
// the symbol decisions, whose GFSK bits also drive the timing loop. Each
// stage and loop keeps its registers behind a clock gate of its own, open
// only in the frame cycles in which they load.
module lane_demod #(
  parameter int CORR_PHASES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  rf_d,
  input  logic        i_capture,
  input  logic        q_capture,
  input  logic        enable,
  output logic        sample_strobe,
  output logic        sample_dropped,
  input  logic        restore,
  input  logic [2:0]  mode,
  input  logic [63:0] sync_word,
  input  logic [19:0] loop_state_in,
  output logic [19:0] loop_state_out,
  input  logic        search_en,
  input  logic [1:0]  decide_mode,
  input  logic        loop_hold,
  output logic        sync_found,
  output logic        sym_valid,
  output logic        sym_bit,
  output logic [2:0]  sym_dpsk
);

  // Mode decode
  logic active;
  logic le;
  logic le_2m;

  assign active = mode >= 3'd1 && mode <= 3'd5;
  assign le     = mode == 3'd1 || mode == 3'd2;
  assign le_2m  = mode == 3'd2;

  // Restore, applied at the next sample strobe
  logic        restore_pending;
  logic        restore_apply;
  logic        restarting;
  logic [19:0] restore_state;

  assign restore_apply = restore_pending && sample_strobe;
  assign restarting    = restore || restore_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_pending <= 1'b0;
    end else if (restore) begin
      restore_pending <= 1'b1;
    end else if (sample_strobe) begin
      restore_pending <= 1'b0;
    end
  end

  // Restored loop state
  logic restore_en;
  logic restore_clk;

  assign restore_en = restore;

  clock_gate u_restore_gate (
    .clk     (clk),
    .en      (restore_en),
    .scan_en (scan_en),
    .gclk    (restore_clk)
  );

  always_ff @(posedge restore_clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_state <= '0;
    end else if (restore) begin
      restore_state <= loop_state_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!restore || restore_en)
        else $error("lane_demod: the restored loop state loads with its gate closed");
    end
  end

  // Packet tracking, from sync until the search starts again
  logic tracking;
  logic last_search_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking       <= 1'b0;
      last_search_en <= 1'b0;
    end else begin
      last_search_en <= search_en;
      if (restore_apply || (search_en && !last_search_en)) begin
        tracking <= 1'b0;
      end else if (sync_found) begin
        tracking <= 1'b1;
      end
    end
  end

  // Sample path
  logic signed [5:0]  sample_i;
  logic signed [5:0]  sample_q;
  logic               derot_valid;
  logic signed [13:0] derot_i;
  logic signed [13:0] derot_q;
  logic               phase_valid;
  logic        [11:0] phase;
  logic               present;
  logic               freq_valid;
  logic signed [11:0] freq;
  logic        [11:0] freq_phase;
  logic               freq_present;
  logic               nco_update;
  logic signed [15:0] integrator;
  logic               offset_valid;
  logic signed [12:0] offset;

  rx_capture u_rx_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rf_d          (rf_d),
    .i_capture     (i_capture),
    .q_capture     (q_capture),
    .enable        (enable),
    .sample_strobe (sample_strobe),
    .sample_i      (sample_i),
    .sample_q      (sample_q)
  );

  nco_derotator u_nco_derotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_strobe (sample_strobe),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .nco_update    (nco_update),
    .nco_step      (integrator),
    .derot_valid   (derot_valid),
    .derot_i       (derot_i),
    .derot_q       (derot_q)
  );

  phase_extract u_phase_extract (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (derot_valid),
    .in_i        (derot_i),
    .in_q        (derot_q),
    .phase_valid (phase_valid),
    .phase       (phase),
    .present     (present)
  );

  freq_loop u_freq_loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sample_strobe      (sample_strobe),
    .phase_valid        (phase_valid),
    .phase              (phase),
    .present            (present),
    .tracking           (tracking),
    .loop_hold          (loop_hold),
    .symbol_error_valid (offset_valid),
    .symbol_error       (offset),
    .restore_apply      (restore_apply),
    .restore_value      (restore_state[15:0]),
    .freq_valid         (freq_valid),
    .freq               (freq),
    .freq_phase         (freq_phase),
    .freq_present       (freq_present),
    .nco_update         (nco_update),
    .integrator         (integrator)
  );

  // Timing, decisions and sync
  logic        [3:0]  sample_index;
  logic        [3:0]  timing_phase;
  logic               at_boundary;
  logic               at_centre;
  logic               gfsk_valid;
  logic               gfsk_bit;
  logic        [3:0]  sync_index;
  logic        [11:0] sync_phase;
  logic               track_enable;
  logic               fraction_later;
  logic               fraction_earlier;
  logic               stepped_later;
  logic               stepped_earlier;

  assign track_enable = tracking && !decide_mode[1] && !loop_hold;

  timing_loop u_timing_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .le_2m         (le_2m),
    .restore_apply (restore_apply),
    .restore_phase (restore_state[19:16]),
    .freq_valid    (freq_valid),
    .freq_phase    (freq_phase),
    .sync_found    (sync_found),
    .sync_index    (sync_index),
    .track_enable  (track_enable),
    .dpsk_track    (tracking && decide_mode[1]),
    .gfsk_valid    (gfsk_valid),
    .gfsk_bit      (gfsk_bit),
    .fraction_later   (fraction_later),
    .fraction_earlier (fraction_earlier),
    .stepped_later    (stepped_later),
    .stepped_earlier  (stepped_earlier),
    .sample_index  (sample_index),
    .timing_phase  (timing_phase),
    .at_boundary   (at_boundary),
    .at_centre     (at_centre)
  );

  symbol_decide u_symbol_decide (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (active),
    .freq_valid  (freq_valid),
    .freq        (freq),
    .le          (le),
    .decide_mode (decide_mode),
    .freq_phase  (freq_phase),
    .at_boundary (at_boundary),
    .at_centre   (at_centre),
    .sync_found  (sync_found),
    .sync_phase  (sync_phase),
    .gfsk_valid  (gfsk_valid),
    .gfsk_bit    (gfsk_bit),
    .offset_valid (offset_valid),
    .offset      (offset),
    .sym_valid   (sym_valid),
    .sym_bit     (sym_bit),
    .sym_dpsk    (sym_dpsk),
    .stepped_later    (stepped_later),
    .stepped_earlier  (stepped_earlier),
    .fraction_later   (fraction_later),
    .fraction_earlier (fraction_earlier)
  );

  access_correlator #(
    .CORR_PHASES (CORR_PHASES)
  ) u_access_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .active        (active),
    .le            (le),
    .le_2m         (le_2m),
    .sync_word     (sync_word),
    .search_en     (search_en),
    .restarting    (restarting),
    .freq_valid    (freq_valid),
    .freq_phase    (freq_phase),
    .freq_present  (freq_present),
    .sample_index  (sample_index),
    .sync_found    (sync_found),
    .sync_index    (sync_index),
    .sync_phase    (sync_phase),
    .overrun       (sample_dropped)
  );

  assign loop_state_out = {timing_phase, integrator};

endmodule
