// Bench environment: register access, slot engine, host drain and end checks
package baltrum_env_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import air_packet_pkg::*;
  import baltrum_reference_pkg::*;
  import baltrum_modulator_pkg::*;
  import baltrum_scoreboard_pkg::*;
  import spi_host_pkg::*;

  class baltrum_env;
    virtual bench_pins pins;
    spi_host           spi;
    realtime           period;
    baltrum_reference  reference;
    baltrum_scoreboard scoreboard;

    function new(virtual bench_pins pins, spi_host spi, realtime period);
      this.pins = pins;
      this.spi = spi;
      this.period = period;
      reference = new();
      scoreboard = new();
    endfunction

    task wait_cycles(int n);
      // Polling the clock through the interface does not settle in every
      // simulator, so the edges are computed from the period instead
      realtime next_edge = ($floor($realtime / period - 0.5) + 1.5) * period;
      #(next_edge - $realtime + period * real'(n - 1));
    endtask

    function realtime cycles(longint n);
      return period * real'(n);
    endfunction

    task wait_until(realtime t);
      if (t > $realtime) #(t - $realtime);
    endtask

    //--------------------------------------------------------------------------
    // Reset and register access

    task chip_reset();
      pins.monitors_active = 0;
      pins.rst_n = 0;
      wait_cycles(8);
      #(period * 0.37);
      pins.rst_n = 1;
      pins.monitors_active = 1;
      pins.bist_done_rule = 1;
      pins.irq_rule = 1;
      wait_cycles(8);
    endtask

    // test_mode switches the SPI clock and the reset paths through muxes, so
    // it changes only with clk stopped and spi_cs_n high. Holding the SPI
    // port keeps every transfer out meanwhile.
    task set_test_mode(bit value);
      spi.port_lock.get(1);
      pins.clock_stop = 1;
      #(cycles(3));
      pins.test_mode = value;
      #(cycles(1));
      pins.clock_stop = 0;
      spi.port_lock.put(1);
    endtask

    task write_reg(bit [14:0] address, bit [31:0] data);
      spi.write(address, data);
    endtask

    task read_reg(bit [14:0] address, output bit [31:0] data);
      spi.read(address, data);
    endtask

    task check_reg(string name, bit [14:0] address, bit [31:0] wanted, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] value;
      spi.read(address, value);
      expect_equal(name, value & mask, wanted & mask);
    endtask

    task set_irq_enable(bit [11:0] value);
      pins.irq_rule = 0;
      write_reg(IRQ_ENABLE, {20'h0, value});
      irq_enable_shadow = value;
      pins.irq_rule = (value == 0) ? 1 : 0;
    endtask

    bit [11:0] irq_enable_shadow;

    // IRQ_STATUS read with the chip_host_irq level checked against it
    task read_irq_status(output bit [31:0] value);
      logic level_before = chip_host_irq;
      spi.read(IRQ_STATUS, value);
      if (!pins.test_mode) begin
        if ((value[11:0] & irq_enable_shadow) != 0 && chip_host_irq !== 1'b1)
          bench_error($sformatf("IRQ_STATUS 0x%0h with IRQ_ENABLE 0x%0h but host_irq low", value, irq_enable_shadow));
        if (level_before === 1'b1 && (value[11:0] & irq_enable_shadow) == 0)
          bench_error($sformatf("host_irq high before a read of IRQ_STATUS 0x%0h (enable 0x%0h)", value, irq_enable_shadow));
      end
    endtask

    //--------------------------------------------------------------------------
    // Link set-up

    function bit [78:0] all_channels(bit le);
      return le ? 79'h1F_FFFF_FFFF : {79{1'b1}};
    endfunction

    task setup_link(int link, int mode, bit [78:0] map = 0, int offset = -1, int increment = -1, int last = -1);
      bit le = (mode == 1 || mode == 2);
      bit [63:0] word0;
      bit [63:0] word1;
      bit [31:0] words[$];
      bit [23:0] crc_init = 24'($urandom);
      word0 = {3'(mode), crc_init, 17'($urandom), 4'h0, 16'h0};
      word1 = le ? {32'h0, $urandom} : {$urandom, $urandom};
      if (map == 0) map = all_channels(le);
      reference.context_word0[link] = word0;
      reference.context_word1[link] = word1;
      reference.hop_map[link] = map;
      reference.le_link[link] = le;
      reference.hop_increment[link] = (increment >= 0) ? increment : $urandom_range(16, 5);
      reference.last_unmapped[link] = (last >= 0) ? last : $urandom_range(le ? 36 : 78);
      reference.clock_offset[link] = (offset >= 0) ? offset : $urandom_range(1023);
      reference.commit_pending[link] = 0;
      words = {word0[31:0], word0[63:32], word1[31:0], word1[63:32]};
      spi.write_words(CONTEXT_BASE + 15'(4 * link), words);
      write_hop_map(link);
    endtask

    task write_hop_map(int link);
      bit [63:0] word1 = reference.hop_word1(link);
      bit [31:0] words[$];
      words = {reference.hop_map[link][31:0], reference.hop_map[link][63:32], word1[31:0], word1[63:32]};
      spi.write_words(HOPMAP_BASE + 15'(4 * link), words);
    endtask

    function bit [5:0] entry(int link);
      return (link < 0) ? 6'h00 : {1'b1, 5'(link)};
    endfunction

    task write_schedule_entry(int e, int l0, int l1, int l2, int l3);
      bit [31:0] value = {1'b1, 1'b0, entry(l3), 2'b0, entry(l2), 2'b0, entry(l1), 2'b0, entry(l0)};
      reference.schedule[e] = value;
      write_reg(SCHED + 15'(e), value);
    endtask

    //--------------------------------------------------------------------------
    // Slot engine: follows the schedule slot by slot, predicts frames, holds
    // and channels, and puts the peers' packets on the air

    realtime     enable_time;
    int unsigned first_slot;
    air_packet   plan[int unsigned][$];
    air_packet   lane_tx[4];
    bit          lane_sync_in_slot[4];
    bit          lane_sync_open[4];
    bit          lane_held_into_slot[4];
    int unsigned packets_in_flight;
    int unsigned packets_launched;
    int unsigned frames_checked;
    realtime     hold_margin;
    realtime     decision_latency;

    function realtime slot_start(int unsigned slot);
      return enable_time + cycles(longint'(slot - first_slot) * reference.slot_length);
    endfunction

    function realtime fetch_point(int unsigned slot);
      return slot_start(slot) - cycles(reference.retune_lead);
    endfunction

    task start_schedule(int unsigned slot_length, int unsigned retune_lead, int unsigned slot_number,
                                  int unsigned schedule_length, bit repeat_entries);
      reference.slot_length = slot_length;
      reference.retune_lead = retune_lead;
      reference.schedule_length = schedule_length;
      reference.schedule_repeat = repeat_entries;
      write_reg(SLOT_LEN, slot_length);
      write_reg(RETUNE_LEAD, retune_lead);
      write_reg(SLOT_NUMBER, slot_number);
      write_reg(SCHED_LEN, schedule_length);
      first_slot = slot_number;
      write_reg(CTRL, {repeat_entries, 1'b1, 1'b0} | 32'h0F0);
      enable_time = spi.last_rise_time + cycles(4);
      $display("note: slot timer started near %0.1f ns, slot %0d, %0d cycles a slot, fetch %0d cycles before each boundary",
               enable_time, slot_number, slot_length, retune_lead);
      hold_margin = cycles(500);
      decision_latency = cycles(300);
    endtask

    // Slot timer stopped before the next fetch point, so that the chip and the
    // model end on the same slot
    task stop_schedule();
      bit [31:0] control;
      read_reg(CTRL, control);
      write_reg(CTRL, control & ~32'h2);
    endtask

    function bit lane_busy(int r, realtime t);
      air_packet p = lane_tx[r];
      if (p == null || p.cut || p.done || !p.heard) return 0;
      if ((t > p.sync_time - hold_margin && t < p.sync_time + hold_margin) ||
          (t > p.end_time - hold_margin && t < p.end_time + hold_margin))
        bench_error($sformatf("bench plan: fetch within %0.1f ns of the sync or end of %s", hold_margin, p.describe()));
      return t > p.sync_time && t < p.end_time;
    endfunction

    // Slots first_slot + from to first_slot + count
    task run_slots(int count, int from = 1);
      expected_frame_t frames[$];
      bit busy[4];
      for (int k = from; k <= count; k++) begin
        int unsigned slot = first_slot + k;
        int frames_mark;
        bit had_link[4];
        int unsigned old_link[4];
        int unsigned old_channel[4];

        // Fetch point
        wait_until(fetch_point(slot));
        for (int r = 0; r < 4; r++) busy[r] = lane_busy(r, $realtime);
        frames_mark = frames_seen.size();
        reference.fetch(slot, busy, frames);

        // Boundary: the frames sent for this slot
        wait_until(slot_start(slot));
        check_frames(slot, frames, frames_mark);

        // Statistics of the slot that ends
        for (int r = 0; r < 4; r++) begin
          had_link[r] = reference.lane_has_link[r];
          old_link[r] = reference.lane_link[r];
          old_channel[r] = reference.lane_channel[r];
          if (had_link[r])
            reference.count_slot(old_link[r], old_channel[r],
                                 lane_sync_in_slot[r] ? 1 : ((lane_held_into_slot[r] || lane_sync_open[r]) ? 2 : 0));
        end

        // Free lanes cut what they are receiving
        for (int r = 0; r < 4; r++) begin
          air_packet p = lane_tx[r];
          if (reference.next_held[r] || p == null || p.done || p.cut) continue;
          if ($realtime < p.end_time) begin
            p.cut = 1;
            air_samples[r].delete();
            if (p.heard && $realtime > p.sync_time && !p.sync_at_boundary) scoreboard.packet_cut(p);
          end
        end

        reference.boundary();
        for (int r = 0; r < 4; r++) begin
          lane_held_into_slot[r] = reference.next_held[r];
          lane_sync_in_slot[r] = 0;
          lane_sync_open[r] = 0;
        end
        for (int i = frames_mark; i < frames_seen.size(); i++) begin
          tuned_on[frames_seen[i].radio] = frames_seen[i].receive_on;
          tuned_le[frames_seen[i].radio] = frames_seen[i].le_numbering;
          tuned_channel[frames_seen[i].radio] = frames_seen[i].channel;
        end
        launch_slot(slot);
      end
    endtask

    // Frames compared radio by radio. Where the chip held a lane that the
    // model thought free, or the other way round, the model follows the
    // chip after reporting it, so that one fault is not reported again in
    // every later slot.
    task check_frames(int unsigned slot, expected_frame_t frames[$], int mark);
      control_frame_t seen[$];
      bit seen_for[4];
      control_frame_t seen_frame[4];
      bit expected_for[4];
      expected_frame_t expected_frame[4];
      for (int i = mark; i < frames_seen.size(); i++) seen.push_back(frames_seen[i]);
      foreach (seen[i]) begin
        if (seen[i].end_time > slot_start(slot) + cycles(10))
          bench_error($sformatf("slot %0d: frame for radio %0d ended %0.1f ns after the boundary",
                                slot, seen[i].radio, seen[i].end_time - slot_start(slot)));
        if (i > 0 && seen[i].radio <= seen[i - 1].radio)
          bench_error($sformatf("slot %0d: frame for radio %0d after the frame for radio %0d",
                                slot, seen[i].radio, seen[i - 1].radio));
        seen_for[seen[i].radio] = 1;
        seen_frame[seen[i].radio] = seen[i];
      end
      if (reference.next_underrun) begin
        foreach (seen[i])
          if (seen[i].receive_on)
            bench_error($sformatf("slot %0d is an underrun, but radio %0d got receive on", slot, seen[i].radio));
        return;
      end
      foreach (frames[i]) begin
        expected_for[frames[i].radio] = 1;
        expected_frame[frames[i].radio] = frames[i];
      end
      for (int r = 0; r < 4; r++) begin
        checks++;
        if (expected_for[r] && !seen_for[r]) begin
          bench_error($sformatf("slot %0d: no frame for radio %0d, so the chip held lane %0d", slot, r, r));
          reference.hold_late(r);
        end
        else if (!expected_for[r] && seen_for[r]) begin
          bench_error($sformatf("slot %0d: a frame for radio %0d, so the chip did not hold lane %0d", slot, r, r));
          reference.release_late(r, slot);
          expected_frame[r].receive_on = reference.next_valid[r];
          expected_frame[r].le_numbering = reference.le_link[reference.next_link[r]];
          expected_frame[r].channel = 7'(reference.next_channel[r]);
          expected_for[r] = 1;
        end
        if (expected_for[r] && seen_for[r]) begin
          frames_checked++;
          if (seen_frame[r].receive_on != expected_frame[r].receive_on ||
              (expected_frame[r].receive_on && (seen_frame[r].le_numbering != expected_frame[r].le_numbering ||
                                                seen_frame[r].channel != expected_frame[r].channel)))
            bench_error($sformatf("slot %0d radio %0d: frame on %0d le %0d channel %0d, expected on %0d le %0d channel %0d",
                                  slot, r, seen_frame[r].receive_on, seen_frame[r].le_numbering, seen_frame[r].channel,
                                  expected_frame[r].receive_on, expected_frame[r].le_numbering, expected_frame[r].channel));
        end
      end
    endtask

    // Packets that the peers send in this slot
    task launch_slot(int unsigned slot);
      if (!plan.exists(slot)) return;
      for (int i = 0; i < plan[slot].size(); i++) begin
        air_packet p = plan[slot][i];
        int lane = -1;
        for (int r = 0; r < 4; r++)
          if (reference.lane_has_link[r] && reference.lane_link[r] == p.link && !reference.next_held[r]) lane = r;
        if (lane < 0) begin
          bit held_by_chip = 0;
          for (int r = 0; r < 4; r++)
            if ((reference.lane_has_link[r] && reference.lane_link[r] == p.link) ||
                (reference.next_held[r] && reference.next_valid[r] && reference.next_link[r] == p.link))
              held_by_chip = 1;
          if (held_by_chip)
            $display("note: slot %0d, link %0d has no free lane because a lane is still held, so its peer does not send",
                     slot, p.link);
          else
            bench_error($sformatf("bench plan: link %0d is not on a free lane in slot %0d", p.link, slot));
          continue;
        end
        p.lane = lane;
        p.first_slot = slot;
        p.channel = reference.lane_channel[lane];
        p.whitening_seed = reference.lane_seed[lane];
        p.mode = reference.context_word0[p.link][63:61];
        p.crc_init = reference.context_word0[p.link][60:37];
        p.uap = reference.context_word0[p.link][44:37];
        p.access = reference.context_word1[p.link];
        p.heard = tuned_on[lane] && tuned_channel[lane] == p.channel && tuned_le[lane] == reference.le_link[p.link];
        packets_in_flight++;
        packets_launched++;
        fork
          transmit(p, slot_start(slot) + cycles(p.start_offset));
        join_none
      end
    endtask

    task transmit(air_packet p, realtime start);
      bit [11:0] samples[$];
      realtime sample_period = cycles(10);
      baltrum_reference::build(p);
      if (!copied_samples(p, samples)) baltrum_modulator::modulate(p, samples);
      foreach (sample_sources[i])
        if (sample_sources[i] == p) source_samples[i] = samples;
      p.ideal_errors = baltrum_modulator::ideal_access_errors(p, samples);
      wait_until(start);
      // Radio output starts at the next I word
      p.start_time = $realtime;
      p.sync_time = p.start_time + sample_period * real'(p.sync_sample);
      p.payload_start_time = p.start_time + sample_period * real'(p.payload_sample);
      p.end_time = p.start_time + sample_period * real'(p.end_sample);
      if (!p.heard) begin
        $display("note: %s sent on a channel that radio %0d is not tuned to (on %0d, channel %0d)",
                 p.describe(), p.lane, tuned_on[p.lane], tuned_channel[p.lane]);
        packets_in_flight--;
        p.done = 1;
        return;
      end
      if (air_samples[p.lane].size() != 0)
        bench_error($sformatf("bench plan: radio %0d still sending when %s starts", p.lane, p.describe()));
      lane_tx[p.lane] = p;
      foreach (samples[i]) air_samples[p.lane].push_back(samples[i]);
      if (p.sync_at_boundary) begin
        $display("note: radio %0d access address ends %0.0f cycles from the start of slot %0d",
                 p.lane, (p.sync_time - slot_start(p.first_slot + 1)) / period, p.first_slot + 1);
        lane_sync_open[p.lane] = 1;
        wait_until(p.end_time);
        packets_in_flight--;
        p.done = 1;
        return;
      end

      wait_until(p.sync_time + decision_latency);
      if (!p.cut && p.access_errors <= (p.is_le() ? 2 : 4)) begin
        scoreboard.packet_found(p);
        lane_sync_in_slot[p.lane] = 1;
        wait_until(p.end_time + decision_latency);
        if (!p.cut) begin
          scoreboard.packet_ended(p);
          if (p.header_fails || p.invalid || !p.crc_good) reference.count_failure(p.link, p.channel);
        end
      end
      else
        wait_until(p.end_time + decision_latency);
      p.done = 1;
      packets_in_flight--;
    endtask

    // A packet that repeats the very samples of an earlier one, on another
    // radio and lane with the same link settings
    air_packet sample_sources[$];
    air_packet sample_copies[$];
    bit [11:0] source_samples[16][$];

    function automatic void repeat_samples(air_packet source, air_packet copy);
      sample_sources.push_back(source);
      sample_copies.push_back(copy);
    endfunction

    function automatic bit copied_samples(air_packet p, ref bit [11:0] samples[$]);
      foreach (sample_copies[i])
        if (sample_copies[i] == p) begin
          air_packet source = sample_sources[i];
          samples = source_samples[i];
          p.first_bit_sample = source.first_bit_sample;
          p.symbol_samples = source.symbol_samples;
          p.first_dpsk_centre = source.first_dpsk_centre;
          p.sync_sample = source.sync_sample;
          p.payload_sample = source.payload_sample;
          p.end_sample = source.end_sample;
          return 1;
        end
      return 0;
    endfunction

    function air_packet new_packet(int link, int packet_type, int length, int offset);
      air_packet p = new();
      p.link = link;
      p.mode = reference.context_word0[link][63:61];
      p.packet_type = 4'(packet_type);
      p.lt_addr = 3'($urandom);
      p.flow = 1'($urandom);
      p.arqn = 1'($urandom);
      p.seqn = 1'($urandom);
      p.logical_channel = 2'($urandom_range(3, 1));
      p.payload_flow = 1'($urandom);
      p.pdu_flags = 4'($urandom);
      for (int i = 0; i < length; i++) p.payload.push_back(8'($urandom));
      p.start_offset = offset;
      p.amplitude = real'($urandom_range(31, 12));
      p.carrier_offset_hz = real'($urandom_range(150000)) - 75000.0;
      p.rate_offset_ppm = real'($urandom_range(100)) - 50.0;
      if (p.mode == 1 || p.mode == 2) p.modulation_index = 0.45 + 0.01 * real'($urandom_range(10));
      else p.modulation_index = 0.28 + 0.01 * real'($urandom_range(7));
      return p;
    endfunction

    task plan_packet(int unsigned slot, air_packet p);
      plan[slot].push_back(p);
    endtask

    task wait_packets_done();
      while (packets_in_flight != 0) #(cycles(100));
    endtask

    //--------------------------------------------------------------------------
    // Host side: drains the packet buffers while the test runs

    bit       draining;
    bit [3:0] drain_mask = 4'hF;
    bit       irq_seen[4];
    bit       drop_irq_seen[4];

    task drain_lane(int lane);
      bit [31:0] descriptors[$];
      spi.read_words(LANE_BASE + 15'(16 * lane + DESC0), 2, descriptors);
      for (int h = 0; h < 2; h++) begin
        if (descriptors[h][31]) begin
          bit [31:0] header;
          bit [31:0] words[$];
          int count = (descriptors[h][9:0] + 3) / 4;
          read_reg(LANE_BASE + 15'(16 * lane + HDR0 + h), header);
          if (count > 0) spi.read_words(PBUF_BASE + 15'(512 * lane + 256 * h), count, words);
          scoreboard.check_half(lane, h, descriptors[h], header, words);
          write_reg(LANE_BASE + 15'(16 * lane + RELEASE), 32'(1 << h));
        end
      end
      scoreboard.drain_end(lane);
    endtask

    bit drain_active;

    task stop_draining();
      draining = 0;
      while (drain_active) #(cycles(50));
    endtask

    task drain_loop();
      forever begin
        bit [31:0] status;
        while (!draining) #(cycles(200));
        drain_active = 1;
        read_irq_status(status);
        for (int l = 0; l < 4; l++) begin
          if (status[l]) irq_seen[l] = 1;
          if (status[4 + l]) drop_irq_seen[l] = 1;
        end
        if ((status[7:0] & {drain_mask, drain_mask}) != 0)
          write_reg(IRQ_STATUS, status[7:0] & {drain_mask, drain_mask});
        for (int l = 0; l < 4; l++)
          if (status[l] && drain_mask[l]) drain_lane(l);
        drain_active = 0;
        #(cycles(400));
      end
    endtask

    task final_drain();
      bit [31:0] status;
      stop_draining();
      #(cycles(2000));
      read_irq_status(status);
      for (int l = 0; l < 4; l++) begin
        if (status[l]) irq_seen[l] = 1;
        if (scoreboard.outstanding(l) != 0 && !irq_seen[l])
          bench_error($sformatf("lane %0d holds a packet but IRQ_STATUS bit %0d never rose", l, l));
        drain_lane(l);
        if (scoreboard.outstanding(l) != 0)
          bench_error($sformatf("lane %0d: %0d expected packets never appeared, first %s",
                                l, scoreboard.outstanding(l), scoreboard.stored[l][0].describe()));
      end
    endtask

    //--------------------------------------------------------------------------
    // End-of-run comparisons

    task check_lane_counters();
      for (int l = 0; l < 4; l++) begin
        bit [31:0] c[$];
        bit [31:0] dropped;
        read_reg(LANE_BASE + 15'(16 * l + DROPPED), dropped);
        expect_equal($sformatf("lane %0d DROPPED in operation", l), dropped, 0);
        spi.read_words(LANE_BASE + 15'(16 * l + SYNCS), 6, c);
        expect_equal($sformatf("lane %0d SYNCS", l), c[0], scoreboard.syncs[l]);
        expect_equal($sformatf("lane %0d PACKETS", l), c[1], scoreboard.packets[l]);
        expect_equal($sformatf("lane %0d CRC_FAILS", l), c[2], scoreboard.crc_fails[l]);
        expect_equal($sformatf("lane %0d HEC_FAILS", l), c[3], scoreboard.hec_fails[l]);
        expect_equal($sformatf("lane %0d BUF_DROPS", l), c[4], scoreboard.buf_drops[l]);
        expect_equal($sformatf("lane %0d ABORTS", l), c[5], scoreboard.aborts[l]);
      end
    endtask

    task check_schedule_counters();
      bit [31:0] value;
      read_reg(SKIPS, value);
      for (int r = 0; r < 4; r++)
        expect_equal($sformatf("SKIPS radio %0d", r), value[8 * r +: 8], reference.skips[r] & 8'hFF);
      check_reg("UNDERRUNS", UNDERRUNS, reference.underruns & 16'hFFFF);
    endtask

    task check_statistics(int link);
      bit [31:0] words[$];
      spi.read_words(STATS_BASE + 15'(32 * link), 20, words);
      for (int c = 0; c < reference.channels_of(link); c++) begin
        bit [7:0] value = words[c / 4][8 * (c % 4) +: 8];
        expect_equal($sformatf("link %0d channel %0d failure count", link, c), value[7:4],
                     reference.failure_count[link][c]);
        expect_range($sformatf("link %0d channel %0d interference count", link, c), value[3:0],
                     reference.interference_low[link][c], reference.interference_high[link][c]);
      end
    endtask

    task check_selection_state(int link);
      bit [63:0] word1;
      spi.read64(HOPMAP_BASE + 15'(4 * link + 2), word1);
      expect_equal($sformatf("link %0d hop-map word 1 (selection state)", link), word1[37:0],
                   reference.hop_word1(link) & 64'h3F_FFFF_FFFF);
    endtask

    //--------------------------------------------------------------------------
    // Modulator self-check against an ideal discriminator

    task modulator_self_check();
      int modes[4] = '{1, 3, 4, 5};
      int types[4] = '{2, 4, 4, 8};
      foreach (modes[m]) begin
        air_packet p = new();
        bit [11:0] samples[$];
        real angle_at[$];
        p.mode = modes[m];
        p.packet_type = 4'(types[m]);
        p.access = {$urandom, $urandom};
        p.whitening_seed = 7'h53;
        for (int i = 0; i < 9; i++) p.payload.push_back(8'($urandom));
        p.amplitude = 30.0;
        baltrum_reference::build(p);
        baltrum_modulator::modulate(p, samples);
        foreach (samples[n])
          angle_at.push_back($atan2(real'($signed(samples[n][5:0])), real'($signed(samples[n][11:6]))));
        foreach (p.gfsk_bits[k]) begin
          int a = $rtoi(p.first_bit_sample + (real'(k) + 0.25) * p.symbol_samples);
          int b = $rtoi(p.first_bit_sample + (real'(k) + 0.75) * p.symbol_samples);
          real turn = angle_at[b] - angle_at[a];
          if (turn > 3.14159265) turn -= 6.2831853;
          if (turn < -3.14159265) turn += 6.2831853;
          if ((turn > 0.0) != p.gfsk_bits[k]) begin
            bench_error($sformatf("modulator self-check: mode %0d GFSK bit %0d", p.mode, k));
            break;
          end
        end
        for (int s = 0; s + 1 < (p.dpsk_bits.size() / (p.dpsk_bits_per_symbol > 0 ? p.dpsk_bits_per_symbol : 1)); s++) begin
          int a = $rtoi(p.first_dpsk_centre + (10.0 + real'(s)) * p.symbol_samples + 0.5);
          int b = $rtoi(p.first_dpsk_centre + (11.0 + real'(s)) * p.symbol_samples + 0.5);
          int bps = p.dpsk_bits_per_symbol;
          real turn = angle_at[b] - angle_at[a];
          // Phase changes in eighths of a turn, typed in from the table of the
          // specification rather than taken from the modulator
          int dqpsk_steps[4] = '{1, 3, -1, -3};
          int dpsk8_steps[8] = '{0, 1, 3, 2, -1, -2, 4, -3};
          real wanted = 0.7853982 * ((bps == 2) ? real'(dqpsk_steps[{p.dpsk_bits[2 * s], p.dpsk_bits[2 * s + 1]}])
                                                : real'(dpsk8_steps[{p.dpsk_bits[3 * s], p.dpsk_bits[3 * s + 1],
                                                                      p.dpsk_bits[3 * s + 2]}]));
          real error = turn - wanted;
          while (error > 3.14159265) error -= 6.2831853;
          while (error < -3.14159265) error += 6.2831853;
          if (error > 0.25 || error < -0.25) begin
            bench_error($sformatf("modulator self-check: mode %0d DPSK symbol %0d turned %f, wanted %f", p.mode, s, turn, wanted));
            break;
          end
        end
      end
    endtask

  endclass

endpackage
