// SPI mode 0 target and its request handshake into the core clock.
// The SCK side shifts in a 16-bit command and address, then data words, and
// toggles a request for every word to write and every word to read (the read
// of the next word is issued as the current one starts to shift out). The core
// side turns each toggle into a one-cycle request to the host registers, whose
// read data register the SCK side loads at the end of the dummy byte and at
// every word boundary after it.
module spi_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        req_valid,
  output logic        req_we,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] StageCommand = 2'd0;
  localparam logic [1:0] StageDummy   = 2'd1;
  localparam logic [1:0] StageData    = 2'd2;

  // SCK-domain frame state, cleared by spi_cs_n high
  logic [1:0]  stage;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic        is_read;
  logic        first_word;
  logic        refuse;

  // SCK-domain holding registers, cleared by rst_n alone
  logic        req_toggle;

  // Core-side state
  logic        cs_high_sync;
  logic [1:0]  cs_high_count;
  logic        cs_wait;
  logic        req_toggle_sync;
  logic        req_toggle_seen;

  logic        header_done;
  logic        dummy_done;
  logic        word_done;
  logic        blocked;
  logic        send_write;
  logic        send_read;
  logic        load_out;

  assign header_done = (stage == StageCommand) && (bit_count == 5'd15);
  assign dummy_done  = (stage == StageDummy) && (bit_count == 5'd7);
  assign word_done   = (stage == StageData) && (bit_count == 5'd31);

  // A transfer that met the reset flag at any of its edges makes no request.
  assign blocked    = refuse || cs_wait;
  assign send_write = word_done && !is_read && !blocked;
  assign load_out   = is_read && (dummy_done || word_done);
  assign send_read  = ((header_done && shift_in[14]) || load_out) && !blocked;

  // Bit counter and stages
  always_ff @(posedge spi_clk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      stage     <= StageCommand;
      bit_count <= 5'd0;
    end else begin
      bit_count <= bit_count + 5'd1;
      if (header_done) begin
        stage     <= shift_in[14] ? StageDummy : StageData;
        bit_count <= 5'd0;
      end
      if (dummy_done) begin
        stage     <= StageData;
        bit_count <= 5'd0;
      end
    end
  end

  // Input shift register and frame flags
  always_ff @(posedge spi_clk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      shift_in   <= '0;
      is_read    <= 1'b0;
      first_word <= 1'b1;
      refuse     <= 1'b0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (header_done) begin
        is_read <= shift_in[14];
      end
      if (word_done) begin
        first_word <= 1'b0;
      end
      if (cs_wait) begin
        refuse <= 1'b1;
      end
    end
  end

  // Output shift register
  always_ff @(posedge spi_clk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      shift_out <= '0;
    end else if (load_out) begin
      shift_out <= rsp_rdata;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  // MISO changes at the falling edge and stays low outside read data
  always_ff @(negedge spi_clk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= is_read && (stage == StageData) && !refuse && shift_out[31];
    end
  end

  // Request and holding registers. These survive spi_cs_n, so a word whose
  // last bit was taken is carried out however soon spi_cs_n rises after it.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_we     <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
    end else begin
      if (header_done) begin
        req_we   <= !shift_in[14];
        req_addr <= {shift_in[13:0], spi_mosi};
      end
      if (send_write) begin
        req_wdata <= {shift_in, spi_mosi};
        if (!first_word) begin
          req_addr <= req_addr + 15'd1;
        end
      end
      if (load_out) begin
        req_addr <= req_addr + 15'd1;
      end
      if (send_write || send_read) begin
        req_toggle <= !req_toggle;
      end
    end
  end

  // Reset flag: set by rst_n, cleared once spi_cs_n has been seen high for
  // three cycles, so that no transfer begun before or across the reset is taken
  sync_2ff u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_high_count <= 2'd0;
      cs_wait       <= 1'b1;
    end else begin
      if (!cs_high_sync) begin
        cs_high_count <= 2'd0;
      end else if (cs_high_count != 2'd3) begin
        cs_high_count <= cs_high_count + 2'd1;
      end
      if (cs_high_sync && (cs_high_count == 2'd2)) begin
        cs_wait <= 1'b0;
      end
    end
  end

  // Request handshake
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle_seen <= 1'b0;
    end else begin
      req_toggle_seen <= req_toggle_sync;
    end
  end

  assign req_valid = req_toggle_sync ^ req_toggle_seen;

endmodule
