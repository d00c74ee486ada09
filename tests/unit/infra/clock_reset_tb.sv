// Core frame, forwarded clocks, resets and test muxes
`timescale 1ns / 1ps

module clock_reset_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       spi_sck = 1'b0;
  logic       soft_reset = 1'b1;
  logic       rctl_data_func = 1'b0;
  logic       rctl_le_func = 1'b0;
  logic       host_irq_func = 1'b1;
  logic       bist_done_func = 1'b1;
  logic       bist_fail = 1'b0;
  logic       spi_miso_func = 1'b1;

  // The reset starts inactive and is asserted at 1 ns, because a two-state simulator sees no
  // edge on a reset that is low from time zero and would leave the registers at their start values.
  initial #1ns rst_n = 1'b0;

  logic       rst_n_core;
  logic       dp_rst_n;
  logic [3:0] phase;
  logic       i_capture;
  logic       q_capture;
  logic       frame_tick;
  logic       rctl_fall;
  logic       spi_clk;
  logic       rf_clk_o;
  logic       rf_iq_o;
  logic       rctl_clk_o;
  logic       rctl_data_o;
  logic       rctl_le_o;
  logic       host_irq_o;
  logic       bist_done_o;
  logic       spi_miso_o;

  int         errors = 0;
  int         release_cycle;
  int         cycle = 0;
  logic       bad_rctl = 1'b0;

  always #4.1665ns clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  clock_reset dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sck        (spi_sck),
    .soft_reset     (soft_reset),
    .rctl_data_func (rctl_data_func),
    .rctl_le_func   (rctl_le_func),
    .host_irq_func  (host_irq_func),
    .bist_done_func (bist_done_func),
    .bist_fail      (bist_fail),
    .spi_miso_func  (spi_miso_func),
    .rst_n_core     (rst_n_core),
    .dp_rst_n       (dp_rst_n),
    .phase          (phase),
    .i_capture      (i_capture),
    .q_capture      (q_capture),
    .frame_tick     (frame_tick),
    .rctl_fall      (rctl_fall),
    .spi_clk        (spi_clk),
    .rf_clk_o       (rf_clk_o),
    .rf_iq_o        (rf_iq_o),
    .rctl_clk_o     (rctl_clk_o),
    .rctl_data_o    (rctl_data_o),
    .rctl_le_o      (rctl_le_o),
    .host_irq_o     (host_irq_o),
    .bist_done_o    (bist_done_o),
    .spi_miso_o     (spi_miso_o)
  );

  task automatic check(input logic [31:0] actual, input logic [31:0] expected, input string what);
    if (actual !== expected) begin
      $error("%s: got %0h, expected %0h", what, actual, expected);
      errors++;
    end
  endtask

  // Control bus model: changes only as rctl_clk falls, unless told otherwise
  always_ff @(posedge clk) begin
    if (rctl_fall) begin
      rctl_data_func <= !rctl_data_func;
    end
    if (bad_rctl && (phase == 4'd2)) begin
      rctl_le_func <= !rctl_le_func;
    end
  end

  // Expected outputs in each phase
  logic [9:0] rf_clk_phases   = 10'b00_0110_0011;
  logic [9:0] rf_iq_phases    = 10'b11_1000_0011;
  logic [9:0] rctl_clk_phases = 10'b00_0001_1111;

  initial begin
    if ($test$plusargs("bad_rctl")) begin
      bad_rctl = 1'b1;
    end

    // Reset release through two flops
    #20ns;
    @(negedge clk);
    rst_n = 1'b1;
    check({31'd0, rst_n_core}, 0, "core reset right after the pin");
    @(negedge clk);
    check({31'd0, rst_n_core}, 0, "core reset after one edge");
    @(negedge clk);
    check({31'd0, rst_n_core}, 1, "core reset after two edges");
    check({28'd0, phase}, 9, "phase while in reset");
    check({31'd0, rf_clk_o}, 0, "rf_clk while in reset");
    check({31'd0, dp_rst_n}, 0, "datapath reset under soft reset");

    // Three frames of phases and outputs, with the datapath released
    soft_reset = 1'b0;
    for (int n = 0; n < 30; n++) begin
      @(negedge clk);
      check({28'd0, phase}, n % 10, "phase count");
      check({31'd0, rf_clk_o}, {31'd0, rf_clk_phases[phase]}, $sformatf("rf_clk in phase %0d", phase));
      check({31'd0, rf_iq_o}, {31'd0, rf_iq_phases[phase]}, $sformatf("rf_iq in phase %0d", phase));
      check({31'd0, rctl_clk_o}, {31'd0, rctl_clk_phases[phase]}, $sformatf("rctl_clk in phase %0d", phase));
      check({31'd0, i_capture}, {31'd0, phase == 4'd3}, "i_capture");
      check({31'd0, q_capture}, {31'd0, phase == 4'd8}, "q_capture");
      check({31'd0, rctl_fall}, {31'd0, phase == 4'd4}, "rctl_fall");
      check({31'd0, frame_tick}, {31'd0, phase == 4'd9}, "frame_tick");
    end

    // Soft reset takes effect and releases in one cycle
    check({31'd0, dp_rst_n}, 1, "datapath released");
    soft_reset = 1'b1;
    @(negedge clk);
    check({31'd0, dp_rst_n}, 0, "datapath reset again");
    soft_reset = 1'b0;
    @(negedge clk);
    check({31'd0, dp_rst_n}, 1, "datapath released again");
    soft_reset = 1'b1;
    @(negedge clk);

    // Functional outputs, then test mode and shift
    check({28'd0, rctl_data_o, host_irq_o, bist_done_o, spi_miso_o}, {28'd0, rctl_data_func, 3'b111}, "functional outputs");
    test_mode = 1'b1;
    bist_fail = 1'b1;
    #1ns;
    check({31'd0, host_irq_o}, 1, "host_irq shows bist_fail in test mode");
    check({31'd0, spi_clk}, {31'd0, clk}, "SPI clock is clk in test mode");
    scan_en = 1'b1;
    #1ns;
    check({26'd0, rf_iq_o, rctl_data_o, rctl_le_o, host_irq_o, bist_done_o, spi_miso_o}, 0, "scan outputs");
    rst_n = 1'b0;
    #1ns;
    check({31'd0, rst_n_core}, 0, "reset bypass in test mode");
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sck = 1'b1;
    #1ns;
    check({31'd0, spi_clk}, 1, "SPI clock is spi_sck in operation");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $error("watchdog");
    $finish;
  end

endmodule
