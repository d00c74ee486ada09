// Unit testbench of the slot scheduler, context manager, channel-quality unit
// and radio controller, with behavioural lanes and memories.
`timescale 1ns/1ps

module shared_units_tb;

  localparam int SLOT_LEN = 4000;
  localparam int LEAD = 2500;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;
  int errors = 0;
  string test_name;

  // The reset starts inactive and is asserted at 1 ns, because a two-state simulator sees no
  // edge on a reset that is low from time zero and would leave the registers at their start values.
  initial #1ns rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Core frame
  logic [3:0] phase = 4'd0;
  logic       rctl_fall;

  always @(posedge clk) begin
    phase <= (phase == 4'd9) ? 4'd0 : phase + 4'd1;
  end

  assign rctl_fall = (phase == 4'd4);

  // Host bus
  logic        hwe = 1'b0;
  logic [9:0]  haddr = 10'd0;
  logic [31:0] hwdata = 32'd0;
  logic        sc_hsel = 1'b0;
  logic        cm_hsel = 1'b0;
  logic        cq_hsel_reg = 1'b0;
  logic        cq_hsel_stats = 1'b0;
  logic        cq_hsel_hop = 1'b0;
  logic        sc_hack;
  logic        cm_hack;
  logic        cq_hack;
  logic [31:0] sc_hrdata;
  logic [31:0] cm_hrdata;
  logic [31:0] cq_hrdata;

  // Control
  logic       sched_enable = 1'b0;
  logic       sched_repeat = 1'b0;
  logic [3:0] lane_in_packet = 4'd0;

  // Scheduler outputs
  logic        fetch;
  logic [3:0]  next_valid;
  logic [19:0] next_link;
  logic [3:0]  held;
  logic [15:0] next_slot_number;
  logic        slot_strobe;
  logic [15:0] slot_number;
  logic        underrun_evt;

  // Channel quality outputs
  logic        sel_done;
  logic [27:0] next_channel;
  logic [27:0] next_seed;
  logic [3:0]  next_le;
  logic [3:0]  stat_valid = 4'd0;
  logic [19:0] stat_link = 20'd0;
  logic [27:0] stat_channel = 28'd0;
  logic [3:0]  stat_crc_fail = 4'd0;
  logic [3:0]  stat_no_sync = 4'd0;
  logic [3:0]  stat_ack;
  logic        rebuild_ready_evt;
  logic        rebuild_failed_evt;
  logic        commit_refused_evt;

  // Context manager outputs
  logic [3:0]  restore;
  logic [3:0]  go_idle;
  logic [4:0]  restore_link;
  logic [63:0] restore_word0;
  logic [63:0] restore_word1;
  logic [6:0]  restore_channel;
  logic [6:0]  restore_seed;
  logic        swap_busy;

  // Memory ports
  logic        st_men, st_wen, st_ren;
  logic [8:0]  st_addr;
  logic [63:0] st_din, st_bm, st_dout;
  logic        hm_men, hm_wen, hm_ren;
  logic [5:0]  hm_addr;
  logic [63:0] hm_din, hm_bm, hm_dout;
  logic        cx_men, cx_wen, cx_ren;
  logic [5:0]  cx_addr;
  logic [63:0] cx_din, cx_bm, cx_dout;

  // Radio bus
  logic rctl_data;
  logic rctl_le;

  // Lanes
  logic [3:0]  lane_has_link = 4'd0;
  logic [4:0]  lane_link [4];
  logic [19:0] lane_loop [4];
  logic [63:0] lane_word0 [4];
  logic [63:0] lane_word1 [4];
  logic [6:0]  lane_channel [4];
  logic [6:0]  lane_seed [4];
  logic [3:0]  loop_set = 4'd0;
  logic [19:0] loop_value [4];
  longint      strobe_cycle = 0;
  int          worst_swap = 0;
  logic [19:0] lane_link_bus;
  logic [79:0] lane_loop_bus;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_link[lane] = 5'd0;
      lane_loop[lane] = 20'd0;
      lane_word0[lane] = 64'd0;
      lane_word1[lane] = 64'd0;
      lane_channel[lane] = 7'd0;
      lane_seed[lane] = 7'd0;
      loop_value[lane] = 20'd0;
    end
  end

  assign lane_link_bus = {lane_link[3], lane_link[2], lane_link[1], lane_link[0]};
  assign lane_loop_bus = {lane_loop[3], lane_loop[2], lane_loop[1], lane_loop[0]};

  always @(posedge clk) begin
    if (slot_strobe) begin
      strobe_cycle <= cycle;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (restore[lane] || go_idle[lane]) begin
        if (int'(cycle - strobe_cycle) > worst_swap) worst_swap <= int'(cycle - strobe_cycle);
      end
      if (restore[lane]) begin
        lane_has_link[lane] <= 1'b1;
        lane_link[lane] <= restore_link;
        lane_loop[lane] <= restore_word0[19:0];
        lane_word0[lane] <= restore_word0;
        lane_word1[lane] <= restore_word1;
        lane_channel[lane] <= restore_channel;
        lane_seed[lane] <= restore_seed;
      end else if (go_idle[lane]) begin
        lane_has_link[lane] <= 1'b0;
      end else if (loop_set[lane]) begin
        lane_loop[lane] <= loop_value[lane];
      end
    end
    loop_set <= 4'd0;
  end

  // Units
  slot_scheduler u_slot_scheduler (
    .clk, .rst_n, .scan_en,
    .hsel(sc_hsel), .hwe, .haddr(haddr[4:0]), .hwdata, .hack(sc_hack), .hrdata(sc_hrdata),
    .sched_enable, .sched_repeat, .lane_in_packet,
    .fetch, .next_valid, .next_link, .held, .next_slot_number,
    .slot_strobe, .slot_number, .underrun_evt
  );

  context_manager u_context_manager (
    .clk, .rst_n, .scan_en,
    .hsel(cm_hsel), .hwe, .haddr(haddr[6:0]), .hwdata, .hack(cm_hack), .hrdata(cm_hrdata),
    .slot_strobe, .next_valid, .next_link, .held, .next_channel, .next_seed,
    .lane_has_link, .lane_link(lane_link_bus), .lane_loop_state(lane_loop_bus),
    .restore, .go_idle, .restore_link, .restore_word0, .restore_word1, .restore_channel, .restore_seed,
    .swap_busy,
    .cx_men, .cx_wen, .cx_ren, .cx_addr, .cx_din, .cx_bm, .cx_dout
  );

  channel_quality u_channel_quality (
    .clk, .rst_n, .scan_en,
    .hsel_reg(cq_hsel_reg), .hsel_stats(cq_hsel_stats), .hsel_hop(cq_hsel_hop), .hwe, .haddr,
    .hwdata, .hack(cq_hack), .hrdata(cq_hrdata),
    .fetch, .next_valid, .next_link, .held, .next_slot_number,
    .sel_done, .next_channel, .next_seed, .next_le,
    .stat_valid, .stat_link, .stat_channel, .stat_crc_fail, .stat_no_sync, .stat_ack,
    .st_men, .st_wen, .st_ren, .st_addr, .st_din, .st_bm, .st_dout,
    .hm_men, .hm_wen, .hm_ren, .hm_addr, .hm_din, .hm_bm, .hm_dout,
    .rebuild_ready_evt, .rebuild_failed_evt, .commit_refused_evt
  );

  radio_ctrl u_radio_ctrl (
    .clk, .rst_n, .rctl_fall,
    .start(sel_done), .send(~held), .rx_on(next_valid), .le(next_le), .channel(next_channel),
    .rctl_data, .rctl_le
  );

  tb_sram_model #(.WORDS(512), .ADDR_BITS(9)) u_stats (
    .clk, .men(st_men), .wen(st_wen), .ren(st_ren), .addr(st_addr), .din(st_din), .bm(st_bm), .dout(st_dout)
  );

  tb_sram_model #(.WORDS(64), .ADDR_BITS(6)) u_hopmap (
    .clk, .men(hm_men), .wen(hm_wen), .ren(hm_ren), .addr(hm_addr), .din(hm_din), .bm(hm_bm), .dout(hm_dout)
  );

  tb_sram_model #(.WORDS(64), .ADDR_BITS(6)) u_context (
    .clk, .men(cx_men), .wen(cx_wen), .ren(cx_ren), .addr(cx_addr), .din(cx_din), .bm(cx_bm), .dout(cx_dout)
  );

  // Radio frame monitor
  // The radios sample at the rising edge of rctl_clk, which is the clk edge
  // that enters phase 0.
  logic [15:0] frame_shift = 16'd0;
  int          frame_bits = 0;
  int          idle_periods = 100;
  logic [15:0] frames [$];
  longint      last_frame_cycle = 0;

  always @(posedge clk) begin
    if (phase == 4'd9) begin
      if (rctl_le) begin
        if (frame_bits == 0 && idle_periods < 2) begin
          $error("frame started after %0d idle periods", idle_periods);
          errors++;
        end
        frame_shift = {frame_shift[14:0], rctl_data};
        frame_bits++;
        idle_periods = 0;
        if (frame_bits == 16) begin
          frames.push_back(frame_shift);
          last_frame_cycle = cycle;
          frame_bits = 0;
        end
      end else begin
        if (frame_bits != 0) begin
          $error("frame cut after %0d bits", frame_bits);
          errors++;
          frame_bits = 0;
        end
        idle_periods++;
      end
    end
  end

  // Event counters
  int underrun_events = 0;
  int ready_events = 0;
  int failed_events = 0;
  int refused_events = 0;
  int go_idle_events = 0;
  int host_select_cycles = 0;
  longint fetch_cycle = 0;
  int worst_selection = 0;

  always @(posedge clk) begin
    if (underrun_evt) underrun_events++;
    go_idle_events += $countones(go_idle);
    if (sc_hsel || cm_hsel || cq_hsel_reg || cq_hsel_stats || cq_hsel_hop) host_select_cycles++;
    if (rebuild_ready_evt) ready_events++;
    if (rebuild_failed_evt) failed_events++;
    if (commit_refused_evt) refused_events++;
    if (fetch) fetch_cycle = cycle;
    if (sel_done && int'(cycle - fetch_cycle) > worst_selection) worst_selection = int'(cycle - fetch_cycle);
  end

  // Checks
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  task automatic check_equal(input logic [63:0] seen, input logic [63:0] expected, input string what);
    if (seen !== expected) begin
      $error("%s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Host accesses
  localparam int SCHED = 0;
  localparam int CONTEXT = 1;
  localparam int CQ_REG = 2;
  localparam int STATS = 3;
  localparam int HOP = 4;

  int last_wait = 0;

  task automatic host_access(input int unit, input bit write, input int address, input logic [31:0] data,
                             output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    hwe = write;
    haddr = 10'(address);
    hwdata = data;
    case (unit)
      SCHED: sc_hsel = 1'b1;
      CONTEXT: cm_hsel = 1'b1;
      CQ_REG: cq_hsel_reg = 1'b1;
      STATS: cq_hsel_stats = 1'b1;
      default: cq_hsel_hop = 1'b1;
    endcase
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      if (unit == SCHED && sc_hack) begin
        rdata = sc_hrdata;
        break;
      end
      if (unit == CONTEXT && cm_hack) begin
        rdata = cm_hrdata;
        break;
      end
      if (unit >= CQ_REG && cq_hack) begin
        rdata = cq_hrdata;
        break;
      end
      if (waited > 2000) begin
        $error("host access to unit %0d address %0d never answered", unit, address);
        errors++;
        break;
      end
    end
    last_wait = waited;
    sc_hsel = 1'b0;
    cm_hsel = 1'b0;
    cq_hsel_reg = 1'b0;
    cq_hsel_stats = 1'b0;
    cq_hsel_hop = 1'b0;
  endtask

  task automatic write32(input int unit, input int address, input logic [31:0] data);
    logic [31:0] unused;
    host_access(unit, 1'b1, address, data, unused);
  endtask

  task automatic read32(input int unit, input int address, output logic [31:0] data);
    host_access(unit, 1'b0, address, 32'd0, data);
  endtask

  task automatic write64(input int unit, input int word, input logic [63:0] data);
    write32(unit, 2 * word, data[31:0]);
    write32(unit, 2 * word + 1, data[63:32]);
  endtask

  task automatic read64(input int unit, input int word, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    read32(unit, 2 * word, low);
    read32(unit, 2 * word + 1, high);
    data = {high, low};
  endtask

  function automatic logic [31:0] entry(input logic [5:0] radio0, input logic [5:0] radio1,
                                        input logic [5:0] radio2, input logic [5:0] radio3);
    return {2'b00, radio3, 2'b00, radio2, 2'b00, radio1, 2'b00, radio0};
  endfunction

  function automatic logic [5:0] use_link(input int link);
    return {1'b1, 5'(link)};
  endfunction

  // Hop-map word 1: map bits 78:64, last unmapped, increment, LE, clock offset
  function automatic logic [63:0] hop_word1(input logic [14:0] map_high, input int last, input int increment,
                                            input bit le, input int offset);
    return {26'd0, 10'(offset), le, 5'(increment), 7'(last), map_high};
  endfunction

  task automatic set_loop(input int lane, input logic [19:0] value);
    @(negedge clk);
    loop_value[lane] = value;
    loop_set[lane] = 1'b1;
  endtask

  task automatic wait_strobe();
    do @(negedge clk); while (!slot_strobe);
  endtask

  task automatic wait_fetch();
    do @(negedge clk); while (!fetch);
  endtask

  task automatic wait_sel_done();
    do @(negedge clk); while (!sel_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for the frames of one fetch: sel_done, then 4 frames at most
  task automatic collect_frames();
    frames.delete();
    wait_sel_done();
    wait_cycles(900);
  endtask

  task automatic setup_timer(input int entries);
    write32(SCHED, 16, SLOT_LEN);
    write32(SCHED, 17, LEAD);
    write32(SCHED, 19, entries);
  endtask

  // Channel selection reference (LE channel selection algorithm 1)
  function automatic int reference_channel(input logic [78:0] map, input int last, input int increment,
                                           input bit le, output int unmapped);
    int channels;
    int used;
    int index;
    channels = le ? 37 : 79;
    unmapped = (last + increment) % channels;
    if (map[unmapped]) return unmapped;
    used = 0;
    for (int channel = 0; channel < channels; channel++) used += map[channel];
    if (used == 0) return unmapped;
    index = unmapped % used;
    for (int channel = 0; channel < channels; channel++) begin
      if (map[channel]) begin
        if (index == 0) return channel;
        index--;
      end
    end
    return -1;
  endfunction

  // Tests

  // A link moves from radio 0 to radio 2 across a boundary.
  task automatic test_move();
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] seen;
    word0 = 64'h7ABC_DE01_2345_1234;
    word1 = 64'h0123_4567_89AB_CDEF;
    setup_timer(4);
    write64(CONTEXT, 6, word0);
    write64(CONTEXT, 7, word1);
    write64(HOP, 6, {64{1'b1}});
    write64(HOP, 7, hop_word1(15'h7FFF, 0, 7, 1'b0, 0));
    write32(SCHED, 1, entry(use_link(3), 6'd0, 6'd0, 6'd0));
    write32(SCHED, 2, entry(6'd0, 6'd0, use_link(3), 6'd0));
    sched_enable = 1'b1;

    wait_strobe();
    wait_cycles(30);
    check(lane_has_link[0] && lane_link[0] == 5'd3, "lane 0 has link 3 in slot 1");
    check_equal(lane_loop[0], 20'h51234, "lane 0 restored loop state");
    check_equal(lane_word1[0], word1, "lane 0 restored word 1");
    set_loop(0, 20'hABCDE);

    wait_strobe();
    read64(CONTEXT, 6, seen);
    check(last_wait <= 24, "host read behind the swap waits at most the swap");
    wait_cycles(30);
    check(!lane_has_link[0], "lane 0 idle in slot 2");
    check(lane_has_link[2] && lane_link[2] == 5'd3, "lane 2 has link 3 in slot 2");
    check_equal(lane_loop[2], 20'hABCDE, "lane 2 restored the loop state saved from lane 0");
    check_equal(lane_word0[2][63:20], word0[63:20], "host fields of word 0 kept by the save");
    check_equal(seen, {word0[63:20], 20'hABCDE}, "context word 0 after the save");
    check(worst_swap <= 22, "every restore within 22 cycles of slot_strobe");
  endtask

  // A host write of word 0 of a loaded link cancels its next save only.
  task automatic test_cancel();
    logic [63:0] word0;
    word0 = 64'h3000_0000_0000_0001;
    setup_timer(4);
    write64(CONTEXT, 10, word0);
    write64(HOP, 10, {64{1'b1}});
    write64(HOP, 11, hop_word1(15'h7FFF, 0, 5, 1'b0, 0));
    write32(SCHED, 1, entry(6'd0, use_link(5), 6'd0, 6'd0));
    write32(SCHED, 2, entry(6'd0, use_link(5), 6'd0, 6'd0));
    write32(SCHED, 3, entry(6'd0, use_link(5), 6'd0, 6'd0));
    sched_enable = 1'b1;

    wait_strobe();
    wait_cycles(30);
    check_equal(lane_loop[1], 20'h00001, "lane 1 restored loop state");
    set_loop(1, 20'h22222);
    write64(CONTEXT, 10, {word0[63:20], 20'h33333});

    wait_strobe();
    wait_cycles(30);
    check_equal(lane_loop[1], 20'h33333, "host-written loop state restored, save cancelled");
    set_loop(1, 20'h44444);

    wait_strobe();
    wait_cycles(30);
    check_equal(lane_loop[1], 20'h44444, "the save after the cancelled one is made");
  endtask

  // A held lane keeps its link: its entry is skipped and counted, no frame.
  task automatic test_held();
    logic [63:0] seen;
    logic [31:0] skips;
    setup_timer(4);
    write64(CONTEXT, 4, 64'h3000_0000_0000_0002);
    write64(CONTEXT, 8, 64'h3000_0000_0000_0004);
    for (int link = 0; link < 10; link++) begin
      write64(HOP, 2 * link, {64{1'b1}});
      write64(HOP, 2 * link + 1, hop_word1(15'h7FFF, link, 5, 1'b0, 0));
    end
    write32(SCHED, 1, entry(use_link(2), use_link(4), 6'd0, 6'd0));
    write32(SCHED, 2, entry(use_link(6), use_link(8), 6'd0, 6'd0));
    sched_enable = 1'b1;

    wait_strobe();
    wait_cycles(30);
    set_loop(0, 20'h0BEEF);
    lane_in_packet = 4'b0001;
    wait_fetch();
    check_equal(held, 4'b0001, "held latched at the fetch");
    collect_frames();
    check_equal(frames.size(), 3, "three frames when radio 0 is held");
    foreach (frames[i]) begin
      check(frames[i][15:14] != 2'd0, "no frame for the held radio");
    end
    if (frames.size() == 3) begin
      check_equal(frames[0][15:14], 2'd1, "radio 1 first");
      check_equal(frames[1][15:13], 3'b100, "radio 2 receive off");
    end
    read32(SCHED, 21, skips);
    check_equal(skips, 32'h0000_0001, "SKIPS counts radio 0");

    wait_strobe();
    wait_cycles(30);
    check(lane_has_link[0] && lane_link[0] == 5'd2, "held lane 0 keeps link 2");
    check_equal(lane_loop[0], 20'h0BEEF, "held lane 0 not restored");
    check(lane_link[1] == 5'd8, "free lane 1 swapped to link 8");
    read64(CONTEXT, 4, seen);
    check_equal(seen[19:0], 20'h00002, "held lane 0 not saved");
    lane_in_packet = 4'b0000;
  endtask

  // An entry that is not ready idles every free lane; a held one stays.
  task automatic test_underrun();
    logic [31:0] value;
    setup_timer(4);
    write64(HOP, 2, {64{1'b1}});
    write64(HOP, 3, hop_word1(15'h7FFF, 0, 5, 1'b0, 0));
    write64(HOP, 6, {64{1'b1}});
    write64(HOP, 7, hop_word1(15'h7FFF, 0, 5, 1'b0, 0));
    write32(SCHED, 1, entry(use_link(1), 6'd0, use_link(3), 6'd0));
    sched_enable = 1'b1;

    wait_strobe();
    wait_cycles(30);
    check(lane_has_link[0] && lane_has_link[2], "lanes 0 and 2 loaded");
    read32(SCHED, 1, value);
    check_equal(value[31], 1'b0, "entry 1 consumed");
    lane_in_packet = 4'b0100;
    wait_fetch();
    check_equal(next_valid, 4'd0, "underrun fetches nothing");
    collect_frames();
    check_equal(frames.size(), 3, "frames for the three free radios");
    foreach (frames[i]) check_equal(frames[i][13], 1'b0, "receive off in an underrun");
    read32(SCHED, 20, value);
    check_equal(value, 32'd1, "UNDERRUNS");
    check_equal(underrun_events, 1, "one underrun event");

    wait_strobe();
    wait_cycles(30);
    check(!lane_has_link[0], "lane 0 idle after the underrun");
    check(lane_has_link[2], "held lane 2 keeps its link through the underrun");
    lane_in_packet = 4'b0000;
  endtask

  // A host write in the fetch cycle of the same entry: the fetch sees the old entry.
  task automatic test_collide();
    logic [31:0] value;
    setup_timer(4);
    write32(SCHED, 1, entry(use_link(1), 6'd0, 6'd0, 6'd0));
    sched_enable = 1'b1;
    do @(negedge clk); while (u_slot_scheduler.remaining != 18'(LEAD + 2));
    write32(SCHED, 1, entry(use_link(9), 6'd0, 6'd0, 6'd0));
    check(fetch, "the write was taken in the fetch cycle");
    check_equal(next_link[4:0], 5'd1, "fetch saw the old entry");
    check_equal(next_valid, 4'b0001, "old entry valid");
    read32(SCHED, 1, value);
    check_equal(value, {1'b1, 7'd0, entry(use_link(9), 6'd0, 6'd0, 6'd0)[23:0]}, "new entry kept ready");
  endtask

  // Remapped channels, seeds and the radio frames that carry them.
  task automatic test_remap();
    logic [78:0] classic_map;
    logic [78:0] le_map;
    logic [63:0] seen;
    int unmapped;
    int expected;
    classic_map = '0;
    for (int channel = 0; channel < 79; channel += 2) classic_map[channel] = 1'b1;
    le_map = '0;
    for (int channel = 20; channel < 30; channel++) le_map[channel] = 1'b1;
    setup_timer(4);
    write64(HOP, 18, classic_map[63:0]);
    write64(HOP, 19, hop_word1(classic_map[78:64], 10, 5, 1'b0, 100));
    write64(HOP, 20, le_map[63:0]);
    write64(HOP, 21, hop_word1(le_map[78:64], 30, 10, 1'b1, 0));
    write32(SCHED, 1, entry(6'd0, use_link(9), 6'd0, use_link(10)));
    sched_enable = 1'b1;

    wait_fetch();
    collect_frames();
    expected = reference_channel(classic_map, 10, 5, 1'b0, unmapped);
    check_equal(expected, 30, "reference model: Classic remap");
    check_equal(next_channel[13:7], 7'd30, "Classic channel 15 remapped to 30");
    check_equal(next_seed[13:7], 7'h65, "Classic seed from slot 1 + offset 100");
    check_equal(next_le[1], 1'b0, "Classic link");
    expected = reference_channel(le_map, 30, 10, 1'b1, unmapped);
    check_equal(expected, 23, "reference model: LE remap");
    check_equal(next_channel[27:21], 7'd23, "LE channel 3 remapped to 23");
    check_equal(next_seed[27:21], 7'h57, "LE seed from the channel");
    check_equal(next_le[3], 1'b1, "LE link");
    check_equal(frames.size(), 4, "four frames");
    if (frames.size() == 4) begin
      check_equal(frames[0], {2'd0, 1'b0, 1'b0, 7'd0, 5'd0}, "frame radio 0, receive off");
      check_equal(frames[1], {2'd1, 1'b1, 1'b0, 7'd30, 5'd0}, "frame radio 1, channel 30");
      check_equal(frames[2], {2'd2, 1'b0, 1'b0, 7'd0, 5'd0}, "frame radio 2, receive off");
      check_equal(frames[3], {2'd3, 1'b1, 1'b1, 7'd23, 5'd0}, "frame radio 3, LE channel 23");
    end
    read64(HOP, 19, seen);
    check_equal(seen, hop_word1(classic_map[78:64], 15, 5, 1'b0, 100), "Classic selection state written back");
    read64(HOP, 21, seen);
    check_equal(seen, hop_word1(le_map[78:64], 3, 10, 1'b1, 0), "LE selection state written back");

    wait_strobe();
    wait_cycles(30);
    check_equal(lane_channel[1], 7'd30, "lane 1 got its channel at the swap");
    check_equal(lane_seed[1], 7'h65, "lane 1 got its seed at the swap");
    check_equal(lane_channel[3], 7'd23, "lane 3 got its channel at the swap");
  endtask

  // Statistics updates saturate, and a threshold crossing queues a rebuild.
  task automatic stat_event(input int lane, input int link, input int channel, input bit crc_fail, input bit no_sync);
    @(negedge clk);
    stat_valid[lane] = 1'b1;
    stat_link[5*lane +: 5] = 5'(link);
    stat_channel[7*lane +: 7] = 7'(channel);
    stat_crc_fail[lane] = crc_fail;
    stat_no_sync[lane] = no_sync;
    do @(negedge clk); while (!stat_ack[lane]);
    stat_valid[lane] = 1'b0;
  endtask

  task automatic test_stats();
    logic [63:0] seen;
    logic [31:0] value;
    for (int count = 0; count < 3; count++) stat_event(2, 11, 13, 1'b1, 1'b0);
    read64(STATS, 11 * 16 + 1, seen);
    check_equal(seen[47:40], 8'h30, "three CRC failures on channel 13");
    check_equal(ready_events, 0, "no rebuild below the threshold");
    stat_event(2, 11, 13, 1'b1, 1'b0);
    wait_cycles(100);
    check_equal(ready_events, 1, "rebuild after the crossing");
    read32(CQ_REG, 4, value);
    check_equal(value, 32'h0000_0800, "REBUILD_READY for link 11");
    read64(STATS, 11 * 16 + 10, seen);
    check_equal(seen, ~(64'd1 << 13), "staging word 10 without channel 13");
    read64(STATS, 11 * 16 + 11, seen);
    check_equal(seen, 64'h7FFF, "staging word 11");
    for (int count = 0; count < 20; count++) stat_event(2, 11, 13, 1'b1, 1'b1);
    read64(STATS, 11 * 16 + 1, seen);
    check_equal(seen[47:40], 8'hFF, "counts saturate at 15");
    check_equal(ready_events, 2, "one more rebuild on the no-sync crossing only");
    fork
      stat_event(0, 12, 0, 1'b1, 1'b0);
      stat_event(3, 12, 1, 1'b0, 1'b1);
    join
    read64(STATS, 12 * 16, seen);
    check_equal(seen[15:0], 16'h0110, "events of two lanes in one cycle");
    write32(CQ_REG, 4, 32'hFFFF_FFFF);
    read32(CQ_REG, 4, value);
    check_equal(value, 32'd0, "REBUILD_READY cleared by W1C");

    // A host read that meets an update in progress sees the updated word.
    fork
      stat_event(1, 12, 2, 1'b0, 1'b1);
      begin
        do @(negedge clk); while (u_channel_quality.state != u_channel_quality.UPDATE_GOT);
        read32(STATS, 2 * (12 * 16), value);
        check_equal(value[23:16], 8'h01, "host read behind an update sees it");
      end
    join
  endtask

  // Reset in mid-traffic, then an access in the first cycle after it.
  task automatic test_reset();
    logic [31:0] value;
    setup_timer(4);
    write64(HOP, 2, {64{1'b1}});
    write64(HOP, 3, hop_word1(15'h7FFF, 0, 5, 1'b0, 0));
    write32(SCHED, 1, entry(use_link(1), use_link(1), 6'd0, 6'd0));
    write32(SCHED, 2, entry(use_link(1), 6'd0, 6'd0, 6'd0));
    sched_enable = 1'b1;
    wait_strobe();
    wait_fetch();
    wait_cycles(20);
    check(u_channel_quality.state != u_channel_quality.IDLE, "reset lands inside a selection");
    rst_n = 1'b0;
    wait_cycles(3);
    check(!rctl_le && !sel_done && !fetch && !slot_strobe && restore == 4'd0, "outputs quiet in reset");
    sched_enable = 1'b0;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      read32(SCHED, 16, value);
    join
    check_equal(value, 32'd75000, "SLOT_LEN back at its reset value");
    read32(SCHED, 1, value);
    check_equal(value, 32'd0, "schedule cleared by reset");
    read32(CQ_REG, 0, value);
    check_equal(value, 32'h0000_0404, "CQ_THRESH back at its reset value");
    setup_timer(4);
    write32(SCHED, 1, entry(use_link(1), 6'd0, 6'd0, 6'd0));
    sched_enable = 1'b1;
    wait_strobe();
    wait_cycles(30);
    check(lane_link[0] == 5'd1 && lane_has_link[0], "slots run again after the reset");
  endtask

  // Commit at the instant after a lock, with a second rebuild held back.
  task automatic test_commit();
    logic [63:0] seen;
    logic [63:0] staged0;
    logic [31:0] value;
    int instant;
    int unmapped;
    logic [78:0] new_map;
    setup_timer(4);
    sched_repeat = 1'b1;
    for (int word = 0; word < 3; word++) begin
      write64(STATS, 7 * 16 + word, (word < 2) ? {8{8'h40}} : 64'h0000_4040_4040_4040);
    end
    write64(HOP, 14, {64{1'b1}});
    write64(HOP, 15, hop_word1(15'h7FFF, 3, 7, 1'b0, 0));
    for (int e = 0; e < 4; e++) write32(SCHED, e, entry(6'd0, 6'd0, 6'd0, use_link(7)));

    write32(CQ_REG, 6, 32'd7);
    wait_cycles(100);
    read32(CQ_REG, 4, value);
    check_equal(value, 32'h0000_0080, "first rebuild ready");
    read64(STATS, 7 * 16 + 10, staged0);
    check_equal(staged0, 64'hFFFF_FFFF_FFC0_0000, "staged map without channels 0 to 21");
    new_map = {15'h7FFF, staged0};

    write32(CQ_REG, 3, {16'd5, 16'd7});
    wait_cycles(2);
    check_equal(refused_events, 1, "commit without a lock refused");
    write32(CQ_REG, 1, 32'd7);
    write64(STATS, 7 * 16 + 3, 64'h0040_0000_0000_0000);
    write32(CQ_REG, 6, 32'd7);
    wait_cycles(200);
    read64(STATS, 7 * 16 + 10, seen);
    check_equal(seen, staged0, "a locked link's staging words are kept");

    sched_enable = 1'b1;
    instant = 3;
    write32(CQ_REG, 3, {16'(instant), 16'd7});
    read32(CQ_REG, 7, value);
    check_equal(value, 32'h0000_0080, "COMMIT_PENDING");
    read64(STATS, 7 * 16 + 12, seen);
    check_equal(seen, 64'(instant), "instant kept in statistics word 12");

    for (int slot = 1; slot <= instant; slot++) begin
      wait_fetch();
      wait_sel_done();
      if (slot < instant) begin
        check(next_channel[27:21] == 7'((3 + 7 * slot) % 79), "old map before the instant");
      end else begin
        check_equal(next_channel[27:21], 7'(reference_channel(new_map, 3 + 7 * (slot - 1), 7, 1'b0, unmapped)),
                    "new map at the instant");
      end
    end
    read64(HOP, 14, seen);
    check_equal(seen, staged0, "hop-map word 0 committed");
    read64(HOP, 15, seen);
    check_equal(seen, hop_word1(15'h7FFF, (3 + 7 * instant) % 79, 7, 1'b0, 0), "word 1: map bits copied, state kept");
    read32(CQ_REG, 1, value);
    check_equal(value, 32'd0, "lock released by the commit");
    read32(CQ_REG, 7, value);
    check_equal(value, 32'd0, "COMMIT_PENDING cleared");
    wait_cycles(200);
    read64(STATS, 7 * 16 + 10, seen);
    check_equal(seen, staged0 & ~(64'd1 << 30), "held-back rebuild ran after the commit");
    check_equal(ready_events, 2, "two rebuilds");

    write32(CQ_REG, 1, 32'd7);
    write32(CQ_REG, 3, {16'd200, 16'd7});
    write32(CQ_REG, 2, 32'd7);
    read32(CQ_REG, 7, value);
    check_equal(value, 32'd0, "HOP_CANCEL drops the pending commit");
    read32(CQ_REG, 1, value);
    check_equal(value, 32'd0, "HOP_CANCEL releases the lock");
    sched_repeat = 1'b0;
  endtask

  // Worst case: all 32 links commit at one instant, four remaps far down the map.
  task automatic test_worst();
    logic [78:0] sparse;
    sparse = '0;
    sparse[0] = 1'b1;
    sparse[78] = 1'b1;
    setup_timer(4);
    for (int link = 0; link < 32; link++) begin
      write64(STATS, link * 16 + 10, sparse[63:0]);
      write64(STATS, link * 16 + 11, {49'd0, sparse[78:64]});
      write64(HOP, 2 * link + 1, hop_word1(15'd0, 0, 1, 1'b0, 0));
      write32(CQ_REG, 1, link);
      write32(CQ_REG, 3, {16'd1, 16'(link)});
    end
    write32(SCHED, 1, entry(use_link(0), use_link(1), use_link(2), use_link(3)));
    sched_enable = 1'b1;
    wait_fetch();
    collect_frames();
    check_equal(next_channel, {4{7'd78}}, "channel 1 remapped to 78 on every radio");
    check_equal(frames.size(), 4, "four frames");
    $display("FIGURE worst_fetch_to_last_frame_cycles %0d", last_frame_cycle - fetch_cycle);
  endtask

  // A lead below the selection time: the swap restores radio 3's lane with
  // the channel it had before, and the frames go out after the boundary.
  task automatic test_short_lead();
    logic [78:0] sparse;
    int strobe_cycle;
    sparse = '0;
    sparse[0] = 1'b1;
    sparse[78] = 1'b1;
    setup_timer(4);
    write32(SCHED, 17, 500);
    for (int link = 0; link < 32; link++) begin
      write64(STATS, link * 16 + 10, sparse[63:0]);
      write64(STATS, link * 16 + 11, {49'd0, sparse[78:64]});
      write64(HOP, 2 * link + 1, hop_word1(15'd0, 0, 1, 1'b0, 0));
      write32(CQ_REG, 1, link);
      write32(CQ_REG, 3, {16'd1, 16'(link)});
    end
    write32(SCHED, 1, entry(use_link(0), use_link(1), use_link(2), use_link(3)));
    sched_enable = 1'b1;
    wait_fetch();
    wait_strobe();
    strobe_cycle = int'(cycle);
    wait_cycles(30);
    check(lane_has_link[3] && lane_link[3] == 5'd3, "lane 3 has link 3 after the boundary");
    check(lane_channel[3] != 7'd78, "lane 3 restored before its selection ended");
    wait_sel_done();
    check(int'(cycle) > strobe_cycle, "selection ends after the boundary");
    check_equal(next_channel, {4{7'd78}}, "selection still remaps every radio to 78");
    wait_cycles(900);
    check_equal(frames.size(), 4, "four frames");
    check(int'(last_frame_cycle) > strobe_cycle, "last frame after the boundary");
  endtask

  // Power-up with the schedule enabled and no host access for a whole slot:
  // the timer, the fetch, the swap and a CRC failure reported while every
  // unit is idle must all go through with the gates closed in between. Then
  // one entry is written and the next slot restores it, again untouched.
  task automatic test_quiet();
    logic [63:0] word0;
    logic [63:0] seen;
    logic [31:0] value;
    longint enable_cycle;
    longint quiet_strobe;
    int idle_before;
    int waited;
    word0 = 64'h1234_5678_9AB4_5678;
    sched_enable = 1'b1;
    enable_cycle = cycle;

    wait_cycles(200);
    check(!u_slot_scheduler.sched_en && !u_context_manager.context_en && !u_channel_quality.quality_en,
          "every unit gate closed while idle");
    @(negedge clk);
    stat_valid[1] = 1'b1;
    stat_link[9:5] = 5'd4;
    stat_channel[13:7] = 7'd21;
    stat_crc_fail[1] = 1'b1;
    stat_no_sync[1] = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!stat_ack[1] && waited < 20);
    check(stat_ack[1], "CRC failure taken within 20 cycles while every unit was idle");
    stat_valid[1] = 1'b0;
    wait_cycles(20);
    check(!u_channel_quality.quality_en, "channel-quality gate closed again after the event");

    wait_fetch();
    check_equal(next_valid, 4'd0, "nothing ready at the first fetch");
    wait_sel_done();
    idle_before = go_idle_events;
    wait_strobe();
    quiet_strobe = cycle;
    check(quiet_strobe - enable_cycle >= 74990 && quiet_strobe - enable_cycle <= 75010,
          "first slot_strobe one default slot after the enable");
    @(negedge clk);
    check(swap_busy, "swap started by the strobe");
    wait_cycles(30);
    check(!swap_busy, "swap over");
    check_equal(go_idle_events - idle_before, 4, "go_idle for each of the four free lanes");
    check(worst_swap <= 22, "swap within 22 cycles of slot_strobe");
    check_equal(underrun_events, 1, "one underrun event");
    check_equal(host_select_cycles, 0, "no host access up to the end of the swap");

    read32(SCHED, 18, value);
    check_equal(value, 32'd1, "SLOT_NUMBER after one slot");
    read32(SCHED, 20, value);
    check_equal(value, 32'd1, "UNDERRUNS");
    read64(STATS, 4 * 16 + 2, seen);
    check_equal(seen[47:40], 8'h10, "the CRC failure reported while idle was counted");

    write64(CONTEXT, 6, word0);
    write64(HOP, 6, {64{1'b1}});
    write64(HOP, 7, hop_word1(15'h7FFF, 0, 7, 1'b0, 0));
    write32(SCHED, 2, entry(use_link(3), 6'd0, 6'd0, 6'd0));
    host_select_cycles = 0;
    wait_strobe();
    wait_cycles(30);
    check_equal(host_select_cycles, 0, "no host access in the second slot");
    check(lane_has_link[0] && lane_link[0] == 5'd3, "lane 0 has link 3 in slot 2");
    check_equal(lane_word0[0], word0, "lane 0 restored word 0");
    check_equal(lane_channel[0], 7'd7, "lane 0 got its channel");
    check(worst_swap <= 22, "second swap within 22 cycles of slot_strobe");
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "move";
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    case (test_name)
      "move": test_move();
      "cancel": test_cancel();
      "held": test_held();
      "underrun": test_underrun();
      "collide": test_collide();
      "remap": test_remap();
      "stats": test_stats();
      "commit": test_commit();
      "worst": test_worst();
      "short_lead": test_short_lead();
      "reset": test_reset();
      "quiet": test_quiet();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    $display("FIGURE worst_swap_cycles %0d", worst_swap);
    $display("FIGURE worst_fetch_to_sel_done_cycles %0d", worst_selection);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
