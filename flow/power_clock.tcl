source [file join [file dirname [file normalize [info script]]] power_session.tcl]

set tree [read_names $::env(POWER_CELLS)]
set missing $tree
set stream [open $::env(POWER_OUT)/clock_cells.$corner_name.tsv w]
puts $stream [join {instance master parents loads sinks wire_f pin_f slew_s} \t]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  if {![dict exists $tree $name]} {
    continue
  }
  dict unset missing $name
  set parents {}
  set loads 0
  set sinks 0
  set wire 0.0
  set pin_cap 0.0
  set slew 0.0
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend parents [plain [$driver instance]]
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend parents [get_full_name $port]
      }
      continue
    }
    set wire [expr {$wire + [$net wire_capacitance [sta::cmd_scene] max]}]
    set pin_cap [expr {$pin_cap + [$net pin_capacitance [sta::cmd_scene] max]}]
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max $slew [$vertex slew rise max] [$vertex slew fall max]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set other [plain [$load instance]]
      if {[get_property [$load instance] ref_name] eq "sg13g2_antennanp"} {
        continue
      }
      incr loads
      if {![dict exists $tree $other]} {
        incr sinks
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts $stream [join [list $name [get_property $inst ref_name] [join [lsort -unique $parents] ,] $loads $sinks $wire $pin_cap $slew] \t]
}
close $stream
if {[dict size $missing] > 0} {
  fail "[dict size $missing] clock tree cells are not in the database, such as [lindex [dict keys $missing] 0]"
}

# clock pins of every register and macro
set stream [open $::env(POWER_OUT)/clock_pins.$corner_name.tsv w]
puts $stream [join {pin macro slew_s} \t]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set macro [[sta::sta_to_db_inst [$pin instance]] getMaster]
  puts $stream [join [list [plain $pin] [$macro isBlock] [tcl::mathfunc::max [$vertex slew rise max] [$vertex slew fall max]]] \t]
}
close $stream
