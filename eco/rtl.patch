diff -ruN a/rtl/access_correlator.sv b/rtl/access_correlator.sv
--- a/rtl/access_correlator.sv
+++ b/rtl/access_correlator.sv
@@ -24,6 +24,8 @@
   input  logic [11:0] freq_phase,
   input  logic        freq_present,
   input  logic [3:0]  sample_index,
+  input  logic [16:0] sync_le,
+  input  logic [16:0] sync_classic,
   output logic        sync_found,
   output logic [3:0]  sync_index,
   output logic [11:0] sync_phase,
@@ -34,16 +36,15 @@
   localparam int DEPTH       = 64 * CORR_PHASES;
   localparam int HALF_PHASES = CORR_PHASES / 2;
 
-  // Bit errors allowed, and least weight of the agreeing terms. LE asks for
-  // about 1.7 per term on average because zero terms cost nothing. Half a
-  // symbol off the grid the preamble and every transition read as zeros, and
-  // the runs alone could otherwise match. At h = 0.45 a clean LE 2M access
-  // address scored 58, and false windows reached 51, so the weight sits
-  // between the two.
-  localparam logic [6:0] CLASSIC_ERRORS = 7'd4;
-  localparam logic [9:0] CLASSIC_AGREE  = 10'd96;
-  localparam logic [6:0] LE_ERRORS      = 7'd2;
-  localparam logic [9:0] LE_AGREE       = 10'd54;
+  // Bit errors allowed, and least weight of the agreeing terms, from the
+  // host registers SYNC_LE and SYNC_CLASSIC: error limit in [16:10], weight
+  // in [9:0]. Their reset values (LE 2 and 54, Classic 4 and 96) are the
+  // constants of release 1.3.
+  logic [6:0] error_limit;
+  logic [9:0] weight_limit;
+
+  assign error_limit  = le ? sync_le[16:10] : sync_classic[16:10];
+  assign weight_limit = le ? sync_le[9:0] : sync_classic[9:0];
 
   // Soft value of a step taken while the sample was below the presence level
   localparam logic signed [3:0] ERASED = -4'sd8;
@@ -403,8 +404,8 @@
   logic [11:0]        candidate_phase;
 
   assign match  = search_en && filled >= needed
-               && wrong_total <= (le ? LE_ERRORS : CLASSIC_ERRORS)
-               && agree_total >= (le ? LE_AGREE : CLASSIC_AGREE);
+               && wrong_total <= error_limit
+               && agree_total >= weight_limit;
   assign score  = $signed({1'b0, agree_total}) - $signed({1'b0, disagree_total});
   assign better = match && score > candidate_score;
 
diff -ruN a/rtl/baltrum_core.sv b/rtl/baltrum_core.sv
--- a/rtl/baltrum_core.sv
+++ b/rtl/baltrum_core.sv
@@ -71,6 +71,8 @@
   logic [3:0]   lane_enable;
   logic         clear_counters;
   logic [31:0]  cycle_count;
+  logic [16:0]  sync_le;
+  logic [16:0]  sync_classic;
   logic [3:0]   pkt_ready_evt;
   logic [3:0]   pkt_drop_evt;
   logic         rebuild_ready_evt;
@@ -255,7 +257,9 @@
     .bist_fail_mem      (bist_fail_mem),
     .bist_refused       (bist_refused),
     .bist_done_evt      (bist_done_evt),
-    .mem_locked         (mem_locked)
+    .mem_locked         (mem_locked),
+    .sync_le            (sync_le),
+    .sync_classic       (sync_classic)
   );
 
   mbist u_mbist (
@@ -440,6 +444,8 @@
     .restore_word1   (restore_word1),
     .restore_channel (restore_channel),
     .restore_seed    (restore_seed),
+    .sync_le         (sync_le),
+    .sync_classic    (sync_classic),
     .stat_valid      (stat_valid[0]),
     .stat_link       (stat_link[4:0]),
     .stat_channel    (stat_channel[6:0]),
@@ -488,6 +494,8 @@
     .restore_word1   (restore_word1),
     .restore_channel (restore_channel),
     .restore_seed    (restore_seed),
+    .sync_le         (sync_le),
+    .sync_classic    (sync_classic),
     .stat_valid      (stat_valid[1]),
     .stat_link       (stat_link[9:5]),
     .stat_channel    (stat_channel[13:7]),
@@ -536,6 +544,8 @@
     .restore_word1   (restore_word1),
     .restore_channel (restore_channel),
     .restore_seed    (restore_seed),
+    .sync_le         (sync_le),
+    .sync_classic    (sync_classic),
     .stat_valid      (stat_valid[2]),
     .stat_link       (stat_link[14:10]),
     .stat_channel    (stat_channel[20:14]),
@@ -584,6 +594,8 @@
     .restore_word1   (restore_word1),
     .restore_channel (restore_channel),
     .restore_seed    (restore_seed),
+    .sync_le         (sync_le),
+    .sync_classic    (sync_classic),
     .stat_valid      (stat_valid[3]),
     .stat_link       (stat_link[19:15]),
     .stat_channel    (stat_channel[27:21]),
diff -ruN a/rtl/host_regs.sv b/rtl/host_regs.sv
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -62,7 +62,11 @@
   input  logic [6:0]   bist_fail_mem,
   input  logic [15:0]  bist_refused,
   input  logic         bist_done_evt,
-  input  logic         mem_locked
+  input  logic         mem_locked,
+
+  // correlator thresholds
+  output logic [16:0]  sync_le,
+  output logic [16:0]  sync_classic
 );
 
   localparam logic [31:0] ChipId         = 32'hBA17_0001;
@@ -70,6 +74,10 @@
   localparam logic [31:0] RefusedBist    = 32'hBAD0_0002;
   localparam logic [31:0] RefusedUnmapped = 32'hBAD0_0003;
 
+  // Release 1.3's correlator constants: error limit, weight
+  localparam logic [16:0] SyncLeReset      = {7'd2, 10'd54};
+  localparam logic [16:0] SyncClassicReset = {7'd4, 10'd96};
+
   // targets
   localparam logic [3:0] TargetHost     = 4'd0;
   localparam logic [3:0] TargetSched    = 4'd1;
@@ -117,6 +125,9 @@
     if (req_addr[14:3] == 12'd0) begin
       target = TargetHost;
       offset = {7'd0, req_addr[2:0]};
+    end else if (req_addr[14:1] == 14'd8) begin
+      target = TargetHost;
+      offset = {6'd0, 3'b100, req_addr[0]};
     end else if ((req_addr >= 15'h0020) && (req_addr <= 15'h0035)) begin
       target = TargetSched;
       offset = {5'd0, req_addr[4:0]};
@@ -256,14 +267,16 @@
 
   // Host register reads
   always_comb begin
-    case (offset[2:0])
-      3'd0:    host_rdata = ChipId;
-      3'd1:    host_rdata = {24'd0, lane_enable, 1'b0, sched_repeat, sched_enable, soft_reset};
-      3'd2:    host_rdata = {20'd0, bist_fail, bist_done, bist_running, in_reset, 5'd0, commit_refused, refused_read, refused_write};
-      3'd3:    host_rdata = {20'd0, irq_status};
-      3'd4:    host_rdata = {20'd0, irq_enable};
-      3'd5:    host_rdata = cycle_count;
-      3'd6:    host_rdata = {30'd0, bist_invert, 1'b0};
+    case (offset[3:0])
+      4'd0:    host_rdata = ChipId;
+      4'd1:    host_rdata = {24'd0, lane_enable, 1'b0, sched_repeat, sched_enable, soft_reset};
+      4'd2:    host_rdata = {20'd0, bist_fail, bist_done, bist_running, in_reset, 5'd0, commit_refused, refused_read, refused_write};
+      4'd3:    host_rdata = {20'd0, irq_status};
+      4'd4:    host_rdata = {20'd0, irq_enable};
+      4'd5:    host_rdata = cycle_count;
+      4'd6:    host_rdata = {30'd0, bist_invert, 1'b0};
+      4'd8:    host_rdata = {9'd0, sync_le[16:10], 6'd0, sync_le[9:0]};
+      4'd9:    host_rdata = {9'd0, sync_classic[16:10], 6'd0, sync_classic[9:0]};
       default: host_rdata = {bist_refused, 6'd0, bist_fail_mem, bist_fail, bist_done, bist_running};
     endcase
   end
@@ -276,8 +289,8 @@
       soft_reset     <= 1'b1;
       clear_counters <= 1'b0;
     end else begin
-      clear_counters <= host_write && (offset[2:0] == 3'd1) && req_wdata[8];
-      if (host_write && (offset[2:0] == 3'd1)) begin
+      clear_counters <= host_write && (offset[3:0] == 4'd1) && req_wdata[8];
+      if (host_write && (offset[3:0] == 4'd1)) begin
         soft_reset <= req_wdata[0];
       end
     end
@@ -289,7 +302,7 @@
       sched_repeat <= 1'b0;
       lane_enable  <= 4'd0;
     end else begin
-      if (host_write && (offset[2:0] == 3'd1)) begin
+      if (host_write && (offset[3:0] == 4'd1)) begin
         sched_enable <= req_wdata[1];
         sched_repeat <= req_wdata[2];
         lane_enable  <= req_wdata[7:4];
@@ -304,13 +317,13 @@
       refused_read   <= 1'b0;
       commit_refused <= 1'b0;
     end else begin
-      if (host_write && (offset[2:0] == 3'd2) && req_wdata[0]) begin
+      if (host_write && (offset[3:0] == 4'd2) && req_wdata[0]) begin
         refused_write <= 1'b0;
       end
-      if (host_write && (offset[2:0] == 3'd2) && req_wdata[1]) begin
+      if (host_write && (offset[3:0] == 4'd2) && req_wdata[1]) begin
         refused_read <= 1'b0;
       end
-      if (host_write && (offset[2:0] == 3'd2) && req_wdata[2]) begin
+      if (host_write && (offset[3:0] == 4'd2) && req_wdata[2]) begin
         commit_refused <= 1'b0;
       end
       if (req_valid && refused && req_we) begin
@@ -327,7 +340,7 @@
 
   // Interrupts
   assign irq_events = {bist_done_evt, underrun_evt, rebuild_failed_evt, rebuild_ready_evt, pkt_drop_evt, pkt_ready_evt};
-  assign irq_clear  = (host_write && (offset[2:0] == 3'd3)) ? req_wdata[11:0] : 12'd0;
+  assign irq_clear  = (host_write && (offset[3:0] == 4'd3)) ? req_wdata[11:0] : 12'd0;
 
   // Status and the pin stay on clk, since they load in every cycle.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -344,7 +357,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else begin
-      if (host_write && (offset[2:0] == 3'd4)) begin
+      if (host_write && (offset[3:0] == 4'd4)) begin
         irq_enable <= req_wdata[11:0];
       end
     end
@@ -364,18 +377,20 @@
     if (!rst_n) begin
       bist_spi_start <= 1'b0;
     end else begin
-      bist_spi_start <= host_write && (offset[2:0] == 3'd6) && req_wdata[0];
+      bist_spi_start <= host_write && (offset[3:0] == 4'd6) && req_wdata[0];
 
       // Gated loads
       assert (!(unit_access || unit_ack
                 || (req_valid && !req_we && refused) || (host_access && !req_we) || (unit_ack && !hwe)
-                || (host_write && (offset[2:0] == 3'd1))
-                || (host_write && (offset[2:0] == 3'd2) && req_wdata[0])
-                || (host_write && (offset[2:0] == 3'd2) && req_wdata[1])
-                || (host_write && (offset[2:0] == 3'd2) && req_wdata[2])
+                || (host_write && (offset[3:0] == 4'd1))
+                || (host_write && (offset[3:0] == 4'd2) && req_wdata[0])
+                || (host_write && (offset[3:0] == 4'd2) && req_wdata[1])
+                || (host_write && (offset[3:0] == 4'd2) && req_wdata[2])
                 || (req_valid && refused && req_we) || (req_valid && refused && !req_we) || commit_refused_evt
-                || (host_write && (offset[2:0] == 3'd4))
-                || (host_write && (offset[2:0] == 3'd6))) || access_en)
+                || (host_write && (offset[3:0] == 4'd4))
+                || (host_write && (offset[3:0] == 4'd6))
+                || (host_write && (offset[3:0] == 4'd8))
+                || (host_write && (offset[3:0] == 4'd9))) || access_en)
         else $error("host_regs: a host register loads with its gate closed");
     end
   end
@@ -384,11 +399,26 @@
     if (!rst_n) begin
       bist_invert <= 1'b0;
     end else begin
-      if (host_write && (offset[2:0] == 3'd6)) begin
+      if (host_write && (offset[3:0] == 4'd6)) begin
         bist_invert <= req_wdata[1];
       end
     end
   end
+
+  // SYNC_LE and SYNC_CLASSIC: weight in [9:0], error limit in [22:16]
+  always_ff @(posedge access_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_le      <= SyncLeReset;
+      sync_classic <= SyncClassicReset;
+    end else begin
+      if (host_write && (offset[3:0] == 4'd8)) begin
+        sync_le <= {req_wdata[22:16], req_wdata[9:0]};
+      end
+      if (host_write && (offset[3:0] == 4'd9)) begin
+        sync_classic <= {req_wdata[22:16], req_wdata[9:0]};
+      end
+    end
+  end
 
   // The SPI target issues one request at a time
   one_request_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) req_valid |-> !busy);
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -41,6 +41,8 @@
   input  logic [63:0] restore_word1,
   input  logic [6:0]  restore_channel,
   input  logic [6:0]  restore_seed,
+  input  logic [16:0] sync_le,
+  input  logic [16:0] sync_classic,
   output logic        stat_valid,
   output logic [4:0]  stat_link,
   output logic [6:0]  stat_channel,
@@ -182,6 +184,8 @@
     .search_en      (search_en),
     .decide_mode    (decide_mode),
     .loop_hold      (loop_hold),
+    .sync_le        (sync_le),
+    .sync_classic   (sync_classic),
     .sync_found     (sync_found),
     .sym_valid      (sym_valid),
     .sym_bit        (sym_bit),
diff -ruN a/rtl/lane_demod.sv b/rtl/lane_demod.sv
--- a/rtl/lane_demod.sv
+++ b/rtl/lane_demod.sv
@@ -26,6 +26,8 @@
   input  logic        search_en,
   input  logic [1:0]  decide_mode,
   input  logic        loop_hold,
+  input  logic [16:0] sync_le,
+  input  logic [16:0] sync_classic,
   output logic        sync_found,
   output logic        sym_valid,
   output logic        sym_bit,
@@ -270,6 +272,8 @@
     .freq_phase    (freq_phase),
     .freq_present  (freq_present),
     .sample_index  (sample_index),
+    .sync_le       (sync_le),
+    .sync_classic  (sync_classic),
     .sync_found    (sync_found),
     .sync_index    (sync_index),
     .sync_phase    (sync_phase),
