// Baltrum-MLR core: four demodulation lanes, the shared slot units, the host
// port and the seven memories with their BIST, all on one clock.
module baltrum_core #(
  parameter int CORR_PHASES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_start,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic [5:0] rf0_d,
  input  logic [5:0] rf1_d,
  input  logic [5:0] rf2_d,
  input  logic [5:0] rf3_d,
  output logic       rf_clk,
  output logic       rf_iq,
  output logic       rctl_clk,
  output logic       rctl_data,
  output logic       rctl_le,
  output logic       spi_miso,
  output logic       host_irq,
  output logic       bist_done
);

  // Clocks and resets
  // Both resets are also read as data (refusals, assertion conditions).
  /* verilator lint_off SYNCASYNCNET */
  logic         rst_n_core;
  logic         dp_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic         i_capture;
  logic         q_capture;
  logic         rctl_fall;
  logic         spi_clk;

  // SPI requests
  logic         req_valid;
  logic         req_we;
  logic [14:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [31:0]  rsp_rdata;
  logic         spi_miso_func;

  // Host bus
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
  logic         sched_ack;
  logic [31:0]  sched_rdata;
  logic         cq_ack;
  logic [31:0]  cq_rdata;
  logic         cx_ack;
  logic [31:0]  cx_rdata;
  logic [3:0]   lane_ack;
  logic [127:0] lane_rdata;

  // Control and interrupts
  logic         soft_reset;
  logic         sched_enable;
  logic         sched_repeat;
  logic [3:0]   lane_enable;
  logic         clear_counters;
  logic [31:0]  cycle_count;
  logic [3:0]   pkt_ready_evt;
  logic [3:0]   pkt_drop_evt;
  logic         rebuild_ready_evt;
  logic         rebuild_failed_evt;
  logic         underrun_evt;
  logic         commit_refused_evt;
  logic         host_irq_func;

  // BIST
  logic         bist_spi_start;
  logic         bist_invert;
  logic         collar_start;
  logic         collar_invert;
  logic [6:0]   collar_busy;
  logic [6:0]   collar_done;
  logic [6:0]   collar_fail;
  logic         bist_running;
  logic         bist_done_func;
  logic         bist_fail;
  logic [6:0]   bist_fail_mem;
  logic [15:0]  bist_refused;
  logic         bist_done_evt;
  logic         mem_locked;

  // Slot control
  logic         fetch;
  logic [3:0]   next_valid;
  logic [19:0]  next_link;
  logic [3:0]   held;
  logic [15:0]  next_slot_number;
  logic         slot_strobe;
  logic         sel_done;
  logic [27:0]  next_channel;
  logic [27:0]  next_seed;
  logic [3:0]   next_le;
  logic [3:0]   restore;
  logic [3:0]   go_idle;
  logic [4:0]   restore_link;
  logic [63:0]  restore_word0;
  logic [63:0]  restore_word1;
  logic [6:0]   restore_channel;
  logic [6:0]   restore_seed;
  logic         rctl_data_func;
  logic         rctl_le_func;

  // Lanes
  logic [23:0]  rf_d;
  logic [3:0]   lane_in_packet;
  logic [3:0]   lane_has_link;
  logic [19:0]  lane_link;
  logic [79:0]  lane_loop_state;
  logic [3:0]   stat_valid;
  logic [19:0]  stat_link;
  logic [27:0]  stat_channel;
  logic [3:0]   stat_crc_fail;
  logic [3:0]   stat_no_sync;
  logic [3:0]   stat_ack;
  logic [3:0]   pb_men;
  logic [3:0]   pb_wen;
  logic [3:0]   pb_ren;
  logic [35:0]  pb_addr;
  logic [127:0] pb_din;
  logic [127:0] pb_dout;

  // Memories
  logic         st_men;
  logic         st_wen;
  logic         st_ren;
  logic [8:0]   st_addr;
  logic [63:0]  st_din;
  logic [63:0]  st_bm;
  logic [63:0]  st_dout;
  logic         hm_men;
  logic         hm_wen;
  logic         hm_ren;
  logic [5:0]   hm_addr;
  logic [63:0]  hm_din;
  logic [63:0]  hm_bm;
  logic [63:0]  hm_dout;
  logic         cx_men;
  logic         cx_wen;
  logic         cx_ren;
  logic [5:0]   cx_addr;
  logic [63:0]  cx_din;
  logic [63:0]  cx_bm;
  logic [63:0]  cx_dout;

  // Outputs left open are status that nothing in the core reads.
  /* verilator lint_off PINCONNECTEMPTY */

  clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sck        (spi_sck),
    .soft_reset     (soft_reset),
    .rctl_data_func (rctl_data_func),
    .rctl_le_func   (rctl_le_func),
    .host_irq_func  (host_irq_func),
    .bist_done_func (bist_done_func),
    .bist_fail      (bist_fail),
    .spi_miso_func  (spi_miso_func),
    .rst_n_core     (rst_n_core),
    .dp_rst_n       (dp_rst_n),
    .phase          (),
    .i_capture      (i_capture),
    .q_capture      (q_capture),
    .frame_tick     (),
    .rctl_fall      (rctl_fall),
    .spi_clk        (spi_clk),
    .rf_clk_o       (rf_clk),
    .rf_iq_o        (rf_iq),
    .rctl_clk_o     (rctl_clk),
    .rctl_data_o    (rctl_data),
    .rctl_le_o      (rctl_le),
    .host_irq_o     (host_irq),
    .bist_done_o    (bist_done),
    .spi_miso_o     (spi_miso)
  );

  spi_target u_spi_target (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .spi_clk   (spi_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso_func),
    .req_valid (req_valid),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_rdata (rsp_rdata)
  );

  host_regs u_host_regs (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .dp_rst_n           (dp_rst_n),
    .scan_en            (scan_en),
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
    .sched_ack          (sched_ack),
    .sched_rdata        (sched_rdata),
    .cq_ack             (cq_ack),
    .cq_rdata           (cq_rdata),
    .cx_ack             (cx_ack),
    .cx_rdata           (cx_rdata),
    .lane_ack           (lane_ack),
    .lane_rdata         (lane_rdata),
    .soft_reset         (soft_reset),
    .sched_enable       (sched_enable),
    .sched_repeat       (sched_repeat),
    .lane_enable        (lane_enable),
    .clear_counters     (clear_counters),
    .cycle_count        (cycle_count),
    .pkt_ready_evt      (pkt_ready_evt),
    .pkt_drop_evt       (pkt_drop_evt),
    .rebuild_ready_evt  (rebuild_ready_evt),
    .rebuild_failed_evt (rebuild_failed_evt),
    .underrun_evt       (underrun_evt),
    .commit_refused_evt (commit_refused_evt),
    .host_irq           (host_irq_func),
    .bist_spi_start     (bist_spi_start),
    .bist_invert        (bist_invert),
    .bist_running       (bist_running),
    .bist_done          (bist_done_func),
    .bist_fail          (bist_fail),
    .bist_fail_mem      (bist_fail_mem),
    .bist_refused       (bist_refused),
    .bist_done_evt      (bist_done_evt),
    .mem_locked         (mem_locked)
  );

  mbist u_mbist (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_start_pin (bist_start),
    .spi_start      (bist_spi_start),
    .soft_reset     (soft_reset),
    .invert_expect  (bist_invert),
    .collar_start   (collar_start),
    .collar_invert  (collar_invert),
    .collar_busy    (collar_busy),
    .collar_done    (collar_done),
    .collar_fail    (collar_fail),
    .running        (bist_running),
    .done           (bist_done_func),
    .fail           (bist_fail),
    .fail_mem       (bist_fail_mem),
    .refused_count  (bist_refused),
    .done_evt       (bist_done_evt),
    .mem_locked     (mem_locked)
  );

  slot_scheduler u_slot_scheduler (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .scan_en          (scan_en),
    .hsel             (sched_sel),
    .hwe              (hwe),
    .haddr            (haddr[4:0]),
    .hwdata           (hwdata),
    .hack             (sched_ack),
    .hrdata           (sched_rdata),
    .sched_enable     (sched_enable),
    .sched_repeat     (sched_repeat),
    .lane_in_packet   (lane_in_packet),
    .fetch            (fetch),
    .next_valid       (next_valid),
    .next_link        (next_link),
    .held             (held),
    .next_slot_number (next_slot_number),
    .slot_strobe      (slot_strobe),
    .slot_number      (),
    .underrun_evt     (underrun_evt)
  );

  channel_quality u_channel_quality (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .scan_en            (scan_en),
    .hsel_reg           (cq_reg_sel),
    .hsel_stats         (cq_stats_sel),
    .hsel_hop           (cq_hop_sel),
    .hwe                (hwe),
    .haddr              (haddr),
    .hwdata             (hwdata),
    .hack               (cq_ack),
    .hrdata             (cq_rdata),
    .fetch              (fetch),
    .next_valid         (next_valid),
    .next_link          (next_link),
    .held               (held),
    .next_slot_number   (next_slot_number),
    .sel_done           (sel_done),
    .next_channel       (next_channel),
    .next_seed          (next_seed),
    .next_le            (next_le),
    .stat_valid         (stat_valid),
    .stat_link          (stat_link),
    .stat_channel       (stat_channel),
    .stat_crc_fail      (stat_crc_fail),
    .stat_no_sync       (stat_no_sync),
    .stat_ack           (stat_ack),
    .st_men             (st_men),
    .st_wen             (st_wen),
    .st_ren             (st_ren),
    .st_addr            (st_addr),
    .st_din             (st_din),
    .st_bm              (st_bm),
    .st_dout            (st_dout),
    .hm_men             (hm_men),
    .hm_wen             (hm_wen),
    .hm_ren             (hm_ren),
    .hm_addr            (hm_addr),
    .hm_din             (hm_din),
    .hm_bm              (hm_bm),
    .hm_dout            (hm_dout),
    .rebuild_ready_evt  (rebuild_ready_evt),
    .rebuild_failed_evt (rebuild_failed_evt),
    .commit_refused_evt (commit_refused_evt)
  );

  context_manager u_context_manager (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .scan_en         (scan_en),
    .hsel            (cx_sel),
    .hwe             (hwe),
    .haddr           (haddr[6:0]),
    .hwdata          (hwdata),
    .hack            (cx_ack),
    .hrdata          (cx_rdata),
    .slot_strobe     (slot_strobe),
    .next_valid      (next_valid),
    .next_link       (next_link),
    .held            (held),
    .next_channel    (next_channel),
    .next_seed       (next_seed),
    .lane_has_link   (lane_has_link),
    .lane_link       (lane_link),
    .lane_loop_state (lane_loop_state),
    .restore         (restore),
    .go_idle         (go_idle),
    .restore_link    (restore_link),
    .restore_word0   (restore_word0),
    .restore_word1   (restore_word1),
    .restore_channel (restore_channel),
    .restore_seed    (restore_seed),
    .swap_busy       (),
    .cx_men          (cx_men),
    .cx_wen          (cx_wen),
    .cx_ren          (cx_ren),
    .cx_addr         (cx_addr),
    .cx_din          (cx_din),
    .cx_bm           (cx_bm),
    .cx_dout         (cx_dout)
  );

  radio_ctrl u_radio_ctrl (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .rctl_fall (rctl_fall),
    .start     (sel_done),
    .send      (~held),
    .rx_on     (next_valid),
    .le        (next_le),
    .channel   (next_channel),
    .rctl_data (rctl_data_func),
    .rctl_le   (rctl_le_func)
  );

  // Radio words, lane r at [6r+5:6r]
  assign rf_d = {rf3_d, rf2_d, rf1_d, rf0_d};

  lane #(
    .CORR_PHASES (CORR_PHASES)
  ) u_lane0 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .rf_d            (rf_d[5:0]),
    .i_capture       (i_capture),
    .q_capture       (q_capture),
    .lane_enable     (lane_enable[0]),
    .clear_counters  (clear_counters),
    .cycle_count     (cycle_count),
    .reg_sel         (lane_reg_sel[0]),
    .buf_sel         (lane_buf_sel[0]),
    .hwe             (hwe),
    .haddr           (haddr[8:0]),
    .hwdata          (hwdata),
    .hack            (lane_ack[0]),
    .hrdata          (lane_rdata[31:0]),
    .pb_men          (pb_men[0]),
    .pb_wen          (pb_wen[0]),
    .pb_ren          (pb_ren[0]),
    .pb_addr         (pb_addr[8:0]),
    .pb_din          (pb_din[31:0]),
    .pb_dout         (pb_dout[31:0]),
    .slot_strobe     (slot_strobe),
    .held            (held[0]),
    .in_packet       (lane_in_packet[0]),
    .has_link        (lane_has_link[0]),
    .link            (lane_link[4:0]),
    .loop_state      (lane_loop_state[19:0]),
    .restore         (restore[0]),
    .go_idle         (go_idle[0]),
    .restore_link    (restore_link),
    .restore_word0   (restore_word0),
    .restore_word1   (restore_word1),
    .restore_channel (restore_channel),
    .restore_seed    (restore_seed),
    .stat_valid      (stat_valid[0]),
    .stat_link       (stat_link[4:0]),
    .stat_channel    (stat_channel[6:0]),
    .stat_crc_fail   (stat_crc_fail[0]),
    .stat_no_sync    (stat_no_sync[0]),
    .stat_ack        (stat_ack[0]),
    .pkt_ready_evt   (pkt_ready_evt[0]),
    .pkt_drop_evt    (pkt_drop_evt[0])
  );

  lane #(
    .CORR_PHASES (CORR_PHASES)
  ) u_lane1 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .rf_d            (rf_d[11:6]),
    .i_capture       (i_capture),
    .q_capture       (q_capture),
    .lane_enable     (lane_enable[1]),
    .clear_counters  (clear_counters),
    .cycle_count     (cycle_count),
    .reg_sel         (lane_reg_sel[1]),
    .buf_sel         (lane_buf_sel[1]),
    .hwe             (hwe),
    .haddr           (haddr[8:0]),
    .hwdata          (hwdata),
    .hack            (lane_ack[1]),
    .hrdata          (lane_rdata[63:32]),
    .pb_men          (pb_men[1]),
    .pb_wen          (pb_wen[1]),
    .pb_ren          (pb_ren[1]),
    .pb_addr         (pb_addr[17:9]),
    .pb_din          (pb_din[63:32]),
    .pb_dout         (pb_dout[63:32]),
    .slot_strobe     (slot_strobe),
    .held            (held[1]),
    .in_packet       (lane_in_packet[1]),
    .has_link        (lane_has_link[1]),
    .link            (lane_link[9:5]),
    .loop_state      (lane_loop_state[39:20]),
    .restore         (restore[1]),
    .go_idle         (go_idle[1]),
    .restore_link    (restore_link),
    .restore_word0   (restore_word0),
    .restore_word1   (restore_word1),
    .restore_channel (restore_channel),
    .restore_seed    (restore_seed),
    .stat_valid      (stat_valid[1]),
    .stat_link       (stat_link[9:5]),
    .stat_channel    (stat_channel[13:7]),
    .stat_crc_fail   (stat_crc_fail[1]),
    .stat_no_sync    (stat_no_sync[1]),
    .stat_ack        (stat_ack[1]),
    .pkt_ready_evt   (pkt_ready_evt[1]),
    .pkt_drop_evt    (pkt_drop_evt[1])
  );

  lane #(
    .CORR_PHASES (CORR_PHASES)
  ) u_lane2 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .rf_d            (rf_d[17:12]),
    .i_capture       (i_capture),
    .q_capture       (q_capture),
    .lane_enable     (lane_enable[2]),
    .clear_counters  (clear_counters),
    .cycle_count     (cycle_count),
    .reg_sel         (lane_reg_sel[2]),
    .buf_sel         (lane_buf_sel[2]),
    .hwe             (hwe),
    .haddr           (haddr[8:0]),
    .hwdata          (hwdata),
    .hack            (lane_ack[2]),
    .hrdata          (lane_rdata[95:64]),
    .pb_men          (pb_men[2]),
    .pb_wen          (pb_wen[2]),
    .pb_ren          (pb_ren[2]),
    .pb_addr         (pb_addr[26:18]),
    .pb_din          (pb_din[95:64]),
    .pb_dout         (pb_dout[95:64]),
    .slot_strobe     (slot_strobe),
    .held            (held[2]),
    .in_packet       (lane_in_packet[2]),
    .has_link        (lane_has_link[2]),
    .link            (lane_link[14:10]),
    .loop_state      (lane_loop_state[59:40]),
    .restore         (restore[2]),
    .go_idle         (go_idle[2]),
    .restore_link    (restore_link),
    .restore_word0   (restore_word0),
    .restore_word1   (restore_word1),
    .restore_channel (restore_channel),
    .restore_seed    (restore_seed),
    .stat_valid      (stat_valid[2]),
    .stat_link       (stat_link[14:10]),
    .stat_channel    (stat_channel[20:14]),
    .stat_crc_fail   (stat_crc_fail[2]),
    .stat_no_sync    (stat_no_sync[2]),
    .stat_ack        (stat_ack[2]),
    .pkt_ready_evt   (pkt_ready_evt[2]),
    .pkt_drop_evt    (pkt_drop_evt[2])
  );

  lane #(
    .CORR_PHASES (CORR_PHASES)
  ) u_lane3 (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (scan_en),
    .rf_d            (rf_d[23:18]),
    .i_capture       (i_capture),
    .q_capture       (q_capture),
    .lane_enable     (lane_enable[3]),
    .clear_counters  (clear_counters),
    .cycle_count     (cycle_count),
    .reg_sel         (lane_reg_sel[3]),
    .buf_sel         (lane_buf_sel[3]),
    .hwe             (hwe),
    .haddr           (haddr[8:0]),
    .hwdata          (hwdata),
    .hack            (lane_ack[3]),
    .hrdata          (lane_rdata[127:96]),
    .pb_men          (pb_men[3]),
    .pb_wen          (pb_wen[3]),
    .pb_ren          (pb_ren[3]),
    .pb_addr         (pb_addr[35:27]),
    .pb_din          (pb_din[127:96]),
    .pb_dout         (pb_dout[127:96]),
    .slot_strobe     (slot_strobe),
    .held            (held[3]),
    .in_packet       (lane_in_packet[3]),
    .has_link        (lane_has_link[3]),
    .link            (lane_link[19:15]),
    .loop_state      (lane_loop_state[79:60]),
    .restore         (restore[3]),
    .go_idle         (go_idle[3]),
    .restore_link    (restore_link),
    .restore_word0   (restore_word0),
    .restore_word1   (restore_word1),
    .restore_channel (restore_channel),
    .restore_seed    (restore_seed),
    .stat_valid      (stat_valid[3]),
    .stat_link       (stat_link[19:15]),
    .stat_channel    (stat_channel[27:21]),
    .stat_crc_fail   (stat_crc_fail[3]),
    .stat_no_sync    (stat_no_sync[3]),
    .stat_ack        (stat_ack[3]),
    .pkt_ready_evt   (pkt_ready_evt[3]),
    .pkt_drop_evt    (pkt_drop_evt[3])
  );

  // Memories, in the order of the BIST_STATUS fail bits

  sram_512x32 u_pbuf0 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .men         (pb_men[0]),
    .wen         (pb_wen[0]),
    .ren         (pb_ren[0]),
    .addr        (pb_addr[8:0]),
    .din         (pb_din[31:0]),
    .dout        (pb_dout[31:0]),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[0]),
    .bist_done   (collar_done[0]),
    .bist_fail   (collar_fail[0])
  );

  sram_512x32 u_pbuf1 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .men         (pb_men[1]),
    .wen         (pb_wen[1]),
    .ren         (pb_ren[1]),
    .addr        (pb_addr[17:9]),
    .din         (pb_din[63:32]),
    .dout        (pb_dout[63:32]),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[1]),
    .bist_done   (collar_done[1]),
    .bist_fail   (collar_fail[1])
  );

  sram_512x32 u_pbuf2 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .men         (pb_men[2]),
    .wen         (pb_wen[2]),
    .ren         (pb_ren[2]),
    .addr        (pb_addr[26:18]),
    .din         (pb_din[95:64]),
    .dout        (pb_dout[95:64]),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[2]),
    .bist_done   (collar_done[2]),
    .bist_fail   (collar_fail[2])
  );

  sram_512x32 u_pbuf3 (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .men         (pb_men[3]),
    .wen         (pb_wen[3]),
    .ren         (pb_ren[3]),
    .addr        (pb_addr[35:27]),
    .din         (pb_din[127:96]),
    .dout        (pb_dout[127:96]),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[3]),
    .bist_done   (collar_done[3]),
    .bist_fail   (collar_fail[3])
  );

  sram_512x64 u_stats (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .men         (st_men),
    .wen         (st_wen),
    .ren         (st_ren),
    .addr        (st_addr),
    .din         (st_din),
    .bm          (st_bm),
    .dout        (st_dout),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[4]),
    .bist_done   (collar_done[4]),
    .bist_fail   (collar_fail[4])
  );

  sram_64x64 u_hopmap (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .men         (hm_men),
    .wen         (hm_wen),
    .ren         (hm_ren),
    .addr        (hm_addr),
    .din         (hm_din),
    .bm          (hm_bm),
    .dout        (hm_dout),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[5]),
    .bist_done   (collar_done[5]),
    .bist_fail   (collar_fail[5])
  );

  sram_64x64 u_context (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .scan_en     (scan_en),
    .men         (cx_men),
    .wen         (cx_wen),
    .ren         (cx_ren),
    .addr        (cx_addr),
    .din         (cx_din),
    .bm          (cx_bm),
    .dout        (cx_dout),
    .bist_start  (collar_start),
    .bist_invert (collar_invert),
    .bist_busy   (collar_busy[6]),
    .bist_done   (collar_done[6]),
    .bist_fail   (collar_fail[6])
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
