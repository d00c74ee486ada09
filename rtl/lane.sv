// One demodulation lane: the DSP chain and bit unit behind the lane gate, and the link
// registers, lane counters, buffer descriptors, event queue and packet-buffer port each
// behind a gate of their own that opens only in the cycles in which they load. The port
// takes a bit unit write before a host access in the same cycle, and the statistics events
// wait in a two-entry queue until channel quality takes them.
module lane #(
  parameter int CORR_PHASES = 4
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  input  logic [5:0]  rf_d,
  input  logic        i_capture,
  input  logic        q_capture,
  input  logic        lane_enable,
  input  logic        clear_counters,
  input  logic [31:0] cycle_count,
  input  logic        reg_sel,
  input  logic        buf_sel,
  input  logic        hwe,
  input  logic [8:0]  haddr,
  input  logic [31:0] hwdata,
  output logic        hack,
  output logic [31:0] hrdata,
  output logic        pb_men,
  output logic        pb_wen,
  output logic        pb_ren,
  output logic [8:0]  pb_addr,
  output logic [31:0] pb_din,
  input  logic [31:0] pb_dout,
  input  logic        slot_strobe,
  input  logic        held,
  output logic        in_packet,
  output logic        has_link,
  output logic [4:0]  link,
  output logic [19:0] loop_state,
  input  logic        restore,
  input  logic        go_idle,
  input  logic [4:0]  restore_link,
  input  logic [63:0] restore_word0,
  input  logic [63:0] restore_word1,
  input  logic [6:0]  restore_channel,
  input  logic [6:0]  restore_seed,
  output logic        stat_valid,
  output logic [4:0]  stat_link,
  output logic [6:0]  stat_channel,
  output logic        stat_crc_fail,
  output logic        stat_no_sync,
  input  logic        stat_ack,
  output logic        pkt_ready_evt,
  output logic        pkt_drop_evt
);

  // Link registers
  // The demodulator sees the restore one cycle late, when these registers hold the new link.
  logic        has_link_q;
  logic [4:0]  link_q;
  logic [2:0]  mode_q;
  logic [23:0] crc_init_q;
  logic [19:0] loop_init_q;
  logic [63:0] sync_word_q;
  logic [6:0]  channel_q;
  logic [6:0]  seed_q;
  logic        demod_restore_q;
  logic        link_en;
  logic        link_clk;

  assign link_en = restore || go_idle;

  clock_gate u_link_gate (
    .clk     (clk),
    .en      (link_en),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      demod_restore_q <= 1'b0;
    end else begin
      demod_restore_q <= restore;
    end
  end

  always_ff @(posedge link_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      has_link_q <= 1'b0;
      link_q <= '0;
      mode_q <= '0;
      crc_init_q <= '0;
      loop_init_q <= '0;
      sync_word_q <= '0;
      channel_q <= '0;
      seed_q <= '0;
    end else begin
      if (restore) begin
        has_link_q <= 1'b1;
        link_q <= restore_link;
        mode_q <= restore_word0[63:61];
        crc_init_q <= restore_word0[60:37];
        loop_init_q <= restore_word0[19:0];
        sync_word_q <= restore_word1;
        channel_q <= restore_channel;
        seed_q <= restore_seed;
      end else if (go_idle) begin
        has_link_q <= 1'b0;
      end
    end
  end

  // Gated clock for the DSP chain and bit unit
  // The clock runs on for 40 cycles after lane_enable falls, so that the last sample leaves
  // the chain (its correlation ends 23 cycles after its strobe). A chain frozen mid-sample
  // would take the next strobe before the previous NCO update when it is enabled again.
  localparam logic [5:0] DRAIN_CYCLES = 6'd40;

  logic       bit_in_packet;
  logic       clock_enable;
  logic       clock_on_q;
  logic [5:0] drain_q;
  logic       gclk;
  assign clock_enable = lane_enable || bit_in_packet || restore || go_idle || demod_restore_q
                     || drain_q != 6'd0;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      drain_q <= '0;
    end else if (lane_enable) begin
      drain_q <= DRAIN_CYCLES;
    end else if (drain_q != 6'd0) begin
      drain_q <= drain_q - 6'd1;
    end
  end

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Outputs of gated flops hold their value while the clock is off, so a pulse from them
  // counts only in the cycle after a delivered edge.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clock_on_q <= 1'b0;
    end else begin
      clock_on_q <= clock_enable;
    end
  end

  // Demodulator
  logic        sample_strobe;
  logic        sample_dropped;
  logic        search_en;
  logic        loop_hold;
  logic [1:0]  decide_mode;
  logic        sync_found;
  logic        sym_valid;
  logic        sym_bit;
  logic [2:0]  sym_dpsk;
  logic [2:0]  demod_mode;
  assign demod_mode = has_link_q ? mode_q : 3'd0;

  lane_demod #(
    .CORR_PHASES (CORR_PHASES)
  ) u_lane_demod (
    .clk            (gclk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .rf_d           (rf_d),
    .i_capture      (i_capture),
    .q_capture      (q_capture),
    .enable         (lane_enable),
    .sample_strobe  (sample_strobe),
    .sample_dropped (sample_dropped),
    .restore        (demod_restore_q),
    .mode           (demod_mode),
    .sync_word      (sync_word_q),
    .loop_state_in  (loop_init_q),
    .loop_state_out (loop_state),
    .search_en      (search_en),
    .decide_mode    (decide_mode),
    .loop_hold      (loop_hold),
    .sync_found     (sync_found),
    .sym_valid      (sym_valid),
    .sym_bit        (sym_bit),
    .sym_dpsk       (sym_dpsk)
  );

  // Bit unit
  logic        abort_swap;
  logic        abort_packet;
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

  // A packet in a free lane is cut by its swap. One left running when the lane is disabled
  // is cut too, because the stopped demodulator would never end it.
  assign abort_swap = (restore || go_idle) && bit_in_packet && !held;
  assign abort_packet = abort_swap || (bit_in_packet && !lane_enable);

  // A sync reported in the swap cycle, or in the next one while the restore reaches the
  // chain, was found with the outgoing link's address. It is dropped so that it never
  // starts a packet under the incoming link, and the lane counts it as missed.
  logic link_sync;
  assign link_sync = sync_found && !restore && !go_idle && !demod_restore_q;

  bit_unit u_bit_unit (
    .clk          (gclk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .mode         (mode_q),
    .word0        ({mode_q, crc_init_q, 17'h00000, loop_init_q}),
    .seed         (seed_q),
    .link_active  (has_link_q),
    .abort        (abort_packet),
    .search_en    (search_en),
    .loop_hold    (loop_hold),
    .decide_mode  (decide_mode),
    .sync_found   (link_sync),
    .sym_valid    (sym_valid),
    .sym_bit      (sym_bit),
    .sym_dpsk     (sym_dpsk),
    .in_packet    (bit_in_packet),
    .wr_req       (wr_req),
    .wr_word      (wr_word),
    .wr_data      (wr_data),
    .wr_ack       (wr_ack),
    .pkt_start    (pkt_start),
    .pkt_end      (pkt_end),
    .pkt_stored   (pkt_stored),
    .pkt_crc_ok   (pkt_crc_ok),
    .pkt_hec_fail (pkt_hec_fail),
    .pkt_type     (pkt_type),
    .pkt_len      (pkt_len),
    .pkt_hdr      (pkt_hdr)
  );

  // Events from the gated side
  logic accepted_evt;
  logic dropped_evt;
  logic start_evt;
  logic end_evt;
  logic write_pending;
  assign accepted_evt = sample_strobe && clock_on_q;
  assign dropped_evt = sample_dropped && clock_on_q;
  assign start_evt = pkt_start && clock_on_q;
  assign end_evt = pkt_end && clock_on_q;
  assign write_pending = wr_req && clock_on_q;

  // Buffer halves
  logic [1:0] full_q;
  logic       filling_q;
  logic       fill_half_q;
  logic       lane_write;
  logic       stored_end;
  logic       release_write;
  assign lane_write = write_pending && filling_q;
  assign wr_ack = write_pending;
  assign stored_end = end_evt && pkt_stored;

  // Descriptors
  logic [30:0] desc_q [2];
  logic [21:0] hdr_q [2];
  logic        ready_evt_q;
  logic        drop_evt_q;
  logic        descriptor_en;
  logic        descriptor_clk;

  assign descriptor_en = release_write || start_evt || end_evt || abort_packet;

  clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (descriptor_en),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  // Host registers take these two as pulses
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ready_evt_q <= 1'b0;
      drop_evt_q <= 1'b0;
    end else begin
      ready_evt_q <= stored_end && filling_q;
      drop_evt_q <= stored_end && !filling_q;
    end
  end

  always_ff @(posedge descriptor_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      full_q <= '0;
      filling_q <= 1'b0;
      fill_half_q <= 1'b0;
      desc_q[0] <= '0;
      desc_q[1] <= '0;
      hdr_q[0] <= '0;
      hdr_q[1] <= '0;
    end else begin
      // Release first, so that a descriptor written in the same cycle stays full
      if (release_write) begin
        full_q <= full_q & ~hwdata[1:0];
      end

      if (start_evt) begin
        filling_q <= !(full_q[0] && full_q[1]);
        fill_half_q <= full_q[0];
      end

      if (stored_end && filling_q) begin
        full_q[fill_half_q] <= 1'b1;
        desc_q[fill_half_q] <= {pkt_crc_ok, 1'b0, link_q, mode_q, channel_q, pkt_type, pkt_len};
        hdr_q[fill_half_q] <= pkt_hdr;
      end

      if (end_evt || abort_packet) begin
        filling_q <= 1'b0;
      end
    end
  end

  // Sample counter and time stamps
  // These load on every accepted sample and have a gate apart from the event counters.
  logic [31:0] accepted_q;
  logic [31:0] first_stamp_q;
  logic [31:0] last_stamp_q;
  logic        stamped_q;
  logic        sample_en;
  logic        sample_clk;

  assign sample_en = clear_counters || accepted_evt;

  clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_en),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      accepted_q <= '0;
      first_stamp_q <= '0;
      last_stamp_q <= '0;
      stamped_q <= 1'b0;
    end else if (clear_counters) begin
      accepted_q <= '0;
      first_stamp_q <= '0;
      last_stamp_q <= '0;
      stamped_q <= 1'b0;
    end else if (accepted_evt) begin
      accepted_q <= accepted_q + 32'd1;
      last_stamp_q <= cycle_count;
      stamped_q <= 1'b1;
      if (!stamped_q) begin
        first_stamp_q <= cycle_count;
      end
    end
  end

  // Event counters
  localparam int DROPPED = 1;
  localparam int SYNCS = 2;
  localparam int PACKETS = 3;
  localparam int CRC_FAILS = 4;
  localparam int HEC_FAILS = 5;
  localparam int BUF_DROPS = 6;
  localparam int ABORTS = 7;

  logic [ABORTS:DROPPED] bump;
  logic [31:0]           count_q [DROPPED:ABORTS];
  logic                  count_en;
  logic                  count_clk;

  assign bump[DROPPED] = dropped_evt;
  assign bump[SYNCS] = start_evt;
  assign bump[PACKETS] = stored_end && filling_q;
  assign bump[CRC_FAILS] = end_evt && !pkt_crc_ok && !pkt_hec_fail;
  assign bump[HEC_FAILS] = end_evt && pkt_hec_fail;
  assign bump[BUF_DROPS] = stored_end && !filling_q;
  assign bump[ABORTS] = abort_swap;

  assign count_en = clear_counters || dropped_evt || start_evt || end_evt || abort_swap;

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (count_en),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int index = DROPPED; index <= ABORTS; index++) begin
        count_q[index] <= '0;
      end
    end else if (clear_counters) begin
      for (int index = DROPPED; index <= ABORTS; index++) begin
        count_q[index] <= '0;
      end
    end else begin
      for (int index = DROPPED; index <= ABORTS; index++) begin
        if (bump[index]) begin
          count_q[index] <= count_q[index] + 32'd1;
        end
      end
    end
  end

  // Statistics events
  logic       held_slot_q;
  logic       sync_seen_q;
  logic       crc_event;
  logic       no_sync_event;
  logic       event_push;
  logic       event_pop;
  logic       event_take;
  logic [1:0] event_count_q;
  logic [13:0] event_entry;
  logic [13:0] event_head_q;
  logic [13:0] event_tail_q;
  logic       queue_en;
  logic       queue_clk;

  assign crc_event = end_evt && !pkt_crc_ok;
  assign no_sync_event = slot_strobe && has_link_q && !held_slot_q && !sync_seen_q && !start_evt;
  assign event_push = crc_event || no_sync_event;
  assign event_pop = stat_ack && (event_count_q != 2'd0);
  assign event_take = event_push && ((event_count_q != 2'd2) || event_pop);
  assign event_entry = {link_q, channel_q, crc_event, no_sync_event};
  assign queue_en = slot_strobe || restore || go_idle || start_evt || end_evt || stat_ack;

  clock_gate u_queue_gate (
    .clk     (clk),
    .en      (queue_en),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // The count is written in every cycle and stays on the free clock.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      event_count_q <= '0;
    end else begin
      event_count_q <= event_count_q + {1'b0, event_take} - {1'b0, event_pop};
    end
  end

  // A third event while two wait is lost. Channel quality takes an event within a few
  // cycles, and a lane makes at most one per packet end and one per slot.
  always_ff @(posedge queue_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      held_slot_q <= 1'b0;
      sync_seen_q <= 1'b0;
      event_head_q <= '0;
      event_tail_q <= '0;
    end else begin
      if (slot_strobe) begin
        held_slot_q <= held;
      end

      if (slot_strobe || restore || go_idle) begin
        sync_seen_q <= 1'b0;
      end else if (start_evt) begin
        sync_seen_q <= 1'b1;
      end

      if (event_pop) begin
        event_head_q <= event_tail_q;
      end
      if (event_take) begin
        if ((event_count_q == 2'd0) || ((event_count_q == 2'd1) && event_pop)) begin
          event_head_q <= event_entry;
        end else begin
          event_tail_q <= event_entry;
        end
      end
    end
  end

  assign stat_valid = event_count_q != 2'd0;
  assign stat_link = event_head_q[13:9];
  assign stat_channel = event_head_q[8:2];
  assign stat_crc_fail = event_head_q[1];
  assign stat_no_sync = event_head_q[0];

  // Host port and packet-buffer port
  logic        hack_q;
  logic [31:0] hrdata_q;
  logic [2:0]  read_pipe_q;
  logic        host_busy;
  logic        reg_start;
  logic        buf_start;
  logic        pb_men_q;
  logic        pb_wen_q;
  logic        pb_ren_q;
  logic [8:0]  pb_addr_q;
  logic [31:0] pb_din_q;
  logic [31:0] reg_value;
  logic        port_en;
  logic        port_clk;

  assign host_busy = hack_q || (read_pipe_q != 3'b000);
  assign reg_start = reg_sel && !host_busy;
  assign buf_start = buf_sel && !host_busy && !lane_write;
  assign release_write = reg_start && hwe && (haddr[3:0] == 4'd14);
  assign port_en = reg_sel || buf_sel || read_pipe_q[2] || write_pending;

  clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_en),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_comb begin
    case (haddr[3:0])
      4'd0: reg_value = accepted_q;
      4'd1: reg_value = count_q[DROPPED];
      4'd2: reg_value = first_stamp_q;
      4'd3: reg_value = last_stamp_q;
      4'd4: reg_value = count_q[SYNCS];
      4'd5: reg_value = count_q[PACKETS];
      4'd6: reg_value = count_q[CRC_FAILS];
      4'd7: reg_value = count_q[HEC_FAILS];
      4'd8: reg_value = count_q[BUF_DROPS];
      4'd9: reg_value = count_q[ABORTS];
      4'd10: reg_value = {full_q[0], desc_q[0]};
      4'd11: reg_value = {full_q[1], desc_q[1]};
      4'd12: reg_value = {10'h000, hdr_q[0]};
      4'd13: reg_value = {10'h000, hdr_q[1]};
      4'd15: reg_value = {15'h0000, bit_in_packet, held, channel_q, mode_q, link_q};
      default: reg_value = 32'h00000000;
    endcase
  end

  // Strobes
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hack_q <= 1'b0;
      read_pipe_q <= '0;
      pb_men_q <= 1'b0;
      pb_wen_q <= 1'b0;
      pb_ren_q <= 1'b0;
    end else begin
      hack_q <= reg_start || (buf_start && hwe) || read_pipe_q[2];
      read_pipe_q <= {read_pipe_q[1:0], buf_start && !hwe};
      pb_men_q <= lane_write || buf_start;
      pb_wen_q <= lane_write || (buf_start && hwe);
      pb_ren_q <= buf_start && !hwe;
    end
  end

  // Read data, address and write data
  always_ff @(posedge port_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hrdata_q <= '0;
      pb_addr_q <= '0;
      pb_din_q <= '0;
    end else begin
      if (reg_start) begin
        hrdata_q <= hwe ? 32'h00000000 : reg_value;
      end

      // Read data leaves the wrapper two edges after the request reaches the pins
      if (read_pipe_q[2]) begin
        hrdata_q <= pb_dout;
      end

      if (lane_write) begin
        pb_addr_q <= {fill_half_q, wr_word};
        pb_din_q <= wr_data;
      end else if (buf_start) begin
        pb_addr_q <= haddr;
        pb_din_q <= hwdata;
      end
    end
  end

  assign hack = hack_q;
  assign hrdata = hrdata_q;
  assign pb_men = pb_men_q;
  assign pb_wen = pb_wen_q;
  assign pb_ren = pb_ren_q;
  assign pb_addr = pb_addr_q;
  assign pb_din = pb_din_q;

  assign in_packet = bit_in_packet;
  assign has_link = has_link_q;
  assign link = link_q;
  assign pkt_ready_evt = ready_evt_q;
  assign pkt_drop_evt = drop_evt_q;

  // Checks
  // Each gate's enable against the load selects of its registers
  always_ff @(posedge clk) begin
    if (dp_rst_n) begin
      assert (!(restore || go_idle) || link_en)
        else $error("lane: a link register loads with its gate closed");
      assert (!(release_write || start_evt || (stored_end && filling_q) || end_evt || abort_packet)
              || descriptor_en)
        else $error("lane: a descriptor register loads with its gate closed");
      assert (!(clear_counters || accepted_evt) || sample_en)
        else $error("lane: the sample counter or a stamp loads with its gate closed");
      assert (!(clear_counters || (|bump)) || count_en)
        else $error("lane: an event counter loads with its gate closed");
      assert (!(slot_strobe || restore || go_idle || start_evt || event_pop || event_take) || queue_en)
        else $error("lane: an event queue register loads with its gate closed");
      assert (!(reg_start || read_pipe_q[2] || lane_write || buf_start) || port_en)
        else $error("lane: a port register loads with its gate closed");

      // Lane gate: the chain and the bit unit load on a running lane, a restore that
      // reaches the chain, a cut packet or a write acknowledge, and a pulse from a gated
      // register must be ended by the next edge
      assert (!(lane_enable || demod_restore_q || abort_packet || wr_ack
                || (clock_on_q && (sample_strobe || sync_found || sym_valid || pkt_start || pkt_end)))
              || clock_enable)
        else $error("lane: the demodulator or the bit unit loads with the lane gate closed");
    end
  end

  assert property (@(posedge clk) disable iff (!dp_rst_n) !(lane_write && full_q[fill_half_q]))
    else $error("lane: payload write into a full buffer half");

  assert property (@(posedge clk) disable iff (!dp_rst_n) !(reg_sel && buf_sel))
    else $error("lane: register and buffer selected together");

  assert property (@(posedge clk) disable iff (!dp_rst_n) !((restore || go_idle) && held))
    else $error("lane: swap of a held lane");

  assert property (@(posedge clk) disable iff (!dp_rst_n)
    $past(restore || go_idle || demod_restore_q) |-> !start_evt)
    else $error("lane: packet started from a sync reported at a swap");

endmodule
