// SPI target and host registers over the pins, with a slow unit model
`timescale 1ns / 1ps

module spi_tb;

  // 120 MHz core clock, 25 MHz SCK
  localparam realtime ClkHalf = 4.1665ns;
  localparam realtime SckHalf = 20ns;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         dp_rst_n = 1'b1;
  logic         spi_sck = 1'b0;
  logic         spi_cs_n = 1'b0;
  logic         spi_mosi = 1'b0;
  logic         spi_miso;

  logic         req_valid;
  logic         req_we;
  logic [14:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [31:0]  rsp_rdata;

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
  logic         unit_ack;
  logic [31:0]  unit_rdata;
  logic         soft_reset;

  int           errors = 0;
  int           ack_delay = 1;
  int           slow_delay = 34;
  int           wait_count = 0;
  logic [31:0]  unit_mem [0:511];
  logic [31:0]  words [0:7];
  logic [31:0]  got [0:7];
  int           writes_seen = 0;
  logic         miso_high_early;
  logic         break_check = 1'b0;

  always #(ClkHalf) clk = !clk;

  spi_target dut_spi (
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_clk   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .req_valid (req_valid),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_rdata (rsp_rdata)
  );

  host_regs dut_regs (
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
    .sched_ack          (1'b0),
    .sched_rdata        (32'd0),
    .cq_ack             (1'b0),
    .cq_rdata           (32'd0),
    .cx_ack             (unit_ack && cx_sel),
    .cx_rdata           (unit_rdata),
    .lane_ack           ({3'd0, unit_ack && lane_buf_sel[0]}),
    .lane_rdata         ({96'd0, unit_rdata}),
    .soft_reset         (soft_reset),
    .sched_enable       (),
    .sched_repeat       (),
    .lane_enable        (),
    .clear_counters     (),
    .cycle_count        (),
    .pkt_ready_evt      (4'd0),
    .pkt_drop_evt       (4'd0),
    .rebuild_ready_evt  (1'b0),
    .rebuild_failed_evt (1'b0),
    .underrun_evt       (1'b0),
    .commit_refused_evt (1'b0),
    .host_irq           (),
    .bist_spi_start     (),
    .bist_invert        (),
    .bist_running       (1'b0),
    .bist_done          (1'b0),
    .bist_fail          (1'b0),
    .bist_fail_mem      (7'd0),
    .bist_refused       (16'd0),
    .bist_done_evt      (1'b0),
    .mem_locked         (1'b0)
  );

  // Unit model: packet buffer 0 and the context memory share one array and
  // acknowledge ack_delay cycles after the select rises
  always_ff @(posedge clk) begin
    unit_ack <= 1'b0;
    if ((lane_buf_sel[0] || cx_sel) && !unit_ack) begin
      if (wait_count + 1 >= ack_delay) begin
        unit_ack   <= 1'b1;
        unit_rdata <= unit_mem[haddr[8:0]];
        wait_count <= 0;
        if (hwe) begin
          unit_mem[haddr[8:0]] <= hwdata;
          writes_seen          <= writes_seen + 1;
        end
      end else begin
        wait_count <= wait_count + 1;
      end
    end
  end

  // Pin-level SPI master
  task automatic sck_bit(input logic mosi_bit, output logic miso_bit);
    spi_mosi = mosi_bit;
    #(SckHalf);
    spi_sck  = 1'b1;
    miso_bit = spi_miso;
    #(SckHalf);
    spi_sck  = 1'b0;
  endtask

  task automatic begin_transfer();
    spi_cs_n = 1'b0;
    #(SckHalf);
  endtask

  task automatic send_header(input logic read, input logic [14:0] address);
    logic unused_bit;
    logic [15:0] header;
    header = {read, address};
    miso_high_early = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      sck_bit(header[i], unused_bit);
      miso_high_early |= unused_bit;
    end
  endtask

  // Write count words; the last one loses cut_bits bits, and spi_cs_n rises
  // cs_delay after the last rising SCK edge
  task automatic spi_write(input logic [14:0] address, input int count, input int cut_bits, input realtime cs_delay);
    logic unused_bit;
    int   bits;
    begin_transfer();
    send_header(1'b0, address);
    for (int w = 0; w < count; w++) begin
      bits = (w == count - 1) ? 32 - cut_bits : 32;
      for (int i = 31; i > 31 - bits; i--) begin
        if ((w == count - 1) && (i == 32 - bits)) begin
          spi_mosi = words[w][i];
          #(SckHalf);
          spi_sck = 1'b1;
        end else begin
          sck_bit(words[w][i], unused_bit);
        end
      end
    end
    if (cs_delay < SckHalf) begin
      #(cs_delay);
      spi_cs_n = 1'b1;
      #(SckHalf - cs_delay);
      spi_sck = 1'b0;
    end else begin
      #(SckHalf);
      spi_sck = 1'b0;
      #(cs_delay - SckHalf);
      spi_cs_n = 1'b1;
    end
    #100ns;
  endtask

  task automatic spi_read(input logic [14:0] address, input int count);
    logic miso_bit;
    begin_transfer();
    send_header(1'b1, address);
    for (int i = 7; i >= 0; i--) begin
      sck_bit(1'b0, miso_bit);
      miso_high_early |= miso_bit;
    end
    for (int w = 0; w < count; w++) begin
      for (int i = 31; i >= 0; i--) begin
        sck_bit(1'b0, miso_bit);
        got[w][i] = miso_bit;
      end
    end
    #(SckHalf);
    spi_cs_n = 1'b1;
    #100ns;
  endtask

  task automatic check(input logic [31:0] actual, input logic [31:0] expected, input string what);
    if (actual !== expected) begin
      $error("%s: got %08h, expected %08h", what, actual, expected);
      errors++;
    end
  endtask

  task automatic chip_reset();
    rst_n    = 1'b0;
    dp_rst_n = 1'b0;
    #50ns;
    rst_n    = 1'b1;
    #20ns;
    dp_rst_n = 1'b1;
    #100ns;
  endtask

  logic [31:0] expect_word;

  initial begin
    void'($value$plusargs("slow_delay=%d", slow_delay));
    if ($test$plusargs("break_check")) begin
      break_check = 1'b1;
    end
    for (int i = 0; i < 512; i++) begin
      unit_mem[i] = 32'hC0DE_0000 + i;
    end

    // Both resets start inactive and take their edge at 1 ns (spi_cs_n rises, rst_n falls), because
    // a two-state simulator sees no edge on a reset that is asserted from time zero and would leave
    // the registers at their start values.
    #1ns;
    spi_cs_n = 1'b1;
    chip_reset();

    // First access after reset reads ID exactly
    spi_read(15'h0000, 1);
    check(got[0], 32'hBA17_0001, "ID after reset");
    if (miso_high_early) begin
      $error("MISO high during command, address or dummy byte");
      errors++;
    end

    // Release the datapath, then a register write and read back
    words[0] = 32'h0000_00F0;
    spi_write(15'h0001, 1, 0, 20ns);
    spi_read(15'h0001, 1);
    check(got[0], 32'h0000_00F0, "CTRL written over SPI");

    // Write a burst and stream it back behind a slow unit
    ack_delay = slow_delay;
    for (int w = 0; w < 6; w++) begin
      words[w] = 32'hA500_0000 + (w << 8) + w;
    end
    spi_write(15'h0810, 6, 0, 20ns);
    spi_read(15'h0810, 6);
    for (int w = 0; w < 6; w++) begin
      expect_word = 32'hA500_0000 + (w << 8) + w;
      if (break_check && (w == 3)) begin
        expect_word = expect_word ^ 32'h1;
      end
      check(got[w], expect_word, $sformatf("streamed read word %0d, slow unit", w));
    end
    ack_delay = 1;

    // Single-word writes, spi_cs_n 2 ns and 20 ns after the last SCK rise,
    // started at ten different offsets against the core clock
    for (int k = 0; k < 10; k++) begin
      #(k * 9.1ns);
      words[0] = 32'h5A00_0000 + k;
      spi_write(15'h0900 + k, 1, 0, 2ns);
      words[0] = 32'h6B00_0000 + k;
      spi_write(15'h0980 + k, 1, 0, 20ns);
    end
    for (int k = 0; k < 10; k++) begin
      check(unit_mem[9'h100 + k], 32'h5A00_0000 + k, $sformatf("write with spi_cs_n 2 ns after SCK, offset %0d", k));
      check(unit_mem[9'h180 + k], 32'h6B00_0000 + k, $sformatf("write with spi_cs_n 20 ns after SCK, offset %0d", k));
    end

    // A word cut one bit short writes nothing
    writes_seen = 0;
    words[0] = 32'hDEAD_BEEF;
    spi_write(15'h0820, 1, 1, 20ns);
    check(unit_mem[9'h020], 32'hC0DE_0020, "word cut one bit short");
    check(writes_seen, 0, "writes from a cut word");

    // Two words, the second cut short: only the first lands
    words[0] = 32'h1111_2222;
    words[1] = 32'h3333_4444;
    spi_write(15'h0821, 2, 1, 2ns);
    check(unit_mem[9'h021], 32'h1111_2222, "first word of a cut burst");
    check(unit_mem[9'h022], 32'hC0DE_0022, "cut second word of a burst");

    // A transfer begun before spi_cs_n was seen high after rst_n is refused
    // whole, and the next one is taken
    words[0] = 32'h0000_0AAA;
    spi_write(15'h0004, 1, 0, 20ns);
    spi_cs_n = 1'b0;
    rst_n    = 1'b0;
    #40ns;
    rst_n    = 1'b1;
    #(SckHalf);
    words[0] = 32'h0000_0555;
    send_header(1'b0, 15'h0004);
    for (int i = 31; i >= 0; i--) begin
      logic unused_bit;
      sck_bit(words[0][i], unused_bit);
    end
    #(SckHalf);
    spi_cs_n = 1'b1;
    #100ns;
    spi_read(15'h0004, 1);
    check(got[0], 32'h0000_0000, "write begun across rst_n (IRQ_ENABLE stays at its reset value)");

    // spi_cs_n falls while the reset flag is still up but clears before the
    // word ends: the sticky refuse bit taken at the first SCK edge refuses it
    words[0] = 32'h0000_0AAA;
    spi_write(15'h0004, 1, 0, 20ns);
    @(posedge clk);
    #1ns;
    rst_n = 1'b0;
    #20ns;
    @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1ns;
    spi_cs_n = 1'b0;
    words[0] = 32'h0000_0333;
    spi_mosi = 1'b0;
    #10ns;
    spi_sck = 1'b1;
    #(SckHalf);
    spi_sck = 1'b0;
    begin
      logic [14:0] address;
      logic unused_bit;
      address = 15'h0004;
      for (int i = 14; i >= 0; i--) begin
        sck_bit(address[i], unused_bit);
      end
      for (int i = 31; i >= 0; i--) begin
        sck_bit(words[0][i], unused_bit);
      end
    end
    #(SckHalf);
    spi_cs_n = 1'b1;
    #100ns;
    spi_read(15'h0004, 1);
    check(got[0], 32'h0000_0000, "write whose first SCK edge met the reset flag");

    // rst_n pulsed in mid-transfer: the read is refused whole, MISO stays low
    begin_transfer();
    send_header(1'b1, 15'h0000);
    rst_n = 1'b0;
    #30ns;
    rst_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      logic miso_bit;
      sck_bit(1'b0, miso_bit);
      if (miso_bit) begin
        $error("MISO high in a transfer cut by rst_n");
        errors++;
      end
    end
    #(SckHalf);
    spi_cs_n = 1'b1;
    #100ns;
    spi_read(15'h0000, 1);
    check(got[0], 32'hBA17_0001, "first read after a reset in mid-transfer");

    // Refusals seen over the pins
    spi_read(15'h0008, 1);
    check(got[0], 32'hBAD0_0003, "unmapped host register address");
    spi_read(15'h0810, 1);
    check(got[0], 32'hBAD0_0001, "packet buffer while the datapath is in soft reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
