// Shared bench state: mismatch log, air samples per radio, control frames
package baltrum_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Register and memory map
  localparam bit [14:0] ID             = 15'h0000;
  localparam bit [14:0] CTRL           = 15'h0001;
  localparam bit [14:0] STATUS         = 15'h0002;
  localparam bit [14:0] IRQ_STATUS     = 15'h0003;
  localparam bit [14:0] IRQ_ENABLE     = 15'h0004;
  localparam bit [14:0] CYCLE          = 15'h0005;
  localparam bit [14:0] BIST_CTRL      = 15'h0006;
  localparam bit [14:0] BIST_STATUS    = 15'h0007;
  localparam bit [14:0] SCHED          = 15'h0020;
  localparam bit [14:0] SLOT_LEN       = 15'h0030;
  localparam bit [14:0] RETUNE_LEAD    = 15'h0031;
  localparam bit [14:0] SLOT_NUMBER    = 15'h0032;
  localparam bit [14:0] SCHED_LEN      = 15'h0033;
  localparam bit [14:0] UNDERRUNS      = 15'h0034;
  localparam bit [14:0] SKIPS          = 15'h0035;
  localparam bit [14:0] CQ_THRESH      = 15'h0036;
  localparam bit [14:0] HOP_LOCK       = 15'h0037;
  localparam bit [14:0] HOP_CANCEL     = 15'h0038;
  localparam bit [14:0] HOP_COMMIT     = 15'h0039;
  localparam bit [14:0] REBUILD_READY  = 15'h003A;
  localparam bit [14:0] REBUILD_FAILED = 15'h003B;
  localparam bit [14:0] REBUILD_REQ    = 15'h003C;
  localparam bit [14:0] COMMIT_PENDING = 15'h003D;
  localparam bit [14:0] LANE_BASE      = 15'h0040;
  localparam bit [14:0] PBUF_BASE      = 15'h0800;
  localparam bit [14:0] STATS_BASE     = 15'h1000;
  localparam bit [14:0] HOPMAP_BASE    = 15'h1400;
  localparam bit [14:0] CONTEXT_BASE   = 15'h1480;

  localparam int ACCEPTED    = 0;
  localparam int DROPPED     = 1;
  localparam int FIRST_STAMP = 2;
  localparam int LAST_STAMP  = 3;
  localparam int SYNCS       = 4;
  localparam int DESC0       = 10;
  localparam int HDR0        = 12;
  localparam int RELEASE     = 14;
  localparam int LANE_STATE  = 15;

  localparam bit [31:0] CHIP_ID      = 32'hBA170001;
  localparam bit [31:0] REFUSED_SOFT = 32'hBAD00001;
  localparam bit [31:0] REFUSED_BIST = 32'hBAD00002;
  localparam bit [31:0] REFUSED_MAP  = 32'hBAD00003;

  // Mismatch log
  int unsigned mismatches = 0;
  int unsigned checks = 0;

  function automatic void bench_error(string message);
    mismatches++;
    if (mismatches <= 60)
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    else if (mismatches == 61)
      $display("MISMATCH further mismatches are counted, not printed");
  endfunction

  function automatic void expect_equal(string what, longint unsigned seen, longint unsigned wanted);
    checks++;
    if (seen != wanted)
      bench_error($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  function automatic void expect_range(string what, longint unsigned seen, longint unsigned low, longint unsigned high);
    checks++;
    if (seen < low || seen > high)
      bench_error($sformatf("%s: read %0d, expected %0d to %0d", what, seen, low, high));
  endfunction

  // Samples on the air, one queue per radio: {I[5:0], Q[5:0]}
  bit [11:0] air_samples[4][$];

  // Control frames as decoded from the bus
  typedef struct {
    realtime    end_time;
    bit [1:0]   radio;
    bit         receive_on;
    bit         le_numbering;
    bit [6:0]   channel;
    bit [4:0]   spare;
  } control_frame_t;

  control_frame_t frames_seen[$];

  // Chip outputs as the bench classes see them, mirrored by the top module
  // because waiting on interface members through a class does not settle
  // in every simulator
  logic    chip_host_irq;
  logic    chip_bist_done;
  realtime phase0_time;

  // Tuning that each radio follows, applied at the slot boundary after its frame
  bit       tuned_on[4];
  bit       tuned_le[4];
  bit [6:0] tuned_channel[4];

endpackage
