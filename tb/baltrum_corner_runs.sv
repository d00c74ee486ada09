// Runs of the main bench that step the chip cycle by cycle: BIST from the
// pin beside lane traffic, resets while lane 3 counts, the last payload word,
// a hop-map commit at the end of BIST, and slot swaps at every phase
package baltrum_corner_runs_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import air_packet_pkg::*;
  import baltrum_reference_pkg::*;
  import spi_host_pkg::*;
  import baltrum_runs_pkg::*;

  // Edges of clk as the top module sees them. Delays in the simulators are
  // rounded to the time precision, so after many cycles the edges drift away
  // from multiples of the period, and the cycle-exact steps below follow the
  // clock itself.
  longint unsigned clock_count;
  realtime         clock_rise_time;
  realtime         clock_fall_time;

  // Edge count at the rise of bist_done
  longint unsigned bist_done_count;

  // clk edges counted when rst_n last rose, and at the last edge entering
  // phase 0 of the core frame
  longint unsigned reset_release_count;
  longint unsigned phase0_count;

  class baltrum_corner_runs extends baltrum_runs;

    function new(virtual bench_pins pins, spi_host spi, realtime period);
      super.new(pins, spi, period);
    endfunction

    // Between two scenarios of one run the host stops draining, so that the
    // next one starts from its own bring-up like a run of its own
    task next_scenario();
      stop_draining();
      drain_mask = 4'hF;
      #(cycles(100));
    endtask

    task next_fall();
      realtime last = clock_fall_time;
      while (clock_fall_time == last) #(period / 16.0);
    endtask

    // As in the environment, without the SPI port, which the run has stopped
    // using, and ending at a falling edge of the clock itself for the
    // cycle-exact steps below
    task set_test_mode(bit value);
      pins.clock_stop = 1;
      #(cycles(3));
      pins.test_mode = value;
      #(cycles(1));
      pins.clock_stop = 0;
      next_fall();
    endtask

    // Read in test mode, where the SPI registers run on clk: one bit per
    // cycle, driven after the falling edge and read after the rising edge
    task clocked_read(bit [14:0] address, int count, output bit [31:0] words[$]);
      bit stream[$];
      bit seen[$];
      spi.port_lock.get(1);
      for (int i = 7; i >= 0; i--) stream.push_back((i == 7) ? 1'b1 : address[8 + i]);
      for (int i = 7; i >= 0; i--) stream.push_back(address[i]);
      repeat (8 + 32 * count) stream.push_back(1'b0);
      foreach (stream[b]) begin
        next_fall();
        wait_until(clock_fall_time + 0.1 * period);
        spi.bus.cs_n = 0;
        spi.bus.mosi = stream[b];
        wait_until(clock_fall_time + 0.7 * period);
        seen.push_back(spi.bus.miso);
      end
      next_fall();
      wait_until(clock_fall_time + 0.1 * period);
      spi.bus.cs_n = 1;
      spi.bus.mosi = 0;
      words.delete();
      for (int w = 0; w < count; w++) begin
        bit [31:0] value;
        for (int i = 0; i < 32; i++) value[31 - i] = seen[24 + 32 * w + i];
        words.push_back(value);
      end
      wait_until($realtime + cycles(10));
      spi.port_lock.put(1);
    endtask

    task check_clocked(string name, bit [14:0] address, bit [31:0] wanted, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] words[$];
      clocked_read(address, 1, words);
      expect_equal(name, words[0] & mask, wanted & mask);
    endtask

    // A second link with the same context and hop map as the first, so that
    // its lane selects the same channel and receives the same samples
    task twin_link(int link, int twin);
      bit [31:0] words[$];
      reference.context_word0[twin] = reference.context_word0[link];
      reference.context_word1[twin] = reference.context_word1[link];
      reference.hop_map[twin] = reference.hop_map[link];
      reference.le_link[twin] = reference.le_link[link];
      reference.hop_increment[twin] = reference.hop_increment[link];
      reference.last_unmapped[twin] = reference.last_unmapped[link];
      reference.clock_offset[twin] = reference.clock_offset[link];
      reference.commit_pending[twin] = 0;
      words = {reference.context_word0[twin][31:0], reference.context_word0[twin][63:32],
               reference.context_word1[twin][31:0], reference.context_word1[twin][63:32]};
      spi.write_words(CONTEXT_BASE + 15'(4 * twin), words);
      write_hop_map(twin);
    endtask

    function air_packet clean_packet(int link, int length, int offset);
      air_packet p = new_packet(link, 4'h2, length, offset);
      p.amplitude = 24.0;
      p.carrier_offset_hz = 0.0;
      p.rate_offset_ppm = 0.0;
      p.modulation_index = 0.5;
      return p;
    endfunction

    function air_packet twin_packet(air_packet p, int link);
      air_packet t = clean_packet(link, 0, p.start_offset);
      t.pdu_flags = p.pdu_flags;
      t.payload = p.payload;
      repeat_samples(p, t);
      return t;
    endfunction

    //--------------------------------------------------------------------------
    // Pin-started BIST in the middle of a slot with all four radios receiving.
    // Lanes 0 and 1 receive twin packets across the end of BIST, lane 2 holds
    // a packet that the host has not read, and lane 3 finds a sync during BIST.

    // Cycles from the first sample of the twins to the clk edge before
    // bist_start rises. This value puts the write of the twins' payload word 3
    // into the cycle before the one in which BIST ends, so that a write let
    // through in the last cycles of the run shows as a difference between the
    // twins. It was found at seed 1 by stepping the value with that write let
    // through (mutant 96 of the mutant check): 6654 and 6655 catch it. The
    // random payloads and addresses decide the cycle, so the value moves when
    // the bench's random stream does (it was 6664 while the radio models drew
    // from that stream). The checks hold for any value, but another one does
    // not test that cycle.
    int unsigned aim_cycles = 6654;

    task run_bist_traffic();
      localparam int SlotLength = 42000;
      air_packet early[4];
      air_packet twins[2];
      air_packet late[4];
      air_packet during;
      realtime first_sample;
      realtime start_edge;
      realtime bist_end;
      longint unsigned first_count;
      bit [31:0] words[$];
      bit [31:0] accepted_during;
      bit [31:0] value;
      int unsigned aim;

      if ($value$plusargs("aim_cycles=%d", aim)) aim_cycles = aim;
      bring_up();
      setup_link(0, 2, 0, -1, 7, 3);
      twin_link(0, 1);
      setup_link(2, 2);
      setup_link(3, 2);
      write_schedule_entry(0, 0, 1, 2, 3);

      // Counts of a link that is not scheduled, for BIST to clear
      begin
        bit [7:0] bytes[79];
        foreach (bytes[c]) bytes[c] = 8'h21;
        write_statistics(5, bytes);
      end

      // Before BIST: a short packet on every lane, the one on lane 2 left unread
      for (int r = 0; r < 4; r++) begin
        early[r] = (r == 1) ? twin_packet(early[0], 1) : clean_packet(r, 8, (r < 2) ? 800 : 800 + 100 * r);
        plan_packet(1, early[r]);
      end
      twins[0] = clean_packet(0, 24, 11000);
      twins[1] = twin_packet(twins[0], 1);
      plan_packet(1, twins[0]);
      plan_packet(1, twins[1]);
      during = clean_packet(3, 12, 18500);
      plan_packet(1, during);
      for (int r = 0; r < 4; r++) begin
        late[r] = clean_packet(r, 8, 31000 + 120 * r);
        plan_packet(1, late[r]);
      end
      drain_mask = 4'b1011;
      draining = 1;
      start_schedule(SlotLength, 2000, 0, 1, 1);
      run_slots(1);

      // First sample of the twins: radio 1 takes it at a rising edge of clk
      wait_until(slot_start(first_slot + 1) + cycles(twins[1].start_offset));
      while (air_samples[1].size() == 0) #(period / 4.0);
      begin
        int queued = air_samples[1].size();
        while (air_samples[1].size() == queued) #(period / 4.0);
      end
      first_sample = clock_rise_time;
      first_count = clock_count;

      // Test mode, then the start, 3 cycles wide, a quarter cycle after an edge
      wait_until(first_sample + cycles(aim_cycles - 600));
      stop_draining();
      if (clock_count > first_count + aim_cycles - 200)
        bench_error("bench plan: host still busy 200 cycles before the BIST start");
      pins.irq_rule = 0;
      set_test_mode(1);
      while (clock_count < first_count + aim_cycles) #(period / 4.0);
      start_edge = clock_rise_time;
      wait_until(start_edge + 0.25 * period);
      pins.bist_done_rule = 0;
      pins.bist_start = 1;
      #(cycles(3));
      pins.bist_start = 0;

      // While BIST runs: lanes keep counting, memories are refused
      #(cycles(30));
      checks++;
      if (chip_bist_done !== 1'b0) bench_error("bist_done still high after a start from the pin");
      check_clocked("STATUS during a pin BIST", STATUS, 32'h0000_0200, 32'h0000_0F00);
      check_clocked("BIST_STATUS during a pin BIST", BIST_STATUS, 32'h0000_0001);
      check_clocked("packet buffer 1 during a pin BIST", PBUF_BASE + 15'd512 + 15'd256, REFUSED_BIST);
      check_clocked("statistics during a pin BIST", STATS_BASE, REFUSED_BIST);
      clocked_read(LANE_BASE + 15'(16 + ACCEPTED), 1, words);
      accepted_during = words[0];
      #(cycles(2000));
      clocked_read(LANE_BASE + 15'(16 + ACCEPTED), 1, words);
      expect_range("lane 1 ACCEPTED over 2,000 cycles of BIST", words[0] - accepted_during, 195, 210);
      check_clocked("packet buffer 0 late in a pin BIST", PBUF_BASE, REFUSED_BIST);
      checks++;
      if (chip_host_irq !== 1'b0) bench_error("host_irq (the BIST fail flag in test mode) high during a passing run");

      while (chip_bist_done !== 1'b1 && clock_count < first_count + aim_cycles + 12000) #(period / 4.0);
      bist_end = clock_rise_time;
      checks++;
      if (chip_bist_done !== 1'b1) bench_error("pin BIST did not end within 12,000 cycles");
      $display("pin BIST ended %0d cycles after the start edge, %0d cycles after the twins' first sample",
               clock_count - first_count - aim_cycles, clock_count - first_count);
      expect_range("cycles from the first edge with bist_start high to bist_done",
                   clock_count - first_count - aim_cycles - 1, 5130, 5131);
      pins.bist_done_rule = 2;
      reference.bist_clears_memories();
      check_clocked("BIST_STATUS after a pin BIST in traffic", BIST_STATUS, 32'h0000_0002);
      #(cycles(5));
      checks++;
      if (chip_host_irq !== 1'b0) bench_error("host_irq (the BIST fail flag in test mode) high after a passing run");
      set_test_mode(0);
      #(cycles(10));

      // Payloads as BIST left them: the unread packet of lane 2 and the words
      // of the twins and of the packet on lane 3 written before BIST ended
      begin
        int lost;
        int kept;
        air_packet held[4] = '{twins[0], twins[1], early[2], during};
        foreach (held[i]) begin
          baltrum_reference::bist_payload_words(held[i], bist_end, cycles(10), decision_latency, lost, kept);
          $display("note: %s, words 0 to %0d cleared, from %0d kept", held[i].describe(), lost - 1, kept);
          scoreboard.payload_cleared(held[i], lost, kept);
        end
        if (kept != 0) bench_error("bench plan: a payload word of the packet on lane 3 is written during BIST");
      end

      if (during.sync_time < start_edge || during.sync_time > bist_end)
        bench_error("bench plan: the sync of the packet on lane 3 is not heard during BIST");

      // After BIST: the schedule stops before the next fetch point, which
      // would read the cleared contexts and hop maps. The done event, status
      // and the cleared memories follow.
      stop_schedule();
      if ($realtime >= fetch_point(first_slot + 2))
        bench_error($sformatf("bench plan: the schedule stop landed at %0.1f ns, after the fetch point of slot %0d",
                              $realtime, first_slot + 2));
      read_irq_status(value);
      expect_equal("IRQ_STATUS BIST done after a pin BIST", value[11], 1);
      write_reg(IRQ_STATUS, 32'h800);
      check_reg("STATUS after a pin BIST in traffic", STATUS, 32'h0000_0400, 32'h0000_0F00);
      check_reg("BIST_STATUS after test mode", BIST_STATUS, 32'h0000_0002);
      for (int l = 0; l < 4; l++) check_selection_state(l);
      for (int l = 0; l < 4; l++) check_statistics(l);
      check_statistics(5);
      spi.read_words(CONTEXT_BASE, 8, words);
      foreach (words[w]) expect_equal($sformatf("context word 0x%0h after a pin BIST", CONTEXT_BASE + 15'(w)), words[w], 0);
      drain_mask = 4'hF;
      draining = 1;

      // Packets after BIST, on lanes that keep their links
      wait_packets_done();
      final_drain();
      check_lane_counters();
      scoreboard.compare_twins(twins[0], twins[1]);
      begin
        int i = scoreboard.cleared_index(twins[0]);
        int j = scoreboard.cleared_index(twins[1]);
        for (int w = 0; w < 6; w++)
          $display("note: twin payload word %0d read 0x%08h on lane 0 and 0x%08h on lane 1",
                   w, scoreboard.cleared_words[i][w], scoreboard.cleared_words[j][w]);
      end
      for (int r = 0; r < 4; r++)
        expect_equal($sformatf("lane %0d packets read back", r), scoreboard.matched[r], (r == 2) ? 2 : 3);
    endtask

    //--------------------------------------------------------------------------
    // Resets that fall while lane 3 counts its samples. After each one, links
    // 2 and 3 are twins on lanes 2 and 3: they receive the same samples in the
    // same cycles, so both lanes save the same loop state at the next swap.
    // A lane whose sample count kept its value through the reset takes another
    // timing phase from the sync, and saves it. That phase would be wrong on
    // any other lane that restores the link later.

    // clk edge at which CYCLE reads the given value; the count starts two
    // edges after rst_n rises, behind the reset synchronizer
    function longint unsigned chip_cycle_edge(longint unsigned chip_cycle);
      return chip_cycle + reset_release_count + 2;
    endfunction

    // Middle of a cycle in which lane 3 has counted 12 m + index samples
    // since its first one at first_stamp, at least 'earliest' edges ahead
    function longint unsigned count_edge(longint unsigned first_stamp, int index, longint unsigned earliest);
      longint unsigned edge_count = chip_cycle_edge(first_stamp) + 10 * index + 5;
      while (edge_count < earliest) edge_count += 120;
      return edge_count;
    endfunction

    task wait_edge(longint unsigned edge_count);
      while (clock_count < edge_count) #(period / 4.0);
    endtask

    task read_first_stamp_lane(int lane, output longint unsigned first_stamp);
      bit [31:0] value;
      read_reg(LANE_BASE + 15'(16 * lane + FIRST_STAMP), value);
      first_stamp = value;
    endtask

    task setup_twins(int packet_count);
      setup_link(0, 1);
      setup_link(1, 1);
      setup_link(2, 1);
      twin_link(2, 3);
      write_schedule_entry(0, 0, 1, 2, 3);
      for (int slot = 1; slot <= packet_count; slot++) begin
        air_packet twin = new_packet(2, 4'h2, 0, 900);
        for (int r = 0; r < 2; r++) plan_packet(slot, new_packet(r, 4'h2, 0, 700 + 300 * r));
        plan_packet(slot, twin);
        plan_packet(slot, twin_packet_of(twin, 3));
      end
    endtask

    // Same signal as the source, for a twin link
    function air_packet twin_packet_of(air_packet p, int link);
      air_packet t = new_packet(link, 4'h2, 0, p.start_offset);
      t.pdu_flags = p.pdu_flags;
      t.payload = p.payload;
      repeat_samples(p, t);
      return t;
    endfunction

    task check_twin_state(string when);
      bit [31:0] state[$];
      bit [31:0] twin[$];
      spi.read_words(CONTEXT_BASE + 15'd8, 1, state);
      spi.read_words(CONTEXT_BASE + 15'd12, 1, twin);
      $display("note: %s, loop state saved for link 2 0x%05h, for link 3 0x%05h", when, state[0][19:0], twin[0][19:0]);
      expect_equal($sformatf("link 3 timing phase against its twin link 2, %s", when), twin[0][19:16], state[0][19:16]);
      expect_equal($sformatf("link 3 integrator against its twin link 2, %s", when), twin[0][15:0], state[0][15:0]);
    endtask

    task fresh_model();
      reference = new();
      scoreboard = new();
      plan.delete();
      foreach (air_samples[r]) air_samples[r].delete();
    endtask

    task run_lane3_resets();
      localparam int SlotLength = 14000;
      longint unsigned first_stamp;
      longint unsigned edge_count;
      longint unsigned write_edges;
      realtime write_start;

      // Soft reset in mid-packet, landing after the sixth sample of a symbol
      // period of lane 3's count, so that a count kept through it is 6
      bring_up();
      setup_twins(1);
      read_first_stamp_lane(3, first_stamp);
      draining = 1;
      start_schedule(SlotLength, 2000, 0, 1, 1);
      run_slots(1);
      wait_until(slot_start(first_slot + 1) + cycles(7000));
      stop_draining();
      write_start = $realtime;
      write_reg(STATUS, 32'h0);
      write_edges = longint'((spi.last_rise_time - write_start) / period) + 4;
      edge_count = count_edge(first_stamp, 6, clock_count + write_edges + 20);
      wait_edge(edge_count - write_edges);
      write_reg(CTRL, 32'h0F1);
      $display("note: soft reset reached the core near clk edge %0d, lane 3 count aimed at 6 (edge %0d)",
               clock_count - longint'(($realtime - spi.last_rise_time) / period) + 4, edge_count);
      check_reg("lane 3 ACCEPTED in soft reset", LANE_BASE + 15'(48 + ACCEPTED), REFUSED_SOFT);
      wait_packets_done();

      // Twins after the soft reset, then rst_n in mid-packet in the next slot,
      // three samples into a symbol period
      fresh_model();
      write_reg(STATUS, 32'h3);
      write_reg(CTRL, 32'h0F0);
      setup_twins(2);
      read_first_stamp_lane(3, first_stamp);
      draining = 1;
      start_schedule(SlotLength, 2000, 0, 1, 1);
      run_slots(2);
      check_twin_state("after a soft reset in traffic");
      wait_until(slot_start(first_slot + 2) + cycles(7000));
      stop_draining();
      for (int l = 0; l < 4; l++)
        expect_equal($sformatf("lane %0d packets read back after a soft reset in traffic", l), scoreboard.matched[l], 1);
      edge_count = count_edge(first_stamp, 3, clock_count + 20);
      wait_edge(edge_count);
      wait_until(clock_rise_time + 0.5 * period);
      pins.monitors_active = 0;
      pins.rst_n = 0;
      #(cycles(5));
      pins.rst_n = 1;
      wait_packets_done();

      // Twins after rst_n, with every packet and counter checked
      bring_up();
      setup_twins(1);
      draining = 1;
      start_schedule(SlotLength, 2000, 0, 1, 1);
      run_slots(2);
      stop_schedule();
      wait_packets_done();
      final_drain();
      check_lane_counters();
      for (int l = 0; l < 4; l++)
        expect_equal($sformatf("lane %0d packets read back after rst_n in traffic", l), scoreboard.matched[l], 1);
      check_twin_state("after rst_n in traffic");
    endtask

    //--------------------------------------------------------------------------
    // Slot swaps at every phase of the core frame and of a correlator entry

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

    //--------------------------------------------------------------------------
    // Survivors 106 and 27 of the mutant check: the last word of a payload,
    // and a hop-map commit at the end of a pin BIST

    // Write in test mode, one bit per clk cycle like clocked_read. Returns the
    // clock count at the rising edge that takes the 32nd data bit.
    task clocked_write(bit [14:0] address, bit [31:0] data, output longint unsigned last_edge);
      bit stream[$];
      spi.port_lock.get(1);
      for (int i = 7; i >= 0; i--) stream.push_back((i == 7) ? 1'b0 : address[8 + i]);
      for (int i = 7; i >= 0; i--) stream.push_back(address[i]);
      for (int i = 31; i >= 0; i--) stream.push_back(data[i]);
      foreach (stream[b]) begin
        next_fall();
        wait_until(clock_fall_time + 0.1 * period);
        spi.bus.cs_n = 0;
        spi.bus.mosi = stream[b];
      end
      last_edge = clock_count + 1;
      next_fall();
      wait_until(clock_fall_time + 0.1 * period);
      spi.bus.cs_n = 1;
      spi.bus.mosi = 0;
      wait_until($realtime + cycles(10));
      spi.port_lock.put(1);
    endtask

    // Bytes of the last payload word beyond the payload read 0, also after a
    // packet of the same lane was cut in the middle of a word. Each lane has a
    // link of its own. A 24-byte packet on each lane finds its sync after the
    // fetch point of slot 2 and is cut at that boundary with two payload bytes
    // received, and a 1-byte packet follows in slot 2.
    task run_tail_bytes();
      localparam int SlotLength = 8000;
      localparam int Lead = 3000;
      air_packet cut[4];
      air_packet tail[4];
      bring_up();
      for (int l = 0; l < 4; l++) setup_link(l, 2);
      write_schedule_entry(0, 0, 1, 2, 3);
      for (int l = 0; l < 4; l++) begin
        cut[l] = clean_packet(l, 24, 0);
        foreach (cut[l].payload[b]) cut[l].payload[b] = 8'hA5 ^ 8'(b);
        tail[l] = clean_packet(l, 1, 800 + 40 * l);
        plan_packet(1, cut[l]);
        plan_packet(2, tail[l]);
      end

      // Sync 2,310 cycles before the boundary on the air. The PDU header takes
      // 960 cycles and each byte 480, so with the decisions' latency of up to
      // 300 cycles exactly two bytes are in at the cut. The first sample of an
      // LE 2M packet is 288 samples before its sync.
      for (int l = 0; l < 4; l++) cut[l].start_offset = SlotLength - 2310 - 2880 + 40 * l;

      drain_mask = 4'h0;
      draining = 1;
      start_schedule(SlotLength, Lead, 0, 1, 1);
      run_slots(2);
      stop_schedule();
      wait_packets_done();
      stop_draining();
      for (int l = 0; l < 4; l++) begin
        checks++;
        if (!cut[l].cut) bench_error($sformatf("bench plan: %s was not cut at the boundary", cut[l].describe()));
        check_tail_word(l, tail[l]);
      end
      drain_mask = 4'hF;
      final_drain();
      check_lane_counters();
      for (int l = 0; l < 4; l++) expect_equal($sformatf("lane %0d packets read back", l), scoreboard.matched[l], 1);
    endtask

    task check_tail_word(int lane, air_packet p);
      bit [31:0] descriptors[$];
      bit [31:0] words[$];
      int found = 0;
      int count = (p.payload.size() + 3) / 4;
      int used = p.payload.size() % 4;
      spi.read_words(LANE_BASE + 15'(16 * lane + DESC0), 2, descriptors);
      for (int h = 0; h < 2; h++)
        if (descriptors[h][31] && descriptors[h][9:0] == 10'(p.payload.size())) begin
          found++;
          spi.read_words(PBUF_BASE + 15'(512 * lane + 256 * h), count, words);
          expect_equal($sformatf("lane %0d half %0d: bytes %0d to 3 of the last payload word of %s", lane, h, used, p.describe()),
                       words[count - 1] >> (8 * used), 0);
        end
      expect_equal($sformatf("lane %0d halves holding a %0d-byte packet", lane, p.payload.size()), found, 1);
    endtask

    // HOP_COMMIT at the end of a pin BIST. The instant of a commit goes to
    // statistics word 12, and a write that meets the run up to and including
    // the cycle in which it ends is lost, so word 12 reads 0. In test mode the
    // write comes five cycles after the clk edge that takes the 32nd bit, and
    // bist_done rises at the end of the cycle 5,130 edges after the first edge
    // with bist_start high. Aims are edges before that rise.
    int commit_aims[2] = '{5, 4};

    task run_bist_commit();
      bit [31:0] value;
      bit [31:0] words[$];
      bring_up(0);
      write_reg(CTRL, 32'h000);
      foreach (commit_aims[k]) begin
        longint unsigned first_edge;
        longint unsigned last_edge;
        int unsigned instant = 16'h0100 + k;
        bit lost = commit_aims[k] >= 5;
        write_reg(HOP_LOCK, 3);
        pins.irq_rule = 0;
        set_test_mode(1);
        first_edge = clock_count + 3;
        while (clock_count < first_edge - 1) #(period / 4.0);
        wait_until(clock_rise_time + 0.25 * period);
        pins.bist_done_rule = 0;
        pins.bist_start = 1;
        #(cycles(3));
        pins.bist_start = 0;

        // 48 bits: command, address and data
        while (clock_count < first_edge + 5130 - commit_aims[k] - 48) #(period / 4.0);
        clocked_write(HOP_COMMIT, {16'(instant), 16'd3}, last_edge);
        expect_equal("edges from the first with bist_start high to the commit's last bit", last_edge - first_edge,
                     5130 - commit_aims[k]);
        while (chip_bist_done !== 1'b1 && clock_count < first_edge + 6000) #(period / 4.0);
        expect_equal("edges from the first with bist_start high to bist_done", bist_done_count - first_edge, 5130);
        pins.bist_done_rule = 2;
        set_test_mode(0);
        #(cycles(10));
        spi.read_words(STATS_BASE + 15'(2 * (16 * 3 + 12)), 2, words);
        expect_equal($sformatf("link 3 statistics word 12 after a commit %0d edges before bist_done", commit_aims[k]),
                     {words[1], words[0]}, lost ? 0 : instant);
        check_reg("COMMIT_PENDING after a commit at the end of BIST", COMMIT_PENDING, 32'h8);
        write_reg(HOP_CANCEL, 3);
        check_reg("COMMIT_PENDING after cancel", COMMIT_PENDING, 0);
        write_reg(IRQ_STATUS, 32'hFFF);
      end
    endtask

  endclass

endpackage
