// The bench's runs, one task each
package baltrum_runs_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import air_packet_pkg::*;
  import baltrum_reference_pkg::*;
  import baltrum_modulator_pkg::*;
  import baltrum_scoreboard_pkg::*;
  import spi_host_pkg::*;
  import baltrum_env_pkg::*;

  class baltrum_runs extends baltrum_env;

    function new(virtual bench_pins pins, spi_host spi, realtime period);
      super.new(pins, spi, period);
    endfunction
  //--------------------------------------------------------------------------
    // Runs

    // Reset, check the ID, release the datapath with every lane on
    // The memories are undefined after power-up (random in the gate-level
    // runs), so bring-up clears them with a BIST under the reset-time soft
    // reset, as the integration notes ask; the BIST run tests BIST itself.
    task bring_up(bit clear_memories = 1);
      reference = new();
      scoreboard = new();
      plan.delete();
      for (int r = 0; r < 4; r++) begin
        lane_tx[r] = null;
        lane_sync_in_slot[r] = 0;
        lane_sync_open[r] = 0;
        lane_held_into_slot[r] = 0;
        tuned_on[r] = 0;
        air_samples[r].delete();
        irq_seen[r] = 0;
        drop_irq_seen[r] = 0;
      end
      irq_enable_shadow = 0;
      chip_reset();
      check_reg("ID after rst_n", ID, CHIP_ID);
      if (clear_memories) begin
        bit [31:0] status;
        pins.bist_done_rule = 0;
        write_reg(BIST_CTRL, 32'h1);
        do begin
          #(cycles(1000));
          read_reg(STATUS, status);
        end while (!status[10]);
        check_reg("BIST_STATUS after the bring-up BIST", BIST_STATUS, 32'h2);
        write_reg(IRQ_STATUS, 32'h800);
        pins.bist_done_rule = 2;
      end
      write_reg(CTRL, 32'h0F0);
      set_irq_enable(12'hFFF);
    endtask

    // Lane counters frozen by clearing lane_enable, then the throughput figures
    task report_throughput(bit print_figures);
      real worst = 0.0;
      longint unsigned dropped = 0;
      bit [31:0] control;
      read_reg(CTRL, control);
      write_reg(CTRL, control & ~32'h0F0);
      #(cycles(40));
      for (int l = 0; l < 4; l++) begin
        bit [31:0] c[$];
        real per_sample;
        spi.read_words(LANE_BASE + 15'(16 * l), 4, c);
        dropped += c[DROPPED];
        if (c[ACCEPTED] < 2) begin
          bench_error($sformatf("lane %0d accepted only %0d samples", l, c[ACCEPTED]));
          continue;
        end
        per_sample = real'(c[LAST_STAMP] - c[FIRST_STAMP]) / real'(c[ACCEPTED] - 1);
        if (per_sample > worst) worst = per_sample;
        $display("lane %0d: ACCEPTED %0d DROPPED %0d FIRST_STAMP %0d LAST_STAMP %0d", l,
                 c[ACCEPTED], c[DROPPED], c[FIRST_STAMP], c[LAST_STAMP]);
        checks++;
        if (c[LAST_STAMP] - c[FIRST_STAMP] != 10 * (c[ACCEPTED] - 1))
          bench_error($sformatf("lane %0d: %0d cycles between first and last of %0d samples, 10 per sample wanted",
                                l, c[LAST_STAMP] - c[FIRST_STAMP], c[ACCEPTED]));
        expect_equal($sformatf("lane %0d DROPPED", l), c[DROPPED], 0);
      end
      if (print_figures) begin
        $display("FIGURE cycles_per_sample %0.3f", worst);
        $display("FIGURE samples_dropped %0d", dropped);
      end
      write_reg(CTRL, control);
    endtask

    //--------------------------------------------------------------------------
    // Peak load: four lanes in 8DPSK payloads, statistics and host busy

    bit        host_busy;

    task host_activity();
      int round = 0;
      while (host_busy) begin
        bit [31:0] words[$];
        int lane = round % 4;
        spi.read_words(PBUF_BASE + 15'(512 * lane + 256), 32, words);
        if (round % 4 == 3) write_reg(REBUILD_REQ, 8 + (round / 4) % 4);
        round++;
      end
    endtask

    task run_workload();
      air_packet long_packets[4];
      realtime peak_start = 0.0;
      realtime peak_end = 1.0e15;
      realtime host_quiet_time;
      bring_up();
      for (int l = 0; l < 4; l++) setup_link(l, 5);
      for (int l = 8; l < 12; l++) setup_link(l, 3);
      write_schedule_entry(0, 0, 1, 2, 3);

      // 3-DH1 first, held in the buffers, then 3-DH5 across six boundaries
      for (int r = 0; r < 4; r++) begin
        air_packet p = new_packet(r, 4'h8, 80, 700 + 150 * r);
        p.noise_rms = 0.8;
        plan_packet(1, p);
        long_packets[r] = new_packet(r, 4'hF, 200, 700 + 150 * r);
        long_packets[r].noise_rms = (r % 2) ? 1.0 : 0.0;
        plan_packet(5, long_packets[r]);
      end
      start_schedule(13000, 2000, 0, 1, 1);
      host_quiet_time = slot_start(first_slot + 11) - cycles(12000);

      fork
        begin
          // The host goes quiet 100 us before the boundary of slot 11, so
          // that the stop lands between that boundary and the next fetch
          // point, which the drain traffic would otherwise push past.
          fork
            run_slots(11);
            begin
              wait_until(host_quiet_time);
              draining = 0;
            end
          join
          stop_schedule();
          if ($realtime >= fetch_point(first_slot + 12))
            bench_error($sformatf("bench plan: the schedule stop landed at %0.1f ns, after the fetch point of slot %0d",
                                  $realtime, first_slot + 12));
          draining = 1;
        end
        begin
          // The host starts draining once every lane is in its payload
          wait_until(slot_start(5) + cycles(22000));
          foreach (long_packets[r])
            if (long_packets[r].payload_start_time > peak_start) peak_start = long_packets[r].payload_start_time;
          wait_until(peak_start);
          draining = 1;
          host_busy = 1;
          fork
            host_activity();
          join_none
          foreach (long_packets[r])
            if (long_packets[r].end_time < peak_end) peak_end = long_packets[r].end_time;
          // Trailer and the last symbol are not payload
          peak_end -= cycles(400);
          if (peak_end > host_quiet_time) peak_end = host_quiet_time;
          wait_until(peak_end);
          host_busy = 0;
        end
      join
      wait_packets_done();
      final_drain();
      check_lane_counters();
      check_schedule_counters();
      for (int l = 0; l < 4; l++) check_selection_state(l);
      for (int l = 0; l < 4; l++) check_statistics(l);
      report_throughput(1);
      $display("FIGURE peak_start_ns %0d", longint'(peak_start));
      $display("FIGURE peak_end_ns %0d", longint'(peak_end));
      if (peak_end <= peak_start + 100_000.0)
        bench_error($sformatf("peak window %0.1f to %0.1f ns is shorter than 100 us", peak_start, peak_end));
    endtask

    //--------------------------------------------------------------------------
    // Every modulation, with offsets at the limits; LE 2M at every sample offset

    task run_modulations();
      air_packet p;
      bring_up();
      setup_link(0, 3);
      setup_link(1, 1);
      setup_link(2, 4);
      setup_link(3, 5);
      for (int l = 4; l < 8; l++) setup_link(l, 2);
      write_schedule_entry(1, 0, 1, 2, 3);
      write_schedule_entry(2, 3, 0, 1, 2);
      write_schedule_entry(0, 4, 5, 6, 7);

      // Slot 1: limits of carrier offset, rate offset and amplitude
      p = new_packet(0, 4'h4, 10, 1000);
      p.carrier_offset_hz = 75000.0; p.rate_offset_ppm = 50.0; p.modulation_index = 0.28; p.amplitude = 12.0;
      plan_packet(1, p);
      p = new_packet(1, 4'h2, 12, 1000);
      p.carrier_offset_hz = -75000.0; p.rate_offset_ppm = -50.0; p.modulation_index = 0.55; p.amplitude = 31.0;
      p.noise_rms = 1.5;
      plan_packet(1, p);
      p = new_packet(2, 4'h4, 20, 1000);
      p.carrier_offset_hz = 75000.0; p.rate_offset_ppm = -50.0; p.amplitude = 20.0;
      plan_packet(1, p);
      p = new_packet(3, 4'h8, 23, 1000);
      p.carrier_offset_hz = -75000.0; p.rate_offset_ppm = 50.0; p.amplitude = 28.0; p.noise_rms = 1.0;
      plan_packet(1, p);

      // Slot 2: the other extremes, on other lanes
      p = new_packet(0, 4'h4, 15, 1000);
      p.carrier_offset_hz = -75000.0; p.rate_offset_ppm = -50.0; p.modulation_index = 0.35; p.amplitude = 31.0;
      p.noise_rms = 1.5;
      plan_packet(2, p);
      p = new_packet(1, 4'h1, 30, 1000);
      p.carrier_offset_hz = 75000.0; p.rate_offset_ppm = 50.0; p.modulation_index = 0.45; p.amplitude = 12.0;
      plan_packet(2, p);
      p = new_packet(2, 4'h4, 40, 1000);
      p.carrier_offset_hz = -75000.0; p.rate_offset_ppm = 50.0; p.amplitude = 31.0; p.noise_rms = 1.5;
      plan_packet(2, p);
      p = new_packet(3, 4'h8, 50, 1000);
      p.carrier_offset_hz = 75000.0; p.rate_offset_ppm = -50.0; p.amplitude = 12.0;
      plan_packet(2, p);

      // Slot 3: six LE 2M packets per lane, one at each sample offset
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 6; i++) begin
          p = new_packet(4 + r, 4'h3, (i == 5) ? 1 : 0, 1000 + 6600 * i);
          p.sample_shift = (r + i) % 6;
          p.modulation_index = (i % 2) ? 0.45 : 0.55;
          plan_packet(3, p);
        end

      // Slots 4 and 5: EDR at the weakest signal allowed, amplitude 12 with
      // noise 20 dB down, on radios 3 and 0
      p = new_packet(3, 4'h8, 50, 1000);
      p.carrier_offset_hz = 75000.0; p.rate_offset_ppm = 50.0; p.amplitude = 12.0; p.noise_rms = 0.85;
      plan_packet(4, p);
      p = new_packet(3, 4'h8, 50, 1000);
      p.carrier_offset_hz = -75000.0; p.rate_offset_ppm = -50.0; p.amplitude = 12.0; p.noise_rms = 0.85;
      plan_packet(5, p);
      p = new_packet(2, 4'h4, 40, 1000);
      p.carrier_offset_hz = 75000.0; p.rate_offset_ppm = -50.0; p.amplitude = 12.0; p.noise_rms = 0.85;
      plan_packet(5, p);

      draining = 1;
      start_schedule(44000, 2000, 0, 3, 1);
      run_slots(5);
      stop_schedule();
      wait_packets_done();
      final_drain();
      check_lane_counters();
      for (int l = 0; l < 4; l++)
        expect_equal($sformatf("lane %0d access addresses and sync words found", l), scoreboard.syncs[l],
                     (l == 0) ? 9 : (l == 3) ? 10 : 8);
      for (int l = 0; l < 8; l++) check_selection_state(l);
      report_throughput(0);
    endtask

    //--------------------------------------------------------------------------
    // GFSK payloads whose air bits start with a long run of one value, then
    // single bits of the other value, at the carrier offset limits

    function automatic void set_air_pattern(air_packet p, bit level, int run_bits, int groups);
      p.air_payload.delete();
      for (int i = 0; i < run_bits; i++) p.air_payload.push_back(level);
      for (int g = 0; g < groups; g++) begin
        repeat (3) p.air_payload.push_back(level);
        p.air_payload.push_back(!level);
      end
    endfunction

    task run_patterns();
      air_packet p;
      int variant;
      real offsets[4] = '{75000.0, -75000.0, -75000.0, 75000.0};
      real rates[4] = '{50.0, -50.0, 50.0, -50.0};
      real amplitudes[4] = '{12.0, 12.0, 31.0, 20.0};
      bring_up();
      for (int l = 0; l < 4; l++) setup_link(l, 1);
      for (int l = 4; l < 8; l++) setup_link(l, 3);
      write_schedule_entry(1, 0, 1, 2, 3);
      write_schedule_entry(2, 1, 2, 3, 0);
      write_schedule_entry(0, 4, 5, 6, 7);

      // Slots 1 and 2: two LE 1M packets per radio, every variant on every radio
      for (int slot = 1; slot <= 2; slot++)
        for (int r = 0; r < 4; r++)
          for (int k = 0; k < 2; k++) begin
            variant = (2 * (slot - 1) + k + r) % 4;
            p = new_packet((r + slot - 1) % 4, 4'h2, 9, k ? 21000 : 1000);
            set_air_pattern(p, !variant[0], 40, 8);
            p.carrier_offset_hz = offsets[variant];
            p.rate_offset_ppm = rates[variant];
            p.amplitude = amplitudes[variant];
            p.modulation_index = (variant < 2) ? 0.45 : 0.55;
            plan_packet(slot, p);
          end

      // Slot 3: a DH1 per radio on BR links
      for (int r = 0; r < 4; r++) begin
        p = new_packet(4 + r, 4'h4, 9, 1000);
        set_air_pattern(p, !r[0], 40, 8);
        p.carrier_offset_hz = offsets[r];
        p.rate_offset_ppm = rates[r];
        p.amplitude = amplitudes[r];
        p.modulation_index = (r < 2) ? 0.28 : 0.35;
        plan_packet(3, p);
      end

      draining = 1;
      start_schedule(44000, 2000, 0, 3, 1);
      run_slots(3);
      stop_schedule();
      wait_packets_done();
      final_drain();
      check_lane_counters();
      for (int l = 0; l < 4; l++)
        expect_equal($sformatf("lane %0d access addresses and sync words found", l), scoreboard.syncs[l], 5);
      for (int l = 0; l < 8; l++) check_selection_state(l);
    endtask

    //--------------------------------------------------------------------------
    // Access addresses that end around a slot boundary, where the next link
    // is restored. A lane may find one just before the swap (counted in SYNCS
    // and ABORTS) or miss it, but never finds a sync for the new link.

    task run_boundary_syncs();
      bit [31:0] counts[$];
      bit [31:0] dropped;
      int unsigned slot_length = 8000;
      bring_up();
      for (int l = 0; l < 8; l++) setup_link(l, 1);
      write_schedule_entry(1, 0, 1, 2, 3);
      write_schedule_entry(0, 4, 5, 6, 7);

      // Every radio steps the end of its access address through the boundary
      // in 25-cycle steps, from 200 cycles before to 75 after. The access
      // address ends 5,280 cycles after the packet starts (the modulator's
      // lead of four symbols and 40 bits).
      for (int slot = 1; slot <= 12; slot++)
        for (int r = 0; r < 4; r++) begin
          air_packet p = new_packet((slot % 2) ? r : 4 + r, 4'h2, 0, 0);
          int step = (slot - 1 + 5 * r) % 12;
          p.start_offset = slot_length - 5280 - 200 + 25 * step;
          p.sync_at_boundary = 1;
          plan_packet(slot, p);
        end

      draining = 1;
      start_schedule(slot_length, 2000, 0, 2, 1);
      run_slots(13);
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
        expect_range($sformatf("lane %0d SYNCS", l), counts[0], 0, 12);
        $display("note: lane %0d found %0d of the 12 access addresses at a boundary", l, counts[0]);
      end
      check_schedule_counters();
      for (int l = 0; l < 8; l++) begin
        check_statistics(l);
        check_selection_state(l);
      end
    endtask

    //--------------------------------------------------------------------------
    // CRC and HEC failures, rebuilds, buffer overflow, underrun

    task check_staging(int link, bit le);
      bit [31:0] words[$];
      bit [31:0] staging[$];
      bit [7:0] bytes[79];
      bit [78:0] wanted;
      bit [31:0] thresholds;
      bit failed;
      read_reg(CQ_THRESH, thresholds);
      spi.read_words(STATS_BASE + 15'(32 * link), 20, words);
      for (int c = 0; c < 79; c++) bytes[c] = words[c / 4][8 * (c % 4) +: 8];
      wanted = baltrum_reference::rebuild_map(bytes, thresholds[3:0], thresholds[11:8], le, failed);
      spi.read_words(STATS_BASE + 15'(32 * link + 20), 4, staging);
      expect_equal($sformatf("link %0d staging word 10", link), {staging[1], staging[0]}, wanted[63:0]);
      expect_equal($sformatf("link %0d staging word 11", link), {staging[3], staging[2]}, {49'h0, wanted[78:64]});
    endtask

    task write_statistics(int link, bit [7:0] bytes[79]);
      bit [31:0] words[$];
      for (int w = 0; w < 10; w++) begin
        bit [63:0] value = 0;
        for (int b = 0; b < 8; b++)
          if (8 * w + b < 79) value[8 * b +: 8] = bytes[8 * w + b];
        words.push_back(value[31:0]);
        words.push_back(value[63:32]);
      end
      spi.write_words(STATS_BASE + 15'(32 * link), words);
    endtask

    task run_errors();
      air_packet p;
      bit [31:0] value;
      bit [31:0] marker[$];
      bit [7:0] bytes[79];
      bit [31:0] staging[$];
      bit irq_bits[12];
      bring_up();
      setup_link(0, 3);
      setup_link(1, 3);
      setup_link(2, 1);
      setup_link(3, 2);
      for (int l = 0; l < 4; l++) reference.clear_statistics(l);
      write_reg(CQ_THRESH, 32'h0F01);
      for (int l = 0; l < 4; l++) begin
        bit [7:0] zero[79];
        foreach (zero[c]) zero[c] = 0;
        write_statistics(l, zero);
      end
      write_schedule_entry(1, 0, 1, 2, 3);
      write_schedule_entry(2, 0, 1, 2, 3);

      // Slot 1: CRC failure, HEC failure, LE CRC failure, three packets into two halves
      p = new_packet(0, 4'h4, 5, 1000);
      p.crc_error = 1;
      plan_packet(1, p);
      p = new_packet(1, 4'h3, 2, 1000);
      p.hec_error = 1;
      plan_packet(1, p);
      p = new_packet(2, 4'h5, 8, 1000);
      p.crc_error = 1;
      plan_packet(1, p);
      for (int i = 0; i < 3; i++) begin
        p = new_packet(3, 4'h2, 0, 1000 + 6600 * i);
        plan_packet(1, p);
      end

      // Slot 2: a length above the type's most, an unused type, and clean packets
      p = new_packet(0, 4'h4, 4, 1000);
      p.payload.delete();
      for (int i = 0; i < 30; i++) p.payload.push_back(8'($urandom));
      plan_packet(2, p);
      p = new_packet(1, 4'h8, 3, 1000);
      plan_packet(2, p);
      p = new_packet(2, 4'h1, 6, 1000);
      plan_packet(2, p);
      p = new_packet(3, 4'h2, 3, 1000);
      plan_packet(2, p);

      drain_mask = 4'b0111;
      draining = 1;
      start_schedule(30000, 2000, 0, 4, 0);
      fork
        run_slots(3);
        begin
          wait_until(slot_start(2) - cycles(3000));
          drain_mask = 4'hF;
        end
      join
      write_reg(CTRL, 32'h0F0);
      wait_packets_done();
      final_drain();
      check_lane_counters();
      check_schedule_counters();
      for (int l = 0; l < 4; l++) check_statistics(l);
      expect_equal("IRQ drop bit of lane 3 seen", drop_irq_seen[3], 1);
      for (int l = 0; l < 3; l++) expect_equal($sformatf("IRQ drop bit of lane %0d seen", l), drop_irq_seen[l], 0);

      // Every failure reached the failure threshold of 1, so each link was rebuilt
      read_reg(REBUILD_READY, value);
      expect_equal("REBUILD_READY after failures", value[3:0], 4'b0111);
      check_staging(0, 0);
      check_staging(1, 0);
      check_staging(2, 1);
      read_irq_status(value);
      expect_equal("IRQ_STATUS rebuild ready and underrun", {value[10], value[8]}, 2'b11);
      write_reg(IRQ_STATUS, 32'h700);

      // A rebuild with too few good channels leaves the staging words alone
      setup_link(5, 3);
      marker = {32'h5A5A_0001, 32'h0000_0002, 32'h0000_0003, 32'h0000_0004};
      spi.write_words(STATS_BASE + 15'(32 * 5 + 20), marker);
      foreach (bytes[c]) bytes[c] = (c < 70) ? 8'hF0 : 8'h00;
      write_statistics(5, bytes);
      write_reg(REBUILD_REQ, 5);
      foreach (bytes[c]) bytes[c] = (c < 35) ? 8'h30 : 8'h00;
      write_statistics(6, bytes);
      setup_link(6, 1);
      write_reg(REBUILD_REQ, 6);
      #(cycles(3000));
      read_reg(REBUILD_FAILED, value);
      expect_equal("REBUILD_FAILED", value[6:5], 2'b01);
      read_reg(REBUILD_READY, value);
      expect_equal("REBUILD_READY after requests", value[6:5], 2'b10);
      spi.read_words(STATS_BASE + 15'(32 * 5 + 20), 4, staging);
      foreach (marker[i]) expect_equal($sformatf("link 5 staging word %0d kept", i), staging[i], marker[i]);
      check_staging(6, 1);
      read_irq_status(value);
      expect_equal("IRQ_STATUS rebuild failed and ready", {value[9], value[8]}, 2'b11);

      // Both flags clear where a 1 is written
      write_reg(REBUILD_FAILED, 32'h20);
      write_reg(REBUILD_READY, 32'h47);
      check_reg("REBUILD_FAILED after clear", REBUILD_FAILED, 0);
      check_reg("REBUILD_READY after clear", REBUILD_READY, 0);
    endtask

    //--------------------------------------------------------------------------
    // Every Classic packet type, failures on EDR links, an interference rebuild

    task run_packet_types();
      air_packet p;
      bit [31:0] value;
      bit [7:0] zero[79];
      bring_up();
      setup_link(0, 3);
      setup_link(1, 4);
      setup_link(2, 5);
      setup_link(3, 3, 79'h20);
      write_reg(CQ_THRESH, 32'h020F);
      foreach (zero[c]) zero[c] = 0;
      for (int l = 0; l < 4; l++) begin
        write_statistics(l, zero);
        reference.clear_statistics(l);
      end
      write_schedule_entry(0, 0, 1, 2, 3);

      // Radio 3 hears nothing on its one channel, so interference reaches
      // the threshold of 2 after two slots and rebuilds the link's map
      // DM packets carry one bit error in every (15,10) block, and later one
      // of the three copies of some header bits is wrong
      p = new_packet(0, 4'hA, 8, 800);
      p.fec_errors = 1;
      plan_packet(1, p);
      p = new_packet(1, 4'h3, 9, 800);
      p.fec_errors = 1;
      plan_packet(1, p);
      plan_packet(1, new_packet(2, 4'hB, 20, 800));
      plan_packet(2, new_packet(0, 4'hB, 10, 800));
      plan_packet(2, new_packet(1, 4'hA, 30, 800));
      plan_packet(2, new_packet(2, 4'hF, 5, 800));
      p = new_packet(0, 4'hE, 6, 800);
      p.fec_errors = 1;
      p.repeat_errors = 1;
      plan_packet(3, p);
      plan_packet(3, new_packet(1, 4'hE, 12, 800));
      p = new_packet(2, 4'h3, 4, 800);
      p.fec_errors = 1;
      p.repeat_errors = 1;
      plan_packet(3, p);
      plan_packet(4, new_packet(0, 4'hF, 12, 800));
      p = new_packet(1, 4'h4, 10, 800);
      p.crc_error = 1;
      plan_packet(4, p);
      p = new_packet(2, 4'h8, 5, 800);
      p.hec_error = 1;
      plan_packet(4, p);

      // Radio 3 hears a DM3 in the last slot, long after its rebuild, with
      // one bit error in every block and a short last block
      p = new_packet(3, 4'hA, 17, 800);
      p.fec_errors = 1;
      plan_packet(4, p);

      draining = 1;
      start_schedule(38000, 2000, 0, 1, 1);
      run_slots(4);
      stop_schedule();
      wait_packets_done();
      final_drain();
      check_lane_counters();
      check_schedule_counters();
      for (int l = 0; l < 4; l++) check_selection_state(l);
      for (int l = 0; l < 4; l++) check_statistics(l);
      expect_equal("packets of the BR link", scoreboard.matched[0], 4);
      expect_equal("packets of the EDR 2 Mb/s link", scoreboard.matched[1], 4);
      expect_equal("packets of the EDR 3 Mb/s link", scoreboard.matched[2], 3);
      expect_equal("packets of the DM link on radio 3", scoreboard.matched[3], 1);
      read_reg(REBUILD_READY, value);
      expect_equal("REBUILD_READY after interference", value[3:0], 4'b1000);
      check_staging(3, 0);
    endtask

    //--------------------------------------------------------------------------
    // Holds: a link moving between radios, multi-slot packets, the latched decision

    task run_holds();
      air_packet p;
      air_packet long_classic;
      air_packet late;
      bring_up();
      setup_link(0, 2);
      setup_link(1, 2);
      setup_link(4, 5);
      for (int l = 5; l < 9; l++) setup_link(l, 2);
      setup_link(9, 1);
      setup_link(10, 1);
      setup_link(11, 2);
      for (int l = 12; l < 16; l++) setup_link(l, 3);
      write_schedule_entry(1, 4, 0, 1, 9);
      write_schedule_entry(2, 5, 1, 0, 12);
      write_schedule_entry(3, 6, 0, 1, 13);
      write_schedule_entry(4, 7, -1, 10, 14);
      write_schedule_entry(5, 8, 11, 15, 12);
      write_schedule_entry(6, 5, 0, 1, -1);
      write_schedule_entry(7, -1, -1, -1, -1);

      // A 3-DH5 on radio 0 and a long LE PDU on radio 3 span four and three boundaries
      long_classic = new_packet(4, 4'hF, 200, 800);
      plan_packet(1, long_classic);
      plan_packet(1, new_packet(9, 4'h2, 60, 800));

      // The moving links
      plan_packet(1, new_packet(0, 4'h1, 4, 800));
      plan_packet(1, new_packet(1, 4'h2, 4, 1500));
      plan_packet(2, new_packet(1, 4'h1, 4, 800));
      plan_packet(2, new_packet(0, 4'h2, 4, 1500));
      plan_packet(3, new_packet(0, 4'h1, 4, 800));
      plan_packet(3, new_packet(1, 4'h2, 4, 1500));
      plan_packet(6, new_packet(0, 4'h1, 3, 800));
      plan_packet(6, new_packet(1, 4'h2, 3, 1500));
      plan_packet(6, new_packet(5, 4'h2, 2, 2200));

      // In packet at the fetch point, ending before the boundary: held
      plan_packet(4, new_packet(10, 4'h2, 5, 3000));

      // Starting after the frames: not held, cut at the boundary
      late = new_packet(11, 4'h2, 20, 13500);
      plan_packet(5, late);

      draining = 1;
      start_schedule(20000, 8000, 0, 8, 0);
      fork
        begin
          run_slots(7);
          stop_schedule();
        end
        begin
          bit [31:0] state;
          wait_until(slot_start(3) + cycles(3000));
          read_reg(LANE_BASE + 15'(LANE_STATE), state);
          expect_equal("lane 0 LANE_STATE during the 3-DH5", state[16:0],
                       {1'b1, 1'b1, 7'(long_classic.channel), 3'd5, 5'd4});
          wait_until(slot_start(3) + cycles(9500));
          read_reg(LANE_BASE + 15'(16 * 2 + LANE_STATE), state);
          expect_equal("lane 2 LANE_STATE between packets", state[16:0],
                       {1'b0, 1'b0, 7'(reference.lane_channel[2]), 3'd2, 5'd1});
        end
        begin
          wait_until(slot_start(5) + cycles(13000));
          if (frames_seen.size() == 0 || frames_seen[frames_seen.size() - 1].end_time > slot_start(5) + cycles(13500))
            bench_error("bench plan: the frames before slot 6 had not ended when the late packet started");
        end
      join
      wait_packets_done();
      final_drain();
      check_lane_counters();
      check_schedule_counters();
      expect_equal("SKIPS of radio 0", reference.skips[0], 4);
      expect_equal("SKIPS of radio 2", reference.skips[2], 1);
      expect_equal("SKIPS of radio 3", reference.skips[3], 3);
      expect_equal("ABORTS expected on lane 1", scoreboard.aborts[1], 1);
      for (int l = 0; l < 16; l++) check_selection_state(l);
      check_statistics(0);
      check_statistics(4);
      check_statistics(10);
    endtask

    //--------------------------------------------------------------------------
    // Whitening over every Classic seed and every LE data channel; FEC 2/3

    task run_whitening();
      int classic_slots = 16;
      bit seen_seed[64];
      bit seen_channel[37];
      bring_up();

      // Four BR links whose clock offsets are 16 slots apart, so that 16
      // slots give every Classic seed
      for (int l = 0; l < 4; l++) setup_link(l, 3, 0, 16 * l);
      write_schedule_entry(0, 0, 1, 2, 3);
      for (int s = 1; s <= classic_slots; s++)
        for (int l = 0; l < 4; l++) plan_packet(s, new_packet(l, 4'h4, 0, 600));
      draining = 1;
      start_schedule(21600, 1500, 0, 1, 1);
      run_slots(classic_slots);
      stop_schedule();
      wait_packets_done();

      // Four LE 2M links on one hop sequence, ten slots apart, cover all 37
      // data channels in ten slots
      for (int l = 0; l < 4; l++) setup_link(4 + l, 2, 0, -1, 7, (3 + 70 * l) % 37);
      write_schedule_entry(0, 4, 5, 6, 7);
      for (int s = 101; s <= 110; s++)
        for (int l = 0; l < 4; l++) plan_packet(s, new_packet(4 + l, 4'h2, 4, 800));
      start_schedule(11000, 1500, 100, 1, 1);
      run_slots(10);
      stop_schedule();
      wait_packets_done();
      final_drain();
      check_lane_counters();
      check_schedule_counters();
      for (int l = 0; l < 8; l++) check_selection_state(l);
      for (int l = 0; l < 8; l++) check_statistics(l);

      // Every seed and channel was received with good CRC
      foreach (plan[s])
        for (int i = 0; i < plan[s].size(); i++)
          if (plan[s][i].done && plan[s][i].heard && !plan[s][i].cut) begin
            if (plan[s][i].mode == 3) seen_seed[plan[s][i].whitening_seed[5:0]] = 1;
            if (plan[s][i].mode == 2) seen_channel[plan[s][i].channel] = 1;
          end
      foreach (seen_seed[c]) if (!seen_seed[c]) bench_error($sformatf("no Classic packet was sent with seed %0d", c));
      foreach (seen_channel[c]) if (!seen_channel[c]) bench_error($sformatf("no LE packet was sent on channel %0d", c));
      for (int l = 0; l < 4; l++)
        expect_equal($sformatf("lane %0d packets stored with good CRC", l), scoreboard.matched[l], classic_slots + 10);
    endtask

    //--------------------------------------------------------------------------
    // Hop maps: round trip, rebuild, lock, a second rebuild, commit, cancel

    task round_trip();
      bit [31:0] words[$];
      bit [31:0] back[$];
      int links[4] = '{3, 17, 28, 31};
      foreach (links[i]) begin
        int k = links[i];
        words.delete();
        repeat (4) words.push_back($urandom);
        spi.write_words(CONTEXT_BASE + 15'(4 * k), words);
        spi.read_words(CONTEXT_BASE + 15'(4 * k), 4, back);
        foreach (words[w]) expect_equal($sformatf("link %0d context word %0d half %0d", k, w / 2, w % 2), back[w], words[w]);
        words.delete();
        repeat (4) words.push_back($urandom);
        spi.write_words(HOPMAP_BASE + 15'(4 * k), words);
        spi.read_words(HOPMAP_BASE + 15'(4 * k), 4, back);
        expect_equal($sformatf("link %0d hop-map word 0", k), {back[1], back[0]}, {words[1], words[0]});
        expect_equal($sformatf("link %0d hop-map word 1 fields", k), {back[3], back[2]} & 64'h3F_FFFF_FFFF,
                     {words[3], words[2]} & 64'h3F_FFFF_FFFF);
        words.delete();
        repeat (24) words.push_back($urandom);
        spi.write_words(STATS_BASE + 15'(32 * k), words);
        spi.read_words(STATS_BASE + 15'(32 * k), 24, back);
        for (int w = 0; w < 22; w++)
          expect_equal($sformatf("link %0d statistics or staging word %0d half %0d", k, w / 2, w % 2), back[w], words[w]);
        expect_equal($sformatf("link %0d staging word 11 map bits", k), back[22] & 32'h7FFF, words[22] & 32'h7FFF);
      end
    endtask

    task run_hopmaps();
      bit [7:0] bytes[79];
      bit [78:0] first_map;
      bit [78:0] second_map;
      bit [31:0] value;
      bit [31:0] staging[$];
      bit failed;
      bit [63:0] word;
      int unsigned instant;
      bring_up();
      round_trip();
      setup_link(0, 3);
      setup_link(1, 2);
      setup_link(2, 3);
      write_reg(CQ_THRESH, 32'h0F04);
      foreach (bytes[c]) bytes[c] = (c < 22) ? 8'hF0 : 8'h00;
      write_statistics(0, bytes);
      write_statistics(1, bytes);
      for (int l = 0; l < 3; l++) begin
        reference.clear_statistics(l);
        for (int c = 0; c < 79; c++) reference.failure_count[l][c] = (l < 2 && c < 22) ? 15 : 0;
      end
      first_map = baltrum_reference::rebuild_map(bytes, 4, 15, 0, failed);

      // Rebuild on request, then lock and read the staging words
      write_reg(REBUILD_REQ, 0);
      #(cycles(3000));
      read_reg(REBUILD_READY, value);
      expect_equal("REBUILD_READY of link 0", value[0], 1);
      read_irq_status(value);
      expect_equal("IRQ_STATUS rebuild ready", value[8], 1);
      write_reg(IRQ_STATUS, 32'h100);
      write_reg(HOP_LOCK, 0);
      check_reg("HOP_LOCK", HOP_LOCK, 32'h1);
      spi.read_words(STATS_BASE + 15'(32 * 0 + 20), 4, staging);
      expect_equal("link 0 staged map", {staging[3][14:0], staging[1], staging[0]}, first_map);

      // A second rebuild while locked must wait
      foreach (bytes[c]) bytes[c] = (c < 31) ? 8'hF0 : 8'h00;
      write_statistics(0, bytes);
      for (int c = 22; c < 31; c++) reference.failure_count[0][c] = 15;
      second_map = baltrum_reference::rebuild_map(bytes, 4, 15, 0, failed);
      write_reg(REBUILD_REQ, 0);
      #(cycles(3000));
      spi.read_words(STATS_BASE + 15'(32 * 0 + 20), 4, staging);
      expect_equal("link 0 staged map while locked", {staging[3][14:0], staging[1], staging[0]}, first_map);

      // Commit without a lock is refused
      write_reg(HOP_COMMIT, {16'd5, 16'd2});
      read_reg(STATUS, value);
      expect_equal("STATUS.commit_refused", value[2], 1);
      check_reg("COMMIT_PENDING after a refused commit", COMMIT_PENDING, 0);
      write_reg(STATUS, 32'h4);
      read_reg(STATUS, value);
      expect_equal("STATUS.commit_refused after clear", value[2], 0);

      // Link 0 commits at slot 4; link 1 locks, commits and cancels
      write_schedule_entry(0, 0, 1, 2, -1);
      instant = 4;
      write_reg(HOP_COMMIT, {16'(instant), 16'd0});
      reference.committed_map[0] = first_map;
      reference.commit_pending[0] = 1;
      reference.commit_instant[0] = instant;
      write_reg(HOP_LOCK, 1);
      write_reg(HOP_COMMIT, {16'(instant + 1), 16'd1});
      check_reg("COMMIT_PENDING", COMMIT_PENDING, 32'h3);
      write_reg(HOP_CANCEL, 1);
      check_reg("COMMIT_PENDING after cancel", COMMIT_PENDING, 32'h1);
      check_reg("HOP_LOCK after cancel", HOP_LOCK, 32'h1);

      for (int s = 1; s <= 8; s++) begin
        plan_packet(s, new_packet(0, 4'h4, 0, 600));
        plan_packet(s, new_packet(1, 4'h2, 2, 1000));
      end
      draining = 1;
      start_schedule(21600, 1500, 0, 1, 1);
      run_slots(8);
      stop_schedule();
      wait_packets_done();
      final_drain();
      check_lane_counters();

      // The committed map is the first; the held-back rebuild ran after the commit
      check_reg("COMMIT_PENDING after the instant", COMMIT_PENDING, 0);
      check_reg("HOP_LOCK after the instant", HOP_LOCK, 0);
      spi.read64(HOPMAP_BASE + 15'(0), word);
      expect_equal("link 0 hop-map word 0 after commit", word, first_map[63:0]);
      check_selection_state(0);
      check_selection_state(1);
      read_reg(REBUILD_READY, value);
      expect_equal("REBUILD_READY of link 0 after the queued rebuild", value[0], 1);
      spi.read_words(STATS_BASE + 15'(32 * 0 + 20), 4, staging);
      expect_equal("link 0 staged map after commit", {staging[3][14:0], staging[1], staging[0]}, second_map);
      expect_equal("packets of link 0 received", scoreboard.matched[0], 8);
      expect_equal("packets of link 1 received", scoreboard.matched[1], 8);
    endtask

    //--------------------------------------------------------------------------
    // Host write of word 0 of a loaded link

    task run_contexts();
      bit [63:0] written;
      bit [63:0] word;
      bit [31:0] state;
      bit [31:0] words[$];
      bit [31:0] back[$];
      bring_up();
      setup_link(0, 2);
      setup_link(1, 3);
      write_schedule_entry(0, 0, -1, -1, -1);
      plan_packet(1, new_packet(0, 4'h1, 4, 800));
      plan_packet(2, new_packet(0, 4'h2, 0, 800));
      plan_packet(3, new_packet(0, 4'h3, 0, 800));
      written = {3'd1, 24'($urandom), 17'($urandom), 4'd7, 16'h1234};
      start_schedule(14000, 1500, 0, 1, 1);
      fork
        begin
          run_slots(4);
          stop_schedule();
        end
        begin
          // Mode, CRC init and loop state rewritten while the link is in lane 0
          wait_until(slot_start(1) + cycles(9500));
          words = {written[31:0], written[63:32]};
          spi.write_words(CONTEXT_BASE, words);
          reference.context_word0[0] = written;
          wait_until(slot_start(2) + cycles(11500));
          spi.read64(CONTEXT_BASE, word);
          expect_equal("link 0 word 0 in the slot after the host write", word, written);
          read_reg(LANE_BASE + 15'(LANE_STATE), state);
          expect_equal("lane 0 LANE_STATE mode after the host write", state[7:5], 1);
          drain_lane(0);
          // A context read that meets the swap at the boundary
          wait_until(slot_start(3) - cycles(70));
          spi.transfer(1, CONTEXT_BASE + 15'(4), 2, words, back, 0, 20.0, 0.0);
          expect_equal("link 1 word 0 read across the swap", {back[1], back[0]}, reference.context_word0[1]);
          wait_until(slot_start(3) + cycles(11500));
          spi.read64(CONTEXT_BASE, word);
          expect_equal("link 0 host fields after the next save", word[63:20], written[63:20]);
        end
      join
      wait_packets_done();
      final_drain();
      check_lane_counters();
      expect_equal("packets of link 0 received", scoreboard.matched[0], 3);
    endtask

    //--------------------------------------------------------------------------
    // SPI transfers and the three resets

    task aligned_write(bit [14:0] address, bit [31:0] data, int phase, realtime hold);
      bit [31:0] words[$];
      bit [31:0] unused[$];
      realtime target;
      target = phase0_time;
      while (target < $realtime + 100.0) target += 10.0 * period;
      target += 2000.0 + real'(phase) * period * 1.1;
      words.push_back(data);
      spi.transfer(0, address, 1, words, unused, 0, hold, target - $realtime - 1900.0);
    endtask

    // rst_n released at eight phases of clk, none within a sixteenth of a
    // period of an edge. The release passes both synchronizer stages at the
    // first two clk rises, and at the third the frame enters phase 0 and
    // rctl_clk rises. A release that the first stage takes one edge late
    // adds a cycle, so each count is 3 or 4 and the counts differ by one at most.
    task check_reset_release_phases();
      int count;
      int fewest;
      int most;
      realtime frame_start;
      realtime release_time;

      // A first release, so that rctl_clk marks a clk rise
      pins.monitors_active = 0;
      pins.rst_n = 0;
      wait_cycles(4);
      #(period * 0.5);
      pins.rst_n = 1;
      pins.monitors_active = 1;
      #(cycles(8));

      for (int p = 0; p < 8; p++) begin
        frame_start = phase0_time;
        pins.monitors_active = 0;
        pins.rst_n = 0;
        release_time = frame_start + period * (8.0 + real'(2 * p + 1) / 16.0);
        wait_until(release_time);
        pins.rst_n = 1;
        pins.monitors_active = 1;
        wait_until(release_time + cycles(8));
        count = (phase0_time > release_time) ? $rtoi($floor((phase0_time - frame_start) / period + 0.5)) - 8 : -1;
        expect_range($sformatf("clk rises from rst_n to rctl_clk, released %0d/16 period after a rise", 2 * p + 1),
                     count, 3, 4);
        fewest = (p == 0 || count < fewest) ? count : fewest;
        most = (p == 0 || count > most) ? count : most;
      end
      expect_range("spread of the release over eight phases, cycles", most - fewest, 0, 1);
      pins.irq_rule = 1;
      pins.bist_done_rule = 1;
    endtask

    task run_spi_resets();
      bit [31:0] value;
      bit [31:0] words[$];
      bit [31:0] back[$];
      bit [31:0] unused[$];
      bit [31:0] previous;

      check_reset_release_phases();

      // A transfer begun one cycle after rst_n rises is refused whole
      pins.monitors_active = 0;
      pins.rst_n = 0;
      wait_cycles(6);
      #(period * 0.4);
      pins.rst_n = 1;
      pins.monitors_active = 1;
      pins.irq_rule = 1;
      pins.bist_done_rule = 1;
      #(period);
      spi.transfer(1, ID, 1, words, back, 0, 20.0, 0.0);
      expect_equal("read begun too early after rst_n (spi_miso low)", back[0], 0);
      check_reg("first ID after rst_n", ID, CHIP_ID);

      // The earliest transfer allowed reads exactly
      pins.monitors_active = 0;
      pins.rst_n = 0;
      wait_cycles(6);
      #(period * 0.6);
      pins.rst_n = 1;
      pins.monitors_active = 1;
      #(period * 12.0);
      spi.transfer(1, ID, 1, words, back, 0, 20.0, 0.0);
      expect_equal("ID read at the earliest time after rst_n", back[0], CHIP_ID);

      // A write begun too early writes nothing
      pins.monitors_active = 0;
      pins.rst_n = 0;
      wait_cycles(6);
      pins.rst_n = 1;
      pins.monitors_active = 1;
      words = {32'hABC};
      spi.transfer(0, IRQ_ENABLE, 1, words, unused, 0, 20.0, 0.0);
      check_reg("IRQ_ENABLE after a write begun too early", IRQ_ENABLE, 0);

      // Reset values and soft-reset refusals
      check_reg("CTRL reset", CTRL, 32'h1);
      check_reg("STATUS reset", STATUS, 32'h100);
      check_reg("IRQ_STATUS reset", IRQ_STATUS, 0);
      check_reg("IRQ_ENABLE reset", IRQ_ENABLE, 0);
      check_reg("BIST_CTRL reset", BIST_CTRL, 0);
      check_reg("BIST_STATUS reset", BIST_STATUS, 0);
      check_reg("SCHED[0] in soft reset", SCHED, REFUSED_SOFT);
      check_reg("lane 2 ACCEPTED in soft reset", LANE_BASE + 15'(32), REFUSED_SOFT);
      check_reg("context in soft reset", CONTEXT_BASE, REFUSED_SOFT);
      check_reg("STATUS after refused reads", STATUS, 32'h102);
      write_reg(SLOT_LEN, 5000);
      check_reg("STATUS after a refused write", STATUS, 32'h103);
      write_reg(STATUS, 32'h3);
      check_reg("STATUS after clearing", STATUS, 32'h100);
      check_reg("unmapped address 0x100", 15'h0100, REFUSED_MAP);
      check_reg("unmapped address 0x1500", 15'h1500, REFUSED_MAP);
      write_reg(STATUS, 32'h3);

      // Cycle counter runs at clk
      read_reg(CYCLE, previous);
      #(cycles(1000));
      read_reg(CYCLE, value);
      expect_range("CYCLE advance over 1,000 cycles plus a read", value - previous, 1000, 1000 + 2 * 300);

      // Release, then unlisted bits
      write_reg(CTRL, 32'h1F0);
      check_reg("CTRL after release (clear_counters reads 0)", CTRL, 32'h0F0);
      check_reg("STATUS after release", STATUS, 0);
      write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
      check_reg("IRQ_ENABLE unlisted bits", IRQ_ENABLE, 32'hFFF);
      irq_enable_shadow = 12'hFFF;
      pins.irq_rule = 0;
      check_reg("SLOT_LEN reset", SLOT_LEN, 75000);
      check_reg("RETUNE_LEAD reset", RETUNE_LEAD, 6000);
      check_reg("SCHED_LEN reset", SCHED_LEN, 16);
      check_reg("CQ_THRESH reset", CQ_THRESH, 32'h0404);

      // Chip select 2 ns and 20 ns after the last SCK rise, at ten core-clock phases
      for (int p = 0; p < 10; p++)
        for (int h = 0; h < 2; h++) begin
          int e = (2 * p + h) % 16;
          bit [31:0] data = $urandom;
          aligned_write(SCHED + 15'(e), data, p, h ? 20.0 : 2.0);
          check_reg($sformatf("SCHED[%0d] written at phase %0d with chip select %0d ns after", e, p, h ? 20 : 2),
                    SCHED + 15'(e), (data & 32'h3F3F3F3F) | 32'h8000_0000);
        end

      // A word cut one bit short writes nothing; a stream stops at the cut word
      read_reg(SCHED + 15'(3), previous);
      words = {$urandom};
      spi.transfer(0, SCHED + 15'(3), 1, words, unused, 1);
      check_reg("SCHED[3] after a write cut one bit short", SCHED + 15'(3), previous);
      words = {$urandom, $urandom, $urandom};
      read_reg(SCHED + 15'(6), previous);
      spi.transfer(0, SCHED + 15'(4), 3, words, unused, 12);
      spi.read_words(SCHED + 15'(4), 3, back);
      expect_equal("stream word 0", back[0], (words[0] & 32'h3F3F3F3F) | 32'h8000_0000);
      expect_equal("stream word 1", back[1], (words[1] & 32'h3F3F3F3F) | 32'h8000_0000);
      expect_equal("stream word 2 cut short", back[2], previous);

      // rst_n pulsed while a write is under way; the next transfer is exact
      fork
        begin
          words = {32'h0000_0ABC};
          spi.transfer(0, IRQ_ENABLE, 1, words, unused, 0, 20.0, 0.0);
        end
        begin
          #(30 * 40.0);
          pins.monitors_active = 0;
          pins.rst_n = 0;
          #(cycles(4));
          pins.rst_n = 1;
          pins.monitors_active = 1;
          irq_enable_shadow = 0;
          pins.irq_rule = 1;
        end
      join
      #(cycles(8));
      check_reg("IRQ_ENABLE after rst_n during its write", IRQ_ENABLE, 0);
      check_reg("ID after rst_n during a write", ID, CHIP_ID);

      // rst_n during a read: spi_miso stays low for the rest of it
      fork
        spi.transfer(1, ID, 2, words, back, 0, 20.0, 0.0);
        begin
          #(12 * 40.0);
          pins.monitors_active = 0;
          pins.rst_n = 0;
          #(cycles(3));
          pins.rst_n = 1;
          pins.monitors_active = 1;
        end
      join
      expect_equal("read cut by rst_n, word 0", back[0], 0);
      expect_equal("read cut by rst_n, word 1", back[1], 0);
      check_reg("ID after rst_n during a read", ID, CHIP_ID);

      // Each reset alone in mid-traffic
      run_resets_in_traffic();
    endtask

    task start_traffic(int slot_length);
      write_reg(CTRL, 32'h0F0);
      set_irq_enable(12'h0FF);
      setup_link(0, 2);
      setup_link(1, 2);
      write_schedule_entry(0, 0, 1, -1, -1);
      for (int s = 1; s <= 3; s++) begin
        plan_packet(s, new_packet(0, 4'h2, 4, 800));
        plan_packet(s, new_packet(1, 4'h2, 4, 1200));
      end
      draining = 1;
      start_schedule(slot_length, 1500, 0, 1, 1);
    endtask

    task run_resets_in_traffic();
      bit [31:0] value;
      bit [31:0] words[$];
      bit [31:0] back[$];
      bit [31:0] unused[$];
      bit [31:0] cycle_before;

      // Soft reset with packets on the air and the host reading
      reference = new();
      scoreboard = new();
      plan.delete();
      start_traffic(12000);
      run_slots(2);
      wait_until(slot_start(2) + cycles(3000));
      stop_draining();
      write_reg(CTRL, 32'h0F1);
      check_reg("STATUS in soft reset", STATUS, 32'h100, 32'h100);
      check_reg("lane 0 ACCEPTED in soft reset", LANE_BASE, REFUSED_SOFT);
      check_reg("IRQ_ENABLE kept through soft reset", IRQ_ENABLE, 32'h0FF);
      wait_packets_done();
      foreach (air_samples[r]) air_samples[r].delete();
      write_reg(STATUS, 32'h3);
      read_reg(CYCLE, cycle_before);
      write_reg(CTRL, 32'h0F0);
      spi.read_words(LANE_BASE, 4, back);
      expect_range("lane 0 ACCEPTED just after release", back[0], 1, 60);
      expect_equal("lane 0 DROPPED after release", back[1], 0);
      expect_range("lane 0 FIRST_STAMP after release", back[2], cycle_before, cycle_before + 800);
      spi.read_words(LANE_BASE + 15'(SYNCS), 6, back);
      foreach (back[i]) expect_equal($sformatf("lane 0 counter %0d after soft reset", SYNCS + i), back[i], 0);
      check_reg("SLOT_LEN after soft reset", SLOT_LEN, 75000);
      check_reg("SCHED[0] after soft reset", SCHED, 0);
      check_reg("SKIPS after soft reset", SKIPS, 0);
      check_reg("LANE_STATE after soft reset", LANE_BASE + 15'(LANE_STATE), 0);

      // Chip select alone: a word cut at bit 20, then an exact transfer 100 ns later
      words = {32'h0000_0F0F};
      spi.transfer(0, IRQ_ENABLE, 1, words, unused, 12, 20.0, 0.0);
      spi.transfer(1, IRQ_ENABLE, 1, words, back, 0, 20.0, 0.0);
      expect_equal("IRQ_ENABLE after a cut word", back[0], 32'h0FF);

      // rst_n with packets on the air, then the earliest transfer
      reference = new();
      scoreboard = new();
      plan.delete();
      start_traffic(12000);
      run_slots(1);
      wait_until(slot_start(1) + cycles(3000));
      stop_draining();
      pins.monitors_active = 0;
      pins.rst_n = 0;
      #(cycles(5));
      pins.rst_n = 1;
      pins.monitors_active = 1;
      irq_enable_shadow = 0;
      pins.irq_rule = 1;
      #(period * 12.0);
      spi.transfer(1, ID, 2, words, back, 0, 20.0, 0.0);
      expect_equal("ID in the first transfer after rst_n in traffic", back[0], CHIP_ID);
      expect_equal("CTRL in the first transfer after rst_n in traffic", back[1], 32'h1);
      foreach (air_samples[r]) air_samples[r].delete();
    endtask

    //--------------------------------------------------------------------------
    // Memory BIST

    task read_memories_zero(string when);
      bit [31:0] words[$];
      bit [14:0] bases[7] = '{PBUF_BASE, PBUF_BASE + 15'd512, PBUF_BASE + 15'd1024, PBUF_BASE + 15'd1536,
                              STATS_BASE, HOPMAP_BASE, CONTEXT_BASE};
      bit [14:0] offsets[3] = '{15'd0, 15'd100, 15'd120};
      foreach (bases[m])
        foreach (offsets[o]) begin
          spi.read_words(bases[m] + offsets[o], 4, words);
          foreach (words[w])
            expect_equal($sformatf("%s: memory word 0x%0h", when, bases[m] + offsets[o] + 15'(w)), words[w], 0);
        end
    endtask

    task fill_memories();
      bit [31:0] words[$];
      bit [14:0] bases[7] = '{PBUF_BASE, PBUF_BASE + 15'd512, PBUF_BASE + 15'd1024, PBUF_BASE + 15'd1536,
                              STATS_BASE, HOPMAP_BASE, CONTEXT_BASE};
      bit [14:0] offsets[3] = '{15'd0, 15'd100, 15'd120};
      foreach (bases[m])
        foreach (offsets[o]) begin
          words = {$urandom | 1, $urandom, $urandom, $urandom | 32'h100};
          spi.write_words(bases[m] + offsets[o], words);
        end
    endtask

    task wait_bist_done();
      for (int i = 0; i < 1200 && chip_bist_done !== 1'b1; i++) #(cycles(10));
    endtask

    task pin_bist(bit expect_fail);
      realtime start;
      pins.irq_rule = 0;
      set_test_mode(1);
      #(cycles(4));
      pins.bist_done_rule = 0;
      pins.bist_start = 1;
      #(cycles(3));
      pins.bist_start = 0;
      start = $realtime;
      #(cycles(20));
      if (chip_bist_done !== 1'b0) bench_error("bist_done still high after a new start from the pin");
      wait_bist_done();
      if (chip_bist_done !== 1'b1) bench_error("pin BIST did not end within 12,000 cycles");
      $display("pin BIST ended after %0d cycles", longint'(($realtime - start) / period));
      pins.bist_done_rule = 2;
      #(cycles(5));
      if (chip_host_irq !== expect_fail)
        bench_error($sformatf("host_irq %b in test mode after BIST, fail flag %b expected", chip_host_irq, expect_fail));
      set_test_mode(0);
      #(cycles(10));
    endtask

    task run_bist();
      bit [31:0] value;
      bit [31:0] state;
      realtime start;
      bring_up(0);

      // Memories filled, then BIST over SPI under soft reset
      fill_memories();
      write_reg(CTRL, 32'h0F1);
      pins.bist_done_rule = 0;
      write_reg(BIST_CTRL, 32'h1);
      start = $realtime;
      read_reg(BIST_STATUS, value);
      expect_equal("BIST_STATUS running", value[2:0], 3'b001);
      read_reg(STATUS, value);
      expect_equal("STATUS.bist_running", value[10:9], 2'b01);
      read_reg(HOPMAP_BASE, value);
      if (value != REFUSED_BIST && value != REFUSED_SOFT)
        bench_error($sformatf("memory read during BIST returned 0x%08h", value));
      wait_bist_done();
      if (chip_bist_done !== 1'b1) bench_error("BIST over SPI did not end within 12,000 cycles");
      $display("SPI BIST ended after %0d cycles", longint'(($realtime - start) / period));
      pins.bist_done_rule = 2;
      check_reg("BIST_STATUS after a passing run", BIST_STATUS, 32'h2);
      check_reg("STATUS after a passing run", STATUS, 32'h500, 32'hF00);
      read_irq_status(value);
      expect_equal("IRQ_STATUS BIST done", value[11], 1);
      write_reg(IRQ_STATUS, 32'h800);
      write_reg(CTRL, 32'h0F0);
      read_memories_zero("after BIST over SPI");

      // A clean packet after BIST; a BIST start during it is refused and counted
      setup_link(0, 2);
      write_schedule_entry(0, 0, -1, -1, -1);
      plan_packet(1, new_packet(0, 4'h2, 6, 800));
      draining = 1;
      start_schedule(8000, 1500, 0, 1, 1);
      fork
        begin
          run_slots(2);
          stop_schedule();
        end
        begin
          wait_until(slot_start(1) + cycles(2500));
          write_reg(BIST_CTRL, 32'h1);
          read_reg(BIST_STATUS, value);
          expect_equal("BIST_STATUS after a refused start", value, 32'h0001_0002);
        end
      join
      wait_packets_done();
      final_drain();
      check_lane_counters();
      expect_equal("clean packet after BIST", scoreboard.matched[0], 1);
      write_reg(CTRL, 32'h0F0);

      // Fail path from the pin with inverted expectation, then a passing run
      write_reg(CTRL, 32'h0F1);
      write_reg(BIST_CTRL, 32'h2);
      pin_bist(1);
      read_reg(BIST_STATUS, value);
      expect_equal("BIST_STATUS after an inverted run", value[9:0], {7'h7F, 3'b110});
      read_reg(STATUS, value);
      expect_equal("STATUS.bist_fail", value[11:10], 2'b11);
      write_reg(BIST_CTRL, 32'h0);
      pin_bist(0);
      read_reg(BIST_STATUS, value);
      expect_equal("BIST_STATUS after a passing pin run", value[9:0], 10'b010);
      write_reg(CTRL, 32'h0F0);
      read_memories_zero("after BIST from the pin");

      // Scan shift with random words at the scan inputs, then a reset; the
      // chain contents belong to the scan simulation and are not judged here
      pins.monitors_active = 0;
      pins.irq_rule = 0;
      pins.bist_done_rule = 0;
      set_test_mode(1);
      pins.scan_en = 1;
      repeat (40) air_samples[0].push_back(12'($urandom));
      #(cycles(400));
      pins.scan_en = 0;
      set_test_mode(0);
      chip_reset();
      check_reg("ID after scan shift and rst_n", ID, CHIP_ID);

      // Two BIST runs over SPI back to back; bist_done falls at the second start
      write_reg(CTRL, 32'h0F1);
      pins.bist_done_rule = 0;
      for (int run = 0; run < 2; run++) begin
        write_reg(BIST_CTRL, 32'h1);
        #(cycles(20));
        if (chip_bist_done !== 1'b0) bench_error($sformatf("bist_done high just after SPI start %0d", run));
        wait_bist_done();
        if (chip_bist_done !== 1'b1) bench_error($sformatf("SPI BIST %0d did not end within 12,000 cycles", run));
        check_reg($sformatf("BIST_STATUS after SPI run %0d", run), BIST_STATUS, 32'h2);
      end
      pins.bist_done_rule = 2;

      // rst_n asserted between clock edges clears host_irq and bist_done before the next edge
      set_irq_enable(12'h800);
      #(cycles(4));
      if (chip_host_irq !== 1'b1) bench_error("host_irq low with the BIST done event enabled");
      wait_cycles(1);
      #(period * 0.3);
      pins.monitors_active = 0;
      pins.bist_done_rule = 0;
      pins.rst_n = 0;
      #(period * 0.2);
      checks++;
      if (chip_host_irq !== 1'b0) bench_error("host_irq not cleared at once by rst_n");
      if (chip_bist_done !== 1'b0) bench_error("bist_done not cleared at once by rst_n");
      irq_enable_shadow = 0;
      chip_reset();
      check_reg("IRQ_ENABLE after the last rst_n", IRQ_ENABLE, 0);
      run_bist_faults();
    endtask

    // BIST against faulty memories. The SRAM models take their faults from
    // +sram_faultN=MEMORY:KIND:WORD:BIT:OTHER:FROM_US:TO_US, and the bench
    // reads the same plusargs to start one BIST inside each fault window,
    // from the pin and over SPI in turn, and to know which memories must fail.
    task run_bist_faults();
      string     names[7] = '{"pbuf0", "pbuf1", "pbuf2", "pbuf3", "stats", "hopmap", "context"};
      realtime   window_from[$];
      realtime   window_to[$];
      bit [6:0]  window_memories[$];
      realtime   last_end = 0.0;
      bit [31:0] value;

      // Fault windows, one BIST each; faults with the same window share it
      for (int n = 0; n < 16; n++) begin
        string   text;
        string   fields[$];
        int      start = 0;
        int      memory = -1;
        int      found = -1;
        realtime from_ns;
        realtime to_ns;
        if (!$value$plusargs($sformatf("sram_fault%0d=%%s", n), text)) continue;
        for (int i = 0; i <= text.len(); i++)
          if (i == text.len() || text[i] == ":") begin
            fields.push_back(i > start ? text.substr(start, i - 1) : "");
            start = i + 1;
          end
        if (fields.size() == 7)
          foreach (names[m])
            if (fields[0] == names[m]) memory = m;
        if (memory < 0) begin
          bench_error($sformatf("sram_fault%0d=%s names no memory or lacks a field", n, text));
          continue;
        end
        from_ns = 1000.0 * fields[5].atoreal();
        to_ns = 1000.0 * fields[6].atoreal();
        foreach (window_from[w])
          if (window_from[w] == from_ns && window_to[w] == to_ns) found = w;
        if (found >= 0) begin
          window_memories[found] = window_memories[found] | (7'd1 << memory);
        end else begin
          int place = 0;
          while (place < window_from.size() && window_from[place] < from_ns) place++;
          window_from.insert(place, from_ns);
          window_to.insert(place, to_ns);
          window_memories.insert(place, 7'd1 << memory);
        end
      end
      if (window_from.size() == 0) begin
        $display("run_bist_faults: no +sram_faultN plusargs, so no BIST against faulty memories");
        return;
      end

      foreach (window_from[w]) begin
        bit [6:0] memories = window_memories[w];
        bit       pin_start = (w % 2 == 0);
        string    what = pin_start ? "BIST from the pin" : "BIST over SPI";
        what = {what, $sformatf(", window %0.1f to %0.1f us, faults in", window_from[w] / 1000.0, window_to[w] / 1000.0)};
        foreach (names[m])
          if (memories[m]) what = {what, " ", names[m]};
        checks++;
        if ($realtime > window_from[w] || window_from[w] < last_end)
          bench_error($sformatf("%s: the window opened before its BIST could start (at %0.1f us)", what, $realtime / 1000.0));
        wait_until(window_from[w]);
        write_reg(CTRL, 32'h0F1);
        if (pin_start) begin
          pin_bist(1);
        end else begin
          write_reg(IRQ_STATUS, 32'h800);
          set_irq_enable(12'h800);
          pins.bist_done_rule = 0;
          write_reg(BIST_CTRL, 32'h1);
          read_reg(BIST_STATUS, value);
          expect_equal({what, ": BIST_STATUS running and done just after the start"}, value[1:0], 2'b01);
          expect_equal({what, ": fail flags of good memories just after the start"}, value[9:3] & ~memories, 0);
          checks++;
          if (chip_host_irq !== 1'b0) bench_error({what, ": host_irq high while BIST runs"});
          wait_bist_done();
          if (chip_bist_done !== 1'b1) bench_error({what, ": no bist_done within 12,000 cycles"});
          pins.bist_done_rule = 2;
          #(cycles(5));
          checks++;
          if (chip_host_irq !== 1'b1) bench_error({what, ": host_irq low with the BIST done event enabled"});
          read_irq_status(value);
          expect_equal({what, ": IRQ_STATUS"}, value, 32'h800);
          write_reg(IRQ_STATUS, 32'h800);
          #(cycles(5));
          checks++;
          if (chip_host_irq !== 1'b0) bench_error({what, ": host_irq high after IRQ_STATUS was cleared"});
          set_irq_enable(12'h0);
        end
        checks++;
        if ($realtime >= window_to[w])
          bench_error($sformatf("%s: BIST ended after its window closed (at %0.1f us)", what, $realtime / 1000.0));
        $display("%s: ended at %0.1f us", what, $realtime / 1000.0);
        last_end = window_to[w];
        check_reg({what, ": BIST_STATUS"}, BIST_STATUS, {16'd0, 6'd0, memories, 1'b1, 2'b10});
        check_reg({what, ": STATUS"}, STATUS, 32'hC00, 32'hE00);
      end

      // Good memories again once the last window has closed
      wait_until(last_end);
      pin_bist(0);
      check_reg("BIST after the fault windows: BIST_STATUS", BIST_STATUS, 32'h2);
      check_reg("BIST after the fault windows: STATUS", STATUS, 32'h400, 32'hE00);
    endtask

  endclass

endpackage
