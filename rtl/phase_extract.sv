// CORDIC vectoring of the derotated sample to its phase.
// The sample is first folded into the right half plane, then eight
// micro-rotations, two per cycle, drive its imaginary part to zero while
// the rotation angles add up to the phase. The phase is 12 bits, 2^-12
// turn per LSB, and is registered at the end of cycle 7 with a flag for a
// sample above about 6 codes (the magnitude is 1.647 * 127 / 4 per code).
module phase_extract (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  output logic               phase_valid,
  output logic        [11:0] phase,
  output logic               present
);

  // 6 codes: the CORDIC gain 1.647 times 127 / 4 per code
  localparam logic signed [12:0] PRESENT_LEVEL = 13'sd320;

  // atan(2^-i) in 2^-12 turn
  localparam logic [11:0] ARCTAN [8] = '{
    12'd512, 12'd302, 12'd160, 12'd81, 12'd41, 12'd20, 12'd10, 12'd5
  };

  typedef struct packed {
    logic signed [12:0] x;
    logic signed [12:0] y;
    logic        [11:0] z;
  } vector_t;

  function automatic vector_t rotate(vector_t v, int step);
    vector_t result;
    if (!v.y[12]) begin
      result.x = v.x + (v.y >>> step);
      result.y = v.y - (v.x >>> step);
      result.z = v.z + ARCTAN[step];
    end else begin
      result.x = v.x - (v.y >>> step);
      result.y = v.y + (v.x >>> step);
      result.z = v.z - ARCTAN[step];
    end
    return result;
  endfunction

  vector_t folded;
  vector_t stage [4];
  logic    valid [4];

  // Fold to x >= 0. The ones' complement stands in for the negation, which
  // keeps a carry chain out of this cycle; its error is one LSB of the input.
  always_comb begin
    folded.x = 13'(in_i >>> 2);
    folded.y = 13'(in_q >>> 2);
    folded.z = 12'd0;
    if (in_i[13]) begin
      folded.x = ~folded.x;
      folded.y = ~folded.y;
      folded.z = 12'd2048;
    end
  end

  // Two micro-rotations per cycle, cycles 4 to 7
  vector_t    rotated [4];
  logic [3:0] stage_load;
  logic [3:0] stage_en;

  assign rotated[0]    = rotate(rotate(folded, 0), 1);
  assign stage_load[0] = in_valid;

  for (genvar s = 1; s < 4; s++) begin : g_rotated
    assign rotated[s]    = rotate(rotate(stage[s - 1], 2 * s), 2 * s + 1);
    assign stage_load[s] = valid[s - 1];
  end

  assign stage_en = stage_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < 4; s++) begin
        valid[s] <= valid[s - 1];
      end
    end
  end

  // One gate per stage, open in the cycle its valid bit loads it
  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic    stage_clk;
    vector_t value;

    clock_gate u_stage_gate (
      .clk     (clk),
      .en      (stage_en[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (stage_load[s]) begin
        value <= rotated[s];
      end
    end

    assign stage[s] = value;
  end

  // Gate checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!in_valid || stage_en[0])
        else $error("phase_extract: stage 0 loads with its gate closed");
      assert (!valid[0] || stage_en[1])
        else $error("phase_extract: stage 1 loads with its gate closed");
      assert (!valid[1] || stage_en[2])
        else $error("phase_extract: stage 2 loads with its gate closed");
      assert (!valid[2] || stage_en[3])
        else $error("phase_extract: stage 3 loads with its gate closed");
    end
  end

  assign phase_valid = valid[3];
  assign phase       = stage[3].z;
  assign present     = stage[3].x >= PRESENT_LEVEL;

endmodule
