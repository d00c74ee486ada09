diff -ruN a/tb/bist_faults_tb.sv b/tb/bist_faults_tb.sv
--- a/tb/bist_faults_tb.sv
+++ b/tb/bist_faults_tb.sv
@@ -55,8 +55,11 @@
   // Clock
   realtime period = 8.333;
 
+  bit      clock_stop;
+
   // Edges are placed from the start of time, so that rounding each half
-  // period to the time precision does not drift over a 5,000-cycle count
+  // period to the time precision does not drift over a 5,000-cycle count.
+  // A stop holds clk low and keeps the edges in their places.
   initial begin
     real     value;
     realtime next_edge;
@@ -66,10 +69,25 @@
     forever begin
       next_edge += period / 2.0;
       #(next_edge - $realtime);
-      clk = ~clk;
+      if (clk || !clock_stop) clk = ~clk;
     end
   end
 
+  // test_mode changes only with clk stopped and spi_cs_n high. The clock
+  // counts as stopped after a whole period without an edge, or before its
+  // first edge.
+  realtime clock_edge_time = 0.0;
+
+  always @(posedge clk or negedge clk) clock_edge_time = $realtime;
+
+  always @(test_mode)
+    if ($realtime > 0.0) begin
+      checks++;
+      if (host_bus.cs_n !== 1'b1 || (clock_edge_time > 0.0 && $realtime - clock_edge_time < period))
+        bench_error($sformatf("test_mode changed to %b with spi_cs_n %b and the last clk edge %0.1f ns before",
+                              test_mode, host_bus.cs_n, $realtime - clock_edge_time));
+    end
+
   // bist_done edges
   int done_rises;
   int done_falls;
@@ -122,6 +140,16 @@
     #(period * 0.5);
   endtask
 
+  // Three periods of stopped clock around the change, so that the change is
+  // a whole period from any edge
+  task automatic set_test_mode(bit value);
+    clock_stop = 1;
+    #(3.0 * period);
+    test_mode = value;
+    #(period);
+    clock_stop = 0;
+  endtask
+
   task automatic chip_reset();
     rst_n = 0;
     wait_cycles(8);
@@ -203,7 +231,7 @@
     foreach (fault_hits[m]) fault_hits[m] = 0;
     done_rises = 0;
     done_falls = 0;
-    test_mode = 1;
+    set_test_mode(1);
     wait_cycles(4);
     bist_start = 1;
     start_edge = $realtime - 0.5 * period;
@@ -223,7 +251,7 @@
     checks++;
     if (host_irq !== expect_fail)
       bench_error($sformatf("%s: host_irq %b in test mode after BIST, fail flag %b expected", what, host_irq, expect_fail));
-    test_mode = 0;
+    set_test_mode(0);
     wait_cycles(10);
     write_reg(CTRL, control);
     check_result(what);
