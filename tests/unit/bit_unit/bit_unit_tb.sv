// Unit testbench of the bit unit, with symbol streams built from the air formats
`timescale 1ns/1ps

module bit_unit_tb;

  import air_format_pkg::*;

  localparam int SYMBOL_GAP = 120;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [2:0]  mode = 3'd0;
  logic [63:0] word0 = '0;
  logic [6:0]  seed = '0;
  logic        link_active = 1'b0;
  logic        abort = 1'b0;
  logic        search_en;
  logic        loop_hold;
  logic [1:0]  decide_mode;
  logic        sync_found = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_bit = 1'b0;
  logic [2:0]  sym_dpsk = '0;
  logic        in_packet;
  logic        wr_req;
  logic [7:0]  wr_word;
  logic [31:0] wr_data;
  logic        wr_ack;
  logic        pkt_start;
  logic        pkt_end;
  logic        pkt_stored;
  logic        pkt_crc_ok;
  logic        pkt_hec_fail;
  logic [3:0]  pkt_type;
  logic [9:0]  pkt_len;
  logic [21:0] pkt_hdr;

  // The reset starts inactive and is asserted at 1 ns, because a two-state simulator sees no
  // edge on a reset that is low from time zero and would leave the registers at their start values.
  initial #1ns rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  bit_unit dut (.*);

  // Writer with a random acknowledge delay of zero to two cycles
  logic [31:0] memory [256];
  int          writes;
  int          ack_wait;
  logic        ack_now;
  bit          ack_blocked = 1'b0;

  assign wr_ack = wr_req && ack_now;

  always @(posedge clk) begin
    if (wr_req && ack_now) begin
      memory[wr_word] <= wr_data;
      writes <= writes + 1;
    end
  end

  always @(negedge clk) begin
    if (!wr_req) begin
      ack_wait = $urandom_range(2);
    end else if (ack_wait > 0) begin
      ack_wait = ack_wait - 1;
    end
    ack_now = wr_req && (ack_wait == 0) && !ack_blocked;
  end

  // Packet ends seen
  int          ends;
  logic        end_stored;
  logic        end_crc_ok;
  logic        end_hec_fail;
  logic [3:0]  end_type;
  logic [9:0]  end_len;
  logic [21:0] end_hdr;

  int          symbols_played;
  int          end_symbol;

  always @(posedge clk) begin
    if (pkt_end) begin
      ends <= ends + 1;
      end_symbol <= symbols_played;
      end_stored <= pkt_stored;
      end_crc_ok <= pkt_crc_ok;
      end_hec_fail <= pkt_hec_fail;
      end_type <= pkt_type;
      end_len <= pkt_len;
      end_hdr <= pkt_hdr;
    end
  end

  // Checks and results
  int  failures;
  bit  wrong_expectation;

  task automatic check(input string what, input longint got, input longint expected);
    if (got !== expected) begin
      $display("CHECK FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
      failures++;
    end
  endtask

  // Stream and expectation of the current case
  symbol_t symbols [$];
  byte     payload [$];
  expect_t expected;

  // Play the stream after a sync, driving between edges; abort_at >= 0 cuts the packet there
  task automatic play(input int gap, input int abort_at);
    @(negedge clk);
    sync_found = 1'b1;
    @(negedge clk);
    sync_found = 1'b0;
    symbols_played = 0;
    foreach (symbols[index]) begin
      repeat (gap - 1) @(negedge clk);
      if (index == abort_at) begin
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
      end
      sym_valid = 1'b1;
      sym_bit = symbols[index].gfsk;
      sym_dpsk = symbols[index].dpsk;
      @(negedge clk);
      sym_valid = 1'b0;
      symbols_played = index + 1;
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic start_case(input string name, input logic [2:0] link_mode, input logic [23:0] crc_init);
    $display("case %s", name);
    mode = link_mode;
    word0 = {link_mode, crc_init, 37'h0};
    seed = {1'b1, 6'($urandom_range(63))};
    link_active = 1'b1;
    writes = 0;
    ends = 0;
    for (int index = 0; index < 256; index++) memory[index] = 32'hDEAD_BEEF;
    repeat (5) @(posedge clk);
    check("search enabled before the packet", search_en, 1);
  endtask

  task automatic finish_case(input string name);
    logic [31:0] word_value;
    int          failures_before;
    failures_before = failures;
    check({name, " packet ends"}, ends, 1);
    check({name, " stored"}, end_stored, expected.stored);
    check({name, " CRC good"}, end_crc_ok, expected.crc_ok);
    check({name, " HEC failed"}, end_hec_fail, expected.hec_fail);
    check({name, " writes"}, writes, expected.writes);
    if (expected.stored) begin
      check({name, " type"}, end_type, expected.packet_type);
      check({name, " length"}, end_len, expected.length);
      check({name, " header"}, end_hdr, expected.hdr);
    end
    if (expected.writes != 0) begin
      for (int word = 0; word < expected.writes; word++) begin
        word_value = payload_word(payload, word);
        if (wrong_expectation && word == 0) word_value[0] = !word_value[0];
        check($sformatf("%s word %0d", name, word), memory[word], word_value);
      end
    end
    check({name, " search enabled after the packet"}, search_en, 1);
    check({name, " out of packet"}, in_packet, 0);
    if (failures == failures_before) $display("case %s passed", name);
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Hold and decide mode while DPSK symbols arrive
  int         dpsk_symbols;
  logic [1:0] dpsk_decide;
  always @(posedge clk) begin
    if (sym_valid && in_packet && loop_hold) dpsk_symbols <= dpsk_symbols + 1;
    if (loop_hold && decide_mode != dpsk_decide) begin
      $display("CHECK FAIL decide mode %0d under loop hold, expected %0d", decide_mode, dpsk_decide);
      failures++;
    end
    if (!loop_hold && decide_mode != 2'd0) begin
      $display("CHECK FAIL decide mode %0d without loop hold", decide_mode);
      failures++;
    end
    if (search_en && in_packet) begin
      $display("CHECK FAIL search while in a packet");
      failures++;
    end
  end

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    failures = 0;
    dpsk_symbols = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // LE 1M, good CRC
    start_case("le_good", 3'd1, 24'h5A3C96);
    random_payload(payload, 37);
    build_le(symbols, payload, expected, seed, 4'h2, 24'h5A3C96, 1'b0);
    play(SYMBOL_GAP, -1);
    finish_case("le_good");

    // LE 2M, bad CRC: stored and flagged
    start_case("le_bad_crc", 3'd2, 24'h123456);
    random_payload(payload, 251);
    build_le(symbols, payload, expected, seed, 4'h1, 24'h123456, 1'b1);
    play(SYMBOL_GAP / 2, -1);
    finish_case("le_bad_crc");

    // LE, empty PDU
    start_case("le_empty", 3'd1, 24'hABCDEF);
    random_payload(payload, 0);
    build_le(symbols, payload, expected, seed, 4'h5, 24'hABCDEF, 1'b0);
    play(SYMBOL_GAP, -1);
    finish_case("le_empty");

    // BR DH1 at its most bytes
    start_case("dh1", 3'd3, 24'h0000C5);
    random_payload(payload, 27);
    build_classic(symbols, payload, expected, seed, 8'hC5, 4'h4, BODY_GFSK, 1'b0, 1'b0, 1'b0, 1'b0);
    play(SYMBOL_GAP, -1);
    finish_case("dh1");

    // DM1 with one error in every block
    start_case("dm1_corrected", 3'd3, 24'h00003B);
    random_payload(payload, 17);
    build_classic(symbols, payload, expected, seed, 8'h3B, 4'h3, BODY_FEC, 1'b0, 1'b0, 1'b0, 1'b1);
    play(SYMBOL_GAP, -1);
    finish_case("dm1_corrected");

    // DM3 with one error in every block
    start_case("dm3_corrected", 3'd3, 24'h0000E7);
    random_payload(payload, 121);
    build_classic(symbols, payload, expected, seed, 8'hE7, 4'hA, BODY_FEC, 1'b1, 1'b0, 1'b0, 1'b1);
    play(SYMBOL_GAP, -1);
    finish_case("dm3_corrected");

    // 2-DH1, pi/4-DQPSK
    dpsk_decide = 2'd2;
    start_case("2dh1", 3'd4, 24'h000071);
    random_payload(payload, 54);
    build_classic(symbols, payload, expected, seed, 8'h71, 4'h4, BODY_DQPSK, 1'b1, 1'b0, 1'b0, 1'b0);
    play(SYMBOL_GAP, -1);
    finish_case("2dh1");

    // 3-DH5, 8DPSK, 1021 bytes
    dpsk_symbols = 0;
    dpsk_decide = 2'd3;
    start_case("3dh5", 3'd5, 24'h00009E);
    random_payload(payload, 1021);
    build_classic(symbols, payload, expected, seed, 8'h9E, 4'hF, BODY_8DPSK, 1'b1, 1'b0, 1'b0, 1'b0);
    play(SYMBOL_GAP, -1);
    finish_case("3dh5");
    // Guard and sync, then 8,200 bits three to a symbol
    check("3dh5 symbols under loop hold", dpsk_symbols, 16 + (8200 + 2) / 3);

    // Header with a bad HEC: nothing stored
    start_case("bad_hec", 3'd3, 24'h000042);
    random_payload(payload, 10);
    build_classic(symbols, payload, expected, seed, 8'h42, 4'h4, BODY_GFSK, 1'b0, 1'b1, 1'b0, 1'b0);
    play(SYMBOL_GAP, -1);
    finish_case("bad_hec");
    check("bad_hec ends after the header", end_symbol, 4 + 54);

    // Length above the type's most: a CRC failure with nothing stored
    start_case("over_length", 3'd3, 24'h000042);
    random_payload(payload, 28);
    build_classic(symbols, payload, expected, seed, 8'h42, 4'h4, BODY_GFSK, 1'b0, 1'b0, 1'b0, 1'b0);
    expected.stored = 1'b0;
    expected.crc_ok = 1'b0;
    expected.writes = 0;
    play(SYMBOL_GAP, -1);
    finish_case("over_length");
    check("over_length ends after the payload header", end_symbol, 4 + 54 + 8);

    // 3-DH1 type on a BR link is unknown
    start_case("unknown_type", 3'd3, 24'h000042);
    random_payload(payload, 4);
    build_classic(symbols, payload, expected, seed, 8'h42, 4'h8, BODY_GFSK, 1'b1, 1'b0, 1'b0, 1'b0);
    expected.stored = 1'b0;
    expected.crc_ok = 1'b0;
    expected.writes = 0;
    play(SYMBOL_GAP, -1);
    finish_case("unknown_type");
    check("unknown_type ends after the header", end_symbol, 4 + 54);

    // Abort in the payload, then a clean packet
    start_case("abort", 3'd1, 24'h0F0F0F);
    random_payload(payload, 40);
    build_le(symbols, payload, expected, seed, 4'h2, 24'h0F0F0F, 1'b0);
    play(SYMBOL_GAP, 16 + 8 * 20);
    check("abort packet ends", ends, 0);
    check("abort writes before the cut", writes, 5);
    check("abort out of packet", in_packet, 0);
    check("abort search enabled", search_en, 1);
    if (failures == 0) $display("case abort passed");
    start_case("after_abort", 3'd1, 24'h0F0F0F);
    random_payload(payload, 9);
    build_le(symbols, payload, expected, seed, 4'h2, 24'h0F0F0F, 1'b0);
    play(SYMBOL_GAP, -1);
    finish_case("after_abort");

    // Abort while a payload word waits for its acknowledge: the word is dropped
    start_case("abort_pending", 3'd1, 24'h0F0F0F);
    random_payload(payload, 40);
    build_le(symbols, payload, expected, seed, 4'h2, 24'h0F0F0F, 1'b0);
    fork
      play(SYMBOL_GAP, -1);
      begin
        wait (writes == 2);
        ack_blocked = 1'b1;
        wait (wr_req);
        repeat (3) @(negedge clk);
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        ack_blocked = 1'b0;
        repeat (3) @(negedge clk);
        check("abort_pending request dropped", wr_req, 0);
      end
    join
    check("abort_pending packet ends", ends, 0);
    check("abort_pending writes", writes, 2);
    if (failures == 0) $display("case abort_pending passed");

    // No search without a link
    link_active = 1'b0;
    @(posedge clk);
    check("no search without a link", search_en, 0);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
