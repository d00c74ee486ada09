// Slot timer and host schedule.
// A down counter marks the slot boundary (slot_strobe) and, RETUNE_LEAD cycles
// earlier, the fetch point, where the next entry is read, its ready bit consumed
// and each lane's hold decision latched. Slot length and lead are taken at each
// boundary, so a write while the timer runs acts from the next slot. The entry
// index is kept as SLOT_NUMBER mod SCHED_LEN and recomputed bit-serially
// whenever the host writes either register.
module slot_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic        hwe,
  input  logic [4:0]  haddr,
  input  logic [31:0] hwdata,
  output logic        hack,
  output logic [31:0] hrdata,

  input  logic        sched_enable,
  input  logic        sched_repeat,
  input  logic [3:0]  lane_in_packet,

  output logic        fetch,
  output logic [3:0]  next_valid,
  output logic [19:0] next_link,
  output logic [3:0]  held,
  output logic [15:0] next_slot_number,
  output logic        slot_strobe,
  output logic [15:0] slot_number,
  output logic        underrun_evt
);

  localparam logic [17:0] MIN_SLOT_LEN = 18'd4000;

  // The fetch never comes earlier than this many cycles into a slot, so the
  // context swap of the boundary before it is over and its inputs stay still.
  localparam logic [17:0] MIN_FETCH_CYCLE = 18'd33;

  // Host registers
  logic [23:0] sched_entry [16];
  logic [15:0] sched_ready;
  logic [17:0] slot_len;
  logic [15:0] retune_lead;
  logic [4:0]  sched_len;
  logic [15:0] underruns;
  logic [31:0] skips;

  // Timer state
  logic [17:0] remaining;
  logic [17:0] fetch_remaining;
  logic [4:0]  len_active;
  logic [3:0]  entry_now;

  // Remainder unit
  logic        rem_busy;
  logic [3:0]  rem_bit;
  logic [4:0]  rem_value;
  logic [4:0]  rem_divisor;
  logic [15:0] rem_dividend;

  // Host access
  logic        host_take;
  logic        host_write;
  logic        entry_write;
  logic [3:0]  write_index;

  assign host_take = hsel && !hack;
  assign host_write = host_take && hwe;
  assign entry_write = host_write && !haddr[4];
  assign write_index = haddr[3:0];

  // Effective slot length, schedule length and lead
  logic [17:0] slot_len_eff;
  logic [4:0]  sched_len_eff;
  logic [17:0] lead_limit;
  logic [15:0] lead_eff;

  always_comb begin
    slot_len_eff = slot_len;
    if (slot_len < MIN_SLOT_LEN) begin
      slot_len_eff = MIN_SLOT_LEN;
    end
  end

  always_comb begin
    sched_len_eff = sched_len;
    if (sched_len == 5'd0) begin
      sched_len_eff = 5'd1;
    end else if (sched_len > 5'd16) begin
      sched_len_eff = 5'd16;
    end
  end

  assign lead_limit = slot_len_eff - MIN_FETCH_CYCLE;

  always_comb begin
    lead_eff = retune_lead;
    if ({2'b00, retune_lead} > lead_limit) begin
      lead_eff = lead_limit[15:0];
    end
  end

  // Timer events
  logic boundary;
  logic fetch_point;

  assign boundary = sched_enable && (remaining == 18'd0);
  assign fetch_point = sched_enable && (remaining == fetch_remaining);

  // Scheduler gate
  // The timer, its strobes, rem_request and hack load in every cycle and stay
  // on clk. The gate is also open in reset. Silicon needs no clock for that,
  // but a two-state simulation that starts with rst_n low sees no falling
  // edge and would leave the registers behind the gate at zero.
  logic rem_request;
  logic sched_en;
  logic sched_clk;

  assign sched_en = !rst_n || boundary || fetch_point || host_write || rem_request || rem_busy;

  clock_gate u_sched_gate (
    .clk     (clk),
    .en      (sched_en),
    .scan_en (scan_en),
    .gclk    (sched_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 18'd74999;
      fetch_remaining <= 18'd6001;
    end else if (!sched_enable || boundary) begin
      remaining <= slot_len_eff - 18'd1;
      fetch_remaining <= {2'b00, lead_eff} + 18'd1;
    end else begin
      remaining <= remaining - 18'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_strobe <= 1'b0;
      fetch <= 1'b0;
    end else begin
      slot_strobe <= sched_enable && (remaining == 18'd1);
      fetch <= fetch_point;
    end
  end

  // Slot number
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_number <= 16'd0;
    end else if (boundary) begin
      slot_number <= slot_number + 16'd1;
    end else if (host_write && haddr == 5'd18 && !sched_enable) begin
      slot_number <= hwdata[15:0];
    end
  end

  // Entry index
  // The remainder starts one cycle after its request, so it reads the
  // registers as written. A boundary while it is requested or running moves
  // SLOT_NUMBER and asks for a fresh start.
  logic [3:0] fetch_index;
  logic [3:0] entry_after;
  logic [5:0] rem_trial;
  logic [3:0] rem_result;
  logic       rem_done;

  assign entry_after = entry_now + 4'd1;
  assign fetch_index = ({1'b0, entry_after} == len_active) ? 4'd0 : entry_after;
  assign rem_trial = {rem_value, rem_dividend[15]} - {1'b0, rem_divisor};
  assign rem_result = rem_trial[5] ? {rem_value[2:0], rem_dividend[15]} : rem_trial[3:0];
  assign rem_done = rem_busy && (rem_bit == 4'd15) && !boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem_request <= 1'b0;
    end else begin
      rem_request <= (host_write && (haddr == 5'd18 || haddr == 5'd19)) || (boundary && (rem_busy || rem_request));
    end
  end

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      rem_busy <= 1'b0;
      rem_bit <= 4'd0;
      rem_value <= 5'd0;
      rem_divisor <= 5'd16;
      rem_dividend <= 16'd0;
    end else if (rem_request) begin
      rem_busy <= 1'b1;
      rem_bit <= 4'd0;
      rem_value <= 5'd0;
      rem_divisor <= sched_len_eff;
      rem_dividend <= slot_number;
    end else if (rem_busy) begin
      rem_dividend <= {rem_dividend[14:0], 1'b0};
      rem_bit <= rem_bit + 4'd1;
      if (rem_trial[5]) begin
        rem_value <= {rem_value[3:0], rem_dividend[15]};
      end else begin
        rem_value <= rem_trial[4:0];
      end
      if (rem_bit == 4'd15) begin
        rem_busy <= 1'b0;
      end
    end
  end

  // Until the remainder is done the old index and length stay in force, so a
  // fetch in those cycles uses them.
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_now <= 4'd0;
      len_active <= 5'd16;
    end else if (rem_done) begin
      entry_now <= rem_result;
      len_active <= rem_divisor;
    end else if (boundary) begin
      entry_now <= fetch_index;
    end
  end

  // Fetch
  logic [23:0] fetched;
  logic        fetched_ready;
  logic [3:0]  fetched_valid;

  assign fetched = sched_entry[fetch_index];
  assign fetched_ready = sched_ready[fetch_index];
  assign fetched_valid = {fetched[23], fetched[17], fetched[11], fetched[5]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_evt <= 1'b0;
    end else begin
      underrun_evt <= fetch_point && !fetched_ready;
    end
  end

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 4'd0;
      next_link <= 20'd0;
      held <= 4'd0;
      next_slot_number <= 16'd0;
    end else if (fetch_point) begin
      held <= lane_in_packet;
      next_slot_number <= slot_number + 16'd1;
      next_link <= {fetched[22:18], fetched[16:12], fetched[10:6], fetched[4:0]};
      if (fetched_ready) begin
        next_valid <= fetched_valid;
      end else begin
        next_valid <= 4'd0;
      end
    end
  end

  // Counters
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      underruns <= 16'd0;
      skips <= 32'd0;
    end else if (fetch_point) begin
      if (!fetched_ready) begin
        underruns <= underruns + 16'd1;
      end
      for (int radio = 0; radio < 4; radio++) begin
        if (fetched_ready && fetched_valid[radio] && lane_in_packet[radio]) begin
          skips[8*radio +: 8] <= skips[8*radio +: 8] + 8'd1;
        end
      end
    end
  end

  // Schedule entries
  // A host write and the fetch of one entry in the same cycle: the fetch has
  // read the old entry, and the written one stays ready.
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_ready <= 16'd0;
      for (int entry = 0; entry < 16; entry++) begin
        sched_entry[entry] <= 24'd0;
      end
    end else begin
      if (fetch_point && fetched_ready && !sched_repeat) begin
        sched_ready[fetch_index] <= 1'b0;
      end
      if (entry_write) begin
        sched_ready[write_index] <= 1'b1;
        sched_entry[write_index] <= {hwdata[29:24], hwdata[21:16], hwdata[13:8], hwdata[5:0]};
      end
    end
  end

  // Timing registers
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_len <= 18'd75000;
      retune_lead <= 16'd6000;
      sched_len <= 5'd16;
    end else if (host_write) begin
      case (haddr)
        5'd16: slot_len <= hwdata[17:0];
        5'd17: retune_lead <= hwdata[15:0];
        5'd19: sched_len <= hwdata[4:0];
        default: ;
      endcase
    end
  end

  // Host answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hack <= 1'b0;
    end else begin
      hack <= host_take;

      // Every load select opens the gate
      assert (!(boundary || (host_write && haddr == 5'd18 && !sched_enable) || rem_request || rem_busy
                || rem_done || fetch_point || (fetch_point && fetched_ready && !sched_repeat) || entry_write
                || host_write) || sched_en)
        else $error("slot_scheduler: a scheduler register loads with its gate closed");
    end
  end

  logic [23:0] read_entry;

  assign read_entry = sched_entry[haddr[3:0]];

  always_comb begin
    hrdata = 32'd0;
    if (!haddr[4]) begin
      hrdata[31] = sched_ready[haddr[3:0]];
      hrdata[29:24] = read_entry[23:18];
      hrdata[21:16] = read_entry[17:12];
      hrdata[13:8] = read_entry[11:6];
      hrdata[5:0] = read_entry[5:0];
    end else begin
      case (haddr[3:0])
        4'd0: hrdata[17:0] = slot_len;
        4'd1: hrdata[15:0] = retune_lead;
        4'd2: hrdata[15:0] = slot_number;
        4'd3: hrdata[4:0] = sched_len;
        4'd4: hrdata[15:0] = underruns;
        4'd5: hrdata = skips;
        default: hrdata = 32'd0;
      endcase
    end
  end

endmodule
