// (15,10) shortened Hamming decoder for DM payloads, one error corrected per block
module fec_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       code_valid,
  input  logic       code_bit,
  output logic       block_valid,
  output logic [9:0] block_data
);

  localparam logic [4:0] POLY = 5'h15;

  // Syndrome of a single error in data bit `position` (air order)
  function automatic logic [4:0] data_syndrome(input int position);
    logic [4:0] parity;
    logic       feedback;
    parity = '0;
    for (int step = 0; step < 10; step++) begin
      feedback = (step == position) ^ parity[4];
      parity = {parity[3:0], 1'b0} ^ (feedback ? POLY : 5'h00);
    end
    return parity;
  endfunction

  logic [3:0] count_q;
  logic [9:0] data_q;
  logic [4:0] parity_q;
  logic [3:0] syndrome_q;
  logic       block_valid_q;
  logic [9:0] block_data_q;

  logic       in_data;
  logic       last_bit;
  logic       feedback;
  logic [4:0] parity_next;
  logic [4:0] syndrome_full;
  logic [9:0] flip;

  assign in_data = count_q < 4'd10;
  assign last_bit = count_q == 4'd14;
  assign feedback = code_bit ^ parity_q[4];
  assign parity_next = {parity_q[3:0], 1'b0} ^ (feedback ? POLY : 5'h00);

  // Parity arrives p[4] first
  assign syndrome_full = {syndrome_q[3:0], code_bit ^ parity_q[4]};

  // Correction mask
  always_comb begin
    for (int position = 0; position < 10; position++) begin
      flip[position] = syndrome_full == data_syndrome(position);
    end
  end

  // Counter, parity and syndrome stay on the incoming clock, because the clear loads them in
  // every cycle outside a DM payload. The data bits load only on a code bit.
  logic data_en;
  logic data_clk;
  assign data_en = code_valid;

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_en),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      parity_q <= '0;
      syndrome_q <= '0;
      block_valid_q <= 1'b0;
    end else begin
      block_valid_q <= 1'b0;
      if (clear) begin
        count_q <= '0;
        parity_q <= '0;
        syndrome_q <= '0;
      end else if (code_valid) begin
        if (in_data) begin
          parity_q <= parity_next;
        end else begin
          syndrome_q <= syndrome_full[3:0];
          parity_q <= {parity_q[3:0], 1'b0};
        end

        if (last_bit) begin
          count_q <= '0;
          parity_q <= '0;
          block_valid_q <= 1'b1;
        end else begin
          count_q <= count_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      block_data_q <= '0;
    end else if (!clear && code_valid) begin
      if (in_data) begin
        data_q[count_q] <= code_bit;
      end
      if (last_bit) begin
        block_data_q <= data_q ^ flip;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((!clear && code_valid && in_data) || (!clear && code_valid && last_bit)) || data_en)
        else $error("fec_decoder: a data register loads with its gate closed");
    end
  end

  assign block_valid = block_valid_q;
  assign block_data = block_data_q;

endmodule
