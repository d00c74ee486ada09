// The project's SRAM models against the kit's behavioural model, cycle by cycle
`timescale 1ns / 1ps

module sram_model_pair #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  parameter int ADDR_BITS = 6,
  parameter int CYCLES = 100000
) (
  input  logic clk,
  output bit   finished
);

  logic                 men;
  logic                 wen;
  logic                 ren;
  logic [ADDR_BITS-1:0] addr;
  logic [BITS-1:0]      din;
  logic [BITS-1:0]      bm;
  logic                 bist_en;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [ADDR_BITS-1:0] bist_addr;
  logic [BITS-1:0]      bist_din;
  logic [BITS-1:0]      bist_bm;
  logic [BITS-1:0]      kit_dout;
  logic [BITS-1:0]      own_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (BITS),
    .P_ADDR_WIDTH (ADDR_BITS)
  ) u_kit (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DLY       (1'b1),
    .A_DIN       (din),
    .A_DOUT      (kit_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Named as in the chip, so that a +sram_faultN plusarg can reach it
  if (WORDS == 64) begin : u_hopmap
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (1'b1),
      .A_DOUT (own_dout), .A_BM (bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
      .A_BIST_BM (bist_bm)
    );
  end
  else if (BITS == 64) begin : u_stats
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (1'b1),
      .A_DOUT (own_dout), .A_BM (bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
      .A_BIST_BM (bist_bm)
    );
  end
  else begin : u_pbuf0
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din), .A_DLY (1'b1),
      .A_DOUT (own_dout), .A_BM (bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din),
      .A_BIST_BM (bist_bm)
    );
  end

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int i = 0; i < BITS; i += 32) word = {word, $urandom};
    return word;
  endfunction

  // Few addresses half of the time, so that words are read back often
  function automatic logic [ADDR_BITS-1:0] random_address();
    return ($urandom_range(1) != 0) ? ADDR_BITS'($urandom_range(7)) : ADDR_BITS'($urandom);
  endfunction

  // Masks: all ones, all zeros, bytes or random bits
  function automatic logic [BITS-1:0] random_mask();
    logic [BITS-1:0] mask;
    case ($urandom_range(3))
      0: mask = '1;
      1: mask = '0;
      2: for (int i = 0; i < BITS; i += 8) mask[i +: 8] = {8{$urandom_range(1) == 1}};
      default: mask = random_word();
    endcase
    return mask;
  endfunction

  int unsigned differences;
  bit          reading;

  initial begin
    men = 0;
    wen = 0;
    ren = 0;
    addr = '0;
    din = '0;
    bm = '0;
    bist_en = 0;
    bist_men = 0;
    bist_wen = 0;
    bist_ren = 0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;

    // Every word written first, since the two arrays start from unrelated
    // values, and read through so that both outputs are defined
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      men = 1;
      wen = 1;
      ren = 1;
      addr = ADDR_BITS'(word);
      din = random_word();
      bm = '1;
    end

    reading = 1;

    // Random pins, changed at the falling edge; the BIST port takes over now and then
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if ($urandom_range(63) == 0) bist_en = !bist_en;
      {men, wen, ren} = 3'($urandom);
      if ($urandom_range(3) == 0) men = 1;
      addr = random_address();
      din = random_word();
      bm = random_mask();
      {bist_men, bist_wen, bist_ren} = 3'($urandom);
      bist_addr = random_address();
      bist_din = random_word();
      bist_bm = random_mask();
    end
    @(negedge clk);
    $display("sram_model_tb %0dx%0d: %0d cycles, %0d differences", WORDS, BITS, CYCLES, differences);
    finished = 1;
  end

  // Outputs compared after every rising edge
  always @(negedge clk)
    if (reading && own_dout !== kit_dout) begin
      differences++;
      if (differences <= 5)
        $display("MISMATCH %0dx%0d at %0t: own model 0x%0h, kit's model 0x%0h", WORDS, BITS, $time, own_dout, kit_dout);
    end

endmodule

module sram_model_tb;

  logic clk = 0;
  bit   finished[3];

  always #5 clk = !clk;

  sram_model_pair #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_buffer_pair (.clk(clk), .finished(finished[0]));
  sram_model_pair #(.WORDS(512), .BITS(64), .ADDR_BITS(9)) u_stats_pair (.clk(clk), .finished(finished[1]));
  sram_model_pair #(.WORDS(64), .BITS(64), .ADDR_BITS(6)) u_map_pair (.clk(clk), .finished(finished[2]));

  initial begin
    wait (finished[0] && finished[1] && finished[2]);
    if (u_buffer_pair.differences + u_stats_pair.differences + u_map_pair.differences != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
