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

    // A full half as read by the host
    function automatic void check_half(int lane, int half, bit [31:0] descriptor, bit [31:0] header,
                                       bit [31:0] words[$]);
      int found = -1;
      air_packet p;
      checks++;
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
      p = stored[lane][found];
      stored[lane].delete(found);
      free_half(lane);
      matched[lane]++;
      expect_equal($sformatf("lane %0d HDR[%0d] of %s", lane, half, p.describe()), header, p.header_word);
      for (int b = 0; b < p.payload.size(); b++) begin
        bit [7:0] seen = words[b / 4][8 * (b % 4) +: 8];
        if (seen != p.payload[b]) begin
          bench_error($sformatf("lane %0d half %0d byte %0d of %s: read 0x%02h, expected 0x%02h",
                                lane, half, b, p.describe(), seen, p.payload[b]));
          break;
        end
      end
    endfunction

    function automatic int outstanding(int lane);
      return stored[lane].size();
    endfunction
  endclass

endpackage
