// Extra testbench of baltrum_chip: long packets at the signal limits
package baltrum_xruns_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import air_packet_pkg::*;
  import baltrum_reference_pkg::*;
  import spi_host_pkg::*;
  import baltrum_runs_pkg::*;
  import baltrum_corner_runs_pkg::*;

  class baltrum_xruns extends baltrum_corner_runs;

    function new(virtual bench_pins pins, spi_host spi, realtime period);
      super.new(pins, spi, period);
    endfunction

    // Slots from the first until every packet has ended, then the schedule stopped
    task run_long_slots(air_packet packets[4]);
      realtime last_end = 0.0;
      int slot = 1;
      run_slots(1);
      foreach (packets[r]) wait_until(slot_start(first_slot + 1) + cycles(packets[r].start_offset + 10));
      foreach (packets[r]) if (packets[r].end_time > last_end) last_end = packets[r].end_time;
      while (fetch_point(first_slot + slot + 1) < last_end + hold_margin) begin
        slot++;
        run_slots(slot, slot);
      end
      stop_schedule();
    endtask

    //--------------------------------------------------------------------------
    // Long LE 2M packets at the symbol-rate offset limit on every lane, each
    // with its symbol grid at a chosen place against the correlator's entries.
    // Lane 1's grid lies half a sample off the samples and half way between
    // two entries, where the pull-in has to choose a direction. Lane 2's lies
    // 1.9 samples after an entry, where the correlator usually takes the
    // earlier entry and leaves the timing 1.9 samples early. Its payload
    // alternates on the air and its symbols are 50 ppm long, so that without
    // the pull-in and the tracking steps its decisions fail.

    // Lane sample, counted from 0 at the lane's first sample after its
    // release, that holds the first word a radio sends after time t. The
    // radio takes a new sample entering phase 0, and the lane takes its Q
    // word and stamps it nine edges later, entering phase 9.
    function longint lane_sample_after(realtime t, longint unsigned first_stamp);
      longint unsigned edge_count = clock_count + longint'($ceil((t - clock_rise_time) / period));
      longint unsigned first_edge = chip_cycle_edge(first_stamp) - 9;
      while ((edge_count - phase0_count) % 10 != 0) edge_count++;
      return longint'(edge_count - first_edge) / 10;
    endfunction

    // First symbol boundary of a packet 'offset' samples after a correlator
    // entry of its lane. Entries come every third sample, from the lane's
    // first sample after its release, and the modulator leads with four
    // symbols of carrier.
    function void place_grid(air_packet p, longint first_stamp, real offset);
      longint first_word = lane_sample_after(slot_start(first_slot + 1) + cycles(p.start_offset), first_stamp);
      longint lead = first_word + 4 * ((p.mode == 2) ? 6 : 12);
      p.sample_shift = int'(((longint'($floor(offset)) - lead) % 3 + 3) % 3);
      p.sample_fraction = offset - $floor(offset);
    endfunction

    task run_gfsk_drift();
      localparam int SlotLength = 8000;
      longint unsigned first_stamp;
      air_packet packets[4];
      real rates[4] = '{50.0, -50.0, 50.0, -50.0};
      real carriers[4] = '{75000.0, -75000.0, -75000.0, 75000.0};
      real amplitudes[4] = '{20.0, 12.0, 12.0, 31.0};
      int lengths[4] = '{190, 220, 255, 180};
      real offsets[4] = '{0.0, 1.5, 1.9, 1.0};
      bring_up();
      for (int l = 0; l < 4; l++) setup_link(l, 2);
      write_schedule_entry(0, 0, 1, 2, 3);
      for (int r = 0; r < 4; r++) begin
        air_packet p = new_packet(r, 4'h2, lengths[r], 1000 + 100 * r);
        p.rate_offset_ppm = rates[r];
        p.carrier_offset_hz = carriers[r];
        p.amplitude = amplitudes[r];
        p.noise_rms = p.amplitude / 10.0;
        p.modulation_index = 0.45;
        if (r == 2)
          for (int i = 0; i < 8 * lengths[r]; i++) p.air_payload.push_back(i[0]);
        packets[r] = p;
        plan_packet(1, p);
      end
      read_first_stamp_lane(0, first_stamp);
      draining = 1;
      start_schedule(SlotLength, 2000, 0, 1, 1);
      foreach (packets[r]) place_grid(packets[r], first_stamp, offsets[r]);
      run_long_slots(packets);
      wait_packets_done();
      final_drain();
      check_lane_counters();
      for (int l = 0; l < 4; l++) expect_equal($sformatf("lane %0d packets read back", l), scoreboard.matched[l], 1);
    endtask

    //--------------------------------------------------------------------------
    // Long 3-DH3 packets at the smallest signal on every lane, the longest on
    // lane 2, at the carrier and symbol-rate offset limits

    task run_dpsk_weak();
      localparam int SlotLength = 12000;
      air_packet packets[4];
      real rates[4] = '{50.0, -50.0, 50.0, -50.0};
      real carriers[4] = '{75000.0, -75000.0, -75000.0, 75000.0};
      int lengths[4] = '{368, 460, 552, 276};
      bring_up();
      for (int l = 0; l < 4; l++) setup_link(l, 5);
      write_schedule_entry(0, 0, 1, 2, 3);
      for (int r = 0; r < 4; r++) begin
        air_packet p = new_packet(r, 4'hB, lengths[r], 300 + 100 * r);
        p.rate_offset_ppm = rates[r];
        p.carrier_offset_hz = carriers[r];
        p.amplitude = 12.0;
        p.noise_rms = 0.85;
        packets[r] = p;
        plan_packet(1, p);
      end
      draining = 1;
      start_schedule(SlotLength, 2000, 0, 1, 1);
      run_long_slots(packets);
      wait_packets_done();
      final_drain();
      check_lane_counters();
      for (int l = 0; l < 4; l++) expect_equal($sformatf("lane %0d packets read back", l), scoreboard.matched[l], 1);
    endtask

  endclass

endpackage

module baltrum_xtb;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import spi_host_pkg::*;
  import baltrum_corner_runs_pkg::*;
  import baltrum_xruns_pkg::*;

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
  // Written only when it changes, which saves the simulator an evaluation
  // pass at every time step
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
  baltrum_xruns bench;

  initial begin
    string test_name;
    int unsigned seed;
    real value;
    realtime clock_period;
    realtime limit;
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "gfsk_drift";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    for (int r = 0; r < 4; r++) radio_delay[r] = 2.0 + 3.2 * real'(r) + real'($urandom_range(40)) / 100.0;
    $display("baltrum_xtb: run %s, seed %0d, clk period %0.3f ns, radio delays %0.2f %0.2f %0.2f %0.2f ns",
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

    // Simulated-time limit of each run, about twice its length
    case (test_name)
      "gfsk_drift": limit = 3.0e6;
      "dpsk_weak":  limit = 4.5e6;
      default:      limit = 2.5e6;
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
      "gfsk_drift":   bench.run_gfsk_drift();
      "dpsk_weak":    bench.run_dpsk_weak();
      default:        bench_error($sformatf("unknown run %s", test_name));
    endcase

    $display("baltrum_xtb: run %s ended at %0.1f us, %0d checks, %0d frames compared, %0d packets sent, %0d mismatches",
             test_name, $realtime / 1000.0, checks, bench.frames_checked, bench.packets_launched, mismatches);
    if (mismatches != 0) $display("BENCH FAIL %0d mismatches", mismatches);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
