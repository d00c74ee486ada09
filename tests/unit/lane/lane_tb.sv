// Unit testbench of the lane top, with a symbol player in place of the demodulator
`timescale 1ns/1ps

module lane_tb;

  import air_format_pkg::*;

  localparam int SYMBOL_GAP = 120;

  logic        clk = 1'b0;
  logic        dp_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [5:0]  rf_d = '0;
  logic        i_capture;
  logic        q_capture;
  logic        lane_enable = 1'b0;
  logic        clear_counters = 1'b0;
  logic [31:0] cycle_count = '0;
  logic        reg_sel = 1'b0;
  logic        buf_sel = 1'b0;
  logic        hwe = 1'b0;
  logic [8:0]  haddr = '0;
  logic [31:0] hwdata = '0;
  logic        hack;
  logic [31:0] hrdata;
  logic        pb_men;
  logic        pb_wen;
  logic        pb_ren;
  logic [8:0]  pb_addr;
  logic [31:0] pb_din;
  logic [31:0] pb_dout;
  logic        slot_strobe = 1'b0;
  logic        held = 1'b0;
  logic        in_packet;
  logic        has_link;
  logic [4:0]  link;
  logic [19:0] loop_state;
  logic        restore = 1'b0;
  logic        go_idle = 1'b0;
  logic [4:0]  restore_link = '0;
  logic [63:0] restore_word0 = '0;
  logic [63:0] restore_word1 = '0;
  logic [6:0]  restore_channel = '0;
  logic [6:0]  restore_seed = '0;
  logic        stat_valid;
  logic [4:0]  stat_link;
  logic [6:0]  stat_channel;
  logic        stat_crc_fail;
  logic        stat_no_sync;
  logic        stat_ack;
  logic        pkt_ready_evt;
  logic        pkt_drop_evt;

  // Sync thresholds at their reset values: error limit [16:10], weight [9:0]
  logic [16:0] sync_le = {7'd2, 10'd54};
  logic [16:0] sync_classic = {7'd4, 10'd96};

  // The reset starts inactive and is asserted at 1 ns, because a two-state simulator sees no
  // edge on a reset that is low from time zero and would leave the registers at their start values.
  initial #1ns dp_rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  lane #(
    .CORR_PHASES (4)
  ) dut (.*);

  // Core frame
  int phase = 0;
  always @(posedge clk) begin
    phase <= (phase == 9) ? 0 : phase + 1;
    cycle_count <= cycle_count + 32'd1;
  end
  assign i_capture = phase == 3;
  assign q_capture = phase == 8;

  // Packet buffer wrapper: the macro reads at the edge after the request, the wrapper registers
  logic [31:0] buffer [512];
  logic [31:0] macro_dout;
  int          buffer_writes = 0;

  always @(posedge clk) begin
    if (pb_men && pb_ren) macro_dout <= buffer[pb_addr];
    if (pb_men && pb_wen) begin
      buffer[pb_addr] <= pb_din;
      buffer_writes <= buffer_writes + 1;
    end
    pb_dout <= macro_dout;
  end

  // Checks and results
  int failures = 0;
  bit wrong_expectation;

  task automatic check(input string what, input longint got, input longint expected);
    if (got !== expected) begin
      $display("CHECK FAIL %s: got 0x%0h, expected 0x%0h", what, got, expected);
      failures++;
    end
  endtask

  always @(posedge clk) begin
    if (pb_men && pb_wen && pb_ren) begin
      $display("CHECK FAIL buffer read and write in one request");
      failures++;
    end
  end

  // Interrupt events
  int ready_events = 0;
  int drop_events = 0;
  always @(posedge clk) begin
    if (pkt_ready_evt) ready_events <= ready_events + 1;
    if (pkt_drop_evt) drop_events <= drop_events + 1;
  end

  // Statistics events, taken three cycles after they appear
  typedef struct packed {
    logic [4:0] link;
    logic [6:0] channel;
    logic       crc_fail;
    logic       no_sync;
  } stat_t;

  stat_t stats [$];
  bit    auto_ack = 1'b1;
  int    valid_cycles = 0;

  assign stat_ack = auto_ack && stat_valid && (valid_cycles == 3);

  always @(posedge clk) begin
    valid_cycles <= (stat_valid && auto_ack && !stat_ack) ? valid_cycles + 1 : 0;
    if (stat_valid && stat_ack) stats.push_back({stat_link, stat_channel, stat_crc_fail, stat_no_sync});
  end

  // Accepted and dropped samples as the lane must count them
  int          exp_accepted = 0;
  int          exp_dropped = 0;
  logic [31:0] exp_first_stamp = '0;
  logic [31:0] exp_last_stamp = '0;

  always @(posedge clk) begin
    if (clear_counters || !dp_rst_n) begin
      exp_accepted = 0;
      exp_dropped = 0;
      exp_first_stamp = '0;
      exp_last_stamp = '0;
    end else if (dp_rst_n && lane_enable && q_capture) begin
      if (demod_player_pkg::drop) begin
        exp_dropped++;
      end else begin
        if (exp_accepted == 0) exp_first_stamp = cycle_count + 32'd1;
        exp_last_stamp = cycle_count + 32'd1;
        exp_accepted++;
      end
    end
  end

  // Host bus
  task automatic host(input bit buffer_access, input bit write, input int address, input logic [31:0] data,
                      output logic [31:0] value);
    int waited;
    waited = 0;
    @(negedge clk);
    reg_sel = !buffer_access;
    buf_sel = buffer_access;
    hwe = write;
    haddr = 9'(address);
    hwdata = data;
    do begin
      @(negedge clk);
      waited++;
    end while (!hack && waited < 50);
    check("host access acknowledged", hack, 1);
    if (!in_packet) check("host access latency", waited, (buffer_access && !write) ? 4 : 1);
    value = hrdata;
    reg_sel = 1'b0;
    buf_sel = 1'b0;
    hwe = 1'b0;
  endtask

  task automatic read_reg(input int offset, output logic [31:0] value);
    host(1'b0, 1'b0, offset, 32'h0, value);
  endtask

  task automatic write_reg(input int offset, input logic [31:0] data);
    logic [31:0] ignored;
    host(1'b0, 1'b1, offset, data, ignored);
  endtask

  task automatic check_reg(input string what, input int offset, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(offset, value);
    check(what, value, expected);
  endtask

  // Current link
  logic [4:0]  cur_link;
  logic [2:0]  cur_mode;
  logic [23:0] cur_crc_init;
  logic [6:0]  cur_channel;
  logic [6:0]  cur_seed;

  task automatic do_restore(input logic [4:0] link_id, input logic [2:0] link_mode, input logic [23:0] crc_init,
                            input logic [63:0] sync_word, input logic [6:0] channel, input logic [19:0] loop);
    @(negedge clk);
    cur_link = link_id;
    cur_mode = link_mode;
    cur_crc_init = crc_init;
    cur_channel = channel;
    cur_seed = {1'b1, channel[5:0] ^ 6'h15};
    restore = 1'b1;
    restore_link = link_id;
    restore_word0 = {link_mode, crc_init, 17'h1ABCD, loop};
    restore_word1 = sync_word;
    restore_channel = channel;
    restore_seed = cur_seed;
    @(negedge clk);
    restore = 1'b0;
    restore_link = ~link_id;
    restore_word0 = ~restore_word0;
    restore_word1 = ~sync_word;
    restore_channel = ~channel;
    restore_seed = ~cur_seed;
  endtask

  task automatic pulse_go_idle();
    @(negedge clk);
    go_idle = 1'b1;
    @(negedge clk);
    go_idle = 1'b0;
  endtask

  task automatic pulse_slot_strobe();
    @(negedge clk);
    slot_strobe = 1'b1;
    @(negedge clk);
    slot_strobe = 1'b0;
  endtask

  // Symbol playback; at symbol cut_at the packet is cut by a restore, a go_idle or a disable
  typedef enum int {
    CUT_NONE,
    CUT_RESTORE,
    CUT_GO_IDLE,
    CUT_DISABLE
  } cut_t;

  symbol_t symbols [$];
  byte     payload [$];
  expect_t expected;

  task automatic play(input int cut_at, input cut_t cut);
    @(negedge clk);
    demod_player_pkg::sync_found = 1'b1;
    @(negedge clk);
    demod_player_pkg::sync_found = 1'b0;
    foreach (symbols[index]) begin
      repeat (SYMBOL_GAP - 1) @(negedge clk);
      if (index == cut_at) begin
        case (cut)
          CUT_RESTORE: do_restore(cur_link, cur_mode, cur_crc_init, 64'h0123_4567_89AB_CDEF, cur_channel, 20'h0);
          CUT_GO_IDLE: pulse_go_idle();
          CUT_DISABLE: begin
            lane_enable = 1'b0;
            repeat (20) @(negedge clk);
            lane_enable = 1'b1;
          end
          default: ;
        endcase
      end
      demod_player_pkg::sym_valid = 1'b1;
      demod_player_pkg::sym_bit = symbols[index].gfsk;
      demod_player_pkg::sym_dpsk = symbols[index].dpsk;
      @(negedge clk);
      demod_player_pkg::sym_valid = 1'b0;
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic send_le(input int length, input bit corrupt_crc);
    random_payload(payload, length);
    build_le(symbols, payload, expected, cur_seed, 4'h2, cur_crc_init, corrupt_crc);
    play(-1, CUT_NONE);
  endtask

  task automatic send_classic(input int length, input logic [3:0] packet_type, input body_t body,
                              input bit two_byte, input bit corrupt_hec, input bit corrupt_crc);
    random_payload(payload, length);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], packet_type, body, two_byte,
                  corrupt_hec, corrupt_crc, 1'b0);
    play(-1, CUT_NONE);
  endtask

  // Lane counters as they should read
  int exp_syncs = 0;
  int exp_packets = 0;
  int exp_crc_fails = 0;
  int exp_hec_fails = 0;
  int exp_buf_drops = 0;
  int exp_aborts = 0;

  task automatic check_counters(input string name);
    check_reg({name, " SYNCS"}, 4, exp_syncs);
    check_reg({name, " PACKETS"}, 5, exp_packets);
    check_reg({name, " CRC_FAILS"}, 6, exp_crc_fails);
    check_reg({name, " HEC_FAILS"}, 7, exp_hec_fails);
    check_reg({name, " BUF_DROPS"}, 8, exp_buf_drops);
    check_reg({name, " ABORTS"}, 9, exp_aborts);
  endtask

  // Descriptor, header and payload of a stored packet
  task automatic check_stored(input string name, input int half);
    logic [31:0] value;
    logic [31:0] word_value;
    check_reg({name, " DESC"}, 10 + half,
              {1'b1, expected.crc_ok, 1'b0, cur_link, cur_mode, cur_channel, expected.packet_type, expected.length});
    check_reg({name, " HDR"}, 12 + half, {10'h000, expected.hdr});
    for (int word = 0; word < expected.writes; word++) begin
      host(1'b1, 1'b0, 256 * half + word, 32'h0, value);
      word_value = payload_word(payload, word);
      if (wrong_expectation && word == 0) word_value[0] = !word_value[0];
      check($sformatf("%s word %0d", name, word), value, word_value);
    end
  endtask

  task automatic check_stats(input string name, input int count, input bit crc_fail, input bit no_sync);
    repeat (10) @(negedge clk);
    check({name, " statistics events"}, stats.size(), count);
    while (stats.size() > 0) begin
      stat_t entry;
      entry = stats.pop_front();
      check({name, " statistics link"}, entry.link, cur_link);
      check({name, " statistics channel"}, entry.channel, cur_channel);
      check({name, " statistics CRC failure"}, entry.crc_fail, crc_fail);
      check({name, " statistics no sync"}, entry.no_sync, no_sync);
    end
  endtask

  // A host read of the word that the lane writes in the same cycle
  logic [31:0] collide_value;
  bit          collided;

  task automatic collide(input int word);
    int waited;
    waited = 0;
    collided = 1'b0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(dut.wr_req && dut.filling_q && dut.wr_word == 8'(word)) && waited < 200000);
    reg_sel = 1'b0;
    buf_sel = 1'b1;
    hwe = 1'b0;
    haddr = {dut.fill_half_q, dut.wr_word};
    collided = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!hack && waited < 50);
    collide_value = hrdata;
    buf_sel = 1'b0;
  endtask

  // Watchdog
  initial begin
    #80ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  logic [31:0] value;
  int          accepted_before;
  int          ready_before;
  int          writes_before;
  int          failures_before;

  task automatic case_done(input string name);
    if (failures == failures_before) $display("case %s passed", name);
    failures_before = failures;
  endtask

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    for (int index = 0; index < 512; index++) buffer[index] = 32'hDEAD_BEEF;
    failures_before = 0;
    repeat (4) @(negedge clk);
    dp_rst_n = 1'b1;

    // Registers after reset
    $display("case reset");
    check_reg("reset LANE_STATE", 15, 32'h0);
    check_reg("reset DESC 0", 10, 32'h0);
    check("reset no link", has_link, 0);
    check("reset search off", dut.u_lane_demod.search_en, 0);
    case_done("reset");

    // Restore of an LE link
    // The restore arrives while the lane is disabled, so the gate must open for it
    $display("case restore");
    do_restore(5'd7, 3'd1, 24'h5A3C96, 64'hFEDC_BA98_7654_3210, 7'd12, 20'h5A5A5);
    repeat (20) @(negedge clk);
    lane_enable = 1'b1;
    repeat (20) @(negedge clk);
    check("restore has link", has_link, 1);
    check("restore link", link, 7);
    check("restore loop state to the demodulator", loop_state, 20'h5A5A5);
    check("restore mode to the demodulator", dut.u_lane_demod.mode, 1);
    check("restore sync word to the demodulator", dut.u_lane_demod.sync_word, 64'hFEDC_BA98_7654_3210);
    check("restore search", dut.u_lane_demod.search_en, 1);
    check_reg("restore LANE_STATE", 15, {15'h0, 1'b0, 1'b0, 7'd12, 3'd1, 5'd7});
    case_done("restore");

    // Sample counters and stamps
    $display("case samples");
    wait (phase == 1);
    @(negedge clk);
    clear_counters = 1'b1;
    @(negedge clk);
    clear_counters = 1'b0;
    repeat (1000) @(negedge clk);
    wait (phase == 1);
    demod_player_pkg::drop = 1'b1;
    repeat (50) @(negedge clk);
    wait (phase == 1);
    demod_player_pkg::drop = 1'b0;
    repeat (300) @(negedge clk);

    // Stop the clock while the sample strobe is high, which the gated flop then holds
    wait (phase == 9);
    @(negedge clk);
    check("samples strobe high at the stop", dut.u_lane_demod.sample_strobe, 1);
    lane_enable = 1'b0;
    repeat (30) @(negedge clk);
    check_reg("samples ACCEPTED", 0, exp_accepted);
    check_reg("samples DROPPED", 1, exp_dropped);
    check_reg("samples FIRST_STAMP", 2, exp_first_stamp);
    check_reg("samples LAST_STAMP", 3, exp_last_stamp);
    check("samples one per frame", (exp_last_stamp - exp_first_stamp) % 10, 0);
    accepted_before = exp_accepted;
    repeat (500) @(negedge clk);
    check_reg("samples held with the lane disabled", 0, accepted_before);
    wait (phase == 1);
    lane_enable = 1'b1;
    case_done("samples");

    // LE packet into half 0
    $display("case le_half0");
    send_le(37, 1'b0);
    exp_syncs++;
    exp_packets++;
    check("le_half0 ready event", ready_events, 1);
    check_stored("le_half0", 0);
    check_counters("le_half0");
    check_stats("le_half0", 0, 1'b0, 1'b0);
    case_done("le_half0");

    // LE packet with a bad CRC into half 1, with a host read of a word as it is written
    $display("case crc_half1");
    fork
      send_le(40, 1'b1);
      collide(3);
    join
    exp_syncs++;
    exp_packets++;
    exp_crc_fails++;
    check("crc_half1 collision seen", collided, 1);
    check("crc_half1 host read after the lane write", collide_value, payload_word(payload, 3));
    check("crc_half1 ready event", ready_events, 2);
    check_stored("crc_half1", 1);
    check_counters("crc_half1");
    check_stats("crc_half1", 1, 1'b1, 1'b0);
    case_done("crc_half1");

    // Both halves full: received, counted, not written
    $display("case drop");
    writes_before = buffer_writes;
    send_le(8, 1'b0);
    exp_syncs++;
    exp_buf_drops++;
    check("drop no buffer writes", buffer_writes, writes_before);
    check("drop event", drop_events, 1);
    check("drop no ready event", ready_events, 2);
    check_counters("drop");
    case_done("drop");

    // Release half 0, then a Classic DH1 on a BR link lands there
    $display("case release");
    write_reg(14, 32'h1);
    check_reg("release DESC 0 not full", 10, {1'b0, 1'b1, 1'b0, 5'd7, 3'd1, 7'd12, 4'h2, 10'd37});
    check_reg("release DESC 1 still full", 10 + 1, {1'b1, 1'b0, 1'b0, 5'd7, 3'd1, 7'd12, 4'h2, 10'd40});
    do_restore(5'd9, 3'd3, 24'h0000C5, 64'h1111_2222_3333_4444, 7'd40, 20'h0);
    send_classic(27, 4'h4, BODY_GFSK, 1'b0, 1'b0, 1'b0);
    exp_syncs++;
    exp_packets++;
    check_stored("release", 0);
    check_counters("release");
    case_done("release");

    // Bad HEC: counted, reported, nothing stored
    $display("case bad_hec");
    write_reg(14, 32'h3);
    writes_before = buffer_writes;
    send_classic(10, 4'h4, BODY_GFSK, 1'b0, 1'b1, 1'b0);
    exp_syncs++;
    exp_hec_fails++;
    check("bad_hec no buffer writes", buffer_writes, writes_before);
    check_reg("bad_hec DESC 0 free", 10, {1'b0, 1'b1, 1'b0, 5'd9, 3'd3, 7'd40, 4'h4, 10'd27});
    check_counters("bad_hec");
    check_stats("bad_hec", 1, 1'b1, 1'b0);
    case_done("bad_hec");

    // A restore in mid-packet cuts it, and the half stays free
    $display("case abort");
    random_payload(payload, 100);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], 4'hB, BODY_GFSK, 1'b1, 1'b0, 1'b0, 1'b0);
    play(4 + 54 + 16 + 8 * 30, CUT_RESTORE);
    exp_syncs++;
    exp_aborts++;
    check("abort out of packet", in_packet, 0);
    check_reg("abort DESC 0 free", 10, {1'b0, 1'b1, 1'b0, 5'd9, 3'd3, 7'd40, 4'h4, 10'd27});
    check_counters("abort");
    send_classic(20, 4'h4, BODY_GFSK, 1'b0, 1'b0, 1'b0);
    exp_syncs++;
    exp_packets++;
    check_stored("abort_next", 0);
    check_counters("abort_next");
    case_done("abort");

    // A go_idle in mid-packet cuts it too and drops the link
    $display("case go_idle");
    write_reg(14, 32'h3);
    random_payload(payload, 60);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], 4'hB, BODY_GFSK, 1'b1, 1'b0, 1'b0, 1'b0);
    play(4 + 54 + 16 + 8 * 10, CUT_GO_IDLE);
    exp_syncs++;
    exp_aborts++;
    check("go_idle no link", has_link, 0);
    check("go_idle search off", dut.u_lane_demod.search_en, 0);
    check("go_idle demodulator off", dut.u_lane_demod.mode, 0);
    check_counters("go_idle");
    case_done("go_idle");

    // A held lane is not cut at the boundary and its packet completes
    $display("case held");
    do_restore(5'd9, 3'd3, 24'h0000C5, 64'h1111_2222_3333_4444, 7'd41, 20'h0);
    random_payload(payload, 150);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], 4'hB, BODY_GFSK, 1'b1, 1'b0, 1'b0, 1'b0);
    fork
      play(-1, CUT_NONE);
      begin
        repeat (200 * SYMBOL_GAP) @(negedge clk);
        held = 1'b1;
        repeat (100) @(negedge clk);
        pulse_slot_strobe();
        check("held in packet", in_packet, 1);
        check_reg("held LANE_STATE", 15, {15'h0, 1'b1, 1'b1, 7'd41, 3'd3, 5'd9});
      end
    join
    exp_syncs++;
    exp_packets++;
    check_stored("held", 0);
    check_counters("held");
    held = 1'b0;
    check_stats("held", 0, 1'b0, 1'b0);
    case_done("held");

    // No-sync events: one for a free slot without sync, none after a sync or a held slot
    $display("case no_sync");
    write_reg(14, 32'h3);
    pulse_slot_strobe();
    check_stats("no_sync after held slot", 0, 1'b0, 1'b1);
    repeat (1000) @(negedge clk);
    pulse_slot_strobe();
    check_stats("no_sync empty slot", 1, 1'b0, 1'b1);
    send_classic(5, 4'h4, BODY_GFSK, 1'b0, 1'b0, 1'b0);
    exp_syncs++;
    exp_packets++;
    pulse_slot_strobe();
    check_stats("no_sync slot with a packet", 0, 1'b0, 1'b1);
    held = 1'b1;
    pulse_slot_strobe();
    check_stats("no_sync slot before the held one", 1, 1'b0, 1'b1);
    repeat (1000) @(negedge clk);
    pulse_slot_strobe();
    check_stats("no_sync held slot", 0, 1'b0, 1'b1);
    held = 1'b0;

    // A sync of the old link just after the boundary does not count for the new one
    pulse_slot_strobe();
    random_payload(payload, 30);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], 4'h4, BODY_GFSK, 1'b0, 1'b0, 1'b0, 1'b0);
    play(0, CUT_RESTORE);
    exp_syncs++;
    exp_aborts++;
    repeat (1000) @(negedge clk);
    pulse_slot_strobe();
    check_stats("no_sync after a cut packet", 1, 1'b0, 1'b1);

    pulse_go_idle();
    pulse_slot_strobe();
    repeat (1000) @(negedge clk);
    pulse_slot_strobe();
    check_stats("no_sync without a link", 0, 1'b0, 1'b1);
    case_done("no_sync");

    // Events pile up while channel quality is busy: two wait, a third is lost
    $display("case stat_queue");
    auto_ack = 1'b0;
    do_restore(5'd1, 3'd1, 24'h111111, 64'h0, 7'd1, 20'h0);
    pulse_slot_strobe();
    do_restore(5'd2, 3'd1, 24'h222222, 64'h0, 7'd2, 20'h0);
    pulse_slot_strobe();
    do_restore(5'd3, 3'd1, 24'h333333, 64'h0, 7'd3, 20'h0);
    pulse_slot_strobe();
    repeat (10) @(negedge clk);
    check("stat_queue waiting", stat_valid, 1);
    auto_ack = 1'b1;
    repeat (20) @(negedge clk);
    check("stat_queue events taken", stats.size(), 2);
    if (stats.size() == 2) begin
      check("stat_queue first link", stats[0].link, 1);
      check("stat_queue first channel", stats[0].channel, 1);
      check("stat_queue second link", stats[1].link, 2);
      check("stat_queue second channel", stats[1].channel, 2);
    end
    stats.delete();
    case_done("stat_queue");

    // 3-DH5 of 1,021 bytes into half 1 while half 0 is full
    $display("case 3dh5_half1");
    write_reg(14, 32'h3);
    do_restore(5'd20, 3'd5, 24'h00009E, 64'h5555_6666_7777_8888, 7'd70, 20'h0);
    send_classic(8, 4'h8, BODY_8DPSK, 1'b1, 1'b0, 1'b0);
    exp_syncs++;
    exp_packets++;
    check_stored("3dh1_half0", 0);
    send_classic(1021, 4'hF, BODY_8DPSK, 1'b1, 1'b0, 1'b0);
    exp_syncs++;
    exp_packets++;
    check_stored("3dh5_half1", 1);
    check_counters("3dh5_half1");
    case_done("3dh5_half1");

    // Disabling the lane in mid-packet ends it without a count
    $display("case disable");
    write_reg(14, 32'h3);
    random_payload(payload, 300);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], 4'hF, BODY_8DPSK, 1'b1, 1'b0, 1'b0, 1'b0);
    play(4 + 54 + 16 + 100, CUT_DISABLE);
    exp_syncs++;
    check("disable out of packet", in_packet, 0);
    check_reg("disable DESC 0 free", 10 + 0, {1'b0, 1'b1, 1'b0, 5'd20, 3'd5, 7'd70, 4'h8, 10'd8});
    check_counters("disable");
    case_done("disable");

    // Disabled in the cycle of a packet end: the end counts once, and the clock runs on
    // for the drain, so that no sample is left halfway through the chain, then stops
    $display("case stop_at_end");
    write_reg(14, 32'h3);
    random_payload(payload, 12);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], 4'h8, BODY_8DPSK, 1'b1, 1'b0, 1'b0, 1'b0);
    ready_before = ready_events;
    fork
      play(-1, CUT_NONE);
      begin
        wait (dut.pkt_end);
        @(negedge clk);
        lane_enable = 1'b0;
        repeat (39) @(negedge clk);
        check("stop_at_end clock runs on", dut.clock_on_q, 1);
        repeat (2) @(negedge clk);
        check("stop_at_end clock stopped", dut.clock_on_q, 0);
        repeat (59) @(negedge clk);
        lane_enable = 1'b1;
      end
    join
    exp_syncs++;
    exp_packets++;
    check("stop_at_end one ready event", ready_events, ready_before + 1);
    check_stored("stop_at_end", 0);
    check_counters("stop_at_end");
    case_done("stop_at_end");

    // Datapath reset in mid-packet, and a register read in the first cycle after it
    $display("case reset_in_packet");
    random_payload(payload, 200);
    build_classic(symbols, payload, expected, cur_seed, cur_crc_init[7:0], 4'hF, BODY_8DPSK, 1'b1, 1'b0, 1'b0, 1'b0);
    fork
      play(-1, CUT_NONE);
      begin
        repeat (300 * SYMBOL_GAP) @(negedge clk);
        check("reset_in_packet in packet", in_packet, 1);
        dp_rst_n = 1'b0;
        repeat (5) @(negedge clk);
        check("reset_in_packet out of packet", in_packet, 0);
        check("reset_in_packet no link", has_link, 0);
        dp_rst_n = 1'b1;
        reg_sel = 1'b1;
        haddr = 9'd4;
        @(negedge clk);
        check("reset_in_packet read taken at once", hack, 1);
        check("reset_in_packet SYNCS cleared", hrdata, 0);
        reg_sel = 1'b0;
      end
    join
    exp_syncs = 0;
    exp_packets = 0;
    exp_crc_fails = 0;
    exp_hec_fails = 0;
    exp_buf_drops = 0;
    exp_aborts = 0;
    check_reg("reset_in_packet DESC 0", 10, 32'h0);
    check_reg("reset_in_packet LANE_STATE", 15, 32'h0);
    check_counters("reset_in_packet");
    do_restore(5'd20, 3'd5, 24'h00009E, 64'h5555_6666_7777_8888, 7'd70, 20'h0);
    send_classic(100, 4'hB, BODY_8DPSK, 1'b1, 1'b0, 1'b0);
    exp_syncs++;
    exp_packets++;
    check_stored("reset_in_packet next", 0);
    check_counters("reset_in_packet next");
    case_done("reset_in_packet");

    // Clearing the counters
    $display("case clear");
    wait (phase == 1);
    @(negedge clk);
    clear_counters = 1'b1;
    @(negedge clk);
    clear_counters = 1'b0;
    wait (phase == 5);
    @(negedge clk);
    lane_enable = 1'b0;
    exp_syncs = 0;
    exp_packets = 0;
    exp_crc_fails = 0;
    exp_hec_fails = 0;
    exp_buf_drops = 0;
    exp_aborts = 0;
    repeat (20) @(negedge clk);
    check_reg("clear ACCEPTED", 0, exp_accepted);
    check_reg("clear FIRST_STAMP", 2, exp_first_stamp);
    check_counters("clear");
    case_done("clear");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
