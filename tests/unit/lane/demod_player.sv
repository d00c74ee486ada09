// Symbol player in place of lane_demod for the lane unit test
package demod_player_pkg;
  logic       sync_found = 1'b0;
  logic       sym_valid = 1'b0;
  logic       sym_bit = 1'b0;
  logic [2:0] sym_dpsk = 3'd0;
  logic       drop = 1'b0;
endpackage

module lane_demod #(
  parameter int CORR_PHASES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  rf_d,
  input  logic        i_capture,
  input  logic        q_capture,
  input  logic        enable,
  output logic        sample_strobe,
  output logic        sample_dropped,
  input  logic        restore,
  input  logic [2:0]  mode,
  input  logic [63:0] sync_word,
  input  logic [19:0] loop_state_in,
  output logic [19:0] loop_state_out,
  input  logic        search_en,
  input  logic [16:0] sync_le,
  input  logic [16:0] sync_classic,
  input  logic [1:0]  decide_mode,
  input  logic        loop_hold,
  output logic        sync_found,
  output logic        sym_valid,
  output logic        sym_bit,
  output logic [2:0]  sym_dpsk
);

  // One sample per frame, a drop instead while the test asks for it
  logic        strobe_q;
  logic        dropped_q;
  logic [19:0] loop_q;
  int          restores;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      dropped_q <= 1'b0;
      loop_q <= '0;
      restores <= 0;
    end else begin
      strobe_q <= enable && q_capture && !demod_player_pkg::drop;
      dropped_q <= enable && q_capture && demod_player_pkg::drop;
      if (restore) begin
        loop_q <= loop_state_in;
        restores <= restores + 1;
      end
    end
  end

  assign sample_strobe = strobe_q;
  assign sample_dropped = dropped_q;
  assign loop_state_out = loop_q;
  assign sync_found = demod_player_pkg::sync_found;
  assign sym_valid = demod_player_pkg::sym_valid;
  assign sym_bit = demod_player_pkg::sym_bit;
  assign sym_dpsk = demod_player_pkg::sym_dpsk;

endmodule
