// Soft correlator for the Classic sync word and the LE access address.
// Every 12/CORR_PHASES samples the phase change over the last symbol is
// taken, what remains of the carrier offset is removed, and it enters a
// history of 64 symbols as a 4-bit soft value. After each entry the 64 (LE:
// 32) entries one symbol apart that end with it are correlated with the
// sync word, eight terms per cycle. A match has at most 4 (LE: 2) terms of
// the wrong sign and enough weight on the agreeing ones. A Classic match can
// come up to half a symbol early, so the best match over the following half
// symbol gives the symbol timing, and sync is reported at the end of that
// window, still before the next symbol boundary.
module access_correlator #(
  parameter int CORR_PHASES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic        le,
  input  logic        le_2m,
  input  logic [63:0] sync_word,
  input  logic        search_en,
  input  logic        restarting,
  input  logic        freq_valid,
  input  logic [11:0] freq_phase,
  input  logic        freq_present,
  input  logic [3:0]  sample_index,
  output logic        sync_found,
  output logic [3:0]  sync_index,
  output logic [11:0] sync_phase,
  output logic        overrun
);

  localparam int STRIDE      = 12 / CORR_PHASES;
  localparam int DEPTH       = 64 * CORR_PHASES;
  localparam int HALF_PHASES = CORR_PHASES / 2;

  // Bit errors allowed, and least weight of the agreeing terms. LE asks for
  // about 1.7 per term on average because zero terms cost nothing. Half a
  // symbol off the grid the preamble and every transition read as zeros, and
  // the runs alone could otherwise match. At h = 0.45 a clean LE 2M access
  // address scored 58, and false windows reached 51, so the weight sits
  // between the two.
  localparam logic [6:0] CLASSIC_ERRORS = 7'd4;
  localparam logic [9:0] CLASSIC_AGREE  = 10'd96;
  localparam logic [6:0] LE_ERRORS      = 7'd2;
  localparam logic [9:0] LE_AGREE       = 10'd54;

  // Soft value of a step taken while the sample was below the presence level
  localparam logic signed [3:0] ERASED = -4'sd8;

  // Gated clocks of the entry, level and correlation stages
  logic entry_clk;
  logic level_clk;
  logic correlation_clk;

  // Entry every STRIDE samples
  logic [1:0] stride_count;
  logic       entry;

  // From a restore until it is applied the mode and sync word already belong to the
  // new link while the NCO and the phases still belong to the old one. Entries are not
  // taken then, and a correlation in flight is dropped, because it would otherwise keep
  // busy set or judge an old history against the new sync word.
  assign entry = active && freq_valid && stride_count == 2'd0 && !restarting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stride_count <= '0;
    end else if (freq_valid) begin
      if (stride_count == 2'(STRIDE - 1)) begin
        stride_count <= '0;
      end else begin
        stride_count <= stride_count + 2'd1;
      end
    end
  end

  // Phase change over one symbol
  logic        [11:0] entry_phases [CORR_PHASES];
  logic        [11:0] symbol_start;
  logic signed [11:0] symbol_step;
  logic        [3:0]  entry_index;
  logic        [11:0] entry_phase;
  logic               step_valid;
  logic               step_present;

  assign symbol_start = le_2m ? entry_phases[HALF_PHASES - 1] : entry_phases[CORR_PHASES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= entry;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CORR_PHASES; k++) begin
        entry_phases[k] <= '0;
      end
      symbol_step  <= '0;
      entry_index  <= '0;
      entry_phase  <= '0;
      step_present <= 1'b0;
    end else if (entry) begin
      entry_phases[0] <= freq_phase;
      for (int k = 1; k < CORR_PHASES; k++) begin
        entry_phases[k] <= entry_phases[k - 1];
      end
      symbol_step  <= $signed(freq_phase - symbol_start);
      entry_index  <= sample_index;
      entry_phase  <= freq_phase;
      step_present <= freq_present;
    end
  end

  // Offset removal. The offset is the midpoint of the running means of the
  // positive and the negative steps, 4 fraction bits, so that a run of equal
  // bits does not move it. A step goes to a mean by its own sign, not by its
  // side of the midpoint, because a mean that noise has left far outside the
  // signal would otherwise never be updated again. The means hold over noise.
  logic signed [15:0] upper;
  logic signed [15:0] lower;
  logic signed [15:0] midpoint;
  logic signed [15:0] initial_level;
  logic signed [16:0] centred;
  logic signed [16:0] upper_distance;
  logic signed [16:0] lower_distance;
  logic               centred_valid;
  logic               centred_present;
  logic               step_negative;
  logic               level_valid;
  logic signed [3:0]  soft_value;
  logic signed [6:0]  scaled;
  logic               shift_enable;

  assign scaled        = le ? 7'(centred >>> 12) : 7'(centred >>> 11);
  assign initial_level = le ? 16'sd16384 : 16'sd9600;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centred_valid <= 1'b0;
      level_valid   <= 1'b0;
      shift_enable  <= 1'b0;
    end else if (restarting) begin
      centred_valid <= 1'b0;
      level_valid   <= 1'b0;
      shift_enable  <= 1'b0;
    end else begin
      centred_valid <= step_valid;
      shift_enable  <= centred_valid;
      level_valid   <= centred_valid;
    end
  end

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper           <= '0;
      lower           <= '0;
      midpoint        <= '0;
      centred         <= '0;
      upper_distance  <= '0;
      lower_distance  <= '0;
      centred_present <= 1'b0;
      step_negative   <= 1'b0;
      soft_value      <= '0;
    end else if (restarting) begin
      upper    <= initial_level;
      lower    <= -initial_level;
      midpoint <= '0;
    end else begin
      if (step_valid) begin
        centred_present <= step_present;
        step_negative   <= symbol_step[11];
        centred         <= (17'(symbol_step) <<< 4) - 17'(midpoint);
        upper_distance  <= (17'(symbol_step) <<< 4) - 17'(upper);
        lower_distance  <= (17'(symbol_step) <<< 4) - 17'(lower);
      end
      if (centred_valid && centred_present) begin
        if (!step_negative) begin
          upper <= upper + 16'(upper_distance >>> 3);
        end else begin
          lower <= lower + 16'(lower_distance >>> 3);
        end
      end
      // A step taken without a signal is stored as an erasure
      if (centred_valid) begin
        if (!centred_present) begin
          soft_value <= ERASED;
        end else if (scaled > 7'sd7) begin
          soft_value <= 4'sd7;
        end else if (scaled < -7'sd7) begin
          soft_value <= -4'sd7;
        end else begin
          soft_value <= 4'(scaled);
        end
      end
      if (level_valid) begin
        midpoint <= 16'((17'(upper) + 17'(lower)) >>> 1);
      end
    end
  end

  // History, clocked only when an entry shifts in
  logic              history_clk;
  logic signed [3:0] history [DEPTH];

  clock_gate u_history_gate (
    .clk     (clk),
    .en      (shift_enable),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        history[k] <= '0;
      end
    end else begin
      history[0] <= soft_value;
      for (int k = 1; k < DEPTH; k++) begin
        history[k] <= history[k - 1];
      end
    end
  end

  // Correlation schedule: eight groups of eight terms (LE: four groups)
  logic       busy;
  logic       reading;
  logic [2:0] group;
  logic       last_group;
  logic       partial_valid;
  logic       partial_last;
  logic       total_valid;

  assign last_group = group == (le ? 3'd3 : 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
      total_valid   <= 1'b0;
    end else if (restarting) begin
      busy          <= 1'b0;
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
      total_valid   <= 1'b0;
    end else begin
      partial_valid <= reading;
      partial_last  <= reading && last_group;
      total_valid   <= partial_valid && partial_last;
      if (entry) begin
        busy <= 1'b1;
      end else if (total_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge correlation_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      group   <= '0;
    end else if (restarting) begin
      reading <= 1'b0;
      group   <= '0;
    end else begin
      if (shift_enable) begin
        reading <= 1'b1;
        group   <= '0;
      end else if (reading) begin
        group <= group + 3'd1;
        if (last_group) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign overrun = entry && busy;

  always_ff @(posedge clk) begin
    assert (!overrun)
      else $error("access_correlator: entry arrived before the previous correlation finished");
  end

  // Terms of the current group
  logic signed [3:0] term [8];
  logic              expected [8];

  for (genvar k = 0; k < 8; k++) begin : g_term
    logic signed [3:0] symbol_rate [8];
    logic signed [3:0] double_rate [4];
    logic              classic_bit [8];
    logic              le_bit [4];

    for (genvar c = 0; c < 8; c++) begin : g_group
      assign symbol_rate[c] = history[(8 * c + k) * CORR_PHASES];
      assign classic_bit[c] = sync_word[63 - 8 * c - k];
    end
    for (genvar c = 0; c < 4; c++) begin : g_le_group
      assign double_rate[c] = history[(8 * c + k) * HALF_PHASES];
      assign le_bit[c]      = sync_word[31 - 8 * c - k];
    end

    assign term[k]     = le_2m ? double_rate[group[1:0]] : symbol_rate[group];
    assign expected[k] = le ? le_bit[group[1:0]] : classic_bit[group];
  end

  // Weights of agreeing and disagreeing terms, summed as a tree. The sign
  // bit is the hard decision, and a zero term is never counted as a bit
  // error. For Classic a wrong term of weight 1 is not counted either,
  // because isolated BR bits come out weak. LE counts every other wrong
  // term, which holds its false matches on noise near 6e-7 per entry. An
  // erasure always counts as wrong and weighs nothing. Without that, the idle
  // words after a packet read as zero terms, and the packet's last symbols
  // alone could match with the silence filling the rest of the window.
  logic [3:0] agree_weight [8];
  logic [3:0] disagree_weight [8];
  logic [4:0] agree_pair [4];
  logic [4:0] disagree_pair [4];
  logic [6:0] agree_sum;
  logic [6:0] disagree_sum;
  logic [6:0] agree_part;
  logic [6:0] disagree_part;
  logic [7:0] wrong;
  logic [3:0] wrong_sum;
  logic [3:0] wrong_part;

  for (genvar k = 0; k < 8; k++) begin : g_weight
    logic [3:0] weight;

    logic       disagree;
    logic       erased;

    assign erased             = term[k] == ERASED;
    assign disagree           = term[k][3] == expected[k];
    assign weight             = erased ? 4'd0 : term[k][3] ? 4'(-term[k]) : 4'(term[k]);
    assign wrong[k]           = erased || (disagree && weight > (le ? 4'd0 : 4'd1));
    assign agree_weight[k]    = disagree ? 4'd0 : weight;
    assign disagree_weight[k] = disagree ? weight : 4'd0;
  end

  assign wrong_sum = (4'(wrong[0]) + 4'(wrong[1])) + (4'(wrong[2]) + 4'(wrong[3]))
                   + (4'(wrong[4]) + 4'(wrong[5])) + (4'(wrong[6]) + 4'(wrong[7]));

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign agree_pair[k]    = 5'(agree_weight[2 * k]) + 5'(agree_weight[2 * k + 1]);
    assign disagree_pair[k] = 5'(disagree_weight[2 * k]) + 5'(disagree_weight[2 * k + 1]);
  end

  assign agree_sum    = (7'(agree_pair[0]) + 7'(agree_pair[1])) + (7'(agree_pair[2]) + 7'(agree_pair[3]));
  assign disagree_sum = (7'(disagree_pair[0]) + 7'(disagree_pair[1]))
                      + (7'(disagree_pair[2]) + 7'(disagree_pair[3]));

  logic [9:0] agree_total;
  logic [9:0] disagree_total;
  logic [6:0] wrong_total;

  always_ff @(posedge correlation_clk or negedge rst_n) begin
    if (!rst_n) begin
      agree_part     <= '0;
      disagree_part  <= '0;
      wrong_part     <= '0;
      agree_total    <= '0;
      disagree_total <= '0;
      wrong_total    <= '0;
    end else begin
      if (reading) begin
        agree_part    <= agree_sum;
        disagree_part <= disagree_sum;
        wrong_part    <= wrong_sum;
      end
      if (shift_enable) begin
        agree_total    <= '0;
        disagree_total <= '0;
        wrong_total    <= '0;
      end else if (partial_valid) begin
        agree_total    <= agree_total + 10'(agree_part);
        disagree_total <= disagree_total + 10'(disagree_part);
        wrong_total    <= wrong_total + 7'(wrong_part);
      end
    end
  end

  // Entries since the history was last refilled
  logic [8:0] filled;
  logic [8:0] needed;

  assign needed = le_2m ? 9'(16 * CORR_PHASES) : le ? 9'(32 * CORR_PHASES) : 9'(64 * CORR_PHASES);

  // Match and best timing
  logic               match;
  logic signed [10:0] score;
  logic               better;
  logic               candidate;
  logic [1:0]         remaining;
  logic signed [10:0] candidate_score;
  logic [3:0]         candidate_index;
  logic [11:0]        candidate_phase;

  assign match  = search_en && filled >= needed
               && wrong_total <= (le ? LE_ERRORS : CLASSIC_ERRORS)
               && agree_total >= (le ? LE_AGREE : CLASSIC_AGREE);
  assign score  = $signed({1'b0, agree_total}) - $signed({1'b0, disagree_total});
  assign better = match && score > candidate_score;

  // The candidate flag clears in every cycle without a search, so it stays on the lane clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate  <= 1'b0;
      sync_found <= 1'b0;
    end else begin
      sync_found <= 1'b0;
      if (restarting || !search_en) begin
        candidate <= 1'b0;
      end else if (total_valid) begin
        if (!candidate) begin
          if (match) begin
            candidate <= 1'b1;
          end
        end else if (remaining == 2'd1) begin
          candidate  <= 1'b0;
          sync_found <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge correlation_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled          <= '0;
      remaining       <= '0;
      candidate_score <= '0;
      candidate_index <= '0;
      candidate_phase <= '0;
      sync_index      <= '0;
      sync_phase      <= '0;
    end else begin
      if (restarting || sync_found) begin
        filled <= '0;
      end else if (shift_enable && filled != 9'h1FF) begin
        filled <= filled + 9'd1;
      end
      if (total_valid && search_en && !restarting) begin
        if (!candidate) begin
          if (match) begin
            remaining       <= le_2m ? 2'd1 : 2'(HALF_PHASES);
            candidate_score <= score;
            candidate_index <= entry_index;
            candidate_phase <= entry_phase;
          end
        end else begin
          if (better) begin
            candidate_score <= score;
            candidate_index <= entry_index;
            candidate_phase <= entry_phase;
          end
          if (remaining == 2'd1) begin
            sync_index <= better ? entry_index : candidate_index;
            sync_phase <= better ? entry_phase : candidate_phase;
          end else begin
            remaining <= remaining - 2'd1;
          end
        end
      end
    end
  end

  // Clock gates, opened by every load select of their registers
  logic entry_en;
  logic level_en;
  logic correlation_en;

  assign entry_en       = entry;
  assign level_en       = restarting || step_valid || centred_valid || level_valid;
  assign correlation_en = restarting || shift_enable || reading || partial_valid || total_valid || sync_found;

  clock_gate u_entry_gate (
    .clk     (clk),
    .en      (entry_en),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  clock_gate u_level_gate (
    .clk     (clk),
    .en      (level_en),
    .scan_en (scan_en),
    .gclk    (level_clk)
  );

  clock_gate u_correlation_gate (
    .clk     (clk),
    .en      (correlation_en),
    .scan_en (scan_en),
    .gclk    (correlation_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!entry || entry_en)
        else $error("access_correlator: an entry register loads with its gate closed");
      assert (!(restarting || step_valid || (centred_valid && centred_present) || centred_valid || level_valid)
              || level_en)
        else $error("access_correlator: a level register loads with its gate closed");
      assert (!(restarting || shift_enable || reading || partial_valid || sync_found
                || (total_valid && search_en && !restarting))
              || correlation_en)
        else $error("access_correlator: a correlation register loads with its gate closed");

      // The soft value written under centred_valid enters the history one cycle later,
      // the cycle that level_valid marks
      assert (!level_valid || shift_enable)
        else $error("access_correlator: a soft value enters the history with its gate closed");
    end
  end

endmodule
