// Channel statistics, hop-map rebuild, commit and next-channel selection.
// One sequencer runs one job at a time, in this order of priority: the fetch job
// (commits due at the next slot, then a channel and seed for every radio with a
// valid entry that is not held), a statistics update from a lane, and a queued
// rebuild. Host accesses to either memory take the port between the
// sequencer's accesses, except inside a statistics read-modify-write. A pending
// commit's instant is kept in the link's spare statistics word 12.
module channel_quality (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel_reg,
  input  logic        hsel_stats,
  input  logic        hsel_hop,
  input  logic        hwe,
  input  logic [9:0]  haddr,
  input  logic [31:0] hwdata,
  output logic        hack,
  output logic [31:0] hrdata,

  input  logic        fetch,
  input  logic [3:0]  next_valid,
  input  logic [19:0] next_link,
  input  logic [3:0]  held,
  input  logic [15:0] next_slot_number,
  output logic        sel_done,
  output logic [27:0] next_channel,
  output logic [27:0] next_seed,
  output logic [3:0]  next_le,

  input  logic [3:0]  stat_valid,
  input  logic [19:0] stat_link,
  input  logic [27:0] stat_channel,
  input  logic [3:0]  stat_crc_fail,
  input  logic [3:0]  stat_no_sync,
  output logic [3:0]  stat_ack,

  output logic        st_men,
  output logic        st_wen,
  output logic        st_ren,
  output logic [8:0]  st_addr,
  output logic [63:0] st_din,
  output logic [63:0] st_bm,
  input  logic [63:0] st_dout,

  output logic        hm_men,
  output logic        hm_wen,
  output logic        hm_ren,
  output logic [5:0]  hm_addr,
  output logic [63:0] hm_din,
  output logic [63:0] hm_bm,
  input  logic [63:0] hm_dout,

  output logic        rebuild_ready_evt,
  output logic        rebuild_failed_evt,
  output logic        commit_refused_evt
);

  localparam logic [6:0] CLASSIC_CHANNELS = 7'd79;
  localparam logic [6:0] LE_CHANNELS = 7'd37;
  localparam logic [6:0] CLASSIC_MIN_USED = 7'd20;
  localparam logic [6:0] LE_MIN_USED = 7'd2;
  localparam logic [3:0] STAGE_WORD0 = 4'd10;
  localparam logic [3:0] STAGE_WORD1 = 4'd11;
  localparam logic [3:0] INSTANT_WORD = 4'd12;
  localparam logic [63:0] SELECT_STATE_MASK = 64'h0000_0000_003F_8000;
  localparam logic [63:0] MAP_HIGH_MASK = 64'h0000_0000_0000_7FFF;

  typedef enum logic [4:0] {
    IDLE,
    COMMIT_SCAN,
    COMMIT_READ_INSTANT,
    COMMIT_GOT_INSTANT,
    COMMIT_READ0,
    COMMIT_GOT0,
    COMMIT_READ1,
    COMMIT_GOT1,
    COMMIT_WRITE0,
    COMMIT_WRITE1,
    SELECT_NEXT,
    SELECT_READ0,
    SELECT_GOT0,
    SELECT_READ1,
    SELECT_GOT1,
    SELECT_MOD,
    SELECT_COUNT,
    SELECT_REM,
    SELECT_FIND,
    SELECT_WRITE,
    SELECT_DONE,
    UPDATE_READ,
    UPDATE_GOT,
    UPDATE_WRITE,
    REBUILD_HOP,
    REBUILD_HOP_GOT,
    REBUILD_READ,
    REBUILD_GOT,
    REBUILD_CHECK,
    REBUILD_WRITE0,
    REBUILD_WRITE1
  } state_t;

  state_t state;

  // Host registers
  logic [3:0]  crc_thresh;
  logic [3:0]  sync_thresh;
  logic [31:0] lock;
  logic [31:0] commit_pending;
  logic [31:0] rebuild_ready;
  logic [31:0] rebuild_failed;
  logic [31:0] rebuild_queue;

  // Sequencer registers
  logic        fetch_pending;
  logic        pause;
  logic [4:0]  link;
  logic [1:0]  radio;
  logic [1:0]  lane;
  logic [79:0] map;
  logic [6:0]  index;
  logic [6:0]  used_count;
  logic [7:0]  unmapped;
  logic [6:0]  remainder;
  logic        unmapped_used;
  logic        link_le;
  logic [5:0]  clock_offset;
  logic [6:0]  chosen;
  logic [7:0]  new_byte;

  // Unit clock
  logic        quality_en;
  logic        quality_clk;

  // Host access
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_DATA,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic [31:0] staged_low;
  logic        answer_memory;
  logic        answer_hop;
  logic        host_memory;
  logic        rmw_busy;
  logic        host_st_go;
  logic        host_hm_go;
  logic        host_simple;
  logic        reg_write;
  logic [4:0]  write_link;
  logic        commit_request;
  logic        commit_take;

  // A HOP_COMMIT of a locked link writes its instant to the statistics
  // memory, so it goes through the port like a host statistics write.
  assign write_link = hwdata[4:0];
  assign commit_request = hsel_reg && hwe && (haddr[3:0] == 4'd3) && lock[write_link];
  assign host_memory = !hwe || haddr[0];
  assign rmw_busy = (state == UPDATE_GOT) || (state == UPDATE_WRITE);
  assign host_st_go = (host_state == HOST_IDLE) && ((hsel_stats && host_memory) || commit_request) && !rmw_busy;
  assign host_hm_go = (host_state == HOST_IDLE) && hsel_hop && host_memory;
  assign host_simple = (host_state == HOST_IDLE) && ((hsel_reg && !commit_request) || ((hsel_stats || hsel_hop) && !host_memory));
  assign reg_write = host_simple && hsel_reg && hwe;
  assign commit_take = host_st_go && hsel_reg;

  always_ff @(posedge quality_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      staged_low <= 32'd0;
      answer_memory <= 1'b0;
      answer_hop <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_simple) begin
            if (!hsel_reg && hwe) begin
              staged_low <= hwdata;
            end
            answer_memory <= 1'b0;
            host_state <= HOST_DONE;
          end else if ((host_st_go || host_hm_go) && hwe) begin
            host_state <= HOST_DONE;
          end else if (host_st_go || host_hm_go) begin
            answer_memory <= 1'b1;
            answer_hop <= host_hm_go;
            host_state <= HOST_DATA;
          end
        end
        HOST_DATA: begin
          host_state <= HOST_DONE;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // The answer goes up with every entry to HOST_DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hack <= 1'b0;
    end else begin
      hack <= (host_state == HOST_IDLE && (host_simple || ((host_st_go || host_hm_go) && hwe)))
              || host_state == HOST_DATA;
    end
  end

  // Register read
  logic [31:0] reg_rdata;
  logic [31:0] memory_half;

  always_comb begin
    reg_rdata = 32'd0;
    case (haddr[3:0])
      4'd0: reg_rdata = {20'd0, sync_thresh, 4'd0, crc_thresh};
      4'd1: reg_rdata = lock;
      4'd4: reg_rdata = rebuild_ready;
      4'd5: reg_rdata = rebuild_failed;
      4'd7: reg_rdata = commit_pending;
      default: reg_rdata = 32'd0;
    endcase
  end

  always_comb begin
    if (answer_hop) begin
      memory_half = haddr[0] ? hm_dout[63:32] : hm_dout[31:0];
    end else begin
      memory_half = haddr[0] ? st_dout[63:32] : st_dout[31:0];
    end
  end

  assign hrdata = answer_memory ? memory_half : reg_rdata;

  // Sequencer memory requests
  logic        seq_st_req;
  logic        seq_st_write;
  logic [8:0]  seq_st_addr;
  logic [63:0] seq_st_din;
  logic [63:0] seq_st_bm;
  logic        seq_hm_req;
  logic        seq_hm_write;
  logic [5:0]  seq_hm_addr;
  logic [63:0] seq_hm_din;
  logic [63:0] seq_hm_bm;
  logic        st_grant;
  logic        hm_grant;

  logic [4:0]  lane_link;
  logic [6:0]  lane_channel;
  logic [63:0] byte_mask;

  assign lane_link = stat_link[5*lane +: 5];
  assign lane_channel = stat_channel[7*lane +: 7];
  assign byte_mask = {56'd0, 8'hFF} << {lane_channel[2:0], 3'd0};

  always_comb begin
    seq_st_req = 1'b0;
    seq_st_write = 1'b0;
    seq_st_addr = {link, index[3:0]};
    seq_st_din = map[63:0];
    seq_st_bm = {64{1'b1}};
    seq_hm_req = 1'b0;
    seq_hm_write = 1'b0;
    seq_hm_addr = {link, 1'b1};
    seq_hm_din = {49'd0, map[78:64]};
    seq_hm_bm = MAP_HIGH_MASK;
    if (!pause) begin
      case (state)
        COMMIT_READ_INSTANT: begin
          seq_st_req = 1'b1;
          seq_st_addr = {link, INSTANT_WORD};
        end
        COMMIT_READ0: begin
          seq_st_req = 1'b1;
          seq_st_addr = {link, STAGE_WORD0};
        end
        COMMIT_READ1: begin
          seq_st_req = 1'b1;
          seq_st_addr = {link, STAGE_WORD1};
        end
        COMMIT_WRITE0: begin
          seq_hm_req = 1'b1;
          seq_hm_write = 1'b1;
          seq_hm_addr = {link, 1'b0};
          seq_hm_din = map[63:0];
          seq_hm_bm = {64{1'b1}};
        end
        COMMIT_WRITE1: begin
          seq_hm_req = 1'b1;
          seq_hm_write = 1'b1;
        end
        SELECT_READ0: begin
          seq_hm_req = 1'b1;
          seq_hm_addr = {link, 1'b0};
        end
        SELECT_READ1: begin
          seq_hm_req = 1'b1;
        end
        SELECT_WRITE: begin
          seq_hm_req = 1'b1;
          seq_hm_write = 1'b1;
          seq_hm_din = {42'd0, unmapped[6:0], 15'd0};
          seq_hm_bm = SELECT_STATE_MASK;
        end
        UPDATE_READ: begin
          seq_st_req = (lane_channel < CLASSIC_CHANNELS);
          seq_st_addr = {lane_link, lane_channel[6:3]};
        end
        UPDATE_WRITE: begin
          seq_st_req = 1'b1;
          seq_st_write = 1'b1;
          seq_st_addr = {lane_link, lane_channel[6:3]};
          seq_st_din = {8{new_byte}};
          seq_st_bm = byte_mask;
        end
        REBUILD_HOP: begin
          seq_hm_req = 1'b1;
        end
        REBUILD_READ: begin
          seq_st_req = 1'b1;
        end
        REBUILD_WRITE0: begin
          seq_st_req = 1'b1;
          seq_st_write = 1'b1;
          seq_st_addr = {link, STAGE_WORD0};
        end
        REBUILD_WRITE1: begin
          seq_st_req = 1'b1;
          seq_st_write = 1'b1;
          seq_st_addr = {link, STAGE_WORD1};
          seq_st_din = {49'd0, map[78:64]};
        end
        default: ;
      endcase
    end
  end

  assign st_grant = seq_st_req && !host_st_go;
  assign hm_grant = seq_hm_req && !host_hm_go;

  // Memory ports
  always_comb begin
    if (host_st_go) begin
      st_men = 1'b1;
      st_wen = hwe;
      st_ren = !hwe;
      st_addr = hsel_reg ? {write_link, INSTANT_WORD} : haddr[9:1];
      st_din = hsel_reg ? {48'd0, hwdata[31:16]} : {hwdata, staged_low};
      st_bm = {64{1'b1}};
    end else begin
      st_men = seq_st_req;
      st_wen = seq_st_req && seq_st_write;
      st_ren = seq_st_req && !seq_st_write;
      st_addr = seq_st_addr;
      st_din = seq_st_din;
      st_bm = seq_st_bm;
    end
  end

  always_comb begin
    if (host_hm_go) begin
      hm_men = 1'b1;
      hm_wen = hwe;
      hm_ren = !hwe;
      hm_addr = haddr[6:1];
      hm_din = {hwdata, staged_low};
      hm_bm = {64{1'b1}};
    end else begin
      hm_men = seq_hm_req;
      hm_wen = seq_hm_req && seq_hm_write;
      hm_ren = seq_hm_req && !seq_hm_write;
      hm_addr = seq_hm_addr;
      hm_din = seq_hm_din;
      hm_bm = seq_hm_bm;
    end
  end

  // Job choice
  logic       rebuild_waiting;
  logic [4:0] rebuild_link;
  logic [1:0] stat_lane;
  logic [31:0] rebuild_open;

  assign rebuild_open = rebuild_queue & ~lock;
  assign rebuild_waiting = (rebuild_open != 32'd0);

  always_comb begin
    rebuild_link = 5'd0;
    for (int candidate = 31; candidate >= 0; candidate--) begin
      if (rebuild_open[candidate]) begin
        rebuild_link = 5'(candidate);
      end
    end
  end

  always_comb begin
    stat_lane = 2'd3;
    if (stat_valid[0]) begin
      stat_lane = 2'd0;
    end else if (stat_valid[1]) begin
      stat_lane = 2'd1;
    end else if (stat_valid[2]) begin
      stat_lane = 2'd2;
    end
  end

  // Statistics byte update
  logic [7:0] old_byte;
  logic [3:0] old_crc;
  logic [3:0] old_sync;
  logic [3:0] new_crc;
  logic [3:0] new_sync;
  logic       crossing;

  assign old_byte = st_dout[{lane_channel[2:0], 3'd0} +: 8];
  assign old_crc = old_byte[7:4];
  assign old_sync = old_byte[3:0];
  assign new_crc = (stat_crc_fail[lane] && old_crc != 4'hF) ? old_crc + 4'd1 : old_crc;
  assign new_sync = (stat_no_sync[lane] && old_sync != 4'hF) ? old_sync + 4'd1 : old_sync;
  assign crossing = (old_crc < crc_thresh && new_crc >= crc_thresh) || (old_sync < sync_thresh && new_sync >= sync_thresh);

  // Rebuild of one statistics word: eight channels
  logic [6:0] channel_count;
  logic [7:0] word_used;
  logic [3:0] word_used_count;

  assign channel_count = link_le ? LE_CHANNELS : CLASSIC_CHANNELS;

  always_comb begin
    word_used_count = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      word_used[slot] = (st_dout[8*slot + 4 +: 4] < crc_thresh) && (st_dout[8*slot +: 4] < sync_thresh) && ({index[3:0], 3'(slot)} < channel_count);
      word_used_count = word_used_count + {3'd0, word_used[slot]};
    end
  end

  // Selection arithmetic
  logic [7:0] remainder_trial;
  logic [6:0] selection_seed_slot;

  assign remainder_trial = {remainder, unmapped[index[2:0]]};
  assign selection_seed_slot = {1'b1, next_slot_number[5:0] + clock_offset};

  // Sequencer events for the register block
  logic commit_done;
  logic queue_take;
  logic queue_put;
  logic [4:0] queue_put_link;
  logic ready_set;
  logic failed_set;

  assign commit_done = (state == COMMIT_WRITE1) && hm_grant;
  assign queue_take = (state == IDLE) && !fetch_pending && (stat_valid == 4'd0) && rebuild_waiting;
  assign queue_put = ((state == UPDATE_GOT) && !pause && crossing) || ((state == REBUILD_CHECK) && lock[link] && used_count >= (link_le ? LE_MIN_USED : CLASSIC_MIN_USED));
  assign queue_put_link = (state == UPDATE_GOT) ? lane_link : link;
  assign ready_set = (state == REBUILD_WRITE1) && st_grant;
  assign failed_set = (state == REBUILD_CHECK) && used_count < (link_le ? LE_MIN_USED : CLASSIC_MIN_USED);

  // Unit gate
  // Every busy register is clear after reset, so the requests that start a
  // job open the gate on their own: the fetch, a statistics event, a waiting
  // rebuild and a host select. The pause, sel_done, stat_ack, hack and the
  // event pulses load in every cycle and stay on clk. The gate is open in
  // reset so that a two-state simulation, which sees no falling rst_n edge at
  // time 0, still resets the registers behind it.
  assign quality_en = !rst_n || fetch || fetch_pending || (state != IDLE) || (stat_valid != 4'd0) || rebuild_waiting
                      || hsel_reg || hsel_stats || hsel_hop || (host_state != HOST_IDLE);

  clock_gate u_quality_gate (
    .clk     (clk),
    .en      (quality_en),
    .scan_en (scan_en),
    .gclk    (quality_clk)
  );

  always_ff @(posedge quality_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else if (fetch) begin
      assert (!fetch_pending)
        else $error("channel_quality: fetch while the previous selection is running");
      fetch_pending <= 1'b1;
    end else if (state == SELECT_DONE) begin
      fetch_pending <= 1'b0;
    end
  end

  // Sequencer pulses
  logic       pause_next;
  logic       sel_done_next;
  logic [3:0] stat_ack_next;

  always_comb begin
    pause_next = 1'b0;
    sel_done_next = 1'b0;
    stat_ack_next = 4'd0;
    if (!pause) begin
      case (state)
        COMMIT_READ_INSTANT, COMMIT_READ0, COMMIT_READ1, REBUILD_READ: begin
          pause_next = st_grant;
        end
        SELECT_READ0, SELECT_READ1, REBUILD_HOP: begin
          pause_next = hm_grant;
        end
        SELECT_DONE: begin
          sel_done_next = 1'b1;
        end
        UPDATE_READ: begin
          if (lane_channel >= CLASSIC_CHANNELS) begin
            stat_ack_next[lane] = 1'b1;
          end else begin
            pause_next = st_grant;
          end
        end
        UPDATE_WRITE: begin
          stat_ack_next[lane] = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= 1'b0;
      sel_done <= 1'b0;
      stat_ack <= 4'd0;
    end else begin
      pause <= pause_next;
      sel_done <= sel_done_next;
      stat_ack <= stat_ack_next;

      // Every load select opens the gate
      assert (!(host_simple || host_st_go || host_hm_go || host_state != HOST_IDLE || fetch || state == SELECT_DONE
                || (!pause && state != IDLE)
                || (!pause && state == IDLE && (fetch_pending || stat_valid != 4'd0 || rebuild_waiting))
                || commit_done || queue_take || reg_write || commit_take || queue_put || ready_set || failed_set
                || (reg_write && haddr[3:0] == 4'd0)) || quality_en)
        else $error("channel_quality: a unit register loads with its gate closed");
    end
  end

  // Sequencer
  always_ff @(posedge quality_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      link <= 5'd0;
      radio <= 2'd0;
      lane <= 2'd0;
      map <= 80'd0;
      index <= 7'd0;
      used_count <= 7'd0;
      unmapped <= 8'd0;
      remainder <= 7'd0;
      unmapped_used <= 1'b0;
      link_le <= 1'b0;
      clock_offset <= 6'd0;
      chosen <= 7'd0;
      new_byte <= 8'd0;
      next_channel <= 28'd0;
      next_seed <= 28'd0;
      next_le <= 4'd0;
    end else begin
      if (!pause) begin
        case (state)
          IDLE: begin
            if (fetch_pending) begin
              link <= 5'd0;
              state <= COMMIT_SCAN;
            end else if (stat_valid != 4'd0) begin
              lane <= stat_lane;
              state <= UPDATE_READ;
            end else if (rebuild_waiting) begin
              link <= rebuild_link;
              state <= REBUILD_HOP;
            end
          end

          // Commits due at the next slot
          COMMIT_SCAN: begin
            if (commit_pending[link]) begin
              state <= COMMIT_READ_INSTANT;
            end else if (link == 5'd31) begin
              radio <= 2'd0;
              state <= SELECT_NEXT;
            end else begin
              link <= link + 5'd1;
            end
          end
          COMMIT_READ_INSTANT: begin
            if (st_grant) begin
              state <= COMMIT_GOT_INSTANT;
            end
          end
          COMMIT_GOT_INSTANT: begin
            if (commit_pending[link] && st_dout[15:0] == next_slot_number) begin
              state <= COMMIT_READ0;
            end else if (link == 5'd31) begin
              radio <= 2'd0;
              state <= SELECT_NEXT;
            end else begin
              link <= link + 5'd1;
              state <= COMMIT_SCAN;
            end
          end
          COMMIT_READ0: begin
            if (st_grant) begin
              state <= COMMIT_GOT0;
            end
          end
          COMMIT_GOT0: begin
            map[63:0] <= st_dout;
            state <= COMMIT_READ1;
          end
          COMMIT_READ1: begin
            if (st_grant) begin
              state <= COMMIT_GOT1;
            end
          end
          COMMIT_GOT1: begin
            map[79:64] <= {1'b0, st_dout[14:0]};
            state <= COMMIT_WRITE0;
          end
          COMMIT_WRITE0: begin
            if (hm_grant) begin
              state <= COMMIT_WRITE1;
            end
          end
          COMMIT_WRITE1: begin
            if (hm_grant && link == 5'd31) begin
              radio <= 2'd0;
              state <= SELECT_NEXT;
            end else if (hm_grant) begin
              link <= link + 5'd1;
              state <= COMMIT_SCAN;
            end
          end

          // Channel selection, radio by radio
          SELECT_NEXT: begin
            if (next_valid[radio] && !held[radio]) begin
              link <= next_link[5*radio +: 5];
              state <= SELECT_READ0;
            end else begin
              if (!held[radio]) begin
                for (int r = 0; r < 4; r++) begin
                  if (radio == 2'(r)) begin
                    next_channel[7*r +: 7] <= 7'd0;
                    next_seed[7*r +: 7] <= 7'd0;
                  end
                end
                next_le[radio] <= 1'b0;
              end
              if (radio == 2'd3) begin
                state <= SELECT_DONE;
              end
              radio <= radio + 2'd1;
            end
          end
          SELECT_READ0: begin
            if (hm_grant) begin
              state <= SELECT_GOT0;
            end
          end
          SELECT_GOT0: begin
            map[63:0] <= hm_dout;
            state <= SELECT_READ1;
          end
          SELECT_READ1: begin
            if (hm_grant) begin
              state <= SELECT_GOT1;
            end
          end
          SELECT_GOT1: begin
            link_le <= hm_dout[27];
            clock_offset <= hm_dout[33:28];
            unmapped <= {1'b0, hm_dout[21:15]} + {3'd0, hm_dout[26:22]};
            if (hm_dout[27]) begin
              map[79:37] <= 43'd0;
            end else begin
              map[79:64] <= {1'b0, hm_dout[14:0]};
            end
            state <= SELECT_MOD;
          end
          SELECT_MOD: begin
            if (unmapped >= {1'b0, channel_count}) begin
              unmapped <= unmapped - {1'b0, channel_count};
            end else begin
              index <= 7'd0;
              used_count <= 7'd0;
              unmapped_used <= 1'b0;
              state <= SELECT_COUNT;
            end
          end
          SELECT_COUNT: begin
            map <= {map[0], map[79:1]};
            used_count <= used_count + {6'd0, map[0]};
            if (index == unmapped[6:0]) begin
              unmapped_used <= map[0];
            end
            index <= index + 7'd1;
            if (index == 7'd79) begin
              if (unmapped_used || used_count == 7'd0) begin
                chosen <= unmapped[6:0];
                state <= SELECT_WRITE;
              end else begin
                index <= 7'd6;
                remainder <= 7'd0;
                state <= SELECT_REM;
              end
            end
          end
          SELECT_REM: begin
            if (remainder_trial >= {1'b0, used_count}) begin
              remainder <= 7'(remainder_trial - {1'b0, used_count});
            end else begin
              remainder <= remainder_trial[6:0];
            end
            index <= index - 7'd1;
            if (index == 7'd0) begin
              index <= 7'd0;
              state <= SELECT_FIND;
            end
          end
          SELECT_FIND: begin
            map <= {map[0], map[79:1]};
            index <= index + 7'd1;
            if (map[0] && remainder == 7'd0) begin
              chosen <= index;
              state <= SELECT_WRITE;
            end else if (map[0]) begin
              remainder <= remainder - 7'd1;
            end
          end
          SELECT_WRITE: begin
            if (hm_grant) begin
              // Constant part-selects per radio: a part-select whose base
              // multiplies a variable is read wrongly on the left-hand side
              // by one of the SystemVerilog front ends we use.
              for (int r = 0; r < 4; r++) begin
                if (radio == 2'(r)) begin
                  next_channel[7*r +: 7] <= chosen;
                  next_seed[7*r +: 7] <= link_le ? {1'b1, chosen[5:0]} : selection_seed_slot;
                end
              end
              next_le[radio] <= link_le;
              if (radio == 2'd3) begin
                state <= SELECT_DONE;
              end else begin
                state <= SELECT_NEXT;
              end
              radio <= radio + 2'd1;
            end
          end
          SELECT_DONE: begin
            state <= IDLE;
          end

          // Statistics read-modify-write
          UPDATE_READ: begin
            if (lane_channel >= CLASSIC_CHANNELS) begin
              state <= IDLE;
            end else if (st_grant) begin
              state <= UPDATE_GOT;
            end
          end
          UPDATE_GOT: begin
            new_byte <= {new_crc, new_sync};
            state <= UPDATE_WRITE;
          end
          UPDATE_WRITE: begin
            state <= IDLE;
          end

          // Rebuild
          REBUILD_HOP: begin
            if (hm_grant) begin
              state <= REBUILD_HOP_GOT;
            end
          end
          REBUILD_HOP_GOT: begin
            link_le <= hm_dout[27];
            index <= 7'd0;
            used_count <= 7'd0;
            state <= REBUILD_READ;
          end
          REBUILD_READ: begin
            if (st_grant) begin
              state <= REBUILD_GOT;
            end
          end
          REBUILD_GOT: begin
            map <= {word_used, map[79:8]};
            used_count <= used_count + {3'd0, word_used_count};
            index <= index + 7'd1;
            if (index == 7'd9) begin
              state <= REBUILD_CHECK;
            end else begin
              state <= REBUILD_READ;
            end
          end
          REBUILD_CHECK: begin
            if (failed_set || lock[link]) begin
              state <= IDLE;
            end else begin
              state <= REBUILD_WRITE0;
            end
          end
          REBUILD_WRITE0: begin
            if (st_grant) begin
              state <= REBUILD_WRITE1;
            end
          end
          REBUILD_WRITE1: begin
            if (st_grant) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Register block
  // Sequencer clears come first, host writes next and sequencer sets last, so
  // an event wins over a W1C of the same bit in the same cycle.
  logic [31:0] lock_next;
  logic [31:0] pending_next;
  logic [31:0] ready_next;
  logic [31:0] failed_next;
  logic [31:0] queue_next;

  always_comb begin
    lock_next = lock;
    pending_next = commit_pending;
    ready_next = rebuild_ready;
    failed_next = rebuild_failed;
    queue_next = rebuild_queue;

    if (commit_done) begin
      lock_next[link] = 1'b0;
      pending_next[link] = 1'b0;
      ready_next[link] = 1'b0;
    end
    if (queue_take) begin
      queue_next[rebuild_link] = 1'b0;
    end

    if (reg_write) begin
      case (haddr[3:0])
        4'd1: lock_next[write_link] = 1'b1;
        4'd2: begin
          lock_next[write_link] = 1'b0;
          pending_next[write_link] = 1'b0;
        end
        4'd4: ready_next = ready_next & ~hwdata;
        4'd5: failed_next = failed_next & ~hwdata;
        4'd6: queue_next[write_link] = 1'b1;
        default: ;
      endcase
    end

    if (commit_take) begin
      pending_next[write_link] = 1'b1;
    end

    if (queue_put) begin
      queue_next[queue_put_link] = 1'b1;
    end
    if (ready_set) begin
      ready_next[link] = 1'b1;
    end
    if (failed_set) begin
      failed_next[link] = 1'b1;
    end
  end

  // The next values equal the registers unless one of the events above is
  // up, and each event is in the gate's enable.
  always_ff @(posedge quality_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_thresh <= 4'd4;
      sync_thresh <= 4'd4;
      lock <= 32'd0;
      commit_pending <= 32'd0;
      rebuild_ready <= 32'd0;
      rebuild_failed <= 32'd0;
      rebuild_queue <= 32'd0;
    end else begin
      lock <= lock_next;
      commit_pending <= pending_next;
      rebuild_ready <= ready_next;
      rebuild_failed <= failed_next;
      rebuild_queue <= queue_next;
      if (reg_write && haddr[3:0] == 4'd0) begin
        crc_thresh <= hwdata[3:0];
        sync_thresh <= hwdata[11:8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_ready_evt <= 1'b0;
      rebuild_failed_evt <= 1'b0;
      commit_refused_evt <= 1'b0;
    end else begin
      rebuild_ready_evt <= ready_set;
      rebuild_failed_evt <= failed_set;
      commit_refused_evt <= reg_write && haddr[3:0] == 4'd3 && !lock[write_link];
    end
  end

endmodule
