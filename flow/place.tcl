source $::env(FLOW_DIR)/setup.tcl

# setup is repaired here with ideal clocks, so that the tree starts from a
# placement that meets the clock. hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement

# supply pins of the new buffers
global_connect
set faults [supply_faults]
if {[llength $faults] > 0} {
  error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
}

# keep-out
lassign [keepout_box] x0 y0 x1 y1
foreach inst [$::chip_block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    error "[$inst getName] is placed in the keep-out"
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
