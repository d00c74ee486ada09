// Expected packets and lane counters, matched against what the host reads
package baltrum_scoreboard_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import baltrum_bench_pkg::*;
  import air_packet_pkg::*;

  class baltrum_scoreboard;
    air_packet   stored[4][$];
    int          halves_taken[4];
    bit          dropped_this[4][$];

    int unsigned syncs[4];
    int unsigned packets[4];
    int unsigned crc_fails[4];
    int unsigned hec_fails[4];
    int unsigned buf_drops[4];
    int unsigned aborts[4];
    int unsigned matched[4];

    // Packets whose payload a BIST cleared: words below lost_below read 0,
    // words from kept_from on read the payload, and words between may read
    // either. The words read are kept for comparing twin packets.
    air_packet   cleared[$];
    int          lost_below[$];
    int          kept_from[$];
    bit [31:0]   cleared_words[16][256];
    bit          cleared_seen[16];

    function automatic void payload_cleared(air_packet p, int lost, int kept);
      cleared.push_back(p);
      lost_below.push_back(lost);
      kept_from.push_back(kept);
    endfunction

    function automatic int cleared_index(air_packet p);
      foreach (cleared[i])
        if (cleared[i] == p) return i;
      return -1;
    endfunction

    // Sync found: the lane takes a free half or will drop the packet
    function automatic void packet_found(air_packet p);
      syncs[p.lane]++;
      if (halves_taken[p.lane] < 2) begin
        halves_taken[p.lane]++;
        dropped_this[p.lane].push_back(0);
      end
      else
        dropped_this[p.lane].push_back(1);
    endfunction

    function automatic void free_half(int lane);
      if (halves_taken[lane] > 0) halves_taken[lane]--;
    endfunction

    function automatic bit take_drop_flag(int lane);
      if (dropped_this[lane].size() == 0) return 0;
      return dropped_this[lane].pop_front();
    endfunction

    function automatic void packet_cut(air_packet p);
      aborts[p.lane]++;
      if (!take_drop_flag(p.lane)) free_half(p.lane);
    endfunction

    function automatic void packet_ended(air_packet p);
      bit drop = take_drop_flag(p.lane);
      if (p.header_fails) begin
        hec_fails[p.lane]++;
        if (!drop) free_half(p.lane);
      end
      else if (p.invalid) begin
        crc_fails[p.lane]++;
        if (!drop) free_half(p.lane);
      end
      else if (drop)
        buf_drops[p.lane]++;
      else begin
        packets[p.lane]++;
        if (!p.crc_good) crc_fails[p.lane]++;
        stored[p.lane].push_back(p);
      end
    endfunction

    // Expected packets that a half passed over in the current drain of its lane
    air_packet   passed_over[4][$];

    function automatic bit same_contents(air_packet p, bit [31:0] header, bit [31:0] words[$]);
      if (header != p.header_word) return 0;
      if (cleared_index(p) >= 0) return 1;
      for (int b = 0; b < p.payload.size(); b++)
        if (b / 4 >= words.size() || words[b / 4][8 * (b % 4) +: 8] != p.payload[b]) return 0;
      return 1;
    endfunction

    // A full half as read by the host. Packets of one descriptor can follow
    // each other on a lane, so the half pairs with the oldest expected packet
    // that it matches in descriptor, header and payload, or failing that with
    // the oldest of its descriptor. An older packet passed over must be in the
    // other half, read in the same drain, or the lane never stored it.
    function automatic void check_half(int lane, int half, bit [31:0] descriptor, bit [31:0] header,
                                       bit [31:0] words[$]);
      int found = -1;
      air_packet p;
      checks++;
      for (int i = 0; i < stored[lane].size(); i++)
        if (stored[lane][i].descriptor == descriptor && same_contents(stored[lane][i], header, words)) begin
          found = i;
          break;
        end
      if (found < 0)
        for (int i = 0; i < stored[lane].size(); i++)
          if (stored[lane][i].descriptor == descriptor) begin
            found = i;
            break;
          end
      // The same packet with its CRC flagged bad is named as such
      if (found < 0)
        for (int i = 0; i < stored[lane].size(); i++)
          if ((stored[lane][i].descriptor ^ descriptor) == 32'h4000_0000) begin
            bench_error($sformatf("lane %0d half %0d: CRC flagged bad on %s, sent with a good CRC",
                                  lane, half, stored[lane][i].describe()));
            stored[lane].delete(i);
            free_half(lane);
            return;
          end
      if (found < 0) begin
        string known = "";
        for (int i = 0; i < stored[lane].size(); i++) known = {known, $sformatf(" 0x%08h", stored[lane][i].descriptor)};
        bench_error($sformatf("lane %0d half %0d: descriptor 0x%08h matches no expected packet (expected:%s)",
                              lane, half, descriptor, known));
        free_half(lane);
        return;
      end
      for (int i = 0; i < found; i++) passed_over[lane].push_back(stored[lane][i]);
      p = stored[lane][found];
      stored[lane].delete(found);
      free_half(lane);
      matched[lane]++;
      expect_equal($sformatf("lane %0d HDR[%0d] of %s", lane, half, p.describe()), header, p.header_word);
      if (cleared_index(p) >= 0) begin
        check_cleared_payload(lane, half, p, words);
        return;
      end
      for (int b = 0; b < p.payload.size(); b++) begin
        bit [7:0] seen = words[b / 4][8 * (b % 4) +: 8];
        if (seen != p.payload[b]) begin
          bench_error($sformatf("lane %0d half %0d byte %0d of %s: read 0x%02h, expected 0x%02h",
                                lane, half, b, p.describe(), seen, p.payload[b]));
          break;
        end
      end
    endfunction

    // End of a drain: a packet passed over in it and still expected was
    // never stored, although a later packet of its lane was
    function automatic void drain_end(int lane);
      for (int k = 0; k < passed_over[lane].size(); k++) begin
        checks++;
        for (int i = 0; i < stored[lane].size(); i++)
          if (stored[lane][i] == passed_over[lane][k]) begin
            bench_error($sformatf("lane %0d: %s, sent at %0.1f ns, is missing from the buffer, where a later packet was read",
                                  lane, stored[lane][i].describe(), stored[lane][i].start_time));
            stored[lane].delete(i);
            break;
          end
      end
      passed_over[lane].delete();
    endfunction

    function automatic void check_cleared_payload(int lane, int half, air_packet p, bit [31:0] words[$]);
      int i = cleared_index(p);
      int count = (p.payload.size() + 3) / 4;
      cleared_seen[i] = 1;
      for (int w = 0; w < count; w++) begin
        bit [31:0] sent = 0;
        bit [31:0] seen = (w < words.size()) ? words[w] : 32'h0;
        bit [31:0] mask = 0;
        for (int b = 4 * w; b < 4 * w + 4 && b < p.payload.size(); b++) begin
          sent[8 * (b % 4) +: 8] = p.payload[b];
          mask[8 * (b % 4) +: 8] = 8'hFF;
        end
        cleared_words[i][w] = seen & mask;
        checks++;
        if (w < lost_below[i] && (seen & mask) != 0)
          bench_error($sformatf("lane %0d half %0d word %0d of %s: read 0x%08h, cleared by BIST",
                                lane, half, w, p.describe(), seen));
        else if (w >= kept_from[i] && (seen & mask) != sent)
          bench_error($sformatf("lane %0d half %0d word %0d of %s: read 0x%08h, expected 0x%08h written after BIST",
                                lane, half, w, p.describe(), seen, sent));
        else if ((seen & mask) != 0 && (seen & mask) != sent)
          bench_error($sformatf("lane %0d half %0d word %0d of %s: read 0x%08h, neither 0 nor 0x%08h",
                                lane, half, w, p.describe(), seen, sent));
      end
    endfunction

    // Two packets with the same samples, received in the same cycles, must
    // have lost the same words
    function automatic void compare_twins(air_packet a, air_packet b);
      int i = cleared_index(a);
      int j = cleared_index(b);
      checks++;
      if (i < 0 || j < 0 || !cleared_seen[i] || !cleared_seen[j]) begin
        bench_error($sformatf("twin packets on lanes %0d and %0d were not both read back", a.lane, b.lane));
        return;
      end
      for (int w = 0; w < (a.payload.size() + 3) / 4; w++)
        if (cleared_words[i][w] != cleared_words[j][w])
          bench_error($sformatf("word %0d of twin packets: lane %0d read 0x%08h, lane %0d read 0x%08h",
                                w, a.lane, cleared_words[i][w], b.lane, cleared_words[j][w]));
    endfunction

    function automatic int outstanding(int lane);
      return stored[lane].size();
    endfunction
  endclass

endpackage
