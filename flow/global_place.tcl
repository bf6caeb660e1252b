source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stitch.tcl

# the buffers of timing-driven placement and the scan tie cells come without
# supply connections
global_connect
set faults [supply_faults]
if {[llength $faults] > 0} {
  error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
}
