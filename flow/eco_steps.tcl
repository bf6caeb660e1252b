# shared by the ECO rounds: the session, load and slew repair by sizing, and
# the incremental routing of what changed

proc eco_session {spef_dir} {
  uplevel #0 source $::env(FLOW_DIR)/parasitics.tcl
  define_corners slow fast
  read_corner_liberty slow -corner slow
  read_corner_liberty fast -corner fast
  read_db $::env(ECO_DB)
  uplevel #0 source $::env(FLOW_DIR)/setup.tcl
  set_thread_count 8
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  uplevel #0 source $::env(FLOW_DIR)/layer_rc.tcl
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

  # the output bus is judged one corner at a time by bus_timing.tcl
  set_false_path -to [get_ports {out_valid out_data[*]}]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# one corner loaded, as sign-off loads it
proc corner_session {corner sdc} {
  uplevel #0 source $::env(FLOW_DIR)/parasitics.tcl
  read_corner_liberty $corner
  read_db $::env(ECO_DB)
  uplevel #0 source $::env(FLOW_DIR)/setup.tcl
  set_thread_count 8
  set ::clock_tree_built 1
  read_sdc $sdc
  uplevel #0 source $::env(FLOW_DIR)/layer_rc.tcl
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# the first cell above a clock pin that is not a buffer
proc clock_cell {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# arrival midway between early and late, as sign-off's port band takes it
proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc snapshot {} {
  set places [dict create]
  foreach inst [$::chip_block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc start_incremental {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  remove_fillers
  global_route -start_incremental
}

# Masters whose outputs may drive 300 fF (the _1 sizes) lose their limit
# first when a neighbour is routed again, since the added coupling is a
# larger share of what they may drive. They are held to 270 fF.
set ::small_load_limit 0.3
set ::small_load_margin 0.27
set ::pad_slew_margin 1.08

proc small_load_masters {} {
  lassign [dict get $::corner_views slow] cells
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib]
  set cell {}
  set masters {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit] && $limit <= $::small_load_limit} {
      dict set masters $cell 1
    }
  }
  close $file
  if {[dict size $masters] == 0} {
    error "no cell with a $::small_load_limit pF load limit in $cells.lib"
  }
  return $masters
}

proc violators {checks} {
  sta::redirect_string_begin
  report_check_types {*}$checks -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit value]} {
      lappend found [list $name $value]
    }
  }
  return $found
}

# pins over their slew or load limit, and pins of small masters over the margin
proc violating_pins {} {
  set pins [lmap found [violators {-max_slew -max_capacitance}] {lindex $found 0}]
  set_max_capacitance $::small_load_margin [current_design]
  foreach found [violators -max_capacitance] {
    set name [lindex $found 0]
    set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {$cell ne "" && [dict exists $::small_masters [get_property $cell ref_name]]} {
      lappend pins $name
    }
  }
  # a loose design limit, so that each pin's own limit applies again
  set_max_capacitance 100 [current_design]
  # An input pad's core side within 10% of the constraints' 1.2 ns: sign-off
  # read test_mode's p2c at 1.223 ns on r13, where these sessions read less.
  foreach pin [get_pins -quiet u_pad_*/p2c] {
    if {[get_property $pin slew_max] > $::pad_slew_margin} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

proc pad_count {pins} {
  return [llength [lsearch -all -glob $pins u_pad_*]]
}

proc swap_master {inst master} {
  if {![$inst swapMaster $master]} {
    error "eco: swapMaster refused [$master getName] for [$inst getName]"
  }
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

# Repair on parasitics read from SPEF sizes new wires from wire load models
# (EST-0027) and leaves misses on long nets. The driver of each pin still over
# its limit is taken one size up. Where it is already the largest of its
# kind, a buffer takes the loads: beside the driver for a load miss on it,
# beside the load pin for a slew miss at the end of a long wire.
proc size_for_loads {prefix} {
  set ::small_masters [small_load_masters]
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
        swap_master $inst $master
        incr upsized
      }
    }
    puts "eco: round $round took $upsized drivers one size up"
    if {$upsized == 0} {
      break
    }
  }

  set buffered 0
  foreach name [violating_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set net [$iterm getNet]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      # An input pad's core side (p2c) that drives a long net takes a buffer
      # at its pin, which legalizing moves into the core (r13: test_mode's
      # p2c at 1.223 ns, which repair_design left). The board side of an
      # output pad is the board's load and stays.
      if {[[$iterm getMTerm] getName] ne "p2c"} {
        continue
      }
      incr buffered
      set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      lassign [$iterm getAvgXY] found x y
      buffer_beside $net $loads [list $x $y] [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}_pad_buffer$buffered
      continue
    }
    incr buffered
    if {[$iterm isOutputSignal]} {
      set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      buffer_beside $net $loads [$inst getLocation] [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}_load_buffer$buffered
    } else {
      lassign [$iterm getAvgXY] found x y
      buffer_beside $net [list $iterm] [list $x $y] [[ord::get_db] findMaster sg13g2_buf_4] ${prefix}_slew_buffer$buffered
    }
  }
  puts "eco: $buffered buffers for the misses left"
}

# only new and resized cells move, and nets on a changed cell are routed again
proc route_changes {before drc_report} {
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
  detailed_route -output_drc $drc_report -verbose 1
}

# rerouted nets can break antenna rules again
proc repair_antenna_rounds {drc_report} {
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
  }
}

proc finish_eco {output} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set faults [supply_faults]
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
  }
  check_antennas
  write_db $output
}
