diff -ruN a/tb/air_packet.sv b/tb/air_packet.sv
--- a/tb/air_packet.sv
+++ b/tb/air_packet.sv
@@ -38,6 +38,10 @@
     // just before the swap, and cut it, or miss it
     bit          sync_at_boundary;
 
+    // Only the preamble and access code go on the air, for a lane that must
+    // not find them
+    bit          access_only;
+
     // Faults put on the air
     int unsigned access_errors;
     bit          hec_error;
diff -ruN a/tb/baltrum_bench_pkg.sv b/tb/baltrum_bench_pkg.sv
--- a/tb/baltrum_bench_pkg.sv
+++ b/tb/baltrum_bench_pkg.sv
@@ -12,6 +12,8 @@
   localparam bit [14:0] CYCLE          = 15'h0005;
   localparam bit [14:0] BIST_CTRL      = 15'h0006;
   localparam bit [14:0] BIST_STATUS    = 15'h0007;
+  localparam bit [14:0] SYNC_LE        = 15'h0010;
+  localparam bit [14:0] SYNC_CLASSIC   = 15'h0011;
   localparam bit [14:0] SCHED          = 15'h0020;
   localparam bit [14:0] SLOT_LEN       = 15'h0030;
   localparam bit [14:0] RETUNE_LEAD    = 15'h0031;
@@ -48,6 +50,11 @@
   localparam bit [31:0] REFUSED_BIST = 32'hBAD00002;
   localparam bit [31:0] REFUSED_MAP  = 32'hBAD00003;
 
+  // Sync thresholds: weight in [9:0], error limit in [22:16]
+  localparam bit [31:0] SYNC_LE_RESET      = 32'h0002_0036;
+  localparam bit [31:0] SYNC_CLASSIC_RESET = 32'h0004_0060;
+  localparam bit [31:0] SYNC_FIELDS        = 32'h007F_03FF;
+
   // Mismatch log
   int unsigned mismatches = 0;
   int unsigned checks = 0;
diff -ruN a/tb/baltrum_corner_runs.sv b/tb/baltrum_corner_runs.sv
--- a/tb/baltrum_corner_runs.sv
+++ b/tb/baltrum_corner_runs.sv
@@ -1,6 +1,7 @@
 // Runs of the main bench that step the chip cycle by cycle: BIST from the
 // pin beside lane traffic, resets while lane 3 counts, the last payload word,
-// a hop-map commit at the end of BIST, and slot swaps at every phase
+// a hop-map commit at the end of BIST, and slot swaps at every phase; then
+// the sync thresholds of release 1.4
 package baltrum_corner_runs_pkg;
   timeunit 1ns;
   timeprecision 1ps;
@@ -8,6 +9,7 @@
   import baltrum_bench_pkg::*;
   import air_packet_pkg::*;
   import baltrum_reference_pkg::*;
+  import baltrum_modulator_pkg::*;
   import spi_host_pkg::*;
   import baltrum_runs_pkg::*;
 
@@ -644,6 +646,415 @@
       end
     endtask
 
+    //--------------------------------------------------------------------------
+    // Sync thresholds in the host registers SYNC_LE and SYNC_CLASSIC
+
+    // Reset values, fields and the addresses around them, first in the soft
+    // reset that rst_n sets, since host registers are taken there too
+    task run_sync_registers();
+      bit [31:0] words[$];
+      irq_enable_shadow = 0;
+      chip_reset();
+
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE after rst_n", words[0], SYNC_LE_RESET);
+      expect_equal("SYNC_CLASSIC after rst_n", words[1], SYNC_CLASSIC_RESET);
+
+      // One register alone, then both in one transfer
+      write_reg(SYNC_LE, 32'hFFFF_FFFF);
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE after writing 0xFFFFFFFF", words[0], SYNC_FIELDS);
+      expect_equal("SYNC_CLASSIC after a write of SYNC_LE", words[1], SYNC_CLASSIC_RESET);
+      write_reg(SYNC_CLASSIC, 32'h0000_0000);
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE after a write of SYNC_CLASSIC", words[0], SYNC_FIELDS);
+      expect_equal("SYNC_CLASSIC after writing 0", words[1], 0);
+      spi.write_words(SYNC_LE, {32'h0000_0000, 32'hFFFF_FFFF});
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE after writing 0 in a stream", words[0], 0);
+      expect_equal("SYNC_CLASSIC after writing 0xFFFFFFFF in a stream", words[1], SYNC_FIELDS);
+      spi.write_words(SYNC_LE, {32'h3A5C_9C63, 32'hC5A3_63C9});
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE after writing 0x3A5C9C63", words[0], 32'h3A5C_9C63 & SYNC_FIELDS);
+      expect_equal("SYNC_CLASSIC after writing 0xC5A363C9", words[1], 32'hC5A3_63C9 & SYNC_FIELDS);
+      check_reg("STATUS.refused_write after writes of SYNC_LE and SYNC_CLASSIC", STATUS, 32'h100, 32'h101);
+
+      // A one-word read also fetches the two words after it, so reads of
+      // BIST_CTRL and BIST_STATUS reach 0x08 and 0x09, which stay unmapped as in 1.3
+      write_reg(STATUS, 32'h3);
+      check_reg("BIST_CTRL", BIST_CTRL, 0);
+      check_reg("BIST_STATUS", BIST_STATUS, 0);
+      check_reg("STATUS after reads whose fetches reach 0x08 and 0x09", STATUS, 32'h102);
+
+      // Unmapped words beside them, two with the offsets that the registers decode to
+      spi.read_words(15'h0008, 8, words);
+      foreach (words[i]) expect_equal($sformatf("unmapped address 0x%0h", 8 + i), words[i], REFUSED_MAP);
+      spi.read_words(15'h0012, 2, words);
+      foreach (words[i]) expect_equal($sformatf("unmapped address 0x%0h", 18 + i), words[i], REFUSED_MAP);
+      write_reg(STATUS, 32'h3);
+      spi.write_words(15'h0008, {32'h0001_0001, 32'h0001_0001});
+      check_reg("STATUS after writes of 0x08 and 0x09", STATUS, 32'h101, 32'h101);
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE after refused writes of 0x08 and 0x09", words[0], 32'h3A5C_9C63 & SYNC_FIELDS);
+      expect_equal("SYNC_CLASSIC after refused writes of 0x08 and 0x09", words[1], 32'hC5A3_63C9 & SYNC_FIELDS);
+      write_reg(STATUS, 32'h3);
+
+      // Out of soft reset
+      write_reg(CTRL, 32'h0F0);
+      spi.write_words(SYNC_LE, {SYNC_LE_RESET, SYNC_CLASSIC_RESET});
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE written out of soft reset", words[0], SYNC_LE_RESET);
+      expect_equal("SYNC_CLASSIC written out of soft reset", words[1], SYNC_CLASSIC_RESET);
+    endtask
+
+    //--------------------------------------------------------------------------
+    // Each reset alone in traffic, with the thresholds written away from their
+    // reset values. Soft reset keeps them, a cut word leaves them and rst_n
+    // restores them.
+
+    localparam bit [31:0] KeptLe = 32'h0001_0036;
+    localparam bit [31:0] KeptClassic = 32'h005A_02A5;
+    localparam bit [31:0] SoftClassic = 32'h0025_015A;
+
+    // Two LE 2M links on lanes 0 and 1, in slots of 10,000 cycles after a
+    // first one of 4,000
+    task sync_reset_traffic(bit with_links);
+      set_irq_enable(12'h0FF);
+      if (with_links) begin
+        setup_link(0, 2);
+        setup_link(1, 2);
+      end
+      write_schedule_entry(0, 0, 1, -1, -1);
+      draining = 1;
+      start_schedule(10000, 2000, 0, 1, 1, 4000);
+    endtask
+
+    // The radios stop sending what a reset has cut
+    task cut_air();
+      for (int r = 0; r < 4; r++) begin
+        if (lane_tx[r] != null) lane_tx[r].cut = 1;
+        air_samples[r].delete();
+      end
+    endtask
+
+    task run_sync_resets();
+      bit [31:0] words[$];
+      bit [31:0] back[$];
+      bit [31:0] unused[$];
+      air_packet p;
+      realtime release_time;
+
+      fresh_model();
+      irq_enable_shadow = 0;
+      chip_reset();
+      write_reg(CTRL, 32'h0F0);
+      write_thresholds(SYNC_LE, {KeptLe, KeptClassic});
+
+      // Soft reset with packets on the air and the host draining
+      plan_packet(1, new_packet(0, 4'h2, 0, 800));
+      plan_packet(1, new_packet(1, 4'h2, 0, 1200));
+      sync_reset_traffic(1);
+      run_slots(1);
+      wait_until(slot_start(1) + cycles(3000));
+      stop_draining();
+      write_reg(CTRL, 32'h0F1);
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE in soft reset", words[0], KeptLe);
+      expect_equal("SYNC_CLASSIC in soft reset", words[1], KeptClassic);
+      write_thresholds(SYNC_CLASSIC, {SoftClassic});
+      cut_air();
+      write_reg(CTRL, 32'h0F0);
+      release_time = spi.last_rise_time;
+
+      // The first transfer after the release
+      spi.transfer(1, SYNC_LE, 2, unused, words, 0, 20.0, 0.0);
+      $display("note: the read of SYNC_LE had its address %0.0f cycles after the last bit of the release",
+               (spi.last_rise_time - 144.0 * spi.half_period - release_time) / period);
+      expect_equal("SYNC_LE in the first transfer after soft reset", words[0], KeptLe);
+      expect_equal("SYNC_CLASSIC written in soft reset, first transfer after it", words[1], SoftClassic);
+
+      // The lanes use the kept error limit of 1: an access address with two
+      // errors is missed, a clean one is found
+      scoreboard = new();
+      plan.delete();
+      reference.soft_reset();
+      p = new_packet(1, 4'h2, 0, 800);
+      p.access_errors = 2;
+      plan_packet(1, p);
+      plan_packet(1, new_packet(0, 4'h2, 0, 1200));
+      plan_packet(1, new_packet(0, 4'h2, 4, 7600));
+      sync_reset_traffic(0);
+      fork
+        run_slots(1);
+        begin
+          // A SYNC_LE word cut at bit 20 by spi_cs_n, then an exact read
+          wait_until(slot_start(1) + cycles(3000));
+          words = {32'h0000_0000};
+          spi.transfer(0, SYNC_LE, 1, words, unused, 12, 20.0, 0.0);
+          spi.transfer(1, SYNC_LE, 1, unused, back, 0, 20.0, 0.0);
+          expect_equal("SYNC_LE after a write cut at bit 20", back[0], KeptLe);
+        end
+      join
+      wait_until(slot_start(1) + cycles(7300));
+      stop_draining();
+      drain_lane(0);
+      expect_equal("lane 0 packets read back under the kept thresholds", scoreboard.matched[0], 1);
+      check_reg("lane 0 SYNCS under the kept thresholds", LANE_BASE + 15'(SYNCS), 1);
+      check_reg("lane 1 SYNCS after two access-address errors under the kept limit of 1", LANE_BASE + 15'(16 + SYNCS), 0);
+
+      // rst_n with a packet on the air, then the earliest transfer
+      pins.monitors_active = 0;
+      pins.rst_n = 0;
+      #(cycles(5));
+      pins.rst_n = 1;
+      pins.monitors_active = 1;
+      irq_enable_shadow = 0;
+      pins.irq_rule = 1;
+      reference.reset_thresholds($realtime);
+      #(period * 12.0);
+      spi.transfer(1, SYNC_LE, 2, unused, words, 0, 20.0, 0.0);
+      expect_equal("SYNC_LE in the first transfer after rst_n in traffic", words[0], SYNC_LE_RESET);
+      expect_equal("SYNC_CLASSIC in the first transfer after rst_n in traffic", words[1], SYNC_CLASSIC_RESET);
+      cut_air();
+    endtask
+
+    //--------------------------------------------------------------------------
+    // Thresholds changed in traffic. Links 0 and 1 are LE 2M and links 2 and 3
+    // BR. They change lanes every slot, so that each lane meets both modes.
+    // After a first slot of 4,000 cycles, slots of 14,000 with the fetch point
+    // at 12,000:
+    //
+    //   slot 1  sync_le_weight on lanes 0 and 1, sync_classic_errors misses on lanes 2 and 3
+    //   slot 2  sync_le_weight on lanes 2 and 3, sync_classic_errors finds on lanes 0 and 1,
+    //           sync_mid_traffic writes SYNC_LE in mid-packet on lanes 2 and 3
+    //   slot 3  sync_mid_traffic misses on lanes 0 and 1, then sync_noise: every lane
+    //           syncs on noise and is held at the fetch point
+    //   slot 4  sync_noise: reset values written back, lanes cut free, packets found
+    //           again, the BR ones as sync_classic_errors finds on lanes 2 and 3
+
+    localparam int SyncSlot = 14000;
+    localparam bit [31:0] WeightAboveLe = 32'h0002_00E1;
+    localparam bit [31:0] WeightMost = 32'h0002_03FF;
+    localparam bit [31:0] NoErrorsClassic = 32'h0000_0060;
+    localparam bit [31:0] MidTrafficLe = 32'h0000_03FF;
+    localparam bit [31:0] MatchAll = 32'h007F_0000;
+
+    // The first bits of each access code are chosen so that the bit errors
+    // put into it fall inside runs of equal bits. An isolated bit error in a
+    // BR sync word comes out as a weak term, which the correlator does not
+    // count as wrong.
+    task setup_sync_link(int link, int mode);
+      bit [31:0] words[$];
+      setup_link(link, mode);
+      if (mode == 3) reference.context_word1[link][7:0] = 8'hAA;
+      else reference.context_word1[link][3:0] = 4'b1100;
+      words = {reference.context_word1[link][31:0], reference.context_word1[link][63:32]};
+      spi.write_words(CONTEXT_BASE + 15'(4 * link + 2), words);
+    endtask
+
+    function air_packet sync_packet(int link, int length, int offset, int errors, bit access_only = 0);
+      air_packet p = new_packet(link, (link < 2) ? 4'h2 : 4'h4, length, offset);
+      p.amplitude = 24.0;
+      p.carrier_offset_hz = 0.0;
+      p.rate_offset_ppm = 0.0;
+      p.modulation_index = (link < 2) ? 0.5 : 0.32;
+      p.access_errors = errors;
+      p.access_only = access_only;
+      return p;
+    endfunction
+
+    // A BR packet whose sync word ends 700 cycles after the fetch point: found,
+    // not held, and cut at the boundary
+    function air_packet found_and_cut(int link, int errors);
+      return sync_packet(link, 0, SyncSlot - 2000 + 700 - 8640, errors);
+    endfunction
+
+    task step_deadline(string what, realtime deadline);
+      checks++;
+      if ($realtime > deadline) bench_error($sformatf("bench plan: %s ended %0.1f ns late", what, $realtime - deadline));
+    endtask
+
+    task check_syncs(string what, int lane);
+      check_reg($sformatf("lane %0d SYNCS after %s", lane, what), LANE_BASE + 15'(16 * lane + SYNCS), scoreboard.syncs[lane]);
+    endtask
+
+    // Missed under a weight of 225 on lanes 0 and 1 and of 1023 on lanes 2
+    // and 3, then found with the reset value
+    task sync_le_weight();
+      for (int slot = 1; slot <= 2; slot++) begin
+        int lane = (slot == 1) ? 0 : 2;
+        wait_until(slot_start(slot) + cycles(4400));
+        check_syncs("an access address under a weight above any window", lane);
+        check_syncs("an access address under a weight above any window", lane + 1);
+        write_thresholds(SYNC_LE, {SYNC_LE_RESET});
+        step_deadline("the SYNC_LE write", slot_start(slot) + cycles(7800));
+      end
+    endtask
+
+    // BR sync words with one error, missed under an error limit of 0, and
+    // with one and four errors found under the reset value
+    task sync_classic_errors();
+      wait_until(slot_start(1) + cycles(10400));
+      check_syncs("a sync word with one error under an error limit of 0", 2);
+      check_syncs("a sync word with one error under an error limit of 0", 3);
+      write_thresholds(SYNC_LE, {WeightMost, SYNC_CLASSIC_RESET});
+      step_deadline("the writes before slot 2", slot_start(2) + cycles(3000));
+    endtask
+
+    // SYNC_LE written while lanes 2 and 3 are inside LE packets and lanes 0
+    // and 1 wait for a BR sync word; the next LE access addresses come in
+    // slot 3 on lanes 0 and 1
+    task sync_mid_traffic(air_packet in_flight);
+      bit [31:0] words[$];
+      wait_until(slot_start(2) + cycles(9000));
+      checks++;
+      if ($realtime < in_flight.sync_time + decision_latency || $realtime > in_flight.end_time - cycles(1000))
+        bench_error("bench plan: the SYNC_LE write is not inside the packet");
+      write_thresholds(SYNC_LE, {MidTrafficLe});
+      spi.read_words(SYNC_LE, 2, words);
+      expect_equal("SYNC_LE after its write in traffic", words[0], MidTrafficLe);
+      expect_equal("SYNC_CLASSIC after a write of SYNC_LE in traffic", words[1], SYNC_CLASSIC_RESET);
+      wait_until(slot_start(3) + cycles(4400));
+      check_syncs("an access address under the pair written in traffic", 0);
+      check_syncs("an access address under the pair written in traffic", 1);
+    endtask
+
+    // Noise at the radio inputs, Gaussian with an rms of 12 codes on I and Q
+    function automatic void put_noise(int radio, int count);
+      repeat (count)
+        air_samples[radio].push_back({baltrum_modulator::quantize(12.0 * baltrum_modulator::gaussian_noise()),
+                                      baltrum_modulator::quantize(12.0 * baltrum_modulator::gaussian_noise())});
+    endfunction
+
+    // The lanes of one mode start to match everything. Each register is
+    // written so that its lanes will be inside a packet at the fetch point: a
+    // BR lane needs 64 symbols of entries after the swap, and an LE packet
+    // found on noise can end 2,400 cycles after its sync.
+    task noise_on(bit [14:0] address, int first_lane);
+      write_thresholds(address, {MatchAll});
+      for (int r = first_lane; r < first_lane + 2; r++) begin
+        lane_noise[r] = 1;
+        lane_sync_in_slot[r] = 1;
+        scoreboard.noise_lane[r] = 1;
+        scoreboard.noise_link[r] = reference.lane_link[r];
+        reference.failures_open[reference.lane_link[r]][reference.lane_channel[r]] = 1;
+      end
+    endtask
+
+    // Reset value back, noise off, and the lanes' packets cut by lane_enable.
+    // What each lane stored is read, and both halves are freed, since the
+    // half of a cut packet is not defined.
+    task noise_off(bit [14:0] address, int first_lane, realtime deadline);
+      bit [31:0] control = 32'h0F6;
+      stop_draining();
+      write_thresholds(address, {(address == SYNC_LE) ? SYNC_LE_RESET : SYNC_CLASSIC_RESET});
+      for (int r = first_lane; r < first_lane + 2; r++) begin
+        air_samples[r].delete();
+        control[4 + r] = 0;
+      end
+      write_reg(CTRL, control);
+      write_reg(CTRL, 32'h0F6);
+      step_deadline("the lanes cut free of noise", deadline);
+      for (int r = first_lane; r < first_lane + 2; r++) begin
+        lane_noise[r] = 0;
+        drain_lane(r);
+        write_reg(LANE_BASE + 15'(16 * r + RELEASE), 32'h3);
+        scoreboard.halves_taken[r] = 0;
+      end
+      draining = 1;
+    endtask
+
+    task sync_noise();
+      wait_until(slot_start(3) + cycles(100));
+      for (int r = 2; r < 4; r++) put_noise(r, 1700);
+      wait_until(slot_start(3) + cycles(4300));
+      for (int r = 0; r < 2; r++) put_noise(r, 1300);
+      wait_until(slot_start(3) + cycles(8800));
+      noise_on(SYNC_CLASSIC, 2);
+      wait_until(slot_start(3) + cycles(10400));
+      noise_on(SYNC_LE, 0);
+      step_deadline("the writes that match everything", slot_start(3) + cycles(11200));
+
+      // Slot 4: LE lanes first; BR lanes once the header of their first
+      // packet on noise has failed its HEC
+      wait_until(slot_start(4) + cycles(100));
+      noise_off(SYNC_LE, 0, slot_start(4) + cycles(2000));
+      for (int r = 0; r < 2; r++) launch_on_lane(sync_packet(r, 0, 3000, 0), r, first_slot + 4);
+      wait_until(slot_start(4) + cycles(2700));
+      noise_off(SYNC_CLASSIC, 2, slot_start(4) + cycles(3900));
+      for (int r = 2; r < 4; r++) launch_on_lane(found_and_cut(r, 1 + 3 * (r - 2)), r, first_slot + 4);
+    endtask
+
+    // Counters of lanes that synced on noise: what the scoreboard expects, and
+    // the packets on noise. Each of those ends as a CRC or HEC failure, except
+    // the one that lane_enable cut, which is not counted.
+    task check_noise_counters();
+      for (int l = 0; l < 4; l++) begin
+        bit [31:0] c[$];
+        int syncs;
+        int stored;
+        int crc;
+        int hec;
+        int aborts;
+        spi.read_words(LANE_BASE + 15'(16 * l + DROPPED), 9, c);
+        expect_equal($sformatf("lane %0d DROPPED in operation", l), c[0], 0);
+        syncs = c[3] - scoreboard.syncs[l];
+        stored = c[4] - scoreboard.packets[l];
+        crc = c[5] - scoreboard.crc_fails[l];
+        hec = c[6] - scoreboard.hec_fails[l];
+        aborts = c[8] - scoreboard.aborts[l];
+        $display("note: lane %0d on noise: %0d syncs, %0d stored, %0d CRC and %0d HEC failures, %0d buffer drops, %0d aborts",
+                 l, syncs, stored, crc, hec, c[7] - scoreboard.buf_drops[l], aborts);
+        expect_range($sformatf("lane %0d syncs on noise", l), syncs, 1, 1000);
+        expect_equal($sformatf("lane %0d packets on noise stored against halves read", l), stored, scoreboard.noise_stored[l]);
+        expect_range($sformatf("lane %0d packets on noise stored against CRC failures", l), stored, 0, crc);
+        expect_range($sformatf("lane %0d syncs on noise less failures and aborts", l), syncs - crc - hec - aborts, 0, 1);
+        if (l >= 2) expect_range($sformatf("lane %0d failures of BR packets on noise", l), crc + hec, 1, 1000);
+      end
+    endtask
+
+    task run_sync_thresholds();
+      air_packet in_flight;
+      bring_up();
+      setup_sync_link(0, 2);
+      setup_sync_link(1, 2);
+      setup_sync_link(2, 3);
+      setup_sync_link(3, 3);
+      write_schedule_entry(0, 2, 3, 0, 1);
+      write_schedule_entry(1, 0, 1, 2, 3);
+
+      for (int k = 0; k < 2; k++) begin
+        plan_packet(1, sync_packet(k, 0, 800, 0, 1));
+        plan_packet(1, sync_packet(k, 0, 5000, 2 * k));
+        plan_packet(1, sync_packet(2 + k, 0, 800, 1, 1));
+        plan_packet(2, sync_packet(k, 0, 800, 0, 1));
+        plan_packet(2, sync_packet(k, 0, 5000, 2 * k));
+        plan_packet(2, found_and_cut(2 + k, 1 + 3 * k));
+        plan_packet(3, sync_packet(k, 0, 800, 0, 1));
+      end
+      in_flight = plan[2][1];
+
+      write_thresholds(SYNC_LE, {WeightAboveLe, NoErrorsClassic});
+      draining = 1;
+      start_schedule(SyncSlot, 2000, 0, 2, 1, 4000);
+      fork
+        run_slots(5);
+        sync_le_weight();
+        sync_classic_errors();
+        sync_mid_traffic(in_flight);
+        sync_noise();
+      join
+      // The BR packets cut at the last boundary are not waited for
+      stop_schedule();
+      final_drain();
+      check_noise_counters();
+      check_schedule_counters();
+      for (int l = 0; l < 4; l++) check_selection_state(l);
+      check_statistics(2);
+      for (int l = 0; l < 4; l++)
+        expect_equal($sformatf("lane %0d packets read back", l), scoreboard.matched[l], (l < 2) ? 2 : 1);
+    endtask
+
   endclass
 
 endpackage
diff -ruN a/tb/baltrum_env.sv b/tb/baltrum_env.sv
--- a/tb/baltrum_env.sv
+++ b/tb/baltrum_env.sv
@@ -76,6 +76,15 @@
       spi.read(address, data);
     endtask
 
+    // SYNC_LE and SYNC_CLASSIC from address on, one word each, with the time
+    // at which each word's last bit was taken
+    task write_thresholds(bit [14:0] address, bit [31:0] values[$]);
+      spi.write_words(address, values);
+      foreach (values[i])
+        reference.write_thresholds(address + 15'(i), values[i],
+                                   spi.last_rise_time - 64.0 * spi.half_period * real'(values.size() - 1 - i));
+    endtask
+
     task check_reg(string name, bit [14:0] address, bit [31:0] wanted, bit [31:0] mask = 32'hFFFF_FFFF);
       bit [31:0] value;
       spi.read(address, value);
@@ -160,27 +169,35 @@
     bit          lane_sync_in_slot[4];
     bit          lane_sync_open[4];
     bit          lane_held_into_slot[4];
+    bit          lane_noise[4];
     int unsigned packets_in_flight;
     int unsigned packets_launched;
     int unsigned frames_checked;
     realtime     hold_margin;
     realtime     decision_latency;
 
+    int unsigned first_length;
+
     function realtime slot_start(int unsigned slot);
-      return enable_time + cycles(longint'(slot - first_slot) * reference.slot_length);
+      if (slot == first_slot || first_length == 0)
+        return enable_time + cycles(longint'(slot - first_slot) * reference.slot_length);
+      return enable_time + cycles(first_length + longint'(slot - first_slot - 1) * reference.slot_length);
     endfunction
 
     function realtime fetch_point(int unsigned slot);
       return slot_start(slot) - cycles(reference.retune_lead);
     endfunction
 
+    // A first slot shorter than the others saves the time of an empty slot.
+    // SLOT_LEN is written again while it runs and takes effect at its end.
     task start_schedule(int unsigned slot_length, int unsigned retune_lead, int unsigned slot_number,
-                                  int unsigned schedule_length, bit repeat_entries);
+                                  int unsigned schedule_length, bit repeat_entries, int unsigned first = 0);
       reference.slot_length = slot_length;
       reference.retune_lead = retune_lead;
       reference.schedule_length = schedule_length;
       reference.schedule_repeat = repeat_entries;
-      write_reg(SLOT_LEN, slot_length);
+      first_length = first;
+      write_reg(SLOT_LEN, (first != 0) ? first : slot_length);
       write_reg(RETUNE_LEAD, retune_lead);
       write_reg(SLOT_NUMBER, slot_number);
       write_reg(SCHED_LEN, schedule_length);
@@ -189,6 +206,7 @@
       enable_time = spi.last_rise_time + cycles(4);
       $display("note: slot timer started near %0.1f ns, slot %0d, %0d cycles a slot, fetch %0d cycles before each boundary",
                enable_time, slot_number, slot_length, retune_lead);
+      if (first != 0) write_reg(SLOT_LEN, slot_length);
       hold_margin = cycles(500);
       decision_latency = cycles(300);
     endtask
@@ -223,7 +241,8 @@
 
         // Fetch point
         wait_until(fetch_point(slot));
-        for (int r = 0; r < 4; r++) busy[r] = lane_busy(r, $realtime);
+        // A lane that syncs on noise is planned to be inside a packet here
+        for (int r = 0; r < 4; r++) busy[r] = lane_noise[r] || lane_busy(r, $realtime);
         frames_mark = frames_seen.size();
         reference.fetch(slot, busy, frames);
 
@@ -345,25 +364,31 @@
             bench_error($sformatf("bench plan: link %0d is not on a free lane in slot %0d", p.link, slot));
           continue;
         end
-        p.lane = lane;
-        p.first_slot = slot;
-        p.channel = reference.lane_channel[lane];
-        p.whitening_seed = reference.lane_seed[lane];
-        p.mode = reference.context_word0[p.link][63:61];
-        p.crc_init = reference.context_word0[p.link][60:37];
-        p.uap = reference.context_word0[p.link][44:37];
-        p.access = reference.context_word1[p.link];
-        p.heard = tuned_on[lane] && tuned_channel[lane] == p.channel && tuned_le[lane] == reference.le_link[p.link];
-        packets_in_flight++;
-        packets_launched++;
-        fork
-          transmit(p, slot_start(slot) + cycles(p.start_offset));
-        join_none
+        launch_on_lane(p, lane, slot);
       end
     endtask
 
+    // A packet from the link's peer on the lane that holds the link
+    task launch_on_lane(air_packet p, int lane, int unsigned slot);
+      p.lane = lane;
+      p.first_slot = slot;
+      p.channel = reference.lane_channel[lane];
+      p.whitening_seed = reference.lane_seed[lane];
+      p.mode = reference.context_word0[p.link][63:61];
+      p.crc_init = reference.context_word0[p.link][60:37];
+      p.uap = reference.context_word0[p.link][44:37];
+      p.access = reference.context_word1[p.link];
+      p.heard = tuned_on[lane] && tuned_channel[lane] == p.channel && tuned_le[lane] == reference.le_link[p.link];
+      packets_in_flight++;
+      packets_launched++;
+      fork
+        transmit(p, slot_start(slot) + cycles(p.start_offset));
+      join_none
+    endtask
+
     task transmit(air_packet p, realtime start);
       bit [11:0] samples[$];
+      int outcome;
       realtime sample_period = cycles(10);
       baltrum_reference::build(p);
       if (!copied_samples(p, samples)) baltrum_modulator::modulate(p, samples);
@@ -398,7 +423,12 @@
       end
 
       wait_until(p.sync_time + decision_latency);
-      if (!p.cut && p.access_errors <= (p.is_le() ? 2 : 4)) begin
+      outcome = reference.sync_outcome(p, p.sync_time, cycles(50), decision_latency);
+      if (outcome < 0)
+        bench_error($sformatf("bench plan: the thresholds leave open whether the lane finds %s", p.describe()));
+      if (p.access_only && outcome != 0)
+        bench_error($sformatf("bench plan: %s is an access code alone that the lane finds", p.describe()));
+      if (!p.cut && outcome == 1) begin
         scoreboard.packet_found(p);
         lane_sync_in_slot[p.lane] = 1;
         wait_until(p.end_time + decision_latency);
@@ -482,7 +512,9 @@
       bit [31:0] descriptors[$];
       spi.read_words(LANE_BASE + 15'(16 * lane + DESC0), 2, descriptors);
       for (int h = 0; h < 2; h++) begin
-        if (descriptors[h][31]) begin
+        if (descriptors[h][31] && scoreboard.noise_half(lane, descriptors[h]))
+          write_reg(LANE_BASE + 15'(16 * lane + RELEASE), 32'(1 << h));
+        else if (descriptors[h][31]) begin
           bit [31:0] header;
           bit [31:0] words[$];
           int count = (descriptors[h][9:0] + 3) / 4;
@@ -569,8 +601,12 @@
       spi.read_words(STATS_BASE + 15'(32 * link), 20, words);
       for (int c = 0; c < reference.channels_of(link); c++) begin
         bit [7:0] value = words[c / 4][8 * (c % 4) +: 8];
-        expect_equal($sformatf("link %0d channel %0d failure count", link, c), value[7:4],
-                     reference.failure_count[link][c]);
+        if (reference.failures_open[link][c])
+          expect_range($sformatf("link %0d channel %0d failure count", link, c), value[7:4],
+                       reference.failure_count[link][c], 15);
+        else
+          expect_equal($sformatf("link %0d channel %0d failure count", link, c), value[7:4],
+                       reference.failure_count[link][c]);
         expect_range($sformatf("link %0d channel %0d interference count", link, c), value[3:0],
                      reference.interference_low[link][c], reference.interference_high[link][c]);
       end
diff -ruN a/tb/baltrum_reference.sv b/tb/baltrum_reference.sv
--- a/tb/baltrum_reference.sv
+++ b/tb/baltrum_reference.sv
@@ -2,10 +2,18 @@
 package baltrum_reference_pkg;
   timeunit 1ns;
   timeprecision 1ps;
+  import baltrum_bench_pkg::*;
   import air_packet_pkg::*;
 
   typedef bit bit_queue_t[$];
 
+  // SYNC_LE and SYNC_CLASSIC as read back, from the time a write reached them
+  typedef struct {
+    realtime   from;
+    bit [31:0] le;
+    bit [31:0] classic;
+  } thresholds_t;
+
   typedef struct {
     bit        valid;
     bit [1:0]  radio;
@@ -168,6 +176,7 @@
         p.gfsk_bits.push_back(((preamble - 1 - i) % 2 == 0) ? !p.access[0] : p.access[0]);
       for (int i = 0; i < 32; i++)
         p.gfsk_bits.push_back(p.access[i] ^ (i < p.access_errors));
+      if (p.access_only) return;
       pdu_first = p.gfsk_bits.size();
       pdu_header = {8'(p.length_field), p.pdu_flags, p.packet_type};
       push_field(p.gfsk_bits, pdu_header, 16);
@@ -199,6 +208,7 @@
         p.gfsk_bits.push_back(p.access[i] ^ (i < 2 * p.access_errors && i % 2 == 0));
       for (int i = 0; i < 4; i++)
         p.gfsk_bits.push_back((i % 2 == 0) ? !p.access[63] : p.access[63]);
+      if (p.access_only) return;
 
       // Header with HEC, whitened, rate 1/3
       header_bits = {p.seqn, p.arqn, p.flow, p.packet_type, p.lt_addr};
@@ -312,8 +322,70 @@
     int unsigned interference_low[32][79];
     int unsigned interference_high[32][79];
 
+    // Failure counts that a lane syncing on noise made unknown
+    bit          failures_open[32][79];
+
+    thresholds_t thresholds[$];
+
     function new();
       foreach (lane_has_link[i]) lane_has_link[i] = 0;
+      thresholds.push_back('{0.0, SYNC_LE_RESET, SYNC_CLASSIC_RESET});
+    endfunction
+
+    // Soft reset: lanes, slot scheduler and channel-quality unit with their
+    // registers. Memories, links and the host registers stay.
+    function automatic void soft_reset();
+      foreach (schedule[e]) schedule[e] = 0;
+      schedule_length = 16;
+      schedule_repeat = 0;
+      slot_length = 75000;
+      retune_lead = 6000;
+      skips = '{0, 0, 0, 0};
+      underruns = 0;
+      foreach (lane_has_link[r]) begin
+        lane_has_link[r] = 0;
+        next_held[r] = 0;
+        next_valid[r] = 0;
+      end
+      foreach (commit_pending[k]) commit_pending[k] = 0;
+    endfunction
+
+    //--------------------------------------------------------------------------
+    // Sync thresholds
+
+    function automatic void write_thresholds(bit [14:0] address, bit [31:0] value, realtime at);
+      thresholds_t t = thresholds[thresholds.size() - 1];
+      t.from = at;
+      if (address == SYNC_LE) t.le = value & SYNC_FIELDS;
+      else t.classic = value & SYNC_FIELDS;
+      thresholds.push_back(t);
+    endfunction
+
+    function automatic void reset_thresholds(realtime at);
+      thresholds.push_back('{at, SYNC_LE_RESET, SYNC_CLASSIC_RESET});
+    endfunction
+
+    function automatic bit [31:0] thresholds_at(bit le, realtime at);
+      int i = thresholds.size() - 1;
+      while (i > 0 && thresholds[i].from > at) i--;
+      return le ? thresholds[i].le : thresholds[i].classic;
+    endfunction
+
+    // Whether a lane finds the access code whose last bit is on the air at
+    // sync_time: 1 found, 0 missed, -1 not defined. A weight above what any
+    // window can score (7 a term) finds nothing. Below the reset weight, or
+    // above the reset error limit, false windows can match first, and a write
+    // close to the sync may act on either side of it.
+    function automatic int sync_outcome(air_packet p, realtime sync_time, realtime earlier, realtime later);
+      bit [31:0] value = thresholds_at(p.is_le(), sync_time);
+      bit [31:0] reset_value = p.is_le() ? SYNC_LE_RESET : SYNC_CLASSIC_RESET;
+      for (int i = 1; i < thresholds.size(); i++)
+        if (thresholds[i].from > sync_time - earlier && thresholds[i].from < sync_time + later &&
+            (p.is_le() ? thresholds[i].le != thresholds[i - 1].le : thresholds[i].classic != thresholds[i - 1].classic))
+          return -1;
+      if (value[9:0] > 7 * (p.is_le() ? 32 : 64)) return 0;
+      if (value[9:0] != reset_value[9:0] || value[22:16] > reset_value[22:16]) return -1;
+      return p.access_errors <= value[22:16];
     endfunction
 
     function automatic int unsigned channels_of(int unsigned link);
diff -ruN a/tb/baltrum_scoreboard.sv b/tb/baltrum_scoreboard.sv
--- a/tb/baltrum_scoreboard.sv
+++ b/tb/baltrum_scoreboard.sv
@@ -211,6 +211,21 @@
                                 w, a.lane, cleared_words[i][w], b.lane, cleared_words[j][w]));
     endfunction
 
+    // A lane syncing on noise stores packets that no peer sent, with a failed
+    // CRC. Such a half is counted and freed unread, unless an expected packet
+    // has its descriptor, whatever its CRC flag.
+    bit          noise_lane[4];
+    int unsigned noise_link[4];
+    int unsigned noise_stored[4];
+
+    function automatic bit noise_half(int lane, bit [31:0] descriptor);
+      if (!noise_lane[lane] || descriptor[30] || descriptor[28:24] != noise_link[lane]) return 0;
+      foreach (stored[lane][i])
+        if ((stored[lane][i].descriptor | 32'h4000_0000) == (descriptor | 32'h4000_0000)) return 0;
+      noise_stored[lane]++;
+      return 1;
+    endfunction
+
     function automatic int outstanding(int lane);
       return stored[lane].size();
     endfunction
diff -ruN a/tb/baltrum_tb.sv b/tb/baltrum_tb.sv
--- a/tb/baltrum_tb.sv
+++ b/tb/baltrum_tb.sv
@@ -214,11 +214,19 @@
       "holds":       bench.run_holds();
       "whitening":   bench.run_whitening();
       "hopmaps":     bench.run_hopmaps();
-      "contexts":    bench.run_contexts();
+      "contexts": begin
+        bench.run_contexts();
+        bench.next_scenario();
+        bench.run_sync_thresholds();
+      end
       "spi_resets": begin
         bench.run_spi_resets();
         bench.next_scenario();
         bench.run_lane3_resets();
+        bench.next_scenario();
+        bench.run_sync_registers();
+        bench.next_scenario();
+        bench.run_sync_resets();
       end
       "bist": begin
         bench.run_bist();
diff -ruN a/tb/bist_faults_tb.sv b/tb/bist_faults_tb.sv
--- a/tb/bist_faults_tb.sv
+++ b/tb/bist_faults_tb.sv
@@ -55,8 +55,11 @@
   // Clock
   realtime period = 8.333;
 
+  bit      clock_stop;
+
   // Edges are placed from the start of time, so that rounding each half
-  // period to the time precision does not drift over a 5,000-cycle count
+  // period to the time precision does not drift over a 5,000-cycle count.
+  // A stop holds clk low and keeps the edges in their places.
   initial begin
     real     value;
     realtime next_edge;
@@ -66,10 +69,25 @@
     forever begin
       next_edge += period / 2.0;
       #(next_edge - $realtime);
-      clk = ~clk;
+      if (clk || !clock_stop) clk = ~clk;
     end
   end
 
+  // test_mode changes only with clk stopped and spi_cs_n high. The clock
+  // counts as stopped after a whole period without an edge, or before its
+  // first edge.
+  realtime clock_edge_time = 0.0;
+
+  always @(posedge clk or negedge clk) clock_edge_time = $realtime;
+
+  always @(test_mode)
+    if ($realtime > 0.0) begin
+      checks++;
+      if (host_bus.cs_n !== 1'b1 || (clock_edge_time > 0.0 && $realtime - clock_edge_time < period))
+        bench_error($sformatf("test_mode changed to %b with spi_cs_n %b and the last clk edge %0.1f ns before",
+                              test_mode, host_bus.cs_n, $realtime - clock_edge_time));
+    end
+
   // bist_done edges
   int done_rises;
   int done_falls;
@@ -122,6 +140,16 @@
     #(period * 0.5);
   endtask
 
+  // Three periods of stopped clock around the change, so that the change is
+  // a whole period from any edge
+  task automatic set_test_mode(bit value);
+    clock_stop = 1;
+    #(3.0 * period);
+    test_mode = value;
+    #(period);
+    clock_stop = 0;
+  endtask
+
   task automatic chip_reset();
     rst_n = 0;
     wait_cycles(8);
@@ -203,7 +231,7 @@
     foreach (fault_hits[m]) fault_hits[m] = 0;
     done_rises = 0;
     done_falls = 0;
-    test_mode = 1;
+    set_test_mode(1);
     wait_cycles(4);
     bist_start = 1;
     start_edge = $realtime - 0.5 * period;
@@ -223,7 +251,7 @@
     checks++;
     if (host_irq !== expect_fail)
       bench_error($sformatf("%s: host_irq %b in test mode after BIST, fail flag %b expected", what, host_irq, expect_fail));
-    test_mode = 0;
+    set_test_mode(0);
     wait_cycles(10);
     write_reg(CTRL, control);
     check_result(what);
