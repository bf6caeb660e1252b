# openroad -exit -no_init flow/power_estimate.tcl, with POWER_DB, POWER_ACTIVITY
# (the activity/activity.tcl of a sign-off run) and FLOW_DIR in the environment.
# The workload's power at the slow corner, on the placement or global route
# estimate, for judging a stage before detailed routing. Pins that the
# activity file does not name keep the tool's default activity.

source $::env(FLOW_DIR)/parasitics.tcl
read_corner_liberty slow
read_db $::env(POWER_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints func.sdc]
set_load 5.0 [all_outputs]
if {[info exists ::env(POWER_ESTIMATE)] && $::env(POWER_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

if {![file exists $::env(POWER_ACTIVITY)]} {
  error "power_estimate: $::env(POWER_ACTIVITY) not found"
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power -digits 3

# clock tree cells by master
set masters [dict create]
foreach net [$::chip_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr masters [[[$iterm getInst] getMaster] getName]
    }
  }
}
dict for {master count} $masters {
  puts "power_estimate: clock driver $master $count"
}
set holds 0
foreach inst [$::chip_block getInsts] {
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr holds
  }
}
puts "power_estimate: $holds hold buffers and delay cells"
