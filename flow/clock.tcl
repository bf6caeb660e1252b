source $::env(FLOW_DIR)/setup.tcl

# the constraints are read again on the built tree, so that every clock
# is propagated before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The host holds the output bus for 1.0 ns after out_clk, which leaves from
# the same tree as the output registers. The hold is made up by a chain of
# delay cells between each register and its pad. With both corners loaded the
# generated clock's latency mixes them, so the bus is judged one corner at a
# time outside the flow, and the chains and the bus are kept from repair.
set delay_master [[ord::get_db] findMaster $::env(FLOW_OUTPUT_DELAY_CELL)]
set chains 0
set delay_cells {}
foreach pad [chip_pads] {
  if {![regexp {^out_(data|valid)} [pad_key $pad]]} {
    continue
  }
  set pad_pin [$pad findITerm c2p]
  set net [$pad_pin getNet]
  set register {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set register [$iterm getInst]
    }
  }
  $pad_pin disconnect
  for {set index 0} {$index < $::env(FLOW_OUTPUT_DELAY_CELLS)} {incr index} {
    set name "[regsub -all {[^A-Za-z0-9]+} [pad_key $pad] _]delay$index"
    set cell [odb::dbInst_create $::chip_block $delay_master $name]
    $cell setLocation {*}[$register getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::chip_block ${name}_out]
    [$cell findITerm X] connect $net
    lappend delay_cells $name
  }
  $pad_pin connect $net
  incr chains
}
puts "clock: $chains output delay chains of $::env(FLOW_OUTPUT_DELAY_CELLS) $::env(FLOW_OUTPUT_DELAY_CELL)"

# global_connect skips dont_touch cells, so the chains are connected first
global_connect
set_dont_touch [get_cells $delay_cells]
set_false_path -to [get_ports {out_valid out_data[*]}]

estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
set faults [supply_faults]
if {[llength $faults] > 0} {
  error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
