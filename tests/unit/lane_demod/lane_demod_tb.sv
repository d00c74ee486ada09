// Unit testbench of lane_demod: GFSK and DPSK packets from a modulator of its own
`timescale 1ns / 1ps

module lane_demod_tb;

  parameter int CORR_PHASES = 4;

  // Run settings
  int    mode       = 3;
  real   offset_hz  = 75.0e3;
  real   ppm        = 50.0;
  int    payload    = 3000;
  int    errors     = -1;
  real   amplitude  = 20.0;
  real   snr_db     = 20.0;
  int    seed       = 1;
  int    lead       = 40;
  int    wrong_sync = 0;
  int    restore_offset = 100;
  int    restores   = 0;
  int    pulse      = 0;
  real   hold       = 1.0 / 3.0;
  real   shift      = 0.0;
  int    silence    = 0;
  real   given_index = 0.0;
  string record_name = "";
  string replay_name = "";

  // Clock and core frame
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   frame_phase = 0;

  // The reset starts inactive and is asserted at 1 ns, because a two-state simulator sees no
  // edge on a reset that is low from time zero and would leave the registers at their start values.
  initial #1ns rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        i_capture;
  logic        q_capture;
  logic [5:0]  rf_d;
  logic        enable = 1'b0;
  logic        restore = 1'b0;
  logic [2:0]  dut_mode = 3'd0;
  logic [63:0] sync_word = '0;
  logic [19:0] loop_state_in = '0;
  logic        search_en = 1'b0;
  logic [1:0]  decide_mode = 2'd0;
  logic        loop_hold = 1'b0;
  logic        sample_strobe;
  logic        sample_dropped;
  logic [19:0] loop_state_out;
  logic        sync_found;
  logic        sym_valid;
  logic        sym_bit;
  logic [2:0]  sym_dpsk;

  assign i_capture = frame_phase == 3;
  assign q_capture = frame_phase == 8;

  always @(posedge clk) begin
    frame_phase <= (frame_phase == 9) ? 0 : frame_phase + 1;
  end

  lane_demod #(
    .CORR_PHASES (CORR_PHASES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rf_d           (rf_d),
    .i_capture      (i_capture),
    .q_capture      (q_capture),
    .enable         (enable),
    .sample_strobe  (sample_strobe),
    .sample_dropped (sample_dropped),
    .restore        (restore),
    .mode           (dut_mode),
    .sync_word      (sync_word),
    .loop_state_in  (loop_state_in),
    .loop_state_out (loop_state_out),
    .search_en      (search_en),
    .sync_le        ({7'd2, 10'd54}),
    .sync_classic   ({7'd4, 10'd96}),
    .decide_mode    (decide_mode),
    .loop_hold      (loop_hold),
    .sync_found     (sync_found),
    .sym_valid      (sym_valid),
    .sym_bit        (sym_bit),
    .sym_dpsk       (sym_dpsk)
  );

  // Transmitted symbols. A GFSK symbol is a bit; a DPSK symbol is a phase
  // at its centre, in units of pi/4.
  localparam real PI = 3.14159265358979;

  bit  gfsk_bits [$];
  int  dpsk_steps [$];
  int  dpsk_start;
  int  sync_end;
  real modulation_index;
  int  samples_per_symbol;

  // Integrated Gaussian frequency pulse for BT 0.5, x in symbols from -3 to 3
  localparam int PULSE_STEPS = 256;
  real pulse_integral [6 * PULSE_STEPS + 1];

  task automatic build_pulse();
    real sigma;
    real du;
    real gauss_cdf [6 * PULSE_STEPS + 1];
    real sum;
    sigma = $sqrt($ln(2.0)) / (2.0 * PI * 0.5);
    du    = 1.0 / PULSE_STEPS;
    sum   = 0.0;
    for (int i = 0; i <= 6 * PULSE_STEPS; i++) begin
      real x;
      x = -3.0 + i * du;
      sum = sum + $exp(-x * x / (2.0 * sigma * sigma)) / ($sqrt(2.0 * PI) * sigma) * du;
      gauss_cdf[i] = sum;
    end
    sum = 0.0;
    for (int i = 0; i <= 6 * PULSE_STEPS; i++) begin
      int lower;
      int upper;
      lower = i - PULSE_STEPS / 2;
      upper = i + PULSE_STEPS / 2;
      sum = sum + ((upper > 6 * PULSE_STEPS) ? 1.0 : gauss_cdf[upper])
                - ((lower < 0) ? 0.0 : gauss_cdf[lower]);
      pulse_integral[i] = sum * du;
    end
    for (int i = 0; i <= 6 * PULSE_STEPS; i++) begin
      pulse_integral[i] = pulse_integral[i] / pulse_integral[6 * PULSE_STEPS];
    end
  endtask

  function automatic real integrated_pulse(real x);
    real position;
    int  index;
    if (x <= -3.0) return 0.0;
    if (x >= 3.0) return 1.0;
    position = (x + 3.0) * PULSE_STEPS;
    index    = int'($floor(position));
    return pulse_integral[index] + (position - index) * (pulse_integral[index + 1] - pulse_integral[index]);
  endfunction

  // GFSK phase at transmitter time tau (symbols from the first GFSK bit)
  function automatic real gfsk_phase(real tau);
    real sum;
    int  first;
    int  last;
    sum   = 0.0;
    last  = int'($floor(tau + 3.0));
    first = int'($floor(tau - 3.0));
    if (first < 0) first = 0;
    if (last > gfsk_bits.size() - 1) last = gfsk_bits.size() - 1;
    for (int k = 0; k < first && k < gfsk_bits.size(); k++) begin
      sum = sum + (gfsk_bits[k] ? 1.0 : -1.0);
    end
    for (int k = first; k <= last; k++) begin
      sum = sum + (gfsk_bits[k] ? 1.0 : -1.0) * integrated_pulse(tau - k - 0.5);
    end
    return PI * modulation_index * sum;
  endfunction

  // Random draws. Each simulator has its own generator behind $urandom, so one seed
  // gives other packets in another simulator. The four-state simulator also keeps a
  // generator per process, and there +seed does not reach the noise of the sample
  // source. With +record=NAME every draw is written to NAME.packet and NAME.noise, and
  // +replay=NAME reads them back, so a packet can be carried from one simulator to the other.
  // A replay that does not fit goes on with fresh draws until the run is failed.
  int packet_file = 0;
  int noise_file  = 0;
  bit replaying   = 0;
  bit replay_bad  = 0;

  function automatic int unsigned draw(int file, int unsigned range = 0);
    int unsigned value;
    if (replaying) begin
      if (file != 0 && $fscanf(file, "%h", value) == 1 && (range == 0 || value <= range)) return value;
      replay_bad = 1;
    end
    value = (range == 0) ? $urandom() : $urandom_range(range);
    if (file != 0 && !replaying) $fdisplay(file, "%h", value);
    return value;
  endfunction

  // The sync word is one draw of 64 bits. Verilator makes one 64-bit draw of this
  // concatenation, so it is kept whole to leave that simulator's packets as they were.
  function automatic logic [63:0] draw_word(int file);
    logic [63:0] value;
    if (replaying) begin
      if (file != 0 && $fscanf(file, "%h", value) == 1) return value;
      replay_bad = 1;
    end
    value = {$urandom(), $urandom()};
    if (file != 0 && !replaying) $fdisplay(file, "%h", value);
    return value;
  endfunction

  // Noise
  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (draw(noise_file) + 1.0) / 4294967297.0;
    u2 = draw(noise_file) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic logic [5:0] quantize(real value);
    int code;
    code = int'(value);
    if (code > 31) code = 31;
    if (code < -32) code = -32;
    return 6'(code);
  endfunction

  // Sample source: one complex sample per frame
  logic [5:0] word_i;
  logic [5:0] word_q;
  int         sample_number = 0;
  real        carrier_phase;

  always @(posedge clk) begin
    if (frame_phase == 9) begin
      real tau;
      real phase;
      real magnitude;
      real noise;
      tau       = ((real'(sample_number) + shift) / samples_per_symbol) * (1.0 + ppm * 1.0e-6) - lead;
      magnitude = amplitude;
      noise     = amplitude / $sqrt(2.0 * $pow(10.0, snr_db / 10.0));
      if (tau < 0.0) begin
        magnitude = 0.0;
        phase     = 0.0;
      end else if (silence > 0 && dpsk_start == 0 && tau >= gfsk_bits.size() + 0.5) begin
        // Idle radio: exact zero words
        magnitude = 0.0;
        phase     = 0.0;
        noise     = 0.0;
      end else if (dpsk_start > 0 && pulse == 2 && tau >= dpsk_start + 0.5) begin
        // Constant envelope, phase held for hold of a symbol either side of each
        // centre and linear in between
        int  k;
        real a;
        real b;
        k = int'($floor(tau - 0.5));
        a = tau - 0.5 - k;
        if (k - dpsk_start + 1 >= dpsk_steps.size()) begin
          k = dpsk_start + dpsk_steps.size() - 2;
          a = 1.0;
        end
        if (a <= hold) b = 0.0;
        else if (a >= 1.0 - hold) b = 1.0;
        else b = (a - hold) / (1.0 - 2.0 * hold);
        phase = dpsk_angle(k) + b * (dpsk_angle(k + 1) - dpsk_angle(k));
      end else if (dpsk_start > 0 && pulse == 1 && tau >= dpsk_start + 0.5) begin
        // Constant envelope, phase linear from one centre to the next
        int  k;
        real a;
        k = int'($floor(tau - 0.5));
        a = tau - 0.5 - k;
        if (k - dpsk_start + 1 >= dpsk_steps.size()) begin
          k = dpsk_start + dpsk_steps.size() - 2;
          a = 1.0;
        end
        phase = dpsk_angle(k) + a * (dpsk_angle(k + 1) - dpsk_angle(k));
      end else if (dpsk_start > 0 && tau >= dpsk_start + 0.5) begin
        int  k;
        real a;
        real re;
        real im;
        k  = int'($floor(tau - 0.5));
        a  = tau - 0.5 - k;
        if (k - dpsk_start + 1 >= dpsk_steps.size()) begin
          k = dpsk_start + dpsk_steps.size() - 2;
          a = 1.0;
        end
        re = (1.0 - a) * $cos(dpsk_angle(k)) + a * $cos(dpsk_angle(k + 1));
        im = (1.0 - a) * $sin(dpsk_angle(k)) + a * $sin(dpsk_angle(k + 1));
        phase     = $atan2(im, re);
        magnitude = amplitude * $sqrt(re * re + im * im);
      end else begin
        phase = gfsk_phase(tau);
      end
      carrier_phase = carrier_phase + 2.0 * PI * offset_hz / 12.0e6;
      word_i <= quantize(magnitude * $cos(phase + carrier_phase) + noise * gaussian());
      word_q <= quantize(magnitude * $sin(phase + carrier_phase) + noise * gaussian());
      sample_number <= sample_number + 1;
      if (replay_bad) begin
        $display("the recorded noise does not fit this run at sample %0d", sample_number);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  assign rf_d = (frame_phase == 3) ? word_i : (frame_phase == 8) ? word_q : 6'($urandom());

  // DPSK phase at the centre of symbol k, from the GFSK phase at the switch
  real dpsk_base;

  function automatic real dpsk_angle(int k);
    real angle;
    angle = dpsk_base;
    for (int j = 0; j <= k - dpsk_start && j < dpsk_steps.size(); j++) begin
      angle = angle + dpsk_steps[j] * PI / 4.0;
    end
    return angle;
  endfunction

  // Packet
  logic [63:0] word;
  int          word_bits;

  task automatic build_packet();
    bit le;
    int preamble;
    int flipped [$];
    int start;
    le        = mode == 1 || mode == 2;
    word_bits = le ? 32 : 64;
    word      = draw_word(packet_file);
    if (le) word[63:32] = '0;
    preamble  = mode == 2 ? 16 : le ? 8 : 4;

    // Preamble and word, alternating into the word's first bit
    for (int k = 0; k < preamble; k++) begin
      gfsk_bits.push_back(((preamble - k) % 2 == 1) ? !word[0] : word[0]);
    end
    start = gfsk_bits.size();
    for (int k = 0; k < word_bits; k++) begin
      gfsk_bits.push_back(word[k]);
    end
    while (flipped.size() < errors) begin
      int position;
      position = draw(packet_file, word_bits - 1);
      if (!(position inside {flipped})) begin
        flipped.push_back(position);
        gfsk_bits[start + position] = !gfsk_bits[start + position];
      end
    end
    sync_end = gfsk_bits.size();

    // Classic trailer
    if (!le) begin
      for (int k = 0; k < 4; k++) begin
        gfsk_bits.push_back((k % 2 == 0) ? !word[63] : word[63]);
      end
    end

    if (mode >= 4) begin
      // Header bits, then guard, reference, synchronization and payload
      for (int k = 0; k < 20; k++) gfsk_bits.push_back(1'(draw(packet_file, 1)));
      dpsk_start = gfsk_bits.size();
      for (int k = 0; k < 6; k++) dpsk_steps.push_back(0);
      for (int k = 0; k < 10; k++) dpsk_steps.push_back((k % 2 == 0) ? 3 : -3);
      for (int k = 0; k < payload; k++) begin
        int step;
        if (mode == 4) step = 2 * draw(packet_file, 3) + 1;
        else step = draw(packet_file, 7);
        // The constant-envelope pulses turn the short way, from -3 pi/4 to pi
        if (pulse >= 1 && step > 4) step = step - 8;
        dpsk_steps.push_back(step);
      end
      for (int k = 0; k < 4; k++) dpsk_steps.push_back(0);
    end else begin
      for (int k = 0; k < payload + 8; k++) gfsk_bits.push_back(1'(draw(packet_file, 1)));
      // The packet ends with the word's first half, which silence would complete
      if (silence > 0) begin
        for (int k = 0; k < word_bits / 2; k++) gfsk_bits[gfsk_bits.size() - word_bits / 2 + k] = word[k];
      end
    end
    if (wrong_sync != 0) word = word ^ 64'h0000_0100_0010_0001;
  endtask

  // Expected DPSK bits for a step of k times pi/4
  function automatic logic [2:0] dpsk_bits(int step);
    int k;
    k = ((step % 8) + 8) % 8;
    if (mode == 4) begin
      case (k)
        1: return 3'b000;
        3: return 3'b001;
        5: return 3'b011;
        default: return 3'b010;
      endcase
    end
    return 3'(k ^ (k >> 1));
  endfunction

  // Checker, in the place of the bit unit
  int syncs = 0;
  int gfsk_checked = 0;
  int gfsk_errors = 0;
  int dpsk_seen = 0;
  int dpsk_checked = 0;
  int dpsk_errors = 0;
  int dropped = 0;
  int strobes = 0;
  int gfsk_after_sync;
  bit done = 0;

  always @(posedge clk) begin
    if (sample_strobe) strobes <= strobes + 1;
    if (sample_dropped) dropped <= dropped + 1;
    if (sync_found) begin
      syncs     <= syncs + 1;
      search_en <= 1'b0;
      $display("sync found at sample %0d (word ends at sample %0.1f)", sample_number,
               (lead + sync_end) * samples_per_symbol / (1.0 + ppm * 1.0e-6) - shift);
    end
    if (sym_valid && syncs == 1 && !done) begin
      if (decide_mode == 2'd0) begin
        bit expected;
        expected = gfsk_bits[sync_end + gfsk_checked];
        if (sym_bit != expected) begin
          gfsk_errors <= gfsk_errors + 1;
          if (gfsk_errors < 5) $display("GFSK error at symbol %0d after sync", gfsk_checked);
        end
        gfsk_checked <= gfsk_checked + 1;
        if (mode >= 4 && gfsk_checked + 1 == gfsk_after_sync) begin
          decide_mode <= (mode == 4) ? 2'd2 : 2'd3;
          loop_hold   <= 1'b1;
        end
        if (mode < 4 && gfsk_checked + 1 == gfsk_after_sync + payload) done <= 1;
      end else begin
        // The guard and reference symbols are not checked.
        if (dpsk_seen >= 6) begin
          logic [2:0] expected;
          expected = dpsk_bits(dpsk_steps[dpsk_seen]);
          if (sym_dpsk != expected) begin
            dpsk_errors <= dpsk_errors + 1;
            if (dpsk_errors < 5) $display("DPSK error at symbol %0d: %b, expected %b", dpsk_seen, sym_dpsk, expected);
          end
          dpsk_checked <= dpsk_checked + 1;
          if (dpsk_checked + 1 == payload + 10) done <= 1;
        end
        dpsk_seen <= dpsk_seen + 1;
      end
    end
  end

  // Highest agreeing weight within the error limit, on windows that end within one
  // symbol of the word's end and on all others while the lane searches. The limits
  // themselves are not checked here, only reported as the margin of a run.
  int word_weight = -1;
  int false_weight = -1;

  always @(posedge clk) begin
    if (dut.u_access_correlator.total_valid && search_en
        && dut.u_access_correlator.filled >= dut.u_access_correlator.needed
        && dut.u_access_correlator.wrong_total <= ((mode == 1 || mode == 2) ? 2 : 4)) begin
      real word_end;
      int  weight;
      word_end = (lead + sync_end) * samples_per_symbol / (1.0 + ppm * 1.0e-6) - shift;
      weight   = dut.u_access_correlator.agree_total;
      if (sample_number > word_end - samples_per_symbol && sample_number < word_end + 2 * samples_per_symbol) begin
        if (weight > word_weight) word_weight = weight;
      end else if (weight > false_weight) begin
        false_weight = weight;
      end
    end
  end

  // Run
  initial begin
    int limit;
    bit pass;
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("offset_hz=%f", offset_hz));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("payload=%d", payload));
    void'($value$plusargs("errors=%d", errors));
    void'($value$plusargs("amplitude=%f", amplitude));
    void'($value$plusargs("snr_db=%f", snr_db));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wrong_sync=%d", wrong_sync));
    void'($value$plusargs("restore_offset=%d", restore_offset));
    void'($value$plusargs("restores=%d", restores));
    void'($value$plusargs("pulse=%d", pulse));
    void'($value$plusargs("hold=%f", hold));
    void'($value$plusargs("shift=%f", shift));
    void'($value$plusargs("silence=%d", silence));
    void'($value$plusargs("index=%f", given_index));
    void'($value$plusargs("record=%s", record_name));
    void'($value$plusargs("replay=%s", replay_name));
    void'($urandom(seed));

    // Draws to or from files
    if (replay_name != "") begin
      replaying   = 1;
      packet_file = $fopen({replay_name, ".packet"}, "r");
      noise_file  = $fopen({replay_name, ".noise"}, "r");
      if (packet_file == 0 || noise_file == 0) begin
        $display("cannot read the replay files %s.packet and %s.noise", replay_name, replay_name);
        replay_bad = 1;
      end
    end else if (record_name != "") begin
      packet_file = $fopen({record_name, ".packet"}, "w");
      noise_file  = $fopen({record_name, ".noise"}, "w");
      if (packet_file == 0 || noise_file == 0) begin
        $display("cannot write the record files %s.packet and %s.noise", record_name, record_name);
        $display("BENCH FAIL");
        $finish;
      end
    end

    if (errors < 0) errors = (mode == 1 || mode == 2) ? 2 : 4;
    modulation_index   = (mode == 1 || mode == 2) ? 0.5 : 0.32;
    if (given_index > 0.0) modulation_index = given_index;
    samples_per_symbol = (mode == 2) ? 6 : 12;
    carrier_phase      = 2.0 * PI * (draw(packet_file) / 4294967296.0);
    dpsk_start         = 0;
    build_pulse();
    build_packet();
    dpsk_base       = gfsk_phase(dpsk_start + 0.5);
    gfsk_after_sync = (mode == 1 || mode == 2) ? 0 : 4;
    if (mode >= 4) gfsk_after_sync = 24;
    $display("mode %0d, CORR_PHASES %0d, h %0.2f, offset %0.0f Hz, %0.0f ppm, %0d word errors, amplitude %0.0f, SNR %0.0f dB",
             mode, CORR_PHASES, modulation_index, offset_hz, ppm, errors, amplitude, snr_db);
    $display("packet: seed %0d, word %h, carrier phase %0.6f rad, %0d GFSK bits, %0d DPSK steps%s",
             seed, word, carrier_phase, gfsk_bits.size(), dpsk_steps.size(),
             replaying ? {" replayed from ", replay_name} : "");
    if (replay_bad) begin
      $display("the recorded packet does not fit this run");
      $display("BENCH FAIL");
      $finish;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Inputs from this block change 1 ns after the edge. Verilator runs a nonblocking
    // assignment in an initial block as a blocking one, which races the unit's gated clocks.
    dut_mode  <= #1 3'(mode);
    sync_word <= #1 word;
    enable    <= #1 1'b1;

    // Restore a loop state and see it at the next strobe
    @(posedge clk);
    loop_state_in <= #1 {4'd3, 16'(restore_offset)};
    restore       <= #1 1'b1;
    @(posedge clk);
    restore <= #1 1'b0;
    @(posedge clk iff sample_strobe);
    @(posedge clk);
    if (loop_state_out != {4'd3, 16'(restore_offset)}) begin
      $display("restore not applied: %h", loop_state_out);
      $display("BENCH FAIL");
      $finish;
    end
    search_en <= #1 1'b1;

    // More restores while the lane searches noise, 37 samples apart, so that they meet
    // every phase of the correlator's entries
    fork
      for (int k = 0; k < restores; k++) begin
        @(posedge clk iff sample_number == 100 + 37 * k);
        restore <= #1 1'b1;
        @(posedge clk);
        restore <= #1 1'b0;
      end
    join_none

    limit = (lead + gfsk_bits.size() + dpsk_steps.size() + 20) * samples_per_symbol * 10;
    fork
      wait (done);
      repeat (limit) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    // The search starts again after the packet, as the bit unit does, over the silence
    if (silence > 0) begin
      search_en <= #1 1'b1;
      repeat ((silence + 8) * samples_per_symbol * 10) @(posedge clk);
    end

    if (!replaying && record_name != "") begin
      $fclose(packet_file);
      $fclose(noise_file);
    end
    pass = done && syncs == 1 && gfsk_errors == 0 && dpsk_errors == 0 && dropped == 0;
    $display("syncs %0d, GFSK bits checked %0d, errors %0d, DPSK symbols checked %0d, errors %0d, dropped %0d",
             syncs, gfsk_checked, gfsk_errors, dpsk_checked, dpsk_errors, dropped);
    $display("weights: word %0d, other windows %0d", word_weight, false_weight);
    $display("final integrator %0d (offset %0.0f Hz), timing phase %0d",
             $signed(loop_state_out[15:0]), $signed(loop_state_out[15:0]) * 12.0e6 / 1048576.0,
             loop_state_out[19:16]);
    if (pass) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
