diff -ruN a/tb/kolyma_efc_tb.sv b/tb/kolyma_efc_tb.sv
--- a/tb/kolyma_efc_tb.sv
+++ b/tb/kolyma_efc_tb.sv
@@ -99,6 +99,10 @@
   localparam int DP_RUNNING = 1;
   localparam int DP_HELD = 2;
 
+  // host window at the pins
+  localparam real BUS_SETUP_NS = 4.0;
+  localparam real BUS_HOLD_NS = 1.0;
+
   logic clk = 1'b0;
   logic sen_clk = 1'b0;
   logic rst_n = 1'b0;
@@ -235,6 +239,10 @@
     endfunction
 
     task automatic finish_test();
+      if (bus_edges_checked == 0)
+        fail("no rising out_clk edge was checked against the bus window");
+      $display("bus window: %0d rising out_clk edges and %0d bus changes checked", bus_edges_checked,
+               bus_changes_checked);
       test_done = 1'b1;
       if (error_count == 0) begin
         $display("test %s passed at %0.1f ns", test_name, $realtime);
@@ -1271,6 +1279,65 @@
         fail($sformatf("out_valid fell after %0d half-words of a packet", rx_halves));
     endfunction
 
+    // bus window at the pins
+
+    // The host samples at the rising out_clk edge and needs the bus stable from 4.0 ns before that edge until
+    // 1.0 ns after it. The bus changes here at the rising clk edge and clk is 50% high, so the window holds only
+    // while out_clk is clk inverted. A change in the same time step as the edge counts as after it.
+    real bus_edge_time = -1.0e9;
+    real bus_change_time = -1.0e9;
+    real data_change_time = -1.0e9;
+    real valid_change_time = -1.0e9;
+    string bus_change_name = "";
+    int bus_edges_checked = 0;
+    int bus_changes_checked = 0;
+
+    function automatic bit bus_window_armed();
+      return rst_n === 1'b1 && test_mode === 1'b0;
+    endfunction
+
+    function automatic void bus_change(string name, ref real last_time);
+      if (!bus_window_armed() || $realtime == last_time)
+        return;
+      last_time = $realtime;
+      bus_changes_checked++;
+      if ($realtime - bus_edge_time < BUS_HOLD_NS)
+        fail($sformatf("%s changed %0.3f ns after a rising out_clk edge (edge at %0.3f ns, hold %0.1f ns)",
+                       name, $realtime - bus_edge_time, bus_edge_time, BUS_HOLD_NS));
+      bus_change_time = $realtime;
+      bus_change_name = name;
+    endfunction
+
+    task automatic bus_data_monitor();
+      forever begin
+        @(out_data);
+        bus_change("out_data", data_change_time);
+      end
+    endtask
+
+    task automatic bus_valid_monitor();
+      forever begin
+        @(out_valid);
+        bus_change("out_valid", valid_change_time);
+      end
+    endtask
+
+    task automatic bus_edge_monitor();
+      forever begin
+        @(posedge out_clk);
+        if (bus_window_armed()) begin
+          bus_edges_checked++;
+          if ($realtime == bus_change_time)
+            fail($sformatf("%s changed 0.000 ns after a rising out_clk edge (edge at %0.3f ns, hold %0.1f ns)",
+                           bus_change_name, $realtime, BUS_HOLD_NS));
+          else if ($realtime - bus_change_time < BUS_SETUP_NS)
+            fail($sformatf("%s changed %0.3f ns before a rising out_clk edge (edge at %0.3f ns, setup %0.1f ns)",
+                           bus_change_name, $realtime - bus_change_time, $realtime, BUS_SETUP_NS));
+          bus_edge_time = $realtime;
+        end
+      end
+    endtask
+
     // packet checks
 
     function automatic int filter_at(int number, bit has_events);
@@ -2822,6 +2889,9 @@
         count_sen_edges();
         sensor_driver();
         receiver();
+        bus_data_monitor();
+        bus_valid_monitor();
+        bus_edge_monitor();
         pin_checks();
         irq_monitor();
         stop_on_error();
