source $::env(FLOW_DIR)/setup.tcl

# the constraints are read again on the built tree, so that every clock
# is propagated before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# a buffer at the centre of the loads, which it then drives
proc buffer_clock_loads {net iterms master name} {
  set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set buffer [odb::dbInst_create $::chip_block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $::chip_block ${name}_out]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }
}

# The tree builder holds leaves to CTS_CLUSTER_SIZE, but the root of a gated
# branch can drive more than the Liberty fanout of 8. Such loads are split by
# x into groups of eight or fewer, each behind a buffer of its own.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set splits 0
foreach net [$::chip_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {!$driven || $count <= 8} {
    continue
  }
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    buffer_clock_loads $net [lmap load $group {lindex $load 2}] $split_master "clock_split_[incr splits]"
  }
  puts "clock: [$net getName] drove $count loads, split into $groups branches"
}

# Some leaves of the tree drive registers 600 um and more away, beside the
# SRAMs and the output pads, and their clock pins then see over 150 ps of
# slew at the typical corner. Far loads get a buffer beside them, one for
# each group within 60 um.
set far_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_distance [um 250]
set far_radius [um 60]
set far_buffers 0
foreach net [$::chip_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      lappend far [list $distance $x $y $iterm]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load distance x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $far_radius} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    buffer_clock_loads $net [lmap load $group {lindex $load 3}] $far_master "clock_far_[incr far_buffers]"
  }
}
puts "clock: $far_buffers buffers beside far clock loads"

# The registers moved beside the output pads hang on short branches at the
# die edge, where clk arrives well before the mean over all its registers.
# Buffers ahead of their clock pins bring them to 0.3 ns before it, inside
# the 0.5 ns band, which leaves them the most of the output budget.
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
  if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts "clock: mean clk arrival [format %.3f $mean] ns at [llength $arrivals] registers"
set delay_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set delayed 0
foreach pad [chip_pads] {
  set path [pad_driver_path $pad]
  if {$path eq {}} {
    continue
  }
  set register [lindex $path end]
  set clock_pin [$register findITerm CLK]
  set pin_name "[$register getName]/CLK"
  set early [expr {$mean - [get_property [sta::find_pin $pin_name] arrival_max_rise]}]
  if {$early < 0.35} {
    continue
  }
  for {set index 0} {$index < 12 && $early > 0.3} {incr index} {
    set name "[$register getName]_clock_delay$index"
    set buffer [odb::dbInst_create $::chip_block $delay_buffer [regsub -all {[^A-Za-z0-9_.]} $name _]]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $::chip_block [$buffer getName]_out]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm X] connect $branch
    $clock_pin connect $branch
    estimate_parasitics -placement
    set early [expr {$mean - [get_property [sta::find_pin $pin_name] arrival_max_rise]}]
  }
  puts "clock: [$register getName] delayed by $index buffers, now [format %.3f $early] ns before the mean"
  incr delayed
}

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
