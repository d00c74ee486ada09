// Scan shift through the six chains of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real CLK_PERIOD_NS = 50.0;
  localparam int CHAINS = 6;

  int cycles;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       bist_start = 1'b0;
  logic       spi_sck = 1'b0;
  // spi_cs_n high clears the SPI frame registers directly, so it stays low in shift.
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  logic [5:0] rf0_d = '0;
  logic [5:0] rf1_d = '0;
  logic [5:0] rf2_d = '0;
  logic [5:0] rf3_d = '0;
  wire        rf_clk;
  wire        rf_iq;
  wire        rctl_clk;
  wire        rctl_data;
  wire        rctl_le;
  wire        spi_miso;
  wire        host_irq;
  wire        bist_done;

  baltrum_chip dut (.*);

  // Chain outputs, in chain order
  wire [CHAINS-1:0] scan_out = {spi_miso, bist_done, host_irq, rctl_le, rctl_data, rf_iq};

  initial begin
    string applied [CHAINS];
    string seen [CHAINS];
    bit [CHAINS-1:0] bits;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $error("scan-shift: no +cycles");
      $finish;
    end
    void'($urandom(7));

    // Scan inputs change at the falling edge, outputs are read just before it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bits = CHAINS'($urandom);
      rf0_d = bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain] = {applied[chain], bits[chain] ? "1" : "0"};
      end
      #(CLK_PERIOD_NS / 2) clk = 1'b1;
      #(CLK_PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = {seen[chain], $isunknown(scan_out[chain]) ? "x" : (scan_out[chain] ? "1" : "0")};
      end
      #1.0 clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d in  %s", chain, applied[chain]);
      $display("scan-shift: chain %0d out %s", chain, seen[chain]);
    end
    $display("scan-shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
