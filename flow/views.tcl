# openroad -exit -no_init flow/views.tcl, with VIEW_CORNER, VIEW_DB,
# VIEW_SPEF_DIR (the corners' SPEF from flow/extract.tcl), VIEW_SDC and
# VIEW_DIR in the environment. One corner is loaded a session, so that a view
# never takes another corner's clock-to-output.

source $::env(FLOW_DIR)/parasitics.tcl
set corner $::env(VIEW_CORNER)
read_corner_liberty $corner
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/kolyma_efc.lef
  write_sdc -no_timestamp $::env(VIEW_DIR)/kolyma_efc.sdc

  # the antenna diodes stay, since the SPEF holds their pins
  set removed {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {COVER PAD_SPACER CORE_SPACER}} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $::env(VIEW_DIR)/kolyma_efc.v
}

# forwarded clocks
# A generated clock on an output port would be the related pin of that port's
# own arcs, which a reader drops. It is deleted for the model alone, after the
# SDC view is written, so that its master reaches the port as a clock path.
set forwarded {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach pin [$clock sources] {
    if {[get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend forwarded [get_full_name $pin]
      delete_generated_clock $clock
      break
    }
  }
}

# clock to forwarded port, as STA times it
# write_timing_model sets the derates and the board's load aside, and tables
# the load, so the figures are taken without derates and at the SDC's load.
unset_timing_derate
set reached {}
foreach port $forwarded {
  set load [lindex [sta::port_ext_pin_cap [get_ports $port] max] 0]
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [$clock sources] 0]]
    foreach edge {rise fall} edge_time [lrange [$clock waveform] 0 1] {
      foreach transition {rise fall} {
        set ends [find_timing_paths -unconstrained -${edge}_from $clock -${transition}_to [get_ports $port] -path_delay max]
        if {$ends eq ""} {
          continue
        }
        set delay [expr {([[lindex $ends 0] data_arrival_time] - $edge_time) * 1e9}]
        dict set reached $port $source $edge $transition $delay
        puts [format "views: %s %s %s to %s %s %.4f ns at %.2f pF (STA)" \
          $corner [get_name $clock] $edge $port $transition $delay [expr {$load * 1e12}]]
      }
    }
  }
}

set library $::env(VIEW_DIR)/kolyma_efc_$corner.lib
write_timing_model -library_name kolyma_efc_$corner $library

# Every clock edge that reaches an output is written with a rise and a fall
# table, also for a transition that no path gives. write_timing_model reads
# that transition's delay from a value it never set, and a forwarded clock's
# fall edge got a rise of -4.85 ns. Such tables are dropped, and what stays is
# the tool's own value.
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "views: a group at $start of the model is not closed"
}

set handle [open $library]
set text [read $handle]
close $handle
foreach port $forwarded {
  if {![dict exists $reached $port]} {
    error "views: no clock reaches $port"
  }
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "views: no pin $port in $library"
  }
  set end [group_end $text $start]
  set pin [string range $text $start $end]

  set edited ""
  set cursor 0
  set kept 0
  while {[regexp -indices -start $cursor {\n *timing\(\) \{} $pin found]} {
    set group [lindex $found 0]
    set group_close [group_end $pin $group]
    set timing [string range $pin $group $group_close]
    if {![regexp {related_pin : "([^"]+)";} $timing -> related]
        || ![regexp {timing_type : (rising|falling)_edge;} $timing -> edge_name]} {
      error "views: a timing group of $port is not an edge arc:\n$timing"
    }
    set edge [dict get {rising rise falling fall} $edge_name]
    foreach transition {rise fall} {
      if {[dict exists $reached $port $related $edge $transition]} {
        incr kept
        continue
      }
      set tables [format {\n *(cell_%1$s|%1$s_transition)\([^)]*\) \{[^{}]*\}} $transition]
      set dropped [regsub -all $tables $timing "" timing]
      if {$dropped != 2} {
        error "views: $dropped tables of $port $transition after $related $edge, expected 2"
      }
      puts "views: $corner $port ${edge_name}_edge from $related, cell_$transition and ${transition}_transition dropped, no path"
    }
    if {![regexp {cell_(rise|fall)\(} $timing]} {
      set timing ""
    }
    append edited [string range $pin $cursor $group-1] $timing
    set cursor [expr {$group_close + 1}]
  }
  append edited [string range $pin $cursor end]

  set expected 0
  dict for {source edges} [dict get $reached $port] {
    dict for {edge transitions} $edges {
      incr expected [dict size $transitions]
    }
  }
  if {$kept != $expected} {
    error "views: the model of $port keeps $kept transitions, STA reaches $expected"
  }
  set text [string replace $text $start $end $edited]
}

set handle [open $library w]
puts -nonewline $handle $text
close $handle
