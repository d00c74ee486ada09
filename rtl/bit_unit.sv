// Bit unit of one lane. After a sync it follows the link mode: LE takes the PDU header,
// payload and CRC-24, Classic skips the trailer, votes the rate-1/3 header, checks the HEC
// and decodes the type, then takes payload header, payload and CRC-16 as GFSK bits, through
// the (15,10) decoder for DM types, or as DPSK symbols after the EDR guard and sync.
// Every data bit is de-whitened, payload bytes are packed four to a word for the lane to
// write, and the packet's fields are reported with pkt_end.
module bit_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  mode,
  input  logic [63:0] word0,
  input  logic [6:0]  seed,
  input  logic        link_active,
  input  logic        abort,
  output logic        search_en,
  output logic        loop_hold,
  output logic [1:0]  decide_mode,
  input  logic        sync_found,
  input  logic        sym_valid,
  input  logic        sym_bit,
  input  logic [2:0]  sym_dpsk,
  output logic        in_packet,
  output logic        wr_req,
  output logic [7:0]  wr_word,
  output logic [31:0] wr_data,
  input  logic        wr_ack,
  output logic        pkt_start,
  output logic        pkt_end,
  output logic        pkt_stored,
  output logic        pkt_crc_ok,
  output logic        pkt_hec_fail,
  output logic [3:0]  pkt_type,
  output logic [9:0]  pkt_len,
  output logic [21:0] pkt_hdr
);

  typedef enum logic [2:0] {
    IDLE,
    TRAILER,
    HEADER,
    DECIDE,
    EDR_SYNC,
    BODY,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    FIELD_HEADER,
    FIELD_PAYLOAD,
    FIELD_CRC
  } field_t;

  localparam logic [23:0] LE_CRC_POLY = 24'h00065B;
  localparam logic [23:0] CLASSIC_CRC_POLY = 24'h102100;
  localparam logic [7:0]  HEC_POLY = 8'hA7;
  localparam logic [1:0]  DECIDE_GFSK = 2'd0;
  localparam logic [1:0]  DECIDE_DQPSK = 2'd2;
  localparam logic [1:0]  DECIDE_8DPSK = 2'd3;

  // Symbols skipped between the Classic sync word and header, and before EDR payload
  localparam logic [5:0] TRAILER_SYMBOLS = 6'd4;
  localparam logic [5:0] EDR_SKIP_SYMBOLS = 6'd16;

  state_t      state_q;
  field_t      field_q;
  logic [5:0]  symbol_count_q;
  logic [1:0]  vote_q;
  logic [1:0]  triple_q;
  logic [4:0]  header_count_q;
  logic [9:0]  header_q;
  logic [7:0]  hec_q;
  logic        hec_error_q;
  logic [6:0]  white_q;
  logic [23:0] crc_q;
  logic        crc_error_q;
  logic [23:0] crc_poly_q;
  logic        le_q;
  logic        fec_q;
  logic [1:0]  dpsk_q;
  logic        two_byte_q;
  logic [9:0]  max_len_q;
  logic [9:0]  shift_q;
  logic [3:0]  shift_count_q;
  logic [4:0]  field_count_q;
  logic [15:0] payload_header_q;
  logic [9:0]  length_q;
  logic [9:0]  bytes_left_q;
  logic [6:0]  byte_q;
  logic [2:0]  bit_index_q;
  logic [1:0]  byte_lane_q;
  logic [31:0] word_q;
  logic [7:0]  word_index_q;
  logic        wr_req_q;
  logic [7:0]  wr_word_q;
  logic [31:0] wr_data_q;
  logic        invalid_q;
  logic        hec_fail_q;
  logic        pkt_start_q;
  logic        pkt_end_q;
  logic [1:0]  decide_mode_q;
  logic        loop_hold_q;

  // Mode classes
  logic mode_le;
  logic mode_classic;
  logic mode_edr;
  assign mode_le = (mode == 3'd1) || (mode == 3'd2);
  assign mode_edr = (mode == 3'd4) || (mode == 3'd5);
  assign mode_classic = (mode == 3'd3) || mode_edr;

  assign search_en = (state_q == IDLE) && link_active && (mode_le || mode_classic);

  logic accept;
  assign accept = search_en && sync_found;

  // Header bits by majority of three
  logic header_bit_valid;
  logic header_bit_raw;
  assign header_bit_valid = (state_q == HEADER) && sym_valid && (triple_q == 2'd2);
  assign header_bit_raw = (vote_q[0] & vote_q[1]) | (vote_q[0] & sym_bit) | (vote_q[1] & sym_bit);

  // Body bits leave the shifter one per cycle
  logic body_bit_valid;
  assign body_bit_valid = (state_q == BODY) && (shift_count_q != 4'd0);

  // De-whitening
  logic data_valid;
  logic data_raw;
  logic data_bit;
  logic [6:0] white_next;
  assign data_valid = header_bit_valid || body_bit_valid;
  assign data_raw = header_bit_valid ? header_bit_raw : shift_q[0];
  assign data_bit = data_raw ^ white_q[6];
  assign white_next = {white_q[5:4], white_q[3] ^ white_q[6], white_q[2:0], white_q[6]};

  // HEC and CRC steps
  logic [7:0]  hec_next;
  logic [23:0] crc_next;
  assign hec_next = {hec_q[6:0], 1'b0} ^ ((data_bit ^ hec_q[7]) ? HEC_POLY : 8'h00);
  assign crc_next = {crc_q[22:0], 1'b0} ^ ((data_bit ^ crc_q[23]) ? crc_poly_q : 24'h000000);

  // Type table
  logic [3:0] header_type;
  logic       type_known;
  logic       type_fec;
  logic [1:0] type_dpsk;
  logic       type_two_byte;
  logic [9:0] type_max_len;
  assign header_type = header_q[6:3];

  always_comb begin
    type_known = 1'b1;
    type_fec = 1'b0;
    type_dpsk = DECIDE_GFSK;
    type_two_byte = 1'b1;
    type_max_len = 10'd0;
    case (header_type)
      4'h3: begin
        type_fec = 1'b1;
        type_two_byte = 1'b0;
        type_max_len = 10'd17;
      end
      4'h4: begin
        if (mode_edr) begin
          type_dpsk = DECIDE_DQPSK;
          type_max_len = 10'd54;
        end else begin
          type_two_byte = 1'b0;
          type_max_len = 10'd27;
        end
      end
      4'h8: begin
        type_known = mode_edr;
        type_dpsk = DECIDE_8DPSK;
        type_max_len = 10'd83;
      end
      4'hA: begin
        if (mode_edr) begin
          type_dpsk = DECIDE_DQPSK;
          type_max_len = 10'd367;
        end else begin
          type_fec = 1'b1;
          type_max_len = 10'd121;
        end
      end
      4'hB: begin
        if (mode_edr) begin
          type_dpsk = DECIDE_8DPSK;
          type_max_len = 10'd552;
        end else begin
          type_max_len = 10'd183;
        end
      end
      4'hE: begin
        if (mode_edr) begin
          type_dpsk = DECIDE_DQPSK;
          type_max_len = 10'd679;
        end else begin
          type_fec = 1'b1;
          type_max_len = 10'd224;
        end
      end
      4'hF: begin
        if (mode_edr) begin
          type_dpsk = DECIDE_8DPSK;
          type_max_len = 10'd1021;
        end else begin
          type_max_len = 10'd339;
        end
      end
      default: type_known = 1'b0;
    endcase
  end

  // Payload header or PDU header, shifted in from the top
  logic [15:0] header_shift;
  logic [15:0] header_final;
  logic [9:0]  length_field;
  logic        header_last;
  logic        over_length;
  assign header_shift = {data_bit, payload_header_q[15:1]};
  assign header_final = two_byte_q ? header_shift : {8'h00, header_shift[15:8]};
  assign header_last = field_count_q == (two_byte_q ? 5'd15 : 5'd7);

  always_comb begin
    if (le_q) begin
      length_field = {2'b00, header_final[15:8]};
    end else if (two_byte_q) begin
      length_field = header_final[12:3];
    end else begin
      length_field = {5'b00000, header_final[7:3]};
    end
  end

  assign over_length = !le_q && (length_field > max_len_q);

  // Payload bytes
  logic [7:0]  byte_next;
  logic        byte_done;
  logic        last_byte;
  logic [31:0] word_next;
  logic        crc_last;
  assign byte_next = {data_bit, byte_q};
  assign byte_done = bit_index_q == 3'd7;
  assign last_byte = bytes_left_q == 10'd1;
  assign crc_last = field_count_q == (le_q ? 5'd23 : 5'd15);

  always_comb begin
    word_next = word_q;
    case (byte_lane_q)
      2'd0: word_next[7:0] = byte_next;
      2'd1: word_next[15:8] = byte_next;
      2'd2: word_next[23:16] = byte_next;
      default: word_next[31:24] = byte_next;
    endcase
  end

  // FEC blocks for DM types
  logic       fec_clear;
  logic       fec_valid;
  logic       block_valid;
  logic [9:0] block_data;
  assign fec_clear = (state_q != BODY) || !fec_q;
  assign fec_valid = sym_valid && (state_q == BODY) && fec_q;

  fec_decoder u_fec_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (fec_clear),
    .code_valid  (fec_valid),
    .code_bit    (sym_bit),
    .block_valid (block_valid),
    .block_data  (block_data)
  );

  // Symbol to bit loading, first air bit in shift_q[0]
  logic       load_symbol;
  logic       load;
  logic [9:0] load_bits;
  logic [3:0] load_count;
  assign load_symbol = (state_q == BODY) && sym_valid && !fec_q;
  assign load = load_symbol || ((state_q == BODY) && block_valid);

  always_comb begin
    if (fec_q) begin
      load_bits = block_data;
      load_count = 4'd10;
    end else if (dpsk_q == DECIDE_8DPSK) begin
      load_bits = {7'b0000000, sym_dpsk[0], sym_dpsk[1], sym_dpsk[2]};
      load_count = 4'd3;
    end else if (dpsk_q == DECIDE_DQPSK) begin
      load_bits = {8'b00000000, sym_dpsk[0], sym_dpsk[1]};
      load_count = 4'd2;
    end else begin
      load_bits = {9'b000000000, sym_bit};
      load_count = 4'd1;
    end
  end

  // Sequencer clock
  // DECIDE, FINISH and the unused state code load without a symbol.
  logic sequencer_en;
  logic sequencer_clk;
  assign sequencer_en = abort || wr_ack || accept || (sym_valid && (state_q != IDLE)) || body_bit_valid
                     || ((state_q == BODY) && block_valid)
                     || !(state_q inside {IDLE, TRAILER, HEADER, EDR_SYNC, BODY});

  clock_gate u_sequencer_gate (
    .clk     (clk),
    .en      (sequencer_en),
    .scan_en (scan_en),
    .gclk    (sequencer_clk)
  );

  // Packet strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_start_q <= 1'b0;
      pkt_end_q <= 1'b0;
    end else begin
      pkt_start_q <= !abort && accept;
      pkt_end_q <= !abort && (state_q == FINISH) && !wr_req_q;
    end
  end

  // Sequencer
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      field_q <= FIELD_HEADER;
      symbol_count_q <= '0;
      vote_q <= '0;
      triple_q <= '0;
      header_count_q <= '0;
      header_q <= '0;
      hec_q <= '0;
      hec_error_q <= 1'b0;
      white_q <= '0;
      crc_q <= '0;
      crc_error_q <= 1'b0;
      crc_poly_q <= '0;
      le_q <= 1'b0;
      fec_q <= 1'b0;
      dpsk_q <= DECIDE_GFSK;
      two_byte_q <= 1'b0;
      max_len_q <= '0;
      shift_q <= '0;
      shift_count_q <= '0;
      field_count_q <= '0;
      payload_header_q <= '0;
      length_q <= '0;
      bytes_left_q <= '0;
      byte_q <= '0;
      bit_index_q <= '0;
      byte_lane_q <= '0;
      word_q <= '0;
      word_index_q <= '0;
      wr_req_q <= 1'b0;
      wr_word_q <= '0;
      wr_data_q <= '0;
      invalid_q <= 1'b0;
      hec_fail_q <= 1'b0;
      decide_mode_q <= DECIDE_GFSK;
      loop_hold_q <= 1'b0;
    end else begin
      if (wr_ack) begin
        wr_req_q <= 1'b0;
      end

      // Shifter
      if (load) begin
        shift_q <= load_bits;
        shift_count_q <= load_count;
      end else if (body_bit_valid) begin
        shift_q <= {1'b0, shift_q[9:1]};
        shift_count_q <= shift_count_q - 4'd1;
      end

      if (data_valid) begin
        white_q <= white_next;
      end

      if (abort) begin
        state_q <= IDLE;
        wr_req_q <= 1'b0;
        shift_count_q <= '0;
        decide_mode_q <= DECIDE_GFSK;
        loop_hold_q <= 1'b0;
      end else begin
        case (state_q)
          IDLE: begin
            if (accept) begin
              le_q <= mode_le;
              white_q <= seed;
              hec_q <= word0[44:37];
              hec_error_q <= 1'b0;
              crc_error_q <= 1'b0;
              invalid_q <= 1'b0;
              hec_fail_q <= 1'b0;
              header_q <= '0;
              payload_header_q <= '0;
              length_q <= '0;
              symbol_count_q <= '0;
              triple_q <= '0;
              header_count_q <= '0;
              field_q <= FIELD_HEADER;
              field_count_q <= '0;
              shift_count_q <= '0;
              fec_q <= 1'b0;
              dpsk_q <= DECIDE_GFSK;
              byte_q <= '0;
              bit_index_q <= '0;
              byte_lane_q <= '0;
              word_q <= '0;
              word_index_q <= '0;
              if (mode_le) begin
                crc_q <= word0[60:37];
                crc_poly_q <= LE_CRC_POLY;
                two_byte_q <= 1'b1;
                state_q <= BODY;
              end else begin
                crc_q <= {word0[44:37], 16'h0000};
                crc_poly_q <= CLASSIC_CRC_POLY;
                state_q <= TRAILER;
              end
            end
          end

          TRAILER: begin
            if (sym_valid) begin
              symbol_count_q <= symbol_count_q + 6'd1;
              if (symbol_count_q == TRAILER_SYMBOLS - 6'd1) begin
                state_q <= HEADER;
              end
            end
          end

          HEADER: begin
            if (sym_valid) begin
              if (triple_q == 2'd2) begin
                triple_q <= '0;
              end else begin
                vote_q[triple_q[0]] <= sym_bit;
                triple_q <= triple_q + 2'd1;
              end
            end
            if (header_bit_valid) begin
              header_count_q <= header_count_q + 5'd1;
              if (header_count_q < 5'd10) begin
                header_q[header_count_q[3:0]] <= data_bit;
                hec_q <= hec_next;
              end else begin
                hec_error_q <= hec_error_q | (data_bit ^ hec_q[7]);
                hec_q <= {hec_q[6:0], 1'b0};
              end
              if (header_count_q == 5'd17) begin
                state_q <= DECIDE;
              end
            end
          end

          DECIDE: begin
            fec_q <= type_fec;
            dpsk_q <= type_dpsk;
            two_byte_q <= type_two_byte;
            max_len_q <= type_max_len;
            symbol_count_q <= '0;
            if (hec_error_q) begin
              hec_fail_q <= 1'b1;
              state_q <= FINISH;
            end else if (!type_known) begin
              invalid_q <= 1'b1;
              state_q <= FINISH;
            end else if (type_dpsk != DECIDE_GFSK) begin
              decide_mode_q <= type_dpsk;
              loop_hold_q <= 1'b1;
              state_q <= EDR_SYNC;
            end else begin
              state_q <= BODY;
            end
          end

          EDR_SYNC: begin
            if (sym_valid) begin
              symbol_count_q <= symbol_count_q + 6'd1;
              if (symbol_count_q == EDR_SKIP_SYMBOLS - 6'd1) begin
                state_q <= BODY;
              end
            end
          end

          BODY: begin
            if (data_valid) begin
              case (field_q)
                FIELD_HEADER: begin
                  crc_q <= crc_next;
                  field_count_q <= field_count_q + 5'd1;
                  payload_header_q <= header_shift;
                  if (header_last) begin
                    payload_header_q <= header_final;
                    length_q <= length_field;
                    bytes_left_q <= length_field;
                    field_count_q <= '0;
                    if (over_length) begin
                      invalid_q <= 1'b1;
                      state_q <= FINISH;
                    end else if (length_field == 10'd0) begin
                      field_q <= FIELD_CRC;
                    end else begin
                      field_q <= FIELD_PAYLOAD;
                    end
                  end
                end

                FIELD_PAYLOAD: begin
                  crc_q <= crc_next;
                  byte_q <= byte_next[7:1];
                  bit_index_q <= bit_index_q + 3'd1;
                  if (byte_done) begin
                    bytes_left_q <= bytes_left_q - 10'd1;
                    byte_lane_q <= byte_lane_q + 2'd1;
                    word_q <= word_next;
                    if ((byte_lane_q == 2'd3) || last_byte) begin
                      wr_req_q <= 1'b1;
                      wr_word_q <= word_index_q;
                      wr_data_q <= word_next;
                      word_index_q <= word_index_q + 8'd1;
                      word_q <= '0;
                      byte_lane_q <= '0;
                    end
                    if (last_byte) begin
                      field_q <= FIELD_CRC;
                    end
                  end
                end

                default: begin
                  crc_error_q <= crc_error_q | (data_bit ^ crc_q[23]);
                  crc_q <= {crc_q[22:0], 1'b0};
                  field_count_q <= field_count_q + 5'd1;
                  if (crc_last) begin
                    state_q <= FINISH;
                  end
                end
              endcase
            end
          end

          FINISH: begin
            if (!wr_req_q) begin
              decide_mode_q <= DECIDE_GFSK;
              loop_hold_q <= 1'b0;
              shift_count_q <= '0;
              state_q <= IDLE;
            end
          end

          default: state_q <= IDLE;
        endcase
      end
    end
  end

  // Outputs
  assign in_packet = state_q != IDLE;
  assign loop_hold = loop_hold_q;
  assign decide_mode = decide_mode_q;
  assign wr_req = wr_req_q;
  assign wr_word = wr_word_q;
  assign wr_data = wr_data_q;
  assign pkt_start = pkt_start_q;
  assign pkt_end = pkt_end_q;
  assign pkt_hec_fail = hec_fail_q;
  assign pkt_stored = !hec_fail_q && !invalid_q;
  assign pkt_crc_ok = !hec_fail_q && !invalid_q && !crc_error_q;
  assign pkt_type = le_q ? payload_header_q[3:0] : header_q[6:3];
  assign pkt_len = length_q;
  assign pkt_hdr = le_q ? {6'b000000, payload_header_q} : {header_q[9:7], header_q[2:0], payload_header_q};

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_ack || load || body_bit_valid || data_valid || abort
                || ((state_q == IDLE) && accept)
                || ((state_q == TRAILER) && sym_valid)
                || ((state_q == HEADER) && (sym_valid || header_bit_valid))
                || (state_q == DECIDE)
                || ((state_q == EDR_SYNC) && sym_valid)
                || ((state_q == BODY) && data_valid)
                || ((state_q == FINISH) && !wr_req_q)
                || !(state_q inside {IDLE, TRAILER, HEADER, DECIDE, EDR_SYNC, BODY, FINISH}))
              || sequencer_en)
        else $error("bit_unit: a sequencer register loads with its gate closed");
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(load && (shift_count_q > 4'd1)))
    else $error("bit_unit: symbol bits overrun the shifter");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(data_valid && (state_q == BODY) && (field_q == FIELD_PAYLOAD) && byte_done
                     && ((byte_lane_q == 2'd3) || last_byte) && wr_req_q && !wr_ack))
    else $error("bit_unit: payload word ready while the previous one waits");

endmodule
