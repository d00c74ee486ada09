// Host register decode, refusals, W1C and interrupt
`timescale 1ns / 1ps

module host_regs_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         dp_rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_we = 1'b0;
  logic [14:0]  req_addr = '0;
  logic [31:0]  req_wdata = '0;
  logic [31:0]  rsp_rdata;

  // The reset starts inactive and is asserted at 1 ns, because a two-state simulator sees no
  // edge on a reset that is low from time zero and would leave the registers at their start values.
  initial #1ns begin
    rst_n = 1'b0;
    dp_rst_n = 1'b0;
  end

  logic         hwe;
  logic [9:0]   haddr;
  logic [31:0]  hwdata;
  logic         sched_sel;
  logic         cq_reg_sel;
  logic         cq_stats_sel;
  logic         cq_hop_sel;
  logic         cx_sel;
  logic [3:0]   lane_reg_sel;
  logic [3:0]   lane_buf_sel;
  logic [12:0]  selects;
  logic [12:0]  seen_selects;
  logic [9:0]   seen_haddr;

  logic         soft_reset;
  logic         sched_enable;
  logic         sched_repeat;
  logic [3:0]   lane_enable;
  logic         clear_counters;
  logic [31:0]  cycle_count;
  logic [3:0]   pkt_ready_evt = '0;
  logic [3:0]   pkt_drop_evt = '0;
  logic         rebuild_ready_evt = 1'b0;
  logic         commit_refused_evt = 1'b0;
  logic         bist_done_evt = 1'b0;
  logic         host_irq;
  logic         bist_spi_start;
  logic         bist_invert;
  logic         mem_locked = 1'b0;
  int           clear_pulses = 0;
  int           start_pulses = 0;
  int           errors = 0;

  always #4.1665ns clk = !clk;

  host_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .dp_rst_n           (dp_rst_n),
    .scan_en            (1'b0),
    .req_valid          (req_valid),
    .req_we             (req_we),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_rdata          (rsp_rdata),
    .hwe                (hwe),
    .haddr              (haddr),
    .hwdata             (hwdata),
    .sched_sel          (sched_sel),
    .cq_reg_sel         (cq_reg_sel),
    .cq_stats_sel       (cq_stats_sel),
    .cq_hop_sel         (cq_hop_sel),
    .cx_sel             (cx_sel),
    .lane_reg_sel       (lane_reg_sel),
    .lane_buf_sel       (lane_buf_sel),
    .sched_ack          (sched_sel),
    .sched_rdata        ({22'h51, haddr}),
    .cq_ack             (cq_reg_sel || cq_stats_sel || cq_hop_sel),
    .cq_rdata           ({22'hC0, haddr}),
    .cx_ack             (cx_sel),
    .cx_rdata           ({22'hCC, haddr}),
    .lane_ack           (lane_reg_sel | lane_buf_sel),
    .lane_rdata         ({22'h3A, haddr, 22'h2A, haddr, 22'h1A, haddr, 22'h0A, haddr}),
    .soft_reset         (soft_reset),
    .sched_enable       (sched_enable),
    .sched_repeat       (sched_repeat),
    .lane_enable        (lane_enable),
    .clear_counters     (clear_counters),
    .cycle_count        (cycle_count),
    .pkt_ready_evt      (pkt_ready_evt),
    .pkt_drop_evt       (pkt_drop_evt),
    .rebuild_ready_evt  (rebuild_ready_evt),
    .rebuild_failed_evt (1'b0),
    .underrun_evt       (1'b0),
    .commit_refused_evt (commit_refused_evt),
    .host_irq           (host_irq),
    .bist_spi_start     (bist_spi_start),
    .bist_invert        (bist_invert),
    .bist_running       (mem_locked),
    .bist_done          (1'b0),
    .bist_fail          (1'b0),
    .bist_fail_mem      (7'h55),
    .bist_refused       (16'h0003),
    .bist_done_evt      (bist_done_evt),
    .mem_locked         (mem_locked)
  );

  assign selects = {sched_sel, cq_reg_sel, cq_stats_sel, cq_hop_sel, cx_sel, lane_reg_sel, lane_buf_sel};

  always_ff @(posedge clk) begin
    if (selects != 0) begin
      seen_selects <= seen_selects | selects;
      seen_haddr   <= haddr;
    end
    if (clear_counters) begin
      clear_pulses <= clear_pulses + 1;
    end
    if (bist_spi_start) begin
      start_pulses <= start_pulses + 1;
    end
  end

  task automatic access(input logic write, input logic [14:0] address, input logic [31:0] data);
    @(negedge clk);
    seen_selects = '0;
    req_we    = write;
    req_addr  = address;
    req_wdata = data;
    req_valid = 1'b1;
    @(negedge clk);
    req_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic check(input logic [31:0] actual, input logic [31:0] expected, input string what);
    if (actual !== expected) begin
      $error("%s: got %08h, expected %08h", what, actual, expected);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] expected, input logic [12:0] select);
    access(1'b0, address, 32'd0);
    check(rsp_rdata, expected, $sformatf("read of %04h", address));
    check({19'd0, seen_selects}, {19'd0, select}, $sformatf("selects for %04h", address));
  endtask

  localparam logic [12:0] SelNone  = 13'd0;
  localparam logic [12:0] SelSched = 13'h1000;
  localparam logic [12:0] SelCqReg = 13'h0800;
  localparam logic [12:0] SelStats = 13'h0400;
  localparam logic [12:0] SelHop   = 13'h0200;
  localparam logic [12:0] SelCx    = 13'h0100;

  initial begin
    #30ns;
    rst_n = 1'b1;
    #30ns;
    dp_rst_n = 1'b1;
    @(negedge clk);

    // After reset: datapath units refused, host registers taken
    expect_read(15'h0000, 32'hBA17_0001, SelNone);
    expect_read(15'h0001, 32'h0000_0001, SelNone);
    expect_read(15'h0020, 32'hBAD0_0001, SelNone);
    expect_read(15'h0036, 32'hBAD0_0001, SelNone);
    expect_read(15'h0040, 32'hBAD0_0001, SelNone);
    expect_read(15'h0800, 32'hBAD0_0001, SelNone);
    expect_read(15'h1000, 32'hBAD0_0001, SelNone);
    expect_read(15'h1400, 32'hBAD0_0001, SelNone);
    expect_read(15'h1480, 32'hBAD0_0001, SelNone);
    expect_read(15'h0002, 32'h0000_0102, SelNone);
    access(1'b1, 15'h0020, 32'h1234);
    check({19'd0, seen_selects}, 32'd0, "refused write selects nothing");
    expect_read(15'h0002, 32'h0000_0103, SelNone);

    // W1C of both refusal flags
    access(1'b1, 15'h0002, 32'h0000_0003);
    expect_read(15'h0002, 32'h0000_0100, SelNone);

    // Unmapped addresses
    expect_read(15'h0008, 32'hBAD0_0003, SelNone);
    expect_read(15'h001F, 32'hBAD0_0003, SelNone);
    expect_read(15'h0080, 32'hBAD0_0003, SelNone);
    expect_read(15'h07FF, 32'hBAD0_0003, SelNone);
    expect_read(15'h1500, 32'hBAD0_0003, SelNone);
    expect_read(15'h7FFF, 32'hBAD0_0003, SelNone);

    // Release the soft reset; every unit is decoded with its local address
    access(1'b1, 15'h0001, 32'h0000_01F6);
    check({27'd0, soft_reset, sched_enable, sched_repeat, lane_enable[3], lane_enable[0]}, 32'h0000_000F, "CTRL fields");
    check(clear_pulses, 1, "clear_counters pulses");
    expect_read(15'h0001, 32'h0000_00F6, SelNone);
    expect_read(15'h0035, {22'h51, 10'd21}, SelSched);
    expect_read(15'h0036, {22'hC0, 10'd0}, SelCqReg);
    expect_read(15'h003F, {22'hC0, 10'd9}, SelCqReg);
    expect_read(15'h0065, {22'h2A, 10'd5}, 13'h0040);
    expect_read(15'h0E07, {22'h3A, 10'd7}, 13'h0008);
    expect_read(15'h13FF, {22'hC0, 10'd1023}, SelStats);
    expect_read(15'h147F, {22'hC0, 10'd127}, SelHop);
    expect_read(15'h1480, {22'hCC, 10'd0}, SelCx);
    expect_read(15'h14FF, {22'hCC, 10'd127}, SelCx);

    // Datapath reset alone refuses, and an access in the first cycle after
    // its release is taken
    @(negedge clk);
    dp_rst_n = 1'b0;
    expect_read(15'h0040, 32'hBAD0_0001, SelNone);
    @(negedge clk);
    seen_selects = '0;
    req_we    = 1'b0;
    req_addr  = 15'h0041;
    req_valid = 1'b0;
    @(posedge clk);
    #1ns;
    dp_rst_n  = 1'b1;
    req_valid = 1'b1;
    @(posedge clk);
    #1ns;
    req_valid = 1'b0;
    repeat (4) @(negedge clk);
    check(rsp_rdata, {22'h0A, 10'd1}, "access in the first cycle after the datapath reset");

    // BIST lock: memories refused, registers taken
    mem_locked = 1'b1;
    expect_read(15'h0800, 32'hBAD0_0002, SelNone);
    expect_read(15'h1000, 32'hBAD0_0002, SelNone);
    expect_read(15'h1400, 32'hBAD0_0002, SelNone);
    expect_read(15'h1480, 32'hBAD0_0002, SelNone);
    expect_read(15'h0040, {22'h0A, 10'd0}, 13'h0010);

    // Under soft reset and BIST together a memory reports BIST
    access(1'b1, 15'h0001, 32'h0000_0001);
    expect_read(15'h0800, 32'hBAD0_0002, SelNone);
    expect_read(15'h0040, 32'hBAD0_0001, SelNone);
    mem_locked = 1'b0;

    // Interrupt: an event in the cycle of its W1C wins
    access(1'b1, 15'h0004, 32'h0000_0FFF);
    @(negedge clk);
    pkt_ready_evt = 4'b0100;
    @(negedge clk);
    pkt_ready_evt = 4'b0000;
    repeat (2) @(negedge clk);
    check({31'd0, host_irq}, 32'd1, "host_irq on a packet event");
    expect_read(15'h0003, 32'h0000_0004, SelNone);
    @(negedge clk);
    req_we    = 1'b1;
    req_addr  = 15'h0003;
    req_wdata = 32'h0000_0004;
    req_valid = 1'b1;
    pkt_ready_evt = 4'b0100;
    @(negedge clk);
    req_valid = 1'b0;
    pkt_ready_evt = 4'b0000;
    repeat (3) @(negedge clk);
    expect_read(15'h0003, 32'h0000_0004, SelNone);
    access(1'b1, 15'h0003, 32'h0000_0004);
    expect_read(15'h0003, 32'h0000_0000, SelNone);
    repeat (2) @(negedge clk);
    check({31'd0, host_irq}, 32'd0, "host_irq after W1C");

    // STATUS.commit_refused and the BIST registers
    @(negedge clk);
    commit_refused_evt = 1'b1;
    @(negedge clk);
    commit_refused_evt = 1'b0;
    expect_read(15'h0002, 32'h0000_0106, SelNone);
    access(1'b1, 15'h0006, 32'h0000_0003);
    check(start_pulses, 1, "BIST start pulses");
    check({31'd0, bist_invert}, 32'd1, "invert_expect");
    expect_read(15'h0006, 32'h0000_0002, SelNone);
    expect_read(15'h0007, {16'h0003, 6'd0, 7'h55, 3'd0}, SelNone);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule
