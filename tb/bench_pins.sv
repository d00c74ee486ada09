// Pins and checker rules that the bench classes drive
interface bench_pins;
  logic rst_n;
  logic clock_stop;
  logic test_mode;
  logic scan_en;
  logic bist_start;
  logic monitors_active;
  int   irq_rule;
  int   bist_done_rule;
endinterface
