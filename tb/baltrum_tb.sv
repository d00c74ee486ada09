// Top-level self-checking testbench of baltrum_chip
module baltrum_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import spi_host_pkg::*;
  import baltrum_corner_runs_pkg::*;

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
  always @(posedge rctl_clk) begin
    phase0_time = $realtime;
    phase0_count = clock_count;
  end

  always @(posedge clk) begin
    clock_count++;
    clock_rise_time = $realtime;
  end

  always @(negedge clk) clock_fall_time = $realtime;

  always @(posedge rst_n) reset_release_count = clock_count;
  always @(posedge bist_done) bist_done_count = clock_count;

  assign spi_sck = host_bus.sck;
  assign spi_cs_n = host_bus.cs_n;
  assign spi_mosi = host_bus.mosi;
  // Written only when it changes. As a continuous assignment it marks the
  // interface member written at every time step, and the simulator then
  // runs an extra evaluation pass each time.
  always_comb
    if (host_bus.miso !== spi_miso) host_bus.miso = spi_miso;

  radio_model radio0 (.rf_clk(rf_clk), .rf_iq(rf_iq), .clk(clk), .radio_index(0), .output_delay(radio_delay[0]), .rf_d(rf0_d));
  radio_model radio1 (.rf_clk(rf_clk), .rf_iq(rf_iq), .clk(clk), .radio_index(1), .output_delay(radio_delay[1]), .rf_d(rf1_d));
  radio_model radio2 (.rf_clk(rf_clk), .rf_iq(rf_iq), .clk(clk), .radio_index(2), .output_delay(radio_delay[2]), .rf_d(rf2_d));
  radio_model radio3 (.rf_clk(rf_clk), .rf_iq(rf_iq), .clk(clk), .radio_index(3), .output_delay(radio_delay[3]), .rf_d(rf3_d));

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
      if (clk || !pins.clock_stop) clk = ~clk;
      else #(period / 2.0);
    end
  end

  // test_mode changes only with clk stopped and spi_cs_n high. The clock
  // counts as stopped after a whole period without an edge, or before its
  // first edge.
  realtime clock_edge_time = 0.0;

  always @(posedge clk or negedge clk) clock_edge_time = $realtime;

  always @(test_mode)
    if ($realtime > 0.0) begin
      checks++;
      if (spi_cs_n !== 1'b1 || (clock_edge_time > 0.0 && $realtime - clock_edge_time < period))
        bench_error($sformatf("test_mode changed to %b with spi_cs_n %b and the last clk edge %0.1f ns before",
                              test_mode, spi_cs_n, $realtime - clock_edge_time));
    end

  // Test selection, watchdog and verdict
  baltrum_corner_runs bench;

  initial begin
    string test_name;
    int unsigned seed;
    realtime limit;
    real value;
    realtime clock_period;
    spi_host host;
    seed = 1;
    clock_period = 8.333;
    pins.rst_n = 1;
    pins.clock_stop = 0;
    pins.test_mode = 1;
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

    // Power-up edges
    // A two-state simulation sees no edge of a reset that is active from time
    // zero. So rst_n falls and spi_cs_n rises before the first clock edge,
    // with test_mode high so that rst_n also reaches the core and datapath
    // resets, whose synchronizers would otherwise keep their start values.
    // test_mode falls while clk has not started and spi_cs_n is high.
    host_bus.cs_n = 0;
    #(clock_period / 8.0);
    pins.rst_n = 0;
    host_bus.cs_n = 1;
    #(clock_period / 8.0);
    pins.test_mode = 0;

    // Simulated-time limit of each run, about twice its length
    case (test_name)
      "whitening":  limit = 30.0e6;
      "spi_resets": limit = 6.0e6;
      "bist":       limit = 6.0e6;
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
      "packet_types": begin
        bench.run_packet_types();
        bench.next_scenario();
        bench.run_tail_bytes();
      end
      "holds":       bench.run_holds();
      "whitening":   bench.run_whitening();
      "hopmaps":     bench.run_hopmaps();
      "contexts":    bench.run_contexts();
      "spi_resets": begin
        bench.run_spi_resets();
        bench.next_scenario();
        bench.run_lane3_resets();
      end
      "bist": begin
        bench.run_bist();
        bench.next_scenario();
        bench.run_bist_commit();
        bench.next_scenario();
        bench.run_bist_traffic();
      end
      "patterns":    bench.run_patterns();
      "boundary_syncs": begin
        bench.run_boundary_syncs();
        bench.next_scenario();
        bench.run_swap_phases();
      end
      default:       bench_error($sformatf("unknown run %s", test_name));
    endcase

    $display("baltrum_tb: run %s ended at %0.1f us, %0d checks, %0d frames compared, %0d packets sent, %0d mismatches",
             test_name, $realtime / 1000.0, checks, bench.frames_checked, bench.packets_launched, mismatches);
    if (mismatches != 0) $display("BENCH FAIL %0d mismatches", mismatches);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
