// NCO and complex derotation of one lane.
// The NCO phase advances once per sample by the frequency loop's integrator
// and addresses a quarter-wave sine table. Each sample is multiplied by
// exp(-j*phase) over three cycles: table, products, sums. The phase is
// updated in cycle 10 of a sample, so the next sample's lookup in its own
// cycle 1 already uses the correction.
module nco_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_strobe,
  input  logic signed [5:0]  sample_i,
  input  logic signed [5:0]  sample_q,
  input  logic               nco_update,
  input  logic signed [15:0] nco_step,
  output logic               derot_valid,
  output logic signed [13:0] derot_i,
  output logic signed [13:0] derot_q
);

  // round(127 * sin((k + 0.5) * pi / 128)), k = 0 .. 63
  localparam logic [6:0] QUARTER_SINE [64] = '{
    7'd2,   7'd5,   7'd8,   7'd11,  7'd14,  7'd17,  7'd20,  7'd23,
    7'd26,  7'd29,  7'd32,  7'd35,  7'd38,  7'd41,  7'd44,  7'd47,
    7'd50,  7'd53,  7'd56,  7'd58,  7'd61,  7'd64,  7'd67,  7'd69,
    7'd72,  7'd74,  7'd77,  7'd79,  7'd82,  7'd84,  7'd86,  7'd89,
    7'd91,  7'd93,  7'd95,  7'd97,  7'd99,  7'd101, 7'd103, 7'd105,
    7'd106, 7'd108, 7'd110, 7'd111, 7'd113, 7'd114, 7'd115, 7'd117,
    7'd118, 7'd119, 7'd120, 7'd121, 7'd122, 7'd123, 7'd124, 7'd124,
    7'd125, 7'd125, 7'd126, 7'd126, 7'd127, 7'd127, 7'd127, 7'd127
  };

  logic        [19:0] nco_phase;
  logic               lookup;
  logic               table_valid;
  logic               product_valid;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [13:0] i_cos;
  logic signed [13:0] q_sin;
  logic signed [13:0] i_sin;
  logic signed [13:0] q_cos;

  // Stage gates
  logic phase_en;
  logic table_en;
  logic product_en;
  logic sum_en;
  logic phase_clk;
  logic table_clk;
  logic product_clk;
  logic sum_clk;

  assign phase_en   = nco_update;
  assign table_en   = lookup;
  assign product_en = table_valid;
  assign sum_en     = product_valid;

  clock_gate u_phase_gate (
    .clk     (clk),
    .en      (phase_en),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  clock_gate u_table_gate (
    .clk     (clk),
    .en      (table_en),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (product_en),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (sum_en),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  // Phase accumulator, 2^-20 turn per LSB
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= '0;
    end else if (nco_update) begin
      nco_phase <= nco_phase + {{4{nco_step[15]}}, nco_step};
    end
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup        <= 1'b0;
      table_valid   <= 1'b0;
      product_valid <= 1'b0;
      derot_valid   <= 1'b0;
    end else begin
      lookup        <= sample_strobe;
      table_valid   <= lookup;
      product_valid <= table_valid;
      derot_valid   <= product_valid;
    end
  end

  // Table lookup, cycle 1
  logic [1:0] quadrant;
  logic [5:0] offset;
  logic [6:0] rising;
  logic [6:0] falling;

  assign quadrant = nco_phase[19:18];
  assign offset   = nco_phase[17:12];
  assign rising   = QUARTER_SINE[offset];
  assign falling  = QUARTER_SINE[~offset];

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else if (lookup) begin
      case (quadrant)
        2'd0: begin
          sine   <= $signed({1'b0, rising});
          cosine <= $signed({1'b0, falling});
        end
        2'd1: begin
          sine   <= $signed({1'b0, falling});
          cosine <= -$signed({1'b0, rising});
        end
        2'd2: begin
          sine   <= -$signed({1'b0, rising});
          cosine <= -$signed({1'b0, falling});
        end
        default: begin
          sine   <= -$signed({1'b0, falling});
          cosine <= $signed({1'b0, rising});
        end
      endcase
    end
  end

  // Products, cycle 2
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cos <= '0;
      q_sin <= '0;
      i_sin <= '0;
      q_cos <= '0;
    end else if (table_valid) begin
      i_cos <= 14'(sample_i * cosine);
      q_sin <= 14'(sample_q * sine);
      i_sin <= 14'(sample_i * sine);
      q_cos <= 14'(sample_q * cosine);
    end
  end

  // Derotated sample, cycle 3
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      derot_i <= '0;
      derot_q <= '0;
    end else if (product_valid) begin
      derot_i <= i_cos + q_sin;
      derot_q <= q_cos - i_sin;
    end
  end

  // Gate checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!nco_update || phase_en)
        else $error("nco_derotator: the phase accumulator loads with its gate closed");
      assert (!lookup || table_en)
        else $error("nco_derotator: the table outputs load with their gate closed");
      assert (!table_valid || product_en)
        else $error("nco_derotator: the products load with their gate closed");
      assert (!product_valid || sum_en)
        else $error("nco_derotator: the derotated sample loads with its gate closed");
    end
  end

endmodule
