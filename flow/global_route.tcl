source $::env(FLOW_DIR)/setup.tcl

# Hold repair puts delay cells ahead of nets of several loads and leaves their
# slew and load unchecked, so the electrical limits are repaired once more.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

global_connect
set faults [supply_faults]
if {[llength $faults] > 0} {
  error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
