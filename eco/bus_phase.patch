diff -ruN a/constraints/common.sdc b/constraints/common.sdc
--- a/constraints/common.sdc
+++ b/constraints/common.sdc
@@ -2,11 +2,16 @@
 create_clock -name clk -period $clk_period [get_ports clk]
 create_clock -name sen_clk -period 10.0 [get_ports sen_clk]
 create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
-create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 [get_ports out_clk]
+create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 -invert [get_ports out_clk]
 
 set_clock_uncertainty -setup 0.3 [all_clocks]
 set_clock_uncertainty -hold 0.05 [all_clocks]
 
+# The host captures the bus at the falling edge of clk, which moves with the duty cycle. A high time
+# of 45% to 55% at the pin moves that edge by up to 0.5 ns, which is added to both checks.
+set_clock_uncertainty -from [get_clocks clk] -to [get_clocks out_clk] -setup 0.8
+set_clock_uncertainty -from [get_clocks clk] -to [get_clocks out_clk] -hold 0.55
+
 # create_clock leaves a clock ideal, and the flow sources this file again after the tree is built
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -8,6 +8,7 @@
     "rtl/efc_cell_counter.sv",
     "rtl/efc_clear_ctrl.sv",
     "rtl/efc_clock_gate.sv",
+    "rtl/efc_clock_invert.sv",
     "rtl/efc_clock_mux.sv",
     "rtl/efc_coincidence_filter.sv",
     "rtl/efc_core.sv",
diff -ruN a/rtl/efc_clock_invert.sv b/rtl/efc_clock_invert.sv
--- a/rtl/efc_clock_invert.sv
+++ b/rtl/efc_clock_invert.sv
@@ -0,0 +1,11 @@
+module efc_clock_invert (
+  input  logic clk,
+  output logic clk_n
+);
+
+  sg13g2_inv_8 u_cell (
+    .Y (clk_n),
+    .A (clk)
+  );
+
+endmodule
diff -ruN a/rtl/efc_core.sv b/rtl/efc_core.sv
--- a/rtl/efc_core.sv
+++ b/rtl/efc_core.sv
@@ -200,8 +200,13 @@
     .running       (running)
   );
 
-  // forwarded clock, scan_out low until scan is inserted
-  assign out_clk = clk;
+  // forwarded clock, inverted so that the host captures at mid-bit
+  efc_clock_invert u_out_clock (
+    .clk   (clk),
+    .clk_n (out_clk)
+  );
+
+  // scan_out low until scan is inserted
   assign scan_out = 1'b0;
 
   // sensor events
