# openroad -exit -no_init flow/eco_prepare.tcl, with ECO_DB, ECO_OUT,
# ECO_REPORTS (holding spef/slow.spef and spef/fast.spef of ECO_DB),
# FLOW_SDC and the routing settings in the environment

source $::env(FLOW_DIR)/parasitics.tcl
define_corners slow fast
read_corner_liberty slow -corner slow
read_corner_liberty fast -corner fast
read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 8
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# the output bus is judged one corner at a time by bus_timing.tcl
set_false_path -to [get_ports {out_valid out_data[*]}]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_REPORTS)/spef/$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [dict create]
foreach inst [$::chip_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
remove_fillers
global_route -start_incremental

# In the test modes the SPI registers take clk through their clock mux, on a
# tree that is built for spi_sck and is shallower than the clk tree. Buffers
# on the mux's clk input bring them closer to the mean arrival of clk. Timing
# repair clones the mux for some registers, so every copy gets them.
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach mux [$::chip_block getInsts] {
  if {![string match *u_mux_spi_sck.u_cell [$mux getName]]} {
    continue
  }
  set mux_pin [$mux findITerm A1]
  set mux_name "[$mux getName]/A1"
  set start [get_property [sta::find_pin $mux_name] arrival_max_rise]
  set base [regsub -all {[^A-Za-z0-9_]} [$mux getName] _]
  set added 0.0
  for {set index 0} {$index < 12 && $added < $::env(FLOW_SPI_TEST_CLOCK_DELAY)} {incr index} {
    set buffer [odb::dbInst_create $::chip_block $delay_master ${base}_test_delay$index]
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $::chip_block ${base}_test_delay${index}_out]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$mux_pin getNet]
    [$buffer findITerm X] connect $branch
    $mux_pin connect $branch
    set added [expr {[get_property [sta::find_pin $mux_name] arrival_max_rise] - $start}]
  }
  puts [format "eco: %d buffers on the test clock of %s, %.3f ns at the slow corner" $index [$mux getName] $added]
}

# slew and load on the extracted routes, then setup and hold
repair_design -slew_margin 10 -cap_margin 10

# With the routes' parasitics read from SPEF, repair_design sizes new wires
# from wire load models (EST-0027) and leaves some misses on long nets. The
# driver of each pin still over its slew or load limit is taken one size up.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc larger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem size]} {
    return {}
  }
  foreach next {2 4 8 16} {
    if {$next > $size && ![string match sg13g2_dfrbp_2 ${stem}_$next]} {
      set found [[ord::get_db] findMaster ${stem}_$next]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return {}
}

for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach name [violating_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match PAD* [[$inst getMaster] getType]] || [$inst isDoNotTouch]} {
      continue
    }
    set master [larger_master [$inst getMaster]]
    if {$master ne {}} {
      $inst swapMaster $master
      incr upsized
    }
  }
  puts "eco: round $round took $upsized drivers one size up"
  if {$upsized == 0} {
    break
  }
}
# Where the driver is already the largest of its kind, a buffer takes the
# loads: beside the driver for a load miss on it, beside the load pin for a
# slew miss at a macro input at the end of a long wire.
proc buffer_beside {net iterms location master name} {
  set buffer [odb::dbInst_create $::chip_block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $::chip_block ${name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }
}

set buffered 0
foreach name [violating_pins] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match PAD* [[$inst getMaster] getType]] || [$inst isDoNotTouch]} {
    continue
  }
  set iterm [$inst findITerm [lindex [split $name /] end]]
  set net [$iterm getNet]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    continue
  }
  incr buffered
  if {[$iterm isOutputSignal]} {
    set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    buffer_beside $net $loads [$inst getLocation] [[ord::get_db] findMaster sg13g2_buf_8] eco_load_buffer$buffered
  } else {
    lassign [$iterm getAvgXY] found x y
    buffer_beside $net [list $iterm] [list $x $y] [[ord::get_db] findMaster sg13g2_buf_4] eco_slew_buffer$buffered
  }
}
puts "eco: $buffered buffers for the misses left"

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05

# only the new and resized cells may move
global_connect
set fixed {}
foreach inst [$::chip_block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
      && [dict get $before [$inst getName]] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement

# nets on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$::chip_block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/prepare_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set faults [supply_faults]
if {[llength $faults] > 0} {
  error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
}
check_antennas
write_db $::env(ECO_OUT)
