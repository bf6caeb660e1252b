# The flow's constraints leave test_mode and scan_en free, which joins the
# clocks of every mode at the clock multiplexers. Hold is repaired with each
# mode's case analysis in turn instead, so that a path is held only where its
# launch and capture clocks meet in one mode.
set ::hold_modes {func {0 0} scan_shift {1 1} mbist {1 0}}

proc set_mode_case {mode} {
  lassign [dict get $::hold_modes $mode] test_mode scan_en
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_en [get_ports scan_en]
}

proc clear_mode_case {} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
}

proc repair_hold_by_mode {margin} {
  foreach mode [dict keys $::hold_modes] {
    set_mode_case $mode
    set before [llength [$::chip_block getInsts]]
    set worst [expr {[sta::worst_slack_cmd min] * 1e9}]
    repair_timing -hold -hold_margin $margin
    puts [format "hold: %s, worst hold %.3f ns before repair, %.3f ns after, %d cells added" $mode $worst \
      [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[llength [$::chip_block getInsts]] - $before}]]
    clear_mode_case
  }
}
