// Memory BIST on the kit's SRAM models: start rules, pass, fail, lock, clearing
`timescale 1ns / 1ps

module bist_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         bist_start_pin = 1'b0;
  logic         spi_start = 1'b0;
  logic         soft_reset = 1'b1;
  logic         invert_expect = 1'b0;

  // The reset starts inactive and is asserted at 1 ns, because a two-state simulator sees no
  // edge on a reset that is low from time zero and would leave the registers at their start values.
  initial #1ns rst_n = 1'b0;

  logic         collar_start;
  logic         collar_invert;
  logic [6:0]   collar_busy;
  logic [6:0]   collar_done;
  logic [6:0]   collar_fail;
  logic         running;
  logic         done;
  logic         fail;
  logic [6:0]   fail_mem;
  logic [15:0]  refused_count;
  logic         done_evt;
  logic         mem_locked;

  // functional ports, one set for all memories
  logic         men = 1'b0;
  logic         wen = 1'b0;
  logic         ren = 1'b0;
  logic [8:0]   addr = '0;
  logic [63:0]  din = '0;
  logic [127:0] pb_dout;
  logic [63:0]  st_dout;
  logic [63:0]  hm_dout;
  logic [63:0]  cx_dout;

  int           errors = 0;
  int           done_pulses = 0;
  int           start_cycle;
  int           cycle = 0;
  int           run_cycles;

  always #4.1665ns clk = !clk;

  logic running_last = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    running_last <= running;
    if (running && !running_last) begin
      start_cycle <= cycle;
    end
    if (!running && running_last) begin
      run_cycles <= cycle - start_cycle;
    end
    if (done_evt) begin
      done_pulses <= done_pulses + 1;
    end
  end

  mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .bist_start_pin (bist_start_pin),
    .spi_start      (spi_start),
    .soft_reset     (soft_reset),
    .invert_expect  (invert_expect),
    .collar_start   (collar_start),
    .collar_invert  (collar_invert),
    .collar_busy    (collar_busy),
    .collar_done    (collar_done),
    .collar_fail    (collar_fail),
    .running        (running),
    .done           (done),
    .fail           (fail),
    .fail_mem       (fail_mem),
    .refused_count  (refused_count),
    .done_evt       (done_evt),
    .mem_locked     (mem_locked)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pbuf
    sram_512x32 u_pbuf (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .men         (men),
      .wen         (wen),
      .ren         (ren),
      .addr        (addr),
      .din         (din[31:0] + 32'(i)),
      .dout        (pb_dout[32 * i +: 32]),
      .bist_start  (collar_start),
      .bist_invert (collar_invert),
      .bist_busy   (collar_busy[i]),
      .bist_done   (collar_done[i]),
      .bist_fail   (collar_fail[i])
    );
  end

  sram_512x64 u_stats (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .men         (men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr),
    .din         (din),
    .bm          ('1),
    .dout        (st_dout),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[4]),
    .bist_done   (collar_done[4]),
    .bist_fail   (collar_fail[4])
  );

  sram_64x64 u_hopmap (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .men         (men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr[5:0]),
    .din         (din),
    .bm          ('1),
    .dout        (hm_dout),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[5]),
    .bist_done   (collar_done[5]),
    .bist_fail   (collar_fail[5])
  );

  sram_64x64 u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .men         (men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr[5:0]),
    .din         (din),
    .bm          ('1),
    .dout        (cx_dout),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[6]),
    .bist_done   (collar_done[6]),
    .bist_fail   (collar_fail[6])
  );

  task automatic check(input logic [31:0] actual, input logic [31:0] expected, input string what);
    if (actual !== expected) begin
      $error("%s: got %0h, expected %0h", what, actual, expected);
      errors++;
    end
  endtask

  task automatic write_all(input logic [63:0] value);
    for (int a = 0; a < 512; a++) begin
      @(negedge clk);
      men  = 1'b1;
      wen  = 1'b1;
      ren  = 1'b0;
      addr = 9'(a);
      din  = value ^ 64'(a);
    end
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
  endtask

  // Read every word back through the functional ports; all must be zero
  task automatic check_cleared(input string what);
    logic [63:0] seen;
    seen = '0;
    for (int a = 0; a < 514; a++) begin
      @(negedge clk);
      men  = (a < 512);
      ren  = (a < 512);
      addr = 9'(a);
      if (a >= 2) begin
        seen |= {pb_dout[127:96] | pb_dout[95:64] | pb_dout[63:32] | pb_dout[31:0], 32'd0} | st_dout | hm_dout | cx_dout;
      end
    end
    men = 1'b0;
    ren = 1'b0;
    check(32'(seen != 0), 0, what);
  endtask

  task automatic pulse_spi_start();
    @(negedge clk);
    spi_start = 1'b1;
    @(negedge clk);
    spi_start = 1'b0;
  endtask

  task automatic wait_done();
    while (!running) begin
      @(negedge clk);
    end
    while (running) begin
      @(negedge clk);
      if (running && (collar_done == 7'h7F) && !collar_start) begin
        check({31'd0, mem_locked}, 1, "memories locked in the cycle in which BIST ends");
      end
    end
    check({31'd0, mem_locked}, 0, "memories free in the cycle after BIST ends");
    check({31'd0, done}, 1, "bist_done at the end");
  endtask

  initial begin
    #30ns;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Refused starts: SPI outside soft reset, pin outside test mode
    soft_reset = 1'b0;
    pulse_spi_start();
    soft_reset = 1'b1;
    bist_start_pin = 1'b1;
    repeat (4) @(negedge clk);
    bist_start_pin = 1'b0;
    repeat (4) @(negedge clk);
    check({31'd0, running}, 0, "no run after refused starts");
    check({16'd0, refused_count}, 2, "refused starts");

    // SPI start under soft reset passes and clears the memories
    // Functional reads held on across the start are cut off by the collars
    write_all(64'hFFFF_0000_A5A5_5A5A);
    @(negedge clk);
    men = 1'b1;
    ren = 1'b1;
    pulse_spi_start();
    repeat (20) @(negedge clk);
    pulse_spi_start();
    men = 1'b0;
    ren = 1'b0;
    check({16'd0, refused_count}, 3, "start during a run refused");

    // A functional write during the run must not reach the macro
    @(negedge clk);
    men  = 1'b1;
    wen  = 1'b1;
    addr = 9'd7;
    din  = 64'hFFFF_FFFF_FFFF_FFFF;
    @(negedge clk);
    men  = 1'b0;
    wen  = 1'b0;
    wait_done();
    @(negedge clk);
    $display("BIST run took %0d cycles", run_cycles);
    if ((run_cycles < 5120) || (run_cycles > 5200)) begin
      $error("BIST run length %0d cycles", run_cycles);
      errors++;
    end
    check({31'd0, fail}, 0, "fail flag on good memories");
    check({25'd0, fail_mem}, 0, "fail per memory on good memories");
    check(done_pulses, 1, "done events");
    check_cleared("memories cleared by BIST");

    // invert_expect makes every memory fail
    invert_expect = 1'b1;
    pulse_spi_start();
    wait_done();
    check({31'd0, fail}, 1, "fail flag with invert_expect");
    check({25'd0, fail_mem}, 32'h7F, "fail per memory with invert_expect");
    invert_expect = 1'b0;

    // Pin start in test mode, fail flag cleared by the new run
    test_mode = 1'b1;
    soft_reset = 1'b0;
    @(negedge clk);
    bist_start_pin = 1'b1;
    repeat (3) @(negedge clk);
    check({31'd0, done}, 0, "bist_done falls at the next start");
    wait_done();
    bist_start_pin = 1'b0;
    repeat (2) @(negedge clk);
    check({31'd0, fail}, 0, "fail flag after a pin-started run");
    check({16'd0, refused_count}, 3, "refused starts at the end");
    check(done_pulses, 3, "done events at the end");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
