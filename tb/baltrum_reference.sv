// Reference model of what the host can see, from the interface specification
package baltrum_reference_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import air_packet_pkg::*;

  typedef bit bit_queue_t[$];

  typedef struct {
    bit        valid;
    bit [1:0]  radio;
    bit        receive_on;
    bit        le_numbering;
    bit [6:0]  channel;
  } expected_frame_t;

  class baltrum_reference;

    // Coding

    static function automatic void whiten(ref bit bits[$], input int first, input int last, ref bit [6:0] w);
      for (int i = first; i < last; i++) begin
        bit old6 = w[6];
        bits[i] = bits[i] ^ old6;
        w = {w[5:0], old6};
        w[4] = w[4] ^ old6;
      end
    endfunction

    static function automatic bit [23:0] crc24(const ref bit bits[$], input int first, input int last, input bit [23:0] init);
      bit [23:0] c = init;
      for (int i = first; i < last; i++) begin
        bit f = bits[i] ^ c[23];
        c = c << 1;
        if (f) c = c ^ 24'h00065B;
      end
      return c;
    endfunction

    static function automatic bit [15:0] crc16(const ref bit bits[$], input int first, input int last, input bit [15:0] init);
      bit [15:0] c = init;
      for (int i = first; i < last; i++) begin
        bit f = bits[i] ^ c[15];
        c = c << 1;
        if (f) c = c ^ 16'h1021;
      end
      return c;
    endfunction

    static function automatic bit [7:0] hec(bit [9:0] header, bit [7:0] uap);
      bit [7:0] h = uap;
      for (int i = 0; i < 10; i++) begin
        bit f = header[i] ^ h[7];
        h = h << 1;
        if (f) h = h ^ 8'hA7;
      end
      return h;
    endfunction

    static function automatic bit [4:0] fec_parity(bit [9:0] block);
      bit [4:0] p = 0;
      for (int i = 0; i < 10; i++) begin
        bit f = block[i] ^ p[4];
        p = p << 1;
        if (f) p = p ^ 5'h15;
      end
      return p;
    endfunction

    static function automatic void push_field(ref bit bits[$], input longint unsigned value, input int width);
      for (int i = 0; i < width; i++)
        bits.push_back(value[i]);
    endfunction

    static function automatic void push_msb_first(ref bit bits[$], input longint unsigned value, input int width);
      for (int i = width - 1; i >= 0; i--)
        bits.push_back(value[i]);
    endfunction

    // Classic type table
    static function automatic int max_length(int mode, bit [3:0] packet_type);
      if (mode == 3) begin
        case (packet_type)
          4'h3: return 17;
          4'h4: return 27;
          4'hA: return 121;
          4'hB: return 183;
          4'hE: return 224;
          4'hF: return 339;
          default: return -1;
        endcase
      end
      case (packet_type)
        4'h3: return 17;
        4'h4: return 54;
        4'h8: return 83;
        4'hA: return 367;
        4'hB: return 552;
        4'hE: return 679;
        4'hF: return 1021;
        default: return -1;
      endcase
    endfunction

    static function automatic int payload_header_bytes(int mode, bit [3:0] packet_type);
      if (packet_type == 4'h3) return 1;
      if (packet_type == 4'h4 && mode == 3) return 1;
      return 2;
    endfunction

    static function automatic bit uses_fec(int mode, bit [3:0] packet_type);
      if (packet_type == 4'h3) return 1;
      return mode == 3 && (packet_type == 4'hA || packet_type == 4'hE);
    endfunction

    static function automatic bit [6:0] le_seed(int channel);
      return {1'b1, 6'(channel)};
    endfunction

    static function automatic bit [6:0] classic_seed(int slot_number, int clock_offset);
      int c = slot_number + clock_offset;
      return {1'b1, 6'(c)};
    endfunction

    // Packet assembly: fills the air bits and what the host should see
    static function automatic void build(air_packet p);
      if (p.air_payload.size() != 0) choose_payload(p);
      assemble(p);
    endfunction

    // Whitening is an XOR, so a packet built with a zero payload shows the
    // whitening bits at the payload's place on the air
    static function automatic void choose_payload(air_packet p);
      int first;
      p.payload.delete();
      for (int i = 0; i < p.air_payload.size() / 8; i++) p.payload.push_back(8'h00);
      assemble(p);
      if (p.is_le()) first = ((p.mode == 2) ? 16 : 8) + 32 + 16;
      else first = 72 + 54 + 8 * payload_header_bytes(p.mode, p.packet_type);
      foreach (p.payload[i]) begin
        bit [7:0] value;
        for (int k = 0; k < 8; k++) value[k] = p.air_payload[8 * i + k] ^ p.gfsk_bits[first + 8 * i + k];
        p.payload[i] = value;
      end
    endfunction

    static function automatic void assemble(air_packet p);
      bit [6:0] w = p.whitening_seed;
      p.gfsk_bits.delete();
      p.dpsk_bits.delete();
      p.invalid = 0;
      p.header_fails = 0;
      p.crc_good = !p.crc_error;
      p.dpsk_bits_per_symbol = 0;
      if (p.is_le()) build_le(p, w);
      else build_classic(p, w);
      if (p.modulation_index == 0.0)
        p.modulation_index = p.is_le() ? 0.5 : 0.32;
    endfunction

    static function automatic void build_le(air_packet p, bit [6:0] w);
      int preamble = (p.mode == 2) ? 16 : 8;
      bit [15:0] pdu_header;
      int pdu_first;
      bit [23:0] c;
      p.length_field = p.payload.size();
      for (int i = 0; i < preamble; i++)
        p.gfsk_bits.push_back(((preamble - 1 - i) % 2 == 0) ? !p.access[0] : p.access[0]);
      for (int i = 0; i < 32; i++)
        p.gfsk_bits.push_back(p.access[i] ^ (i < p.access_errors));
      pdu_first = p.gfsk_bits.size();
      pdu_header = {8'(p.length_field), p.pdu_flags, p.packet_type};
      push_field(p.gfsk_bits, pdu_header, 16);
      foreach (p.payload[i])
        push_field(p.gfsk_bits, p.payload[i], 8);
      c = crc24(p.gfsk_bits, pdu_first, p.gfsk_bits.size(), p.crc_init);
      if (p.crc_error) c[5] = !c[5];
      push_msb_first(p.gfsk_bits, c, 24);
      whiten(p.gfsk_bits, pdu_first, p.gfsk_bits.size(), w);
      p.descriptor = {1'b1, p.crc_good, 1'b0, 5'(p.link), 3'(p.mode), 7'(p.channel), p.packet_type, 10'(p.length_field)};
      p.header_word = {16'h0, pdu_header};
    endfunction

    static function automatic void build_classic(air_packet p, bit [6:0] w);
      bit header[$];
      bit body[$];
      bit [9:0] header_bits;
      bit [7:0] h;
      bit [15:0] payload_header;
      bit [15:0] c;
      int header_bytes = payload_header_bytes(p.mode, p.packet_type);
      int most = max_length(p.mode, p.packet_type);
      int body_first;

      // Access code
      for (int i = 0; i < 4; i++)
        p.gfsk_bits.push_back(((3 - i) % 2 == 0) ? !p.access[0] : p.access[0]);
      for (int i = 0; i < 64; i++)
        p.gfsk_bits.push_back(p.access[i] ^ (i < 2 * p.access_errors && i % 2 == 0));
      for (int i = 0; i < 4; i++)
        p.gfsk_bits.push_back((i % 2 == 0) ? !p.access[63] : p.access[63]);

      // Header with HEC, whitened, rate 1/3
      header_bits = {p.seqn, p.arqn, p.flow, p.packet_type, p.lt_addr};
      h = hec(header_bits, p.uap);
      if (p.hec_error) h[2] = !h[2];
      push_field(header, header_bits, 10);
      push_msb_first(header, h, 8);
      whiten(header, 0, 18, w);
      foreach (header[i])
        for (int k = 0; k < 3; k++)
          p.gfsk_bits.push_back(header[i] ^ (p.repeat_errors && k == (i % 3) && i % 2 == 0));

      // Payload header, payload and CRC-16
      p.length_field = p.payload.size();
      if (header_bytes == 1)
        payload_header = {8'h0, 5'(p.length_field), p.payload_flow, p.logical_channel};
      else
        payload_header = {3'b000, 10'(p.length_field), p.payload_flow, p.logical_channel};
      push_field(body, payload_header, 8 * header_bytes);
      foreach (p.payload[i])
        push_field(body, p.payload[i], 8);
      c = crc16(body, 0, body.size(), {p.uap, 8'h00});
      if (p.crc_error) c[9] = !c[9];
      push_msb_first(body, c, 16);
      whiten(body, 0, body.size(), w);

      p.header_fails = p.hec_error;
      p.invalid = (most < 0) || (p.length_field > most);

      // The peer of a malformed packet stops soon after the field that
      // makes it invalid, where the lane ends it
      if (p.invalid) begin
        int keep = (most < 0) ? 16 : 8 * header_bytes + 16;
        while (body.size() > keep) void'(body.pop_back());
      end
      if (p.invalid) p.crc_good = 0;
      p.descriptor = {1'b1, p.crc_good, 1'b0, 5'(p.link), 3'(p.mode), 7'(p.channel), p.packet_type, 10'(p.length_field)};
      p.header_word = {10'h0, p.seqn, p.arqn, p.flow, p.lt_addr, payload_header};

      if (uses_fec(p.mode, p.packet_type)) begin
        int blocks = (body.size() + 9) / 10;
        for (int b = 0; b < blocks; b++) begin
          bit [9:0] block = 0;
          bit coded[$];
          for (int i = 0; i < 10; i++)
            if (10 * b + i < body.size()) block[i] = body[10 * b + i];
          push_field(coded, block, 10);
          push_msb_first(coded, fec_parity(block), 5);
          if (p.fec_errors) begin
            int position = $urandom_range(14);
            coded[position] = !coded[position];
          end
          foreach (coded[i])
            p.gfsk_bits.push_back(coded[i]);
        end
      end
      else if (p.kind() == AIR_EDR2 || p.kind() == AIR_EDR3) begin
        p.dpsk_bits_per_symbol = (p.kind() == AIR_EDR2) ? 2 : 3;
        foreach (body[i])
          p.dpsk_bits.push_back(body[i]);
        // Pad the last symbol with zeros, then the two trailer symbols
        while (p.dpsk_bits.size() % p.dpsk_bits_per_symbol != 0)
          p.dpsk_bits.push_back(0);
        repeat (2 * p.dpsk_bits_per_symbol)
          p.dpsk_bits.push_back(0);
      end
      else begin
        foreach (body[i])
          p.gfsk_bits.push_back(body[i]);
      end
    endfunction

    // Chip state: links, hop maps, schedule, lanes

    bit [63:0]   context_word0[32];
    bit [63:0]   context_word1[32];
    bit [78:0]   hop_map[32];
    int unsigned last_unmapped[32];
    int unsigned hop_increment[32];
    bit          le_link[32];
    int unsigned clock_offset[32];

    bit [78:0]   committed_map[32];
    bit          commit_pending[32];
    int unsigned commit_instant[32];

    bit [31:0]   schedule[16];
    int unsigned schedule_length = 16;
    bit          schedule_repeat;
    int unsigned slot_length = 75000;
    int unsigned retune_lead = 6000;

    // Lane state after the last boundary, and what the last fetch decided
    bit          lane_has_link[4];
    int unsigned lane_link[4];
    int unsigned lane_channel[4];
    bit [6:0]    lane_seed[4];
    bit          next_held[4];
    bit          next_valid[4];
    int unsigned next_link[4];
    int unsigned next_channel[4];
    bit [6:0]    next_seed[4];
    int unsigned previous_unmapped[4];
    bit          next_underrun;

    int unsigned skips[4];
    int unsigned underruns;

    // Channel statistics: failures exact, interference as a range
    int unsigned failure_count[32][79];
    int unsigned interference_low[32][79];
    int unsigned interference_high[32][79];

    function new();
      foreach (lane_has_link[i]) lane_has_link[i] = 0;
    endfunction

    function automatic int unsigned channels_of(int unsigned link);
      return le_link[link] ? 37 : 79;
    endfunction

    function automatic bit [63:0] hop_word1(int unsigned link);
      bit [63:0] w = 0;
      w[14:0] = hop_map[link][78:64];
      w[21:15] = 7'(last_unmapped[link]);
      w[26:22] = 5'(hop_increment[link]);
      w[27] = le_link[link];
      w[37:28] = 10'(clock_offset[link]);
      return w;
    endfunction

    function automatic void set_hop_word1(int unsigned link, bit [63:0] w);
      hop_map[link][78:64] = w[14:0];
      last_unmapped[link] = w[21:15];
      hop_increment[link] = w[26:22];
      le_link[link] = w[27];
      clock_offset[link] = w[37:28];
    endfunction

    // Channel selection algorithm 1 on the link's map
    function automatic int unsigned select_channel(int unsigned link);
      int unsigned n = channels_of(link);
      int unsigned unmapped = (last_unmapped[link] + hop_increment[link]) % n;
      int unsigned used[$];
      last_unmapped[link] = unmapped;
      if (hop_map[link][unmapped]) return unmapped;
      for (int c = 0; c < n; c++)
        if (hop_map[link][c]) used.push_back(c);
      if (used.size() == 0) return 0;
      return used[unmapped % used.size()];
    endfunction

    // The fetch point before slot next_slot; busy[r] says lane r is inside a packet
    function automatic void fetch(int unsigned next_slot, bit busy[4], ref expected_frame_t frames[$]);
      int unsigned entry_index = next_slot % schedule_length;
      bit [31:0] entry = schedule[entry_index];
      frames.delete();
      next_underrun = !entry[31];
      if (next_underrun) begin
        underruns++;
        foreach (next_valid[r]) begin
          next_held[r] = busy[r];
          next_valid[r] = 0;
        end
        return;
      end
      if (!schedule_repeat) schedule[entry_index][31] = 0;
      for (int r = 0; r < 4; r++) begin
        bit [5:0] radio_entry = entry[8 * r +: 6];
        expected_frame_t f;
        next_held[r] = busy[r];
        next_valid[r] = radio_entry[5];
        next_link[r] = radio_entry[4:0];
        if (next_held[r]) begin
          if (next_valid[r]) skips[r]++;
          continue;
        end
        f.valid = 1;
        f.radio = 2'(r);
        f.receive_on = next_valid[r];
        f.le_numbering = 0;
        f.channel = 0;
        if (next_valid[r]) begin
          int unsigned link = next_link[r];
          if (commit_pending[link] && commit_instant[link] == (next_slot & 16'hFFFF)) begin
            hop_map[link] = committed_map[link];
            commit_pending[link] = 0;
          end
          previous_unmapped[r] = last_unmapped[link];
          next_channel[r] = select_channel(link);
          next_seed[r] = le_link[link] ? le_seed(next_channel[r]) : classic_seed(next_slot, clock_offset[link]);
          f.le_numbering = le_link[link];
          f.channel = 7'(next_channel[r]);
        end
        frames.push_back(f);
      end
    endfunction

    // The chip held a lane that the model thought free: take the selection back
    function automatic void hold_late(int r);
      next_held[r] = 1;
      if (next_valid[r]) begin
        last_unmapped[next_link[r]] = previous_unmapped[r];
        skips[r]++;
      end
    endfunction

    // The chip freed a lane that the model thought held: select for it now
    function automatic void release_late(int r, int unsigned next_slot);
      next_held[r] = 0;
      if (next_valid[r]) begin
        int unsigned link = next_link[r];
        skips[r]--;
        previous_unmapped[r] = last_unmapped[link];
        next_channel[r] = select_channel(link);
        next_seed[r] = le_link[link] ? le_seed(next_channel[r]) : classic_seed(next_slot, clock_offset[link]);
      end
    endfunction

    // The slot boundary: held lanes keep their link, free lanes take the fetched entry
    function automatic void boundary();
      for (int r = 0; r < 4; r++) begin
        if (next_held[r]) continue;
        lane_has_link[r] = next_valid[r];
        lane_link[r] = next_link[r];
        lane_channel[r] = next_channel[r];
        lane_seed[r] = next_seed[r];
      end
    endfunction

    // Statistics
    function automatic void count_failure(int unsigned link, int unsigned channel);
      if (failure_count[link][channel] < 15) failure_count[link][channel]++;
    endfunction

    // found: 0 no sync in the slot, 1 sync found, 2 either (a held slot)
    function automatic void count_slot(int unsigned link, int unsigned channel, int found);
      if (found == 1) return;
      if (interference_high[link][channel] < 15) interference_high[link][channel]++;
      if (found == 0 && interference_low[link][channel] < 15) interference_low[link][channel]++;
    endfunction

    function automatic void clear_statistics(int unsigned link);
      for (int c = 0; c < 79; c++) begin
        failure_count[link][c] = 0;
        interference_low[link][c] = 0;
        interference_high[link][c] = 0;
      end
    endfunction

    // BIST clears every memory: contexts, hop maps with their selection state,
    // statistics and staging words. Lanes keep the links that they hold.
    function automatic void bist_clears_memories();
      for (int link = 0; link < 32; link++) begin
        context_word0[link] = 0;
        context_word1[link] = 0;
        hop_map[link] = 0;
        last_unmapped[link] = 0;
        hop_increment[link] = 0;
        le_link[link] = 0;
        clock_offset[link] = 0;
        clear_statistics(link);
      end
    endfunction

    // Payload words of an LE packet that BIST cleared. A word is written once its
    // last byte has been received, within the decision latency. A word written
    // before the cycle in which BIST ends reads 0, a later one keeps its data.
    // Words whose write may fall on either side are returned between lost and
    // kept.
    static function automatic void bist_payload_words(air_packet p, realtime bist_end, realtime sample_period,
                                                      realtime latency, output int lost, output int kept);
      int count = (p.payload.size() + 3) / 4;
      int first_payload_bit = p.gfsk_bits.size() - 24 - 8 * p.payload.size();
      lost = 0;
      kept = count;
      for (int w = count - 1; w >= 0; w--) begin
        int last_byte = (4 * w + 3 < p.payload.size()) ? 4 * w + 3 : p.payload.size() - 1;
        realtime heard = p.start_time + sample_period *
                         (p.first_bit_sample + real'(first_payload_bit + 8 * (last_byte + 1)) * p.symbol_samples);
        if (heard > bist_end) kept = w;
        if (heard + latency < bist_end && lost == 0) lost = w + 1;
      end
    endfunction

    // Rebuild rule applied to statistics bytes as read back
    static function automatic bit [78:0] rebuild_map(bit [7:0] bytes[79], bit [3:0] failure_threshold,
                                                     bit [3:0] interference_threshold, bit le, output bit failed);
      bit [78:0] map = 0;
      int used = 0;
      int n = le ? 37 : 79;
      for (int c = 0; c < n; c++)
        if (bytes[c][7:4] < failure_threshold && bytes[c][3:0] < interference_threshold) begin
          map[c] = 1;
          used++;
        end
      failed = used < (le ? 2 : 20);
      return map;
    endfunction

  endclass

endpackage
