# openroad -exit -no_init flow/eco_prepare.tcl, with ECO_DB, ECO_OUT,
# ECO_REPORTS (holding spef/slow.spef and spef/fast.spef of ECO_DB),
# FLOW_SDC and the routing settings in the environment

source $::env(FLOW_DIR)/eco_steps.tcl
eco_session $::env(ECO_REPORTS)/spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [snapshot]
start_incremental

# slew and load on the extracted routes, then setup and hold
repair_design -slew_margin 10 -cap_margin 10

size_for_loads eco

# Hold buffers and delay cells that the extracted routes no longer need. A
# cell that keeps more hold slack at the fast corner, on every path through
# it, than its own delay and the hold margin is taken down to the smallest
# master that leaves the margin. The smallest is an sg13g2_buf_1, since
# removing a buffer here breaks the incremental global route (GRT-0703).
# Slack is read again after each change, because cells in series share it,
# and a smaller cell that would slow a path below 0.3 ns of setup, where it
# drives a large load, is put back.
# With test_mode and scan_en free, the flow's constraints hold the paths of
# every mode.
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
set smaller {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set candidates {}
foreach inst [$::chip_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && $master in $smaller && $master ne "sg13g2_buf_1"
      && ([string match hold* [$inst getName]] || [string match sg13g2_dlygate* $master])} {
    lappend candidates [list [get_property [get_pins [$inst getName]/X] slack_min] $inst]
  }
}
set changed [dict create]
foreach item [lsort -real -decreasing -index 0 $candidates] {
  set inst [lindex $item 1]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[get_property [get_pins $name/X] slack_min] < $hold_margin} {
    continue
  }
  set setup_before [get_property [get_pins $name/X] slack_max]
  foreach smaller_master [lrange $smaller 0 [expr {[lsearch -exact $smaller $master] - 1}]] {
    replace_cell $name $smaller_master
    set setup_after [get_property [get_pins $name/X] slack_max]
    if {[get_property [get_pins $name/X] slack_min] >= $hold_margin
        && ($setup_after >= $setup_before || $setup_after >= 0.3)} {
      dict incr changed "$master to $smaller_master"
      break
    }
    replace_cell $name $master
  }
}
puts "eco: [llength $candidates] hold buffers and delay cells, taken down: [expr {[dict size $changed] ? $changed : {none}}]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
source $::env(FLOW_DIR)/hold.tcl
repair_hold_by_mode $hold_margin

route_changes $before $::env(ECO_REPORTS)/prepare_route_drc.rpt
finish_eco $::env(ECO_OUT)
