// Reset synchronizer, core frame counter, forwarded clocks and test muxes.
// A free-running phase counter divides clk by ten, and every forwarded clock
// and capture strobe is a register decoded from the next phase, so no core
// register runs on a divided clock. In test mode the reset synchronizer is
// bypassed, the SPI registers take clk, and six outputs carry the scan chains.
module clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       spi_sck,
  input  logic       soft_reset,

  // functional values of the scan-muxed outputs
  input  logic       rctl_data_func,
  input  logic       rctl_le_func,
  input  logic       host_irq_func,
  input  logic       bist_done_func,
  input  logic       bist_fail,
  input  logic       spi_miso_func,

  output logic       rst_n_core,
  output logic       dp_rst_n,
  output logic [3:0] phase,
  output logic       i_capture,
  output logic       q_capture,
  output logic       frame_tick,
  output logic       rctl_fall,
  output logic       spi_clk,

  // to the output pads
  output logic       rf_clk_o,
  output logic       rf_iq_o,
  output logic       rctl_clk_o,
  output logic       rctl_data_o,
  output logic       rctl_le_o,
  output logic       host_irq_o,
  output logic       bist_done_o,
  output logic       spi_miso_o
);

  logic       rst_n_sync;
  logic       dp_rst_n_q;
  logic [3:0] phase_next;
  logic       shift_mode;
  logic [5:0] scan_out;
  logic       rf_iq_q;

  // Chip reset
  sync_2ff u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_n_sync)
  );

  // The bypass gives scan direct control of every asynchronous reset. It is a
  // kit mux cell because synthesis would otherwise fold it into an AND with
  // rst_n, which lets the raw pin reach every reset in functional mode.
  clock_mux u_reset_bypass (
    .clk0    (rst_n_sync),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (rst_n_core)
  );

  // Datapath reset
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      dp_rst_n_q <= 1'b0;
    end else begin
      dp_rst_n_q <= !soft_reset;
    end
  end

  clock_mux u_dp_reset_bypass (
    .clk0    (dp_rst_n_q),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (dp_rst_n)
  );

  // Core frame
  assign phase_next = (phase == 4'd9) ? 4'd0 : phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      phase <= 4'd9;
    end else begin
      phase <= phase_next;
    end
  end

  // Forwarded clocks and strobes, registered from the next phase. Reset holds
  // phase 9, so the first edge after the release enters phase 0 and rf_clk
  // rises there.
  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      rf_clk_o   <= 1'b0;
      rf_iq_q    <= 1'b1;
      rctl_clk_o <= 1'b0;
      i_capture  <= 1'b0;
      q_capture  <= 1'b0;
      frame_tick <= 1'b0;
      rctl_fall  <= 1'b0;
    end else begin
      rf_clk_o   <= (phase_next == 4'd0) || (phase_next == 4'd1) || (phase_next == 4'd5) || (phase_next == 4'd6);
      rf_iq_q    <= (phase_next >= 4'd7) || (phase_next <= 4'd1);
      rctl_clk_o <= (phase_next <= 4'd4);
      i_capture  <= (phase_next == 4'd3);
      q_capture  <= (phase_next == 4'd8);
      frame_tick <= (phase_next == 4'd9);
      rctl_fall  <= (phase_next == 4'd4);
    end
  end

  // SPI clock, selected by the static test_mode
  clock_mux u_spi_clock_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (spi_clk)
  );

  // Scan chain ends
  scan_tail u_scan_tail_0 (.scan_out(scan_out[0]));
  scan_tail u_scan_tail_1 (.scan_out(scan_out[1]));
  scan_tail u_scan_tail_2 (.scan_out(scan_out[2]));
  scan_tail u_scan_tail_3 (.scan_out(scan_out[3]));
  scan_tail u_scan_tail_4 (.scan_out(scan_out[4]));
  scan_tail u_scan_tail_5 (.scan_out(scan_out[5]));

  // Scan-output muxes
  assign shift_mode = test_mode && scan_en;

  assign rf_iq_o     = shift_mode ? scan_out[0] : rf_iq_q;
  assign rctl_data_o = shift_mode ? scan_out[1] : rctl_data_func;
  assign rctl_le_o   = shift_mode ? scan_out[2] : rctl_le_func;
  assign bist_done_o = shift_mode ? scan_out[4] : bist_done_func;
  assign spi_miso_o  = shift_mode ? scan_out[5] : spi_miso_func;

  always_comb begin
    if (shift_mode) begin
      host_irq_o = scan_out[3];
    end else if (test_mode) begin
      host_irq_o = bist_fail;
    end else begin
      host_irq_o = host_irq_func;
    end
  end

  // Capture phases behind the four-cycle radio paths
  property capture_at_phase(logic strobe, logic [3:0] at);
    @(posedge clk) disable iff (!rst_n_core || test_mode)
      strobe == (phase == at);
  endproperty

  i_capture_phase: assert property (capture_at_phase(i_capture, 4'd3));
  q_capture_phase: assert property (capture_at_phase(q_capture, 4'd8));

  // Each capture edge is the fourth clk edge after an rf_clk rise
  i_capture_after_rf_clk: assert property (@(posedge clk) disable iff (!rst_n_core || test_mode)
    i_capture |-> $past(rf_clk_o, 3) && !$past(rf_clk_o, 4) && $past(rf_iq_q, 3));
  q_capture_after_rf_clk: assert property (@(posedge clk) disable iff (!rst_n_core || test_mode)
    q_capture |-> $past(rf_clk_o, 3) && !$past(rf_clk_o, 4) && !$past(rf_iq_q, 3));

  rf_clk_rise_phase: assert property (@(posedge clk) disable iff (!rst_n_core || test_mode)
    $rose(rf_clk_o) |-> (phase == 4'd0) || (phase == 4'd5));

  // Control bus launched only as rctl_clk falls
  rctl_clk_fall_phase: assert property (@(posedge clk) disable iff (!rst_n_core || test_mode)
    $fell(rctl_clk_o) |-> (phase == 4'd5) && $past(rctl_fall));
  rctl_launch_phase: assert property (@(posedge clk) disable iff (!dp_rst_n || test_mode)
    ($changed(rctl_data_func) || $changed(rctl_le_func)) |-> (phase == 4'd5));

endmodule
