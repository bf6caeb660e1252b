# openroad -exit -no_init flow/eco_loads.tcl, with ECO_DB, ECO_SPEF (the
# folder of its extracted slow.spef and fast.spef), ECO_REPORTS, FLOW_SDC and
# the routing settings in the environment. With ECO_OUT it repairs and writes
# the database, without it only reports.
#
# The earlier rounds size drivers on parasitics extracted before their own
# rerouting, and the new wires then add coupling to their neighbours. This
# round judges slew and load again on the routed result.

source $::env(FLOW_DIR)/eco_steps.tcl
eco_session $::env(ECO_SPEF)
set ::small_masters [small_load_masters]

set real [lmap found [violators {-max_slew -max_capacitance}] {lindex $found 0}]
# the board side of the pads is the board's load; an input pad's core side
# (p2c) is judged with the rest
proc core_side {names} {
  return [lmap name $names {expr {[string match u_pad_* $name] && ![string match */p2c $name] ? [continue] : $name}}]
}
set real [core_side $real]
set pins [core_side [violating_pins]]
foreach name $pins {
  puts "eco: [expr {$name in $real ? {over its limit} : {within the margin}}] $name"
}
puts "eco: [llength $real] pins over their slew or load limit, [expr {[llength $pins] - [llength $real]}] more within the margin"

if {![info exists ::env(ECO_OUT)] || $::env(ECO_OUT) eq ""} {
  exit
}
if {[llength $pins] == 0} {
  write_db $::env(ECO_OUT)
  exit
}

set before [snapshot]
start_incremental
size_for_loads eco_routed
route_changes $before $::env(ECO_REPORTS)/loads_route_drc.rpt
repair_antenna_rounds $::env(ECO_REPORTS)/loads_route_drc.rpt
finish_eco $::env(ECO_OUT)
