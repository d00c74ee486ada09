// Four-state reset bench of baltrum_chip: no control output unknown after reset
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 8;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       bist_start = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic [5:0] rf0_d = '0;
  logic [5:0] rf1_d = '0;
  logic [5:0] rf2_d = '0;
  logic [5:0] rf3_d = '0;
  wire        rf_clk;
  wire        rf_iq;
  wire        rctl_clk;
  wire        rctl_data;
  wire        rctl_le;
  wire        spi_miso;
  wire        host_irq;
  wire        bist_done;

  baltrum_chip dut (.*);

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // Watched outputs
  wire [OUTPUTS-1:0] watched = {bist_done, host_irq, spi_miso, rctl_le, rctl_data, rctl_clk, rf_iq, rf_clk};
  string names [OUTPUTS] = '{"rf_clk", "rf_iq", "rctl_clk", "rctl_data", "rctl_le", "spi_miso", "host_irq", "bist_done"};

  bit          checking = 1'b0;
  int          unknown_samples [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  int          samples = 0;
  int          rf_clk_rises = 0;

  // Divider activity, to show that the core left reset
  always @(posedge rf_clk) if (checking && rst_n) rf_clk_rises++;

  // Samples on both clock phases, so that a glitch-free X at either edge counts
  always @(clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(watched[index])) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end
  end

  initial begin
    int failed;

    // Registers start unknown and rst_n is low from the first instant.
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("reset-x: %s unknown in %0d of %0d samples, first at %0.3f ns",
                 names[index], unknown_samples[index], samples, first_unknown[index]);
      end else begin
        $display("reset-x: %s known in all %0d samples", names[index], samples);
      end
    end
    if (samples < 2 * RUN_CYCLES) begin
      $error("reset-x: only %0d samples taken", samples);
    end else if (rf_clk_rises < RUN_CYCLES / 5 - 2) begin
      $error("reset-x: rf_clk rose %0d times after release, so the core never left reset", rf_clk_rises);
    end else if (failed != 0) begin
      $error("reset-x: FAIL, %0d of %0d outputs unknown after reset", failed, OUTPUTS);
    end else begin
      $display("reset-x: PASS, %0d outputs known from %0d cycles into reset to %0d cycles after release (rf_clk rose %0d times)",
               OUTPUTS, SETTLE_CYCLES, RUN_CYCLES, rf_clk_rises);
    end
    $finish;
  end

endmodule
