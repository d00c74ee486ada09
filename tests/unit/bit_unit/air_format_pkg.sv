// Packet encoders for the lane unit tests, after the air formats of the interface specification
package air_format_pkg;

  typedef struct packed {
    logic       gfsk;
    logic [2:0] dpsk;
  } symbol_t;

  typedef struct {
    bit          stored;
    bit          crc_ok;
    bit          hec_fail;
    logic [3:0]  packet_type;
    logic [9:0]  length;
    logic [21:0] hdr;
    int          writes;
  } expect_t;

  // Classic body options
  typedef enum int {
    BODY_GFSK,
    BODY_FEC,
    BODY_DQPSK,
    BODY_8DPSK
  } body_t;

  function automatic bit whiten(inout logic [6:0] state, input bit data);
    bit out;
    out = data ^ state[6];
    state = {state[5:4], state[3] ^ state[6], state[2:0], state[6]};
    return out;
  endfunction

  function automatic logic [23:0] crc_step(input logic [23:0] state, input logic [23:0] poly, input bit data);
    bit feedback;
    feedback = data ^ state[23];
    return {state[22:0], 1'b0} ^ (feedback ? poly : 24'h0);
  endfunction

  function automatic logic [7:0] hec_step(input logic [7:0] state, input bit data);
    bit feedback;
    feedback = data ^ state[7];
    return {state[6:0], 1'b0} ^ (feedback ? 8'hA7 : 8'h00);
  endfunction

  function automatic logic [4:0] parity_step(input logic [4:0] state, input bit data);
    bit feedback;
    feedback = data ^ state[4];
    return {state[3:0], 1'b0} ^ (feedback ? 5'h15 : 5'h00);
  endfunction

  function automatic void push_field(ref bit bits[$], input logic [15:0] value, input int width);
    for (int index = 0; index < width; index++) begin
      bits.push_back(value[index]);
    end
  endfunction

  function automatic void push_gfsk(ref symbol_t symbols[$], input bit value);
    symbol_t symbol;
    symbol.gfsk = value;
    symbol.dpsk = 3'($urandom_range(7));
    symbols.push_back(symbol);
  endfunction

  function automatic void random_payload(ref byte payload[$], input int count);
    payload.delete();
    for (int index = 0; index < count; index++) begin
      payload.push_back(byte'($urandom_range(255)));
    end
  endfunction

  // Payload word as the buffer holds it, first byte in [7:0]
  function automatic logic [31:0] payload_word(ref byte payload[$], input int word);
    logic [31:0] value;
    value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (4 * word + lane < payload.size()) value[8 * lane +: 8] = payload[4 * word + lane];
    end
    return value;
  endfunction

  // LE PDU after the access address: header, payload and CRC-24, whitened
  function automatic void build_le(ref symbol_t symbols[$], ref byte payload[$], output expect_t expected,
                                   input logic [6:0] seed, input logic [3:0] pdu_type,
                                   input logic [23:0] crc_init, input bit corrupt_crc);
    bit          bits [$];
    logic [23:0] crc;
    logic [6:0]  white;
    logic [15:0] header;
    int          last;

    symbols.delete();
    header = {8'(payload.size()), 4'h0, pdu_type};
    push_field(bits, header, 16);
    foreach (payload[index]) push_field(bits, {8'h00, payload[index]}, 8);
    crc = crc_init;
    foreach (bits[index]) crc = crc_step(crc, 24'h00065B, bits[index]);
    for (int index = 23; index >= 0; index--) bits.push_back(crc[index]);
    last = bits.size() - 5;
    if (corrupt_crc) bits[last] = !bits[last];
    white = seed;
    foreach (bits[index]) push_gfsk(symbols, whiten(white, bits[index]));

    expected.stored = 1'b1;
    expected.crc_ok = !corrupt_crc;
    expected.hec_fail = 1'b0;
    expected.packet_type = pdu_type;
    expected.length = 10'(payload.size());
    expected.hdr = {6'b0, header};
    expected.writes = (payload.size() + 3) / 4;
  endfunction

  // Classic packet after the sync word: trailer, header at rate 1/3, then payload header,
  // payload and CRC-16 as GFSK bits, (15,10) blocks or DPSK symbols. Header bits 1, 7 and 13
  // each have one wrong copy (the first, second and third), and fec_error flips one bit in
  // every block.
  function automatic void build_classic(ref symbol_t symbols[$], ref byte payload[$], output expect_t expected,
                                        input logic [6:0] seed, input logic [7:0] uap,
                                        input logic [3:0] packet_type, input body_t body, input bit two_byte,
                                        input bit corrupt_hec, input bit corrupt_crc, input bit fec_error);
    bit          bits [$];
    bit          coded [$];
    bit          block [$];
    logic [6:0]  white;
    logic [7:0]  hec;
    logic [23:0] crc;
    logic [2:0]  lt_addr;
    logic [2:0]  flags;
    logic [9:0]  header;
    logic [15:0] payload_header;
    logic [4:0]  parity;
    int          flip;
    int          width;
    int          last;
    symbol_t     symbol;

    symbols.delete();
    white = seed;
    lt_addr = 3'($urandom_range(7));
    flags = 3'($urandom_range(7));

    // Trailer
    for (int index = 0; index < 4; index++) push_gfsk(symbols, index[0]);

    // Header
    header = {flags, packet_type, lt_addr};
    hec = uap;
    for (int index = 0; index < 10; index++) hec = hec_step(hec, header[index]);
    if (corrupt_hec) hec[3] = !hec[3];
    for (int index = 0; index < 18; index++) begin
      bit value;
      value = (index < 10) ? header[index] : hec[17 - index];
      value = whiten(white, value);
      for (int copy = 0; copy < 3; copy++) begin
        push_gfsk(symbols, (index % 6 == 1 && index / 6 == copy) ? !value : value);
      end
    end

    // Body before whitening
    if (two_byte) begin
      payload_header = {3'b000, 10'(payload.size()), 3'($urandom_range(7))};
    end else begin
      payload_header = {8'h00, 5'(payload.size()), 3'($urandom_range(7))};
    end
    push_field(bits, payload_header, two_byte ? 16 : 8);
    foreach (payload[index]) push_field(bits, {8'h00, payload[index]}, 8);
    crc = {uap, 16'h0000};
    foreach (bits[index]) crc = crc_step(crc, 24'h102100, bits[index]);
    for (int index = 23; index >= 8; index--) bits.push_back(crc[index]);
    last = bits.size() - 3;
    if (corrupt_crc) bits[last] = !bits[last];
    foreach (bits[index]) coded.push_back(whiten(white, bits[index]));

    case (body)
      BODY_FEC: begin
        while (coded.size() % 10 != 0) coded.push_back(1'b0);
        flip = 0;
        for (int start = 0; start < coded.size(); start += 10) begin
          block.delete();
          parity = '0;
          for (int index = 0; index < 10; index++) begin
            block.push_back(coded[start + index]);
            parity = parity_step(parity, coded[start + index]);
          end
          for (int index = 4; index >= 0; index--) block.push_back(parity[index]);
          if (fec_error) begin
            block[flip] = !block[flip];
            flip = (flip + 4) % 15;
          end
          foreach (block[index]) push_gfsk(symbols, block[index]);
        end
      end

      BODY_DQPSK, BODY_8DPSK: begin
        // Guard, reference and sync symbols
        for (int index = 0; index < 16; index++) push_gfsk(symbols, 1'b0);
        width = (body == BODY_8DPSK) ? 3 : 2;
        while (coded.size() % width != 0) coded.push_back(1'b0);
        for (int start = 0; start < coded.size(); start += width) begin
          symbol.gfsk = 1'($urandom_range(1));
          if (width == 3) begin
            symbol.dpsk = {coded[start], coded[start + 1], coded[start + 2]};
          end else begin
            symbol.dpsk = {1'($urandom_range(1)), coded[start], coded[start + 1]};
          end
          symbols.push_back(symbol);
        end
        push_gfsk(symbols, 1'b0);
        push_gfsk(symbols, 1'b1);
      end

      default: begin
        foreach (coded[index]) push_gfsk(symbols, coded[index]);
      end
    endcase

    expected.stored = !corrupt_hec;
    expected.crc_ok = !corrupt_hec && !corrupt_crc;
    expected.hec_fail = corrupt_hec;
    expected.packet_type = packet_type;
    expected.length = 10'(payload.size());
    expected.hdr = {flags, lt_addr, payload_header};
    expected.writes = corrupt_hec ? 0 : (payload.size() + 3) / 4;
  endfunction

endpackage
