// Lane runs beside the main testbench, on the same environment and pins
package baltrum_lane_runs_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import air_packet_pkg::*;
  import spi_host_pkg::*;
  import baltrum_runs_pkg::*;

  class baltrum_lane_runs extends baltrum_runs;

    function new(virtual bench_pins pins, spi_host spi, realtime period);
      super.new(pins, spi, period);
    endfunction

    // Access addresses that end just before every boundary. A slot of
    // 30 n + 1 cycles moves the boundary one cycle further along the core
    // frame each time, so over 30 boundaries the sync report meets every
    // cycle of each lane's context swap once. The signal is clean so that
    // only the boundary moves. A lane may find such an address and cut it,
    // or miss it, but never starts a packet for the link it has restored.
    task run_swap_phases();
      bit [31:0] counts[$];
      bit [31:0] dropped;
      int unsigned slot_length = 4021;
      int unsigned boundaries = 30;
      int sync_distance = -25;
      bring_up();
      for (int l = 0; l < 8; l++) setup_link(l, 2);
      write_schedule_entry(1, 0, 1, 2, 3);
      write_schedule_entry(0, 4, 5, 6, 7);

      // An LE 2M access address ends 3,120 cycles after its packet starts
      for (int slot = 1; slot <= boundaries; slot++)
        for (int r = 0; r < 4; r++) begin
          air_packet p = new_packet((slot % 2) ? r : 4 + r, 4'h3, 0, 0);
          p.start_offset = slot_length - 3120 + sync_distance;
          p.carrier_offset_hz = 0.0;
          p.rate_offset_ppm = 0.0;
          p.amplitude = 20.0;
          p.modulation_index = 0.5;
          p.sync_at_boundary = 1;
          plan_packet(slot, p);
        end

      draining = 1;
      start_schedule(slot_length, 2000, 0, 2, 1);
      run_slots(boundaries + 1);
      stop_schedule();
      wait_packets_done();
      final_drain();
      for (int l = 0; l < 4; l++) begin
        read_reg(LANE_BASE + 15'(16 * l + DROPPED), dropped);
        expect_equal($sformatf("lane %0d DROPPED in operation", l), dropped, 0);
        spi.read_words(LANE_BASE + 15'(16 * l + SYNCS), 6, counts);
        expect_equal($sformatf("lane %0d PACKETS", l), counts[1], 0);
        expect_equal($sformatf("lane %0d CRC_FAILS", l), counts[2], 0);
        expect_equal($sformatf("lane %0d HEC_FAILS", l), counts[3], 0);
        expect_equal($sformatf("lane %0d BUF_DROPS", l), counts[4], 0);
        expect_equal($sformatf("lane %0d ABORTS against SYNCS", l), counts[5], counts[0]);
        expect_range($sformatf("lane %0d SYNCS", l), counts[0], 0, boundaries);
        $display("note: lane %0d found %0d of the %0d access addresses at a boundary", l, counts[0], boundaries);
      end
      check_schedule_counters();
      for (int l = 0; l < 8; l++) begin
        check_statistics(l);
        check_selection_state(l);
      end
    endtask

  endclass

endpackage

module baltrum_lane_xtb;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import spi_host_pkg::*;
  import baltrum_lane_runs_pkg::*;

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
  // Written only when it changes, which saves the simulator an evaluation
  // pass at every time step
  always_comb
    if (host_bus.miso !== spi_miso) host_bus.miso = spi_miso;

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
  baltrum_lane_runs bench;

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "swap_phases";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    for (int r = 0; r < 4; r++) radio_delay[r] = 2.0 + 3.2 * real'(r) + real'($urandom_range(40)) / 100.0;
    $display("baltrum_lane_xtb: run %s, seed %0d, clk period %0.3f ns, radio delays %0.2f %0.2f %0.2f %0.2f ns",
             test_name, seed, clock_period, radio_delay[0], radio_delay[1], radio_delay[2], radio_delay[3]);
    host = new(host_bus);
    bench = new(pins, host, clock_period);

    // Power-up edges, as in the main bench
    host_bus.cs_n = 0;
    #(clock_period / 8.0);
    pins.rst_n = 0;
    host_bus.cs_n = 1;
    #(clock_period / 8.0);
    pins.test_mode = 0;

    // Simulated-time limit, about twice the run
    limit = 3.0e6;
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
      "swap_phases": bench.run_swap_phases();
      default:       bench_error($sformatf("unknown run %s", test_name));
    endcase

    $display("baltrum_lane_xtb: run %s ended at %0.1f us, %0d checks, %0d frames compared, %0d packets sent, %0d mismatches",
             test_name, $realtime / 1000.0, checks, bench.frames_checked, bench.packets_launched, mismatches);
    if (mismatches != 0) $display("BENCH FAIL %0d mismatches", mismatches);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
