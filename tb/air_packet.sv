// One packet as the peer sends it, and what the host should find of it
package air_packet_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {AIR_LE1M, AIR_LE2M, AIR_BR, AIR_EDR2, AIR_EDR3} air_kind_t;

  class air_packet;
    // Link and channel, filled in when the slot is known
    int unsigned link;
    int unsigned mode;
    int unsigned channel;
    bit [6:0]    whitening_seed;
    bit [63:0]   access;
    bit [23:0]   crc_init;
    bit [7:0]    uap;

    // Classic header and payload header
    bit [2:0]    lt_addr;
    bit [3:0]    packet_type;
    bit          flow;
    bit          arqn;
    bit          seqn;
    bit [1:0]    logical_channel;
    bit          payload_flow;

    // LE PDU header bits other than type and length
    bit [3:0]    pdu_flags;

    byte unsigned payload[$];
    int unsigned length_field;

    // Payload bits wanted on the air after whitening (GFSK types without FEC),
    // in place of the payload bytes
    bit          air_payload[$];

    // Sync word timed so close to a slot boundary that the lane may find it
    // just before the swap, and cut it, or miss it
    bit          sync_at_boundary;

    // Faults put on the air
    int unsigned access_errors;
    bit          hec_error;
    bit          crc_error;
    bit          fec_errors;
    bit          repeat_errors;

    // Signal
    int unsigned start_offset;
    int          sample_shift;
    // Fraction of a sample added to the lead; negative draws it at random
    real         sample_fraction;
    real         amplitude;
    real         carrier_offset_hz;
    real         rate_offset_ppm;
    real         noise_rms;
    real         modulation_index;

    // Air bits: the GFSK part, then the DPSK part of an EDR packet
    bit          gfsk_bits[$];
    bit          dpsk_bits[$];
    int unsigned dpsk_bits_per_symbol;

    // Sample indices from the modulator
    int unsigned sync_sample;
    int unsigned payload_sample;
    int unsigned end_sample;
    real         first_bit_sample;
    real         symbol_samples;
    real         first_dpsk_centre;
    int          ideal_errors;

    // Expected at the host
    bit          header_fails;
    bit          invalid;
    bit          crc_good;
    bit [31:0]   descriptor;
    bit [31:0]   header_word;

    // Times of the transmission, filled in by the bench (ns)
    realtime     start_time;
    realtime     sync_time;
    realtime     end_time;
    realtime     payload_start_time;
    bit          heard;
    bit          cut;
    bit          done;
    int unsigned first_slot;
    int unsigned lane;

    function new();
      amplitude = 24.0;
      modulation_index = 0.0;
      noise_rms = 0.0;
      sample_fraction = -1.0;
      start_offset = 800;
    endfunction

    function automatic air_kind_t kind();
      if (mode == 1) return AIR_LE1M;
      if (mode == 2) return AIR_LE2M;
      if (mode == 4 && packet_type != 4'h3) return AIR_EDR2;
      if (mode == 5 && packet_type != 4'h3) return AIR_EDR3;
      return AIR_BR;
    endfunction

    function automatic bit is_le();
      return mode == 1 || mode == 2;
    endfunction

    function automatic string describe();
      return $sformatf("link %0d mode %0d type 0x%0h len %0d ch %0d lane %0d slot %0d (%0.0f Hz, %0.0f ppm, h %0.2f, amplitude %0.0f, noise %0.1f, ideal receiver %0d access-code errors)",
                       link, mode, packet_type, length_field, channel, lane, first_slot,
                       carrier_offset_hz, rate_offset_ppm, modulation_index, amplitude, noise_rms, ideal_errors);
    endfunction
  endclass

endpackage
