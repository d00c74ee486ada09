// Baltrum-MLR chip: pad ring around the core. Supply pins of the pads are
// left open here and joined by the layout.
module baltrum_chip (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_start,
  input  logic       spi_sck,
  // spi_cs_n resets the SPI frame and is also synchronized into the core.
  /* verilator lint_off SYNCASYNCNET */
  input  logic       spi_cs_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic       spi_mosi,
  // Bits that reach the core only through inout pad pins read as unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0] rf0_d,
  input  logic [5:0] rf1_d,
  input  logic [5:0] rf2_d,
  input  logic [5:0] rf3_d,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       rf_clk,
  output logic       rf_iq,
  output logic       rctl_clk,
  output logic       rctl_data,
  output logic       rctl_le,
  output logic       spi_miso,
  output logic       host_irq,
  output logic       bist_done
);

  logic       clk_core;
  logic       rst_n_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic       bist_start_core;
  logic       spi_sck_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic [5:0] rf0_d_core;
  logic [5:0] rf1_d_core;
  logic [5:0] rf2_d_core;
  logic [5:0] rf3_d_core;
  logic       rf_clk_core;
  logic       rf_iq_core;
  logic       rctl_clk_core;
  logic       rctl_data_core;
  logic       rctl_le_core;
  logic       spi_miso_core;
  logic       host_irq_core;
  logic       bist_done_core;

  baltrum_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .bist_start (bist_start_core),
    .spi_sck    (spi_sck_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .rf0_d      (rf0_d_core),
    .rf1_d      (rf1_d_core),
    .rf2_d      (rf2_d_core),
    .rf3_d      (rf3_d_core),
    .rf_clk     (rf_clk_core),
    .rf_iq      (rf_iq_core),
    .rctl_clk   (rctl_clk_core),
    .rctl_data  (rctl_data_core),
    .rctl_le    (rctl_le_core),
    .spi_miso   (spi_miso_core),
    .host_irq   (host_irq_core),
    .bist_done  (bist_done_core)
  );

  // The kit's pad models declare pad and supply pins inout: the supplies stay
  // open for the layout, and an input port driving an inout pin is expected.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // North
  sg13g2_IOPadIn u_pad_rf0_d_0 (.pad(rf0_d[0]), .p2c(rf0_d_core[0]));
  sg13g2_IOPadIn u_pad_rf0_d_1 (.pad(rf0_d[1]), .p2c(rf0_d_core[1]));
  sg13g2_IOPadIn u_pad_rf0_d_2 (.pad(rf0_d[2]), .p2c(rf0_d_core[2]));
  sg13g2_IOPadIn u_pad_rf0_d_3 (.pad(rf0_d[3]), .p2c(rf0_d_core[3]));
  sg13g2_IOPadIn u_pad_rf0_d_4 (.pad(rf0_d[4]), .p2c(rf0_d_core[4]));
  sg13g2_IOPadIn u_pad_rf0_d_5 (.pad(rf0_d[5]), .p2c(rf0_d_core[5]));
  sg13g2_IOPadIn u_pad_rf1_d_0 (.pad(rf1_d[0]), .p2c(rf1_d_core[0]));
  sg13g2_IOPadIn u_pad_rf1_d_1 (.pad(rf1_d[1]), .p2c(rf1_d_core[1]));
  sg13g2_IOPadIn u_pad_rf1_d_2 (.pad(rf1_d[2]), .p2c(rf1_d_core[2]));
  sg13g2_IOPadIn u_pad_rf1_d_3 (.pad(rf1_d[3]), .p2c(rf1_d_core[3]));
  sg13g2_IOPadIn u_pad_rf1_d_4 (.pad(rf1_d[4]), .p2c(rf1_d_core[4]));
  sg13g2_IOPadIn u_pad_rf1_d_5 (.pad(rf1_d[5]), .p2c(rf1_d_core[5]));
  sg13g2_IOPadOut16mA u_pad_rf_clk (.pad(rf_clk), .c2p(rf_clk_core));
  sg13g2_IOPadOut16mA u_pad_rf_iq (.pad(rf_iq), .c2p(rf_iq_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // East
  sg13g2_IOPadIn u_pad_rf2_d_0 (.pad(rf2_d[0]), .p2c(rf2_d_core[0]));
  sg13g2_IOPadIn u_pad_rf2_d_1 (.pad(rf2_d[1]), .p2c(rf2_d_core[1]));
  sg13g2_IOPadIn u_pad_rf2_d_2 (.pad(rf2_d[2]), .p2c(rf2_d_core[2]));
  sg13g2_IOPadIn u_pad_rf2_d_3 (.pad(rf2_d[3]), .p2c(rf2_d_core[3]));
  sg13g2_IOPadIn u_pad_rf2_d_4 (.pad(rf2_d[4]), .p2c(rf2_d_core[4]));
  sg13g2_IOPadIn u_pad_rf2_d_5 (.pad(rf2_d[5]), .p2c(rf2_d_core[5]));
  sg13g2_IOPadIn u_pad_rf3_d_0 (.pad(rf3_d[0]), .p2c(rf3_d_core[0]));
  sg13g2_IOPadIn u_pad_rf3_d_1 (.pad(rf3_d[1]), .p2c(rf3_d_core[1]));
  sg13g2_IOPadIn u_pad_rf3_d_2 (.pad(rf3_d[2]), .p2c(rf3_d_core[2]));
  sg13g2_IOPadIn u_pad_rf3_d_3 (.pad(rf3_d[3]), .p2c(rf3_d_core[3]));
  sg13g2_IOPadIn u_pad_rf3_d_4 (.pad(rf3_d[4]), .p2c(rf3_d_core[4]));
  sg13g2_IOPadIn u_pad_rf3_d_5 (.pad(rf3_d[5]), .p2c(rf3_d_core[5]));
  sg13g2_IOPadOut16mA u_pad_rctl_clk (.pad(rctl_clk), .c2p(rctl_clk_core));
  sg13g2_IOPadOut16mA u_pad_rctl_data (.pad(rctl_data), .c2p(rctl_data_core));
  sg13g2_IOPadOut16mA u_pad_rctl_le (.pad(rctl_le), .c2p(rctl_le_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  // South
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // West
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(bist_start_core));
  sg13g2_IOPadOut16mA u_pad_host_irq (.pad(host_irq), .c2p(host_irq_core));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
