// Host registers, address decode and the internal host bus.
// Each request from the SPI target is decoded in its first cycle: a host
// register is read or written at once, a refused access completes with its
// status word, and any other access selects one unit and waits for its
// acknowledge. The read data register holds the last result for the SCK side.
module host_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         scan_en,

  // SPI target
  input  logic         req_valid,
  input  logic         req_we,
  input  logic [14:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic [31:0]  rsp_rdata,

  // host bus
  output logic         hwe,
  output logic [9:0]   haddr,
  output logic [31:0]  hwdata,
  output logic         sched_sel,
  output logic         cq_reg_sel,
  output logic         cq_stats_sel,
  output logic         cq_hop_sel,
  output logic         cx_sel,
  output logic [3:0]   lane_reg_sel,
  output logic [3:0]   lane_buf_sel,
  input  logic         sched_ack,
  input  logic [31:0]  sched_rdata,
  input  logic         cq_ack,
  input  logic [31:0]  cq_rdata,
  input  logic         cx_ack,
  input  logic [31:0]  cx_rdata,
  input  logic [3:0]   lane_ack,
  input  logic [127:0] lane_rdata,

  // control
  output logic         soft_reset,
  output logic         sched_enable,
  output logic         sched_repeat,
  output logic [3:0]   lane_enable,
  output logic         clear_counters,
  output logic [31:0]  cycle_count,

  // interrupt events
  input  logic [3:0]   pkt_ready_evt,
  input  logic [3:0]   pkt_drop_evt,
  input  logic         rebuild_ready_evt,
  input  logic         rebuild_failed_evt,
  input  logic         underrun_evt,
  input  logic         commit_refused_evt,
  output logic         host_irq,

  // memory BIST
  output logic         bist_spi_start,
  output logic         bist_invert,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [6:0]   bist_fail_mem,
  input  logic [15:0]  bist_refused,
  input  logic         bist_done_evt,
  input  logic         mem_locked
);

  localparam logic [31:0] ChipId         = 32'hBA17_0001;
  localparam logic [31:0] RefusedReset   = 32'hBAD0_0001;
  localparam logic [31:0] RefusedBist    = 32'hBAD0_0002;
  localparam logic [31:0] RefusedUnmapped = 32'hBAD0_0003;

  // targets
  localparam logic [3:0] TargetHost     = 4'd0;
  localparam logic [3:0] TargetSched    = 4'd1;
  localparam logic [3:0] TargetCqReg    = 4'd2;
  localparam logic [3:0] TargetLaneReg  = 4'd3;
  localparam logic [3:0] TargetLaneBuf  = 4'd4;
  localparam logic [3:0] TargetStats    = 4'd5;
  localparam logic [3:0] TargetHop      = 4'd6;
  localparam logic [3:0] TargetContext  = 4'd7;
  localparam logic [3:0] TargetUnmapped = 4'd8;

  logic [3:0]  target;
  logic [9:0]  offset;
  logic [1:0]  lane;
  logic        is_memory;
  logic        in_reset;
  logic        refused;
  logic [31:0] refusal_word;
  logic        host_access;
  logic        unit_access;

  logic        busy;
  logic [3:0]  busy_target;
  logic [1:0]  busy_lane;
  logic        unit_ack;
  logic [31:0] unit_rdata;

  logic [31:0] host_rdata;
  logic        host_write;
  logic [11:0] irq_status;
  logic [11:0] irq_enable;
  logic [11:0] irq_events;
  logic [11:0] irq_clear;
  logic        refused_write;
  logic        refused_read;
  logic        commit_refused;
  logic        access_en;
  logic        access_clk;

  // Address decode
  always_comb begin
    target = TargetUnmapped;
    offset = req_addr[9:0];
    lane   = 2'd0;
    if (req_addr[14:3] == 12'd0) begin
      target = TargetHost;
      offset = {7'd0, req_addr[2:0]};
    end else if ((req_addr >= 15'h0020) && (req_addr <= 15'h0035)) begin
      target = TargetSched;
      offset = {5'd0, req_addr[4:0]};
    end else if ((req_addr >= 15'h0036) && (req_addr <= 15'h003F)) begin
      target = TargetCqReg;
      offset = {6'd0, req_addr[3:0] - 4'h6};
    end else if (req_addr[14:6] == 9'd1) begin
      target = TargetLaneReg;
      offset = {6'd0, req_addr[3:0]};
      lane   = req_addr[5:4];
    end else if (req_addr[14:11] == 4'd1) begin
      target = TargetLaneBuf;
      offset = {1'b0, req_addr[8:0]};
      lane   = req_addr[10:9];
    end else if (req_addr[14:10] == 5'd4) begin
      target = TargetStats;
    end else if (req_addr[14:7] == 8'h28) begin
      target = TargetHop;
      offset = {3'd0, req_addr[6:0]};
    end else if (req_addr[14:7] == 8'h29) begin
      target = TargetContext;
      offset = {3'd0, req_addr[6:0]};
    end
  end

  // Refusals. Soft reset counts from the bit itself and until the datapath
  // reset has released, so no unit is selected while it enters or leaves reset.
  assign is_memory = (target == TargetLaneBuf) || (target == TargetStats) || (target == TargetHop) || (target == TargetContext);
  assign in_reset  = soft_reset || !dp_rst_n;

  always_comb begin
    refused      = 1'b1;
    refusal_word = RefusedUnmapped;
    if (target == TargetUnmapped) begin
      refusal_word = RefusedUnmapped;
    end else if (is_memory && mem_locked) begin
      refusal_word = RefusedBist;
    end else if ((target != TargetHost) && in_reset) begin
      refusal_word = RefusedReset;
    end else begin
      refused = 1'b0;
    end
  end

  assign host_access = req_valid && !refused && (target == TargetHost);
  assign unit_access = req_valid && !refused && (target != TargetHost);
  assign host_write  = host_access && req_we;

  // Register clock
  assign access_en = req_valid || busy || commit_refused_evt;

  clock_gate u_access_gate (
    .clk     (clk),
    .en      (access_en),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  // Unit access
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      busy_target <= TargetHost;
      busy_lane   <= 2'd0;
      hwe         <= 1'b0;
      haddr       <= '0;
      hwdata      <= '0;
    end else begin
      if (unit_access) begin
        busy        <= 1'b1;
        busy_target <= target;
        busy_lane   <= lane;
        hwe         <= req_we;
        haddr       <= offset;
        hwdata      <= req_wdata;
      end else if (unit_ack) begin
        busy <= 1'b0;
      end
    end
  end

  assign sched_sel    = busy && (busy_target == TargetSched);
  assign cq_reg_sel   = busy && (busy_target == TargetCqReg);
  assign cq_stats_sel = busy && (busy_target == TargetStats);
  assign cq_hop_sel   = busy && (busy_target == TargetHop);
  assign cx_sel       = busy && (busy_target == TargetContext);

  always_comb begin
    lane_reg_sel = 4'd0;
    lane_buf_sel = 4'd0;
    lane_reg_sel[busy_lane] = busy && (busy_target == TargetLaneReg);
    lane_buf_sel[busy_lane] = busy && (busy_target == TargetLaneBuf);
  end

  always_comb begin
    unit_ack   = 1'b0;
    unit_rdata = '0;
    case (busy_target)
      TargetSched: begin
        unit_ack   = sched_ack;
        unit_rdata = sched_rdata;
      end
      TargetCqReg, TargetStats, TargetHop: begin
        unit_ack   = cq_ack;
        unit_rdata = cq_rdata;
      end
      TargetContext: begin
        unit_ack   = cx_ack;
        unit_rdata = cx_rdata;
      end
      TargetLaneReg, TargetLaneBuf: begin
        unit_ack   = lane_ack[busy_lane];
        unit_rdata = lane_rdata[busy_lane * 32 +: 32];
      end
      default: begin
        unit_ack   = 1'b0;
        unit_rdata = '0;
      end
    endcase
    unit_ack = unit_ack && busy;
  end

  // Read data for the SCK side
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata <= '0;
    end else begin
      if (req_valid && !req_we && refused) begin
        rsp_rdata <= refusal_word;
      end else if (host_access && !req_we) begin
        rsp_rdata <= host_rdata;
      end else if (unit_ack && !hwe) begin
        rsp_rdata <= unit_rdata;
      end
    end
  end

  // Host register reads
  always_comb begin
    case (offset[2:0])
      3'd0:    host_rdata = ChipId;
      3'd1:    host_rdata = {24'd0, lane_enable, 1'b0, sched_repeat, sched_enable, soft_reset};
      3'd2:    host_rdata = {20'd0, bist_fail, bist_done, bist_running, in_reset, 5'd0, commit_refused, refused_read, refused_write};
      3'd3:    host_rdata = {20'd0, irq_status};
      3'd4:    host_rdata = {20'd0, irq_enable};
      3'd5:    host_rdata = cycle_count;
      3'd6:    host_rdata = {30'd0, bist_invert, 1'b0};
      default: host_rdata = {bist_refused, 6'd0, bist_fail_mem, bist_fail, bist_done, bist_running};
    endcase
  end

  // CTRL
  // The soft reset stays on clk because a two-state simulator gives no reset
  // edge at time zero, so behind a closed gate it would start at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset     <= 1'b1;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= host_write && (offset[2:0] == 3'd1) && req_wdata[8];
      if (host_write && (offset[2:0] == 3'd1)) begin
        soft_reset <= req_wdata[0];
      end
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_enable <= 1'b0;
      sched_repeat <= 1'b0;
      lane_enable  <= 4'd0;
    end else begin
      if (host_write && (offset[2:0] == 3'd1)) begin
        sched_enable <= req_wdata[1];
        sched_repeat <= req_wdata[2];
        lane_enable  <= req_wdata[7:4];
      end
    end
  end

  // STATUS flags, where an event beats a clearing write in the same cycle
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_write  <= 1'b0;
      refused_read   <= 1'b0;
      commit_refused <= 1'b0;
    end else begin
      if (host_write && (offset[2:0] == 3'd2) && req_wdata[0]) begin
        refused_write <= 1'b0;
      end
      if (host_write && (offset[2:0] == 3'd2) && req_wdata[1]) begin
        refused_read <= 1'b0;
      end
      if (host_write && (offset[2:0] == 3'd2) && req_wdata[2]) begin
        commit_refused <= 1'b0;
      end
      if (req_valid && refused && req_we) begin
        refused_write <= 1'b1;
      end
      if (req_valid && refused && !req_we) begin
        refused_read <= 1'b1;
      end
      if (commit_refused_evt) begin
        commit_refused <= 1'b1;
      end
    end
  end

  // Interrupts
  assign irq_events = {bist_done_evt, underrun_evt, rebuild_failed_evt, rebuild_ready_evt, pkt_drop_evt, pkt_ready_evt};
  assign irq_clear  = (host_write && (offset[2:0] == 3'd3)) ? req_wdata[11:0] : 12'd0;

  // Status and the pin stay on clk, since they load in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      host_irq   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      host_irq   <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      if (host_write && (offset[2:0] == 3'd4)) begin
        irq_enable <= req_wdata[11:0];
      end
    end
  end

  // CYCLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // BIST_CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_spi_start <= 1'b0;
    end else begin
      bist_spi_start <= host_write && (offset[2:0] == 3'd6) && req_wdata[0];

      // Gated loads
      assert (!(unit_access || unit_ack
                || (req_valid && !req_we && refused) || (host_access && !req_we) || (unit_ack && !hwe)
                || (host_write && (offset[2:0] == 3'd1))
                || (host_write && (offset[2:0] == 3'd2) && req_wdata[0])
                || (host_write && (offset[2:0] == 3'd2) && req_wdata[1])
                || (host_write && (offset[2:0] == 3'd2) && req_wdata[2])
                || (req_valid && refused && req_we) || (req_valid && refused && !req_we) || commit_refused_evt
                || (host_write && (offset[2:0] == 3'd4))
                || (host_write && (offset[2:0] == 3'd6))) || access_en)
        else $error("host_regs: a host register loads with its gate closed");
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_invert <= 1'b0;
    end else begin
      if (host_write && (offset[2:0] == 3'd6)) begin
        bist_invert <= req_wdata[1];
      end
    end
  end

  // The SPI target issues one request at a time
  one_request_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) req_valid |-> !busy);

endmodule
