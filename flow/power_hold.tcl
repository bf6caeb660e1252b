source [file join [file dirname [file normalize [info script]]] power_session.tcl]

proc delay_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# registers behind or ahead of a pad through buffers and delay cells alone,
# taking the data pin only, since reset and scan enable reach every register
set port_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  set iterm [$inst findITerm c2p]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [net_driver [$iterm getNet]]
    while {$driver ne {} && ![register $driver] && [delay_cell $driver]} {
      set input [$driver findITerm A]
      set driver [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? {} : [net_driver [$input getNet]]}]
    }
    if {$driver ne {} && [register $driver]} {
      dict set port_registers [$driver getName] 1
    }
  }
  set iterm [$inst findITerm p2c]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {[$load isOutputSignal] || $other eq $inst} {
        continue
      }
      if {[register $other] && [[$load getMTerm] getName] eq "D"} {
        dict set port_registers [$other getName] 1
      } elseif {[delay_cell $other] && [[$other findITerm X] getNet] ne "NULL"} {
        lappend nets [[$other findITerm X] getNet]
      }
    }
  }
}

# endpoints and start ports of each delay cell
set cells [read_names $::env(POWER_CELLS)]
set missing $cells
set stream [open $::env(POWER_OUT)/hold_cells.$mode.tsv w]
puts $stream [join {instance master endpoint kind slack_ns} \t]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  if {![dict exists $cells $name]} {
    continue
  }
  dict unset missing $name
  set master [get_property $inst ref_name]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      puts $stream [join [list $name $master [get_full_name $start] start ""] \t]
    }
  }
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set slack [get_property $end slack_min]
    if {[$end is_top_level_port]} {
      set kind port
    } else {
      set db_inst [sta::sta_to_db_inst [$end instance]]
      if {[[$db_inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[[$db_inst getMaster] isPad]} {
        set kind port
      } elseif {[[$db_inst getMaster] isBlock]} {
        set kind macro
      } elseif {[dict exists $port_registers [$db_inst getName]]} {
        set kind "port_register:[get_property $end lib_pin_name]"
      } else {
        set kind "cell:[get_property $end lib_pin_name]"
      }
    }
    puts $stream [join [list $name $master [plain $end] $kind $slack] \t]
  }
}
close $stream
if {[dict size $missing] > 0} {
  fail "[dict size $missing] delay cells are not in the database, such as [lindex [dict keys $missing] 0]"
}
puts "power-tables: [dict size $port_registers] registers drive or are driven by a pad"
