// Radio control bus: decodes frames and checks the bus timing
module rctl_monitor (
  input logic clk,
  input logic active,
  input logic rctl_clk,
  input logic rctl_data,
  input logic rctl_le
);
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;

  logic      previous_clk;
  logic      previous_data;
  logic      previous_le;
  bit [15:0] shift;
  int        bits_in_frame;
  int        idle_periods;
  bit        seen_first;

  // Data and enable change only where rctl_clk falls
  always @(negedge clk) begin
    if (!active) begin
      seen_first <= 0;
    end
    else begin
      if (seen_first) begin
        bit clock_fell;
        clock_fell = previous_clk === 1'b1 && rctl_clk === 1'b0;
        if ((rctl_data !== previous_data || rctl_le !== previous_le) && !clock_fell)
          bench_error($sformatf("rctl_data or rctl_le changed without a falling rctl_clk (data %b le %b)", rctl_data, rctl_le));
        if ($isunknown({rctl_clk, rctl_data, rctl_le}))
          bench_error("control bus unknown after reset");
      end
      seen_first <= 1;
    end
    previous_clk <= rctl_clk;
    previous_data <= rctl_data;
    previous_le <= rctl_le;
  end

  // Frames as the radios sample them
  always @(posedge rctl_clk) begin
    if (!active) begin
      bits_in_frame = 0;
      idle_periods = 2;
    end
    else if (rctl_le === 1'b1) begin
      if (bits_in_frame == 0 && idle_periods < 2)
        bench_error($sformatf("control frames %0d rctl_clk periods apart, at least 2 wanted", idle_periods));
      shift = {shift[14:0], rctl_data === 1'b1};
      bits_in_frame++;
      idle_periods = 0;
    end
    else begin
      if (bits_in_frame != 0) begin
        control_frame_t f;
        if (bits_in_frame != 16)
          bench_error($sformatf("control frame of %0d bits", bits_in_frame));
        f.end_time = $realtime;
        f.radio = shift[15:14];
        f.receive_on = shift[13];
        f.le_numbering = shift[12];
        f.channel = shift[11:5];
        f.spare = shift[4:0];
        if (f.spare != 0)
          bench_error($sformatf("control frame bits [4:0] are 0x%0h", f.spare));
        frames_seen.push_back(f);
      end
      bits_in_frame = 0;
      idle_periods++;
    end
  end

endmodule
