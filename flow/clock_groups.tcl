# openroad -exit -no_init flow/clock_groups.tcl, with ECO_DB, ECO_SPEF (the
# folder of its extracted slow.spef) and FLOW_DIR in the environment. A
# report: the registers of clk grouped by the clock cell above them (a clock
# gate, a clock multiplexer or the clk pad), with the count and mean arrival
# of each group and of all, at the slow corner in mbist. Arrivals are taken
# midway between early and late, as sign-off's port band takes them.

source $::env(FLOW_DIR)/eco_steps.tcl
corner_session slow [file join [file dirname $::env(FLOW_DIR)] constraints mbist.sdc]
read_spef $::env(ECO_SPEF)/slow.spef
report_worst_slack -max -digits 3

set counts [dict create]
set sums [dict create]
set total 0.0
set registers 0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
  if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [midway $pin]
  set cell [clock_cell [sta::sta_to_db_pin $pin]]
  if {$cell eq {}} {
    error "clock_groups: no clock cell above [get_full_name $pin]"
  }
  dict incr counts $cell
  dict set sums $cell [expr {[dict exists $sums $cell] ? [dict get $sums $cell] + $arrival : $arrival}]
  set total [expr {$total + $arrival}]
  incr registers
}
if {$registers == 0} {
  error "clock_groups: no register of clk"
}
puts [format "clock-groups: mean %.3f ns at %d registers" [expr {$total / $registers}] $registers]
foreach cell [lsort [dict keys $counts]] {
  puts [format "clock-groups: %-56s %5d %.3f" $cell [dict get $counts $cell] [expr {[dict get $sums $cell] / [dict get $counts $cell]}]]
}
