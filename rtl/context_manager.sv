// Context swap at the slot boundary, through the one context memory.
// The swap runs on a fixed schedule of twelve accesses: four masked saves of the
// free lanes' loop state in cycles 1 to 4 after slot_strobe, then both words of
// each free lane's next link in cycles 5 to 12. Each lane gets its restore (or
// go_idle) pulse two cycles after its second word is read, in cycles 9, 11, 13
// and 15. Host accesses wait while the swap runs.
module context_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic        hwe,
  input  logic [6:0]  haddr,
  input  logic [31:0] hwdata,
  output logic        hack,
  output logic [31:0] hrdata,

  input  logic        slot_strobe,
  input  logic [3:0]  next_valid,
  input  logic [19:0] next_link,
  input  logic [3:0]  held,
  input  logic [27:0] next_channel,
  input  logic [27:0] next_seed,

  input  logic [3:0]  lane_has_link,
  input  logic [19:0] lane_link,
  input  logic [79:0] lane_loop_state,

  output logic [3:0]  restore,
  output logic [3:0]  go_idle,
  output logic [4:0]  restore_link,
  output logic [63:0] restore_word0,
  output logic [63:0] restore_word1,
  output logic [6:0]  restore_channel,
  output logic [6:0]  restore_seed,
  output logic        swap_busy,

  output logic        cx_men,
  output logic        cx_wen,
  output logic        cx_ren,
  output logic [5:0]  cx_addr,
  output logic [63:0] cx_din,
  output logic [63:0] cx_bm,
  input  logic [63:0] cx_dout
);

  localparam int SWAP_LIMIT = 22;

  // Swap step, the cycle count since slot_strobe
  logic [3:0] step;

  assign swap_busy = (step != 4'd0);

  // Access for the next cycle
  logic [4:0] access;
  logic       save_slot;
  logic       read_slot;
  logic [1:0] save_lane;
  logic [1:0] read_lane;
  logic       read_word;

  assign access = slot_strobe ? 5'd1 : {1'b0, step} + 5'd1;
  assign save_slot = (slot_strobe || swap_busy) && (access <= 5'd4);
  assign read_slot = swap_busy && (access >= 5'd5) && (access <= 5'd12);
  assign save_lane = 2'(access - 5'd1);
  assign read_lane = 2'((access - 5'd5) >> 1);
  assign read_word = !access[0];

  // Save cancel, set by a host write of word 0 of a loaded link
  logic [3:0] cancel;
  logic       save_free;
  logic       save_enable;
  logic       read_enable;

  assign save_free = lane_has_link[save_lane] && !held[save_lane];
  assign save_enable = save_slot && save_free && !cancel[save_lane];
  assign read_enable = read_slot && next_valid[read_lane] && !held[read_lane];

  // Host access
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_DATA,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic [31:0] staged_low;
  logic        host_memory;
  logic        host_issue;
  logic        word0_write;

  assign host_memory = !hwe || haddr[0];
  assign host_issue = (host_state == HOST_IDLE) && hsel && host_memory && !slot_strobe && !swap_busy;
  assign word0_write = host_issue && hwe && !haddr[1];

  // Context gate
  // The step is 0 after reset, so slot_strobe itself must open the gate or
  // the swap never starts. The memory enables, restore and go_idle pulses,
  // hack and the swap-bound registers load in every cycle and stay on clk.
  // The gate is open in reset so that a two-state simulation, which sees no
  // falling rst_n edge at time 0, still resets the registers behind it.
  logic context_en;
  logic context_clk;

  assign context_en = !rst_n || slot_strobe || swap_busy || hsel || (host_state != HOST_IDLE);

  clock_gate u_context_gate (
    .clk     (clk),
    .en      (context_en),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  // Swap step
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (slot_strobe && step == 4'd0) begin
      step <= 4'd1;
    end else if (step == 4'd15) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  // Host handshake
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      staged_low <= 32'd0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (hsel && !host_memory) begin
            staged_low <= hwdata;
            host_state <= HOST_DONE;
          end else if (host_issue && hwe) begin
            host_state <= HOST_DONE;
          end else if (host_issue) begin
            host_state <= HOST_READ;
          end
        end
        HOST_READ: begin
          host_state <= HOST_DATA;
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
      hack <= (host_state == HOST_IDLE && ((hsel && !host_memory) || (host_issue && hwe)))
              || host_state == HOST_DATA;
    end
  end

  assign hrdata = haddr[0] ? cx_dout[63:32] : cx_dout[31:0];

  // A lane's cancel is used up at its next save opportunity, that is, the next
  // boundary at which the lane is free.
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel <= 4'd0;
    end else begin
      if (save_slot && !held[save_lane]) begin
        cancel[save_lane] <= 1'b0;
      end
      if (word0_write) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_has_link[lane] && lane_link[5*lane +: 5] == haddr[6:2]) begin
            cancel[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // Memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_men <= 1'b0;
      cx_wen <= 1'b0;
      cx_ren <= 1'b0;
    end else if (save_slot) begin
      cx_men <= save_enable;
      cx_wen <= save_enable;
      cx_ren <= 1'b0;
    end else if (read_slot) begin
      cx_men <= read_enable;
      cx_wen <= 1'b0;
      cx_ren <= read_enable;
    end else if (host_issue) begin
      cx_men <= 1'b1;
      cx_wen <= hwe;
      cx_ren <= !hwe;
    end else begin
      cx_men <= 1'b0;
      cx_wen <= 1'b0;
      cx_ren <= 1'b0;
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_addr <= 6'd0;
      cx_din <= 64'd0;
      cx_bm <= 64'd0;
    end else if (save_slot) begin
      cx_addr <= {lane_link[5*save_lane +: 5], 1'b0};
      cx_din <= {44'd0, lane_loop_state[20*save_lane +: 20]};
      cx_bm <= {44'd0, 20'hFFFFF};
    end else if (read_slot) begin
      cx_addr <= {next_link[5*read_lane +: 5], read_word};
    end else if (host_issue) begin
      cx_addr <= haddr[6:1];
      cx_din <= {hwdata, staged_low};
      cx_bm <= {64{1'b1}};
    end
  end

  // Restore words
  // A read in access cycle c returns in cycle c + 2, so word 0 of lane l is
  // taken at the end of step 7 + 2l and word 1 one step later.
  logic       data_step;
  logic [1:0] data_lane;
  logic       data_word;
  logic       restore_step;

  assign data_step = (step >= 4'd7) && (step <= 4'd14);
  assign data_lane = 2'((step - 4'd7) >> 1);
  assign data_word = !step[0];
  assign restore_step = data_step && data_word;

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_word0 <= 64'd0;
      restore_word1 <= 64'd0;
    end else if (data_step && !data_word) begin
      restore_word0 <= cx_dout;
    end else if (data_step) begin
      restore_word1 <= cx_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore <= 4'd0;
      go_idle <= 4'd0;
    end else begin
      restore <= 4'd0;
      go_idle <= 4'd0;
      if (restore_step && !held[data_lane]) begin
        if (next_valid[data_lane]) begin
          restore[data_lane] <= 1'b1;
        end else begin
          go_idle[data_lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_link <= 5'd0;
      restore_channel <= 7'd0;
      restore_seed <= 7'd0;
    end else if (restore_step && !held[data_lane] && next_valid[data_lane]) begin
      restore_link <= next_link[5*data_lane +: 5];
      restore_channel <= next_channel[7*data_lane +: 7];
      restore_seed <= next_seed[7*data_lane +: 7];
    end
  end

  // Swap bound
  // Every lane that is free at the strobe must get its restore or go_idle
  // within SWAP_LIMIT cycles, and no strobe may come while one is owed.
  logic [3:0] owed;
  logic [4:0] swap_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 4'd0;
      swap_age <= 5'd0;
    end else begin
      if (slot_strobe) begin
        owed <= ~held;
        swap_age <= 5'd1;
      end else begin
        owed <= owed & ~(restore | go_idle);
        if (owed != 4'd0) begin
          swap_age <= swap_age + 5'd1;
        end
      end
      if (slot_strobe) begin
        assert (owed == 4'd0 && step == 4'd0)
          else $error("context_manager: slot_strobe during a swap");
      end
      if (owed != 4'd0) begin
        assert (swap_age <= 5'(SWAP_LIMIT))
          else $error("context_manager: swap not done within %0d cycles of slot_strobe", SWAP_LIMIT);
      end

      // Every load select opens the gate
      assert (!((slot_strobe && step == 4'd0) || step == 4'd15 || step != 4'd0 || (hsel && !host_memory)
                || host_issue || host_state != HOST_IDLE || (save_slot && !held[save_lane]) || word0_write
                || save_slot || read_slot || data_step
                || (restore_step && !held[data_lane] && next_valid[data_lane])) || context_en)
        else $error("context_manager: a context register loads with its gate closed");
    end
  end

endmodule
