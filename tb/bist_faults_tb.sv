// Memory BIST against faulty memories, started from the pin and over SPI
module bist_faults_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;
  import spi_host_pkg::*;
  import sram_fault_pkg::*;

  // Pins
  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       bist_start;
  logic       bist_done;
  logic       host_irq;
  logic       spi_miso;
  logic       rf_clk;
  logic       rf_iq;
  logic       rctl_clk;
  logic       rctl_data;
  logic       rctl_le;

  spi_bus host_bus ();

  baltrum_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .host_irq   (host_irq),
    .spi_sck    (host_bus.sck),
    .spi_cs_n   (host_bus.cs_n),
    .spi_mosi   (host_bus.mosi),
    .spi_miso   (spi_miso),
    .rf0_d      (6'd0),
    .rf1_d      (6'd0),
    .rf2_d      (6'd0),
    .rf3_d      (6'd0),
    .rf_clk     (rf_clk),
    .rf_iq      (rf_iq),
    .rctl_clk   (rctl_clk),
    .rctl_data  (rctl_data),
    .rctl_le    (rctl_le)
  );

  // Written only when it changes, which saves the simulator an evaluation
  // pass at every time step
  always_comb
    if (host_bus.miso !== spi_miso) host_bus.miso = spi_miso;

  // Clock
  realtime period = 8.333;

  // Edges are placed from the start of time, so that rounding each half
  // period to the time precision does not drift over a 5,000-cycle count
  initial begin
    real     value;
    realtime next_edge;
    if ($value$plusargs("period_ns=%f", value)) period = value;
    clk = 0;
    next_edge = 0.0;
    forever begin
      next_edge += period / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // bist_done edges
  int done_rises;
  int done_falls;

  always @(bist_done) begin
    if (bist_done === 1'b1) done_rises++;
    else if (bist_done === 1'b0) done_falls++;
  end

  //--------------------------------------------------------------------------
  // Faults

  bit [6:0] announced;
  int       hidden_macro = -1;

  task automatic set_fault(int macro, fault_kind_t kind, int address, int bit_index = 0, int other_address = 0);
    plan[macro] = '{kind, address, bit_index, other_address};
    announced[macro] = 1;
    $display("fault in %s: %s at word %0d bit %0d, other word %0d",
             MACRO_NAMES[macro], kind.name(), address, bit_index, other_address);
  endtask

  task automatic clear_faults();
    foreach (plan[m]) plan[m] = '{NO_FAULT, 0, 0, 0};
    announced = '0;
  endtask

  // +hide_fault=M puts a stuck bit into macro M without telling the checks
  task automatic add_hidden_fault();
    if (hidden_macro >= 0 && plan[hidden_macro].kind == NO_FAULT)
      plan[hidden_macro] = '{STUCK_AT_0, 3, 1, 0};
  endtask

  // Word that a fault leaves behind once BIST has written zeros everywhere
  function automatic bit [63:0] residue(int macro);
    if (plan[macro].kind == STUCK_AT_1 || plan[macro].kind == NO_FALL)
      return 64'd1 << plan[macro].bit_index;
    return 64'd0;
  endfunction

  //--------------------------------------------------------------------------
  // Chip access

  spi_host spi;

  // Pins change half a cycle after the clock edge at the pad, well clear of
  // the edge that the clock tree of a netlist delivers to the registers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #(period * 0.5);
  endtask

  task automatic chip_reset();
    rst_n = 0;
    wait_cycles(8);
    rst_n = 1;
    wait_cycles(8);
    done_rises = 0;
    done_falls = 0;
  endtask

  task automatic read_reg(bit [14:0] address, output bit [31:0] data);
    spi.read(address, data);
  endtask

  task automatic write_reg(bit [14:0] address, bit [31:0] data);
    spi.write(address, data);
  endtask

  function automatic bit [14:0] memory_base(int macro);
    case (macro)
      0, 1, 2, 3: return PBUF_BASE + 15'(512 * macro);
      4:          return STATS_BASE;
      5:          return HOPMAP_BASE;
      default:    return CONTEXT_BASE;
    endcase
  endfunction

  // One word of a memory as the host sees it, with soft reset released
  task automatic read_memory_word(int macro, int address, output bit [63:0] data);
    bit [31:0] words[$];
    if (MACRO_BITS[macro] == 32) begin
      spi.read_words(memory_base(macro) + 15'(address), 1, words);
      data = {32'd0, words[0]};
    end
    else begin
      spi.read_words(memory_base(macro) + 15'(2 * address), 2, words);
      data = {words[1], words[0]};
    end
  endtask

  //--------------------------------------------------------------------------
  // One BIST and its result

  int unsigned refused_starts;

  // +pin_cycles=N holds a netlist to the count of the RTL
  longint      exact_pin_cycles = 0;

  // The march has ten passes over the 512-word memories, so a run takes a
  // little over 5,120 cycles whichever way it starts.
  localparam longint FEWEST_CYCLES = 5120;
  localparam longint MOST_CYCLES = 5300;

  // Cycles counted from the clock edge before the start, so that an output
  // delay of up to a period in a netlist does not change the count
  task automatic wait_done(string what, realtime start_edge, output longint cycles);
    fork : wait_or_time_out
      wait (bist_done === 1'b1);
      wait_cycles(2 * MOST_CYCLES);
    join_any
    disable wait_or_time_out;
    cycles = longint'($floor(($realtime - start_edge) / period + 0.01));
    $display("%s: bist_done rose %0.3f ns after the clock edge before the start", what, $realtime - start_edge);
    if (bist_done !== 1'b1) bench_error($sformatf("%s: bist_done not high within %0d cycles", what, 2 * MOST_CYCLES));
  endtask

  // Start from the pin in test mode; host_irq shows the fail flag there.
  // Test mode takes the datapath reset from rst_n, so the soft reset is
  // released first. Otherwise the datapath would leave reset at the
  // test_mode edge, at no set time against the clock.
  task automatic pin_bist(string what);
    realtime   start_edge;
    longint    cycles;
    bit [31:0] control;
    bit        was_done = (bist_done === 1'b1);
    bit        expect_fail = |announced;
    read_reg(CTRL, control);
    write_reg(CTRL, control & ~32'h1);
    add_hidden_fault();
    foreach (fault_hits[m]) fault_hits[m] = 0;
    done_rises = 0;
    done_falls = 0;
    test_mode = 1;
    wait_cycles(4);
    bist_start = 1;
    start_edge = $realtime - 0.5 * period;
    wait_cycles(3);
    bist_start = 0;
    wait_cycles(20);
    checks++;
    if (bist_done !== 1'b0) bench_error($sformatf("%s: bist_done %b 23 cycles after the start", what, bist_done));
    if (was_done && done_falls != 1) bench_error($sformatf("%s: bist_done fell %0d times at the start", what, done_falls));
    checks++;
    if (host_irq !== 1'b0) bench_error($sformatf("%s: host_irq %b in test mode before any read of this run", what, host_irq));
    wait_done(what, start_edge, cycles);
    $display("%s: pin BIST ended %0d cycles after bist_start rose", what, cycles);
    expect_range({what, ": cycles from bist_start to bist_done"}, cycles, FEWEST_CYCLES, MOST_CYCLES);
    if (exact_pin_cycles > 0) expect_equal({what, ": cycles from bist_start to bist_done"}, cycles, exact_pin_cycles);
    wait_cycles(5);
    checks++;
    if (host_irq !== expect_fail)
      bench_error($sformatf("%s: host_irq %b in test mode after BIST, fail flag %b expected", what, host_irq, expect_fail));
    test_mode = 0;
    wait_cycles(10);
    write_reg(CTRL, control);
    check_result(what);
  endtask

  // Start over SPI under soft reset, with the BIST done interrupt enabled
  task automatic spi_bist(string what);
    bit [31:0] value;
    realtime   start_edge;
    longint    cycles;
    bit        was_done = (bist_done === 1'b1);
    add_hidden_fault();
    foreach (fault_hits[m]) fault_hits[m] = 0;
    write_reg(IRQ_STATUS, 32'h800);
    write_reg(IRQ_ENABLE, 32'h800);
    done_rises = 0;
    done_falls = 0;
    write_reg(BIST_CTRL, 32'h1);
    start_edge = spi.last_rise_time;

    // Only a memory that is faulty in this run may be flagged yet
    read_reg(BIST_STATUS, value);
    expect_equal({what, ": BIST_STATUS running and done just after the start"}, value[1:0], 2'b01);
    expect_equal({what, ": BIST_STATUS fail flags of memories without a fault"}, value[9:3] & ~announced, 0);
    read_reg(STATUS, value);
    expect_equal({what, ": STATUS running and done just after the start"}, value[10:9], 2'b01);
    checks++;
    if (bist_done !== 1'b0) bench_error($sformatf("%s: bist_done %b after an SPI start", what, bist_done));
    if (was_done && done_falls != 1) bench_error($sformatf("%s: bist_done fell %0d times at the start", what, done_falls));
    checks++;
    if (host_irq !== 1'b0) bench_error($sformatf("%s: host_irq %b while BIST runs", what, host_irq));
    wait_done(what, start_edge, cycles);
    $display("%s: SPI BIST ended %0d cycles after the last SCK edge of the start", what, cycles);
    expect_range({what, ": cycles from the SPI start to bist_done"}, cycles, FEWEST_CYCLES, MOST_CYCLES);
    wait_cycles(5);
    checks++;
    if (host_irq !== 1'b1) bench_error($sformatf("%s: host_irq %b with the BIST done interrupt enabled", what, host_irq));
    read_reg(IRQ_STATUS, value);
    expect_equal({what, ": IRQ_STATUS"}, value, 32'h800);
    write_reg(IRQ_STATUS, 32'h800);
    wait_cycles(5);
    checks++;
    if (host_irq !== 1'b0) bench_error($sformatf("%s: host_irq %b after IRQ_STATUS was cleared", what, host_irq));
    write_reg(IRQ_ENABLE, 32'h0);
    check_result(what);
  endtask

  task automatic check_result(string what);
    bit [31:0] value;
    bit        fail = |announced;
    checks++;
    if (done_rises != 1) bench_error($sformatf("%s: bist_done rose %0d times in the run", what, done_rises));
    read_reg(BIST_STATUS, value);
    expect_equal({what, ": BIST_STATUS"}, value, {16'(refused_starts), 6'd0, announced, fail, 2'b10});
    read_reg(STATUS, value);
    expect_equal({what, ": STATUS BIST bits"}, value[11:9], {fail, 2'b10});
    foreach (announced[m]) begin
      checks++;
      if (announced[m] && fault_hits[m] == 0)
        bench_error($sformatf("%s: the fault in %s never changed a cell", what, MACRO_NAMES[m]));
    end
    checks++;
    if (bist_done !== 1'b1) bench_error($sformatf("%s: bist_done fell after the end", what));
  endtask

  // Every memory left cleared, but for the cell that a fault holds at 1
  task automatic check_cleared(string what);
    bit [31:0] control;
    read_reg(CTRL, control);
    write_reg(CTRL, 32'h0);
    foreach (MACRO_NAMES[m]) begin
      int words[3] = '{0, MACRO_WORDS[m] / 2 + 3, MACRO_WORDS[m] - 1};
      if (plan[m].kind != NO_FAULT) words[1] = plan[m].address;
      foreach (words[w]) begin
        bit [63:0] data;
        bit [63:0] wanted = (plan[m].kind != NO_FAULT && words[w] == plan[m].address) ? residue(m) : 64'd0;
        read_memory_word(m, words[w], data);
        expect_equal($sformatf("%s: %s word %0d", what, MACRO_NAMES[m], words[w]), data, wanted);
      end
    end
    write_reg(CTRL, control);
  endtask

  //--------------------------------------------------------------------------
  // Runs

  task automatic run_good();
    bit [31:0] value;
    clear_faults();
    read_reg(BIST_STATUS, value);
    expect_equal("BIST_STATUS after rst_n", value, 0);
    read_reg(STATUS, value);
    expect_equal("STATUS BIST bits after rst_n", value[11:9], 3'b000);
    pin_bist("good memories, pin");
    spi_bist("good memories, SPI");
    check_cleared("good memories");
  endtask

  task automatic run_pin_faults();
    clear_faults();
    set_fault(0, STUCK_AT_0, 5, 3);
    pin_bist("pbuf0 bit stuck at 0, pin");
    clear_faults();
    set_fault(4, STUCK_AT_1, 300, 45);
    pin_bist("stats bit stuck at 1, pin");
    check_cleared("after stats bit stuck at 1");
    clear_faults();
    set_fault(5, RISE_SETS_CELL, 10, 7, 40);
    pin_bist("hopmap coupling seen in element 1 only, pin");
    clear_faults();
    set_fault(6, SHARED_WORD, 9, 0, 41);
    pin_bist("context words 9 and 41 shared, pin");
  endtask

  task automatic run_spi_faults();
    clear_faults();
    set_fault(1, NO_RISE, 511, 31);
    spi_bist("pbuf1 cell that cannot rise, SPI");
    clear_faults();
    set_fault(2, WRITE_ALIAS, 272, 0, 16);
    spi_bist("pbuf2 write of word 272 also writes word 16, SPI");
    clear_faults();
    set_fault(3, NO_FALL, 0, 0);
    spi_bist("pbuf3 cell that cannot fall, SPI");
    check_cleared("after pbuf3 cell that cannot fall");
    clear_faults();
    set_fault(5, STUCK_AT_0, 63, 63);
    spi_bist("hopmap bit stuck at 0, SPI");
    clear_faults();
    set_fault(6, WRITE_ALIAS, 50, 12, 20);
    spi_bist("context write of word 50 also writes word 20, SPI");
  endtask

  // A run after a failing one: the start clears the flags of the last run
  task automatic run_again();
    bit [31:0] value;

    // A rising bist_start outside test mode is refused and counted
    bist_start = 1;
    wait_cycles(4);
    bist_start = 0;
    wait_cycles(10);
    refused_starts++;
    checks++;
    if (bist_done !== 1'b0) bench_error("bist_done rose after a pin start outside test mode");
    read_reg(BIST_STATUS, value);
    expect_equal("BIST_STATUS after a pin start outside test mode", value, 32'h0001_0000);

    clear_faults();
    set_fault(1, STUCK_AT_1, 170, 16);
    spi_bist("pbuf1 bit stuck at 1, SPI");
    clear_faults();
    spi_bist("pbuf1 repaired, SPI again");
    clear_faults();
    set_fault(0, NO_RISE, 100, 9);
    set_fault(1, STUCK_AT_0, 200, 30);
    set_fault(2, RISE_SETS_CELL, 7, 2, 300);
    set_fault(3, SHARED_WORD, 64, 0, 320);
    set_fault(4, NO_FALL, 511, 63);
    set_fault(5, WRITE_ALIAS, 33, 0, 1);
    set_fault(6, STUCK_AT_0, 0, 40);
    pin_bist("every memory faulty, pin");
    clear_faults();
    set_fault(6, RISE_SETS_CELL, 30, 50, 62);
    pin_bist("context coupling seen in element 1 only, pin again");
    clear_faults();
    pin_bist("good memories, pin again");
  endtask

  //--------------------------------------------------------------------------
  // Test selection, watchdog and verdict

  initial begin
    string   test_name;
    realtime limit;
    limit = 2.0e6;

    // rst_n falls and spi_cs_n rises before the first clock edge, so that
    // every register with an asynchronous reset sees the edge whatever its
    // start value. test_mode is high meanwhile, so that rst_n reaches the
    // core and datapath resets past their synchronizers, and it falls while
    // clk has not started and spi_cs_n is high.
    rst_n = 1;
    test_mode = 1;
    scan_en = 0;
    bist_start = 0;
    clear_faults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "good";
    void'($value$plusargs("hide_fault=%d", hidden_macro));
    void'($value$plusargs("pin_cycles=%d", exact_pin_cycles));
    spi = new(host_bus);
    host_bus.cs_n = 0;
    $display("bist_faults_tb: run %s", test_name);

    fork
      begin
        #(limit);
        $display("BENCH FAIL watchdog: run %s still going at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    #(period / 8.0);
    rst_n = 0;
    host_bus.cs_n = 1;
    #(period / 8.0);
    test_mode = 0;
    checks++;
    if (unplaced_injectors != 0) bench_error($sformatf("%0d fault injectors outside the seven macros", unplaced_injectors));
    foreach (injectors[m]) begin
      checks++;
      if (injectors[m] != 1) bench_error($sformatf("%0d fault injectors in %s", injectors[m], MACRO_NAMES[m]));
    end

    chip_reset();
    case (test_name)
      "good":       run_good();
      "pin_faults": run_pin_faults();
      "spi_faults": run_spi_faults();
      "again":      run_again();
      default:      bench_error($sformatf("unknown run %s", test_name));
    endcase

    $display("bist_faults_tb: run %s ended at %0.1f us, %0d checks, %0d mismatches",
             test_name, $realtime / 1000.0, checks, mismatches);
    if (mismatches != 0) $display("BENCH FAIL %0d mismatches", mismatches);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
