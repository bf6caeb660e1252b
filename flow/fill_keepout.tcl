# openroad -exit -no_init flow/fill_keepout.tcl, with KEEPOUT_DB, KEEPOUT_SPEF
# (the folder of the ECO's slow.spef and fast.spef of that database),
# KEEPOUT_MODE, KEEPOUT_CORNER (slow or fast), KEEPOUT_ENDPOINTS and
# KEEPOUT_OUT in the environment, and KEEPOUT_SDC_DIR for other constraints
# than the project's. One corner and mode a session.

source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/path_nets.tcl
set corner $::env(KEEPOUT_CORNER)
set side [dict get {slow max fast min} $corner]
suppress_message STA 1212
read_corner_liberty $corner
read_db $::env(KEEPOUT_DB)
set ::clock_tree_built 1
set constraints [file join [file dirname $::env(FLOW_DIR)] constraints]
if {[info exists ::env(KEEPOUT_SDC_DIR)]} {
  set constraints $::env(KEEPOUT_SDC_DIR)
}
read_sdc [file join $constraints $::env(KEEPOUT_MODE).sdc]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(KEEPOUT_SPEF)/$corner.spef

# the worst paths of this mode and corner, setup at slow and hold at fast
set nets [dict create]
set paths [worst_paths $side $::env(KEEPOUT_ENDPOINTS) nets]
if {[llength $paths] == 0} {
  error "fill_keepout: no path in $::env(KEEPOUT_MODE) at $corner"
}
write_wires $nets $::env(KEEPOUT_OUT)
puts [format "fill_keepout: %s %s, %d endpoints from %.3f ns, %d nets" $::env(KEEPOUT_MODE) $corner \
  [llength $paths] [expr {[lindex $paths 0 1] * 1e9}] [dict size $nets]]
