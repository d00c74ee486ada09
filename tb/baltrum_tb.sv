// Top-level self-checking testbench of baltrum_chip
module baltrum_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import spi_host_pkg::*;
  import baltrum_runs_pkg::*;

  // Pins
  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       bist_start;
  logic       bist_done;
  logic       host_irq;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic [5:0] rf0_d;
  logic [5:0] rf1_d;
  logic [5:0] rf2_d;
  logic [5:0] rf3_d;
  logic       rf_clk;
  logic       rf_iq;
  logic       rctl_clk;
  logic       rctl_data;
  logic       rctl_le;

  baltrum_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .host_irq   (host_irq),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rf0_d      (rf0_d),
    .rf1_d      (rf1_d),
    .rf2_d      (rf2_d),
    .rf3_d      (rf3_d),
    .rf_clk     (rf_clk),
    .rf_iq      (rf_iq),
    .rctl_clk   (rctl_clk),
    .rctl_data  (rctl_data),
    .rctl_le    (rctl_le)
  );

  // Host, radios and monitors
  realtime radio_delay[4];
  bench_pins pins ();
  spi_bus host_bus ();

  assign rst_n = pins.rst_n;
  assign test_mode = pins.test_mode;
  assign scan_en = pins.scan_en;
  assign bist_start = pins.bist_start;
  always @(host_irq) chip_host_irq = host_irq;
  always @(bist_done) chip_bist_done = bist_done;
  always @(posedge rctl_clk) phase0_time = $realtime;

  assign spi_sck = host_bus.sck;
  assign spi_cs_n = host_bus.cs_n;
  assign spi_mosi = host_bus.mosi;
  assign host_bus.miso = spi_miso;

  radio_model radio0 (.rf_clk(rf_clk), .rf_iq(rf_iq), .radio_index(0), .output_delay(radio_delay[0]), .rf_d(rf0_d));
  radio_model radio1 (.rf_clk(rf_clk), .rf_iq(rf_iq), .radio_index(1), .output_delay(radio_delay[1]), .rf_d(rf1_d));
  radio_model radio2 (.rf_clk(rf_clk), .rf_iq(rf_iq), .radio_index(2), .output_delay(radio_delay[2]), .rf_d(rf2_d));
  radio_model radio3 (.rf_clk(rf_clk), .rf_iq(rf_iq), .radio_index(3), .output_delay(radio_delay[3]), .rf_d(rf3_d));

  rctl_monitor control_bus (
    .clk       (clk),
    .active    (pins.monitors_active),
    .rctl_clk  (rctl_clk),
    .rctl_data (rctl_data),
    .rctl_le   (rctl_le)
  );

  core_frame_checker frame_checker (
    .clk            (clk),
    .rst_n          (rst_n && pins.monitors_active),
    .scan_en        (scan_en),
    .rf_clk         (rf_clk),
    .rf_iq          (rf_iq),
    .rctl_clk       (rctl_clk),
    .host_irq       (host_irq),
    .bist_done      (bist_done),
    .irq_rule       (pins.irq_rule),
    .bist_done_rule (pins.bist_done_rule)
  );

  // Clock
  realtime period = 8.333;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period = value;
    clk = 0;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // Test selection, watchdog and verdict
  baltrum_runs bench;

  initial begin
    string test_name;
    int unsigned seed;
    realtime limit;
    real value;
    realtime clock_period;
    spi_host host;
    seed = 1;
    clock_period = 8.333;
    pins.rst_n = 0;
    pins.test_mode = 0;
    pins.scan_en = 0;
    pins.bist_start = 0;
    pins.monitors_active = 0;
    pins.irq_rule = 0;
    pins.bist_done_rule = 0;
    if ($value$plusargs("period_ns=%f", value)) clock_period = value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    for (int r = 0; r < 4; r++) radio_delay[r] = 2.0 + 3.2 * real'(r) + real'($urandom_range(40)) / 100.0;
    $display("baltrum_tb: run %s, seed %0d, clk period %0.3f ns, radio delays %0.2f %0.2f %0.2f %0.2f ns",
             test_name, seed, clock_period, radio_delay[0], radio_delay[1], radio_delay[2], radio_delay[3]);
    host = new(host_bus);
    bench = new(pins, host, clock_period);

    // Simulated-time limit of each run, about twice its length
    case (test_name)
      "whitening":  limit = 30.0e6;
      "spi_resets": limit = 4.0e6;
      "bist":       limit = 3.0e6;
      default:      limit = 12.0e6;
    endcase
    fork
      bench.drain_loop();
      begin
        #(limit);
        $display("BENCH FAIL watchdog: run %s still going at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    bench.modulator_self_check();
    case (test_name)
      "workload":    bench.run_workload();
      "modulations": bench.run_modulations();
      "errors":      bench.run_errors();
      "packet_types": bench.run_packet_types();
      "holds":       bench.run_holds();
      "whitening":   bench.run_whitening();
      "hopmaps":     bench.run_hopmaps();
      "contexts":    bench.run_contexts();
      "spi_resets":  bench.run_spi_resets();
      "bist":        bench.run_bist();
      default:       bench_error($sformatf("unknown run %s", test_name));
    endcase

    $display("baltrum_tb: run %s ended at %0.1f us, %0d checks, %0d frames compared, %0d packets sent, %0d mismatches",
             test_name, $realtime / 1000.0, checks, bench.frames_checked, bench.packets_launched, mismatches);
    if (mismatches != 0) $display("BENCH FAIL %0d mismatches", mismatches);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
