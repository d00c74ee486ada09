// Forwarded clocks against the core-frame phase table, and the level outputs
module core_frame_checker (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic rf_clk,
  input logic rf_iq,
  input logic rctl_clk,
  input logic host_irq,
  input logic bist_done,
  input var int irq_rule,
  input var int bist_done_rule
);
  timeunit 1ns;
  timeprecision 1ps;

  import baltrum_bench_pkg::*;

  localparam bit [9:0] RF_CLK_PHASES   = 10'b0001100011;
  localparam bit [9:0] RF_IQ_PHASES    = 10'b1110000011;
  localparam bit [9:0] RCTL_CLK_PHASES = 10'b0000011111;

  int  phase;
  bit  locked;
  int  cycles_since_reset;
  logic previous_rctl_clk;

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 0;
      cycles_since_reset <= 0;
      previous_rctl_clk <= 1'bx;
    end
    else if (scan_en) begin
      locked <= 0;
    end
    else begin
      cycles_since_reset <= cycles_since_reset + 1;
      previous_rctl_clk <= rctl_clk;

      // The frame starts at phase 0 a few cycles after rst_n rises
      if (!locked) begin
        if (previous_rctl_clk === 1'b0 && rctl_clk === 1'b1) begin
          locked <= 1;
          phase <= 1;
          if (cycles_since_reset > 6)
            bench_error($sformatf("first rctl_clk rise %0d cycles after rst_n rose", cycles_since_reset));
          check_phase(0);
        end
        else if (cycles_since_reset > 30)
          bench_error("no rctl_clk rise within 30 cycles of rst_n");
      end
      else begin
        check_phase(phase);
        phase <= (phase == 9) ? 0 : phase + 1;
      end

      if (irq_rule == 1 && host_irq !== 1'b0)
        bench_error("host_irq is not low with no interrupt enabled");
      if (bist_done_rule == 1 && bist_done !== 1'b0)
        bench_error("bist_done high with no BIST run");
      if (bist_done_rule == 2 && bist_done !== 1'b1)
        bench_error("bist_done fell after BIST ended");
    end
  end

  function automatic void check_phase(int p);
    if (rf_clk !== RF_CLK_PHASES[p] || rf_iq !== RF_IQ_PHASES[p] || rctl_clk !== RCTL_CLK_PHASES[p])
      bench_error($sformatf("phase %0d: rf_clk %b rf_iq %b rctl_clk %b, table wants %b %b %b",
                            p, rf_clk, rf_iq, rctl_clk, RF_CLK_PHASES[p], RF_IQ_PHASES[p], RCTL_CLK_PHASES[p]));
  endfunction

endmodule
