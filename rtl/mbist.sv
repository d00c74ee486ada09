// Memory BIST sequencer: start rules, the seven collars and the result.
// A start is taken on a rising edge of the bist_start pin while test_mode is
// high, or on an SPI start while the soft reset holds the datapath. Every
// other start, and any start during a run, is refused and counted. Memory
// accesses stay locked until the cycle after the last collar has finished.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_start_pin,
  input  logic        spi_start,
  input  logic        soft_reset,
  input  logic        invert_expect,

  output logic        collar_start,
  output logic        collar_invert,
  input  logic [6:0]  collar_busy,
  input  logic [6:0]  collar_done,
  input  logic [6:0]  collar_fail,

  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [6:0]  fail_mem,
  output logic [15:0] refused_count,
  output logic        done_evt,
  output logic        mem_locked
);

  logic pin_sync;
  logic pin_last;
  logic pin_edge;
  logic pin_take;
  logic spi_take;
  logic take;
  logic refuse;
  logic finish;
  logic controller_en;
  logic controller_clk;

  sync_2ff u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_pin),
    .q     (pin_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_last <= 1'b0;
    end else begin
      pin_last <= pin_sync;
    end
  end

  // Start rules
  assign pin_edge = pin_sync && !pin_last;
  assign pin_take = pin_edge && test_mode;
  assign spi_take = spi_start && soft_reset;
  assign take     = (pin_take || spi_take) && !running;
  assign refuse   = (pin_edge || spi_start) && !take;

  // The collars see the start one cycle after it is taken
  assign finish = running && !collar_start && !(|collar_busy) && (&collar_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_start <= 1'b0;
      done_evt     <= 1'b0;
    end else begin
      collar_start <= take;
      done_evt     <= finish;

      // Gated loads
      assert (!(take || finish || (refuse && (refused_count != 16'hFFFF))) || controller_en)
        else $error("mbist: a controller register loads with its gate closed");
    end
  end

  // Run state and refusals
  assign controller_en = pin_edge || spi_start || running;

  clock_gate u_controller_gate (
    .clk     (clk),
    .en      (controller_en),
    .scan_en (scan_en),
    .gclk    (controller_clk)
  );

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      done          <= 1'b0;
      refused_count <= '0;
    end else begin
      if (take) begin
        running <= 1'b1;
        done    <= 1'b0;
      end else if (finish) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
      if (refuse && (refused_count != 16'hFFFF)) begin
        refused_count <= refused_count + 16'd1;
      end
    end
  end

  assign collar_invert = invert_expect;
  assign fail_mem      = collar_fail;
  assign fail          = |collar_fail;
  assign mem_locked    = running;

endmodule
