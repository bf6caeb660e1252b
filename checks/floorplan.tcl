# openroad -exit -no_init checks/floorplan.tcl, with CHECK_INPUT (an .odb or
# .def) and CHECK_SETTINGS (the flow's config.mk) in the environment;
# a setting given in the environment wins over the file, as on make's
# command line

set project [file dirname [file dirname [file normalize [info script]]]]
set input $::env(CHECK_INPUT)
set settings_file $::env(CHECK_SETTINGS)
foreach path [list $input $settings_file] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

# settings
set channel [open $settings_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]
      && ![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
close $channel
foreach name {FLOW_UTILIZATION FLOW_UTILIZATION_BAND FLOW_KEEPOUT FLOW_CHANNEL
    FLOW_CELL_AREA_UM2 MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    error "$settings_file does not set $name"
  }
}

# database
switch -- [file extension $input] {
  .odb {
    read_db $input
  }
  .def {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
    read_lef $platform/sg13g2_tech.lef
    foreach lef [list $platform/sg13g2_stdcell.lef $platform/sg13g2_io.lef $platform/bondpad_70x70.lef \
        $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.lef] {
      read_lef $lef
    }
    read_def $input
  }
  default {
    error "$input is neither an .odb nor a .def"
  }
}
source $project/flow/setup.tcl

set passed 0
set failed 0
proc report {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    foreach fault $faults {
      puts "FAIL $name: $fault"
    }
    incr ::failed
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set macros [chip_macros]
set pads [chip_pads]
if {[llength $macros] == 0 || [llength $pads] == 0} {
  error "$input holds no macros or no pads"
}
set die [$::chip_block getDieArea]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1

# signal routing from the database's DEF: layer, and the points of each segment
file mkdir $project/build/flow
set def_file $project/build/flow/floorplan_check_[pid].def
write_def $def_file
set channel [open $def_file]
set def_text [read $channel]
close $channel
file delete $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
set routes {}
if {$nets_start >= 0} {
  set layer ""
  set previous {}
  foreach token [regexp -all -inline {ROUTED|NEW|\(\s*[-0-9*]+\s+[-0-9*]+(?:\s+[-0-9]+)?\s*\)|\S+} \
      [string range $def_text $nets_start $nets_end]] {
    if {$token in {ROUTED NEW}} {
      set layer next
      set previous {}
    } elseif {$layer eq "next"} {
      set layer $token
    } elseif {[regexp {^\(\s*([-0-9*]+)\s+([-0-9*]+)} $token -> x y]} {
      if {$x eq "*"} { set x [lindex $previous 0] }
      if {$y eq "*"} { set y [lindex $previous 1] }
      if {$previous ne {}} {
        lappend routes [list $layer {*}$previous $x $y]
      }
      set previous [list $x $y]
    } elseif {$layer ne "" && [$::chip_tech findVia $token] ne "NULL"} {
      lappend routes [list [[[$::chip_tech findVia $token] getBottomLayer] getName] {*}$previous {*}$previous]
    }
  }
}

# utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$::chip_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $::dbu / $::dbu}]
set placed [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $::env(FLOW_KEEPOUT) ** 2)}]
set area_note "cells measured"

# The band holds the starting utilization, so with the cell area of the
# frozen netlist pinned the measured figure is only reported.
if {$::env(FLOW_CELL_AREA_UM2) ne ""} {
  set cell_area $::env(FLOW_CELL_AREA_UM2)
  set area_note [format "cells taken from FLOW_CELL_AREA_UM2; %.1f%% with the cells placed here" $placed]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $::env(FLOW_KEEPOUT) ** 2)}]
set faults {}
if {abs($utilization - $::env(FLOW_UTILIZATION)) > $::env(FLOW_UTILIZATION_BAND)} {
  lappend faults [format "%.1f%% is outside %s +- %s%% (%s)" $utilization \
    $::env(FLOW_UTILIZATION) $::env(FLOW_UTILIZATION_BAND) $area_note]
}
report utilization $faults [format "%.1f%% (%s)" $utilization $area_note]

# keep-out
set faults {}
foreach inst [$::chip_block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend faults "instance [$inst getName] lies in the keep-out"
  }
}
foreach row [$::chip_block getRows] {
  if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend faults "row [$row getName] enters the keep-out"
  }
}
set top_number [[$::chip_tech findLayer TopMetal1] getNumber]
foreach net [$::chip_block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layer [$via getBottomLayer]
      }
      if {[$layer getNumber] < $top_number && [overlaps $sbox $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend faults "[$net getName] has a [$layer getName] shape in the keep-out"
      }
    }
  }
}
foreach route $routes {
  lassign $route layer x0 y0 x1 y1
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  if {$low < $keep_x1 && $high >= $keep_x0 && min($y0, $y1) < $keep_y1 && max($y0, $y1) >= $keep_y0
      && [[$::chip_tech findLayer $layer] getNumber] < $top_number} {
    lappend faults "a $layer wire at ($x0 $y0) enters the keep-out"
  }
}
set blocked 0
foreach blockage [$::chip_block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0
      && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend faults "no placement blockage covers the keep-out"
}
set obstructed {}
foreach obstruction [$::chip_block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
  if {$layer ni $obstructed} {
    lappend faults "no $layer obstruction covers the keep-out"
  }
}
report keep-out $faults "no instance, row or shape below TopMetal1 in [expr {$::env(FLOW_KEEPOUT)}] um square"

# pads
set faults {}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $pads {
  set key [pad_key $inst]
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side ne [pad_side $key]} {
    lappend faults "$key is on the $side side, not the [pad_side $key] side"
  }
  if {[string match {v*_s*} $key] && [$box xMin] < $keep_x1} {
    lappend faults "$key is not east of the keep-out"
  }
  if {$key eq "sen_clk" && abs(([$box yMin] + [$box yMax]) / 2 - $die_middle) > [$box getDX]} {
    lappend faults "sen_clk is not at the centre of the west side"
  }
}
report pads $faults "[llength $pads] pads on their sides"

# macros
set faults {}
set edges [dict create]
foreach inst $macros {
  dict set edges $inst [macro_pin_edge $inst]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name is [$inst getOrient]"
    continue
  }
  set edge [dict get $edges $inst]
  if {$edge ni {top bottom}} {
    lappend faults "$name has its pins on more than one edge"
    continue
  }
  # nearest macro or core edge in front of the pins
  if {$edge eq "top"} {
    set front [$box yMax]
    set distance [expr {$core_y1 - $front}]
  } else {
    set front [$box yMin]
    set distance [expr {$front - $core_y0}]
  }
  set facing ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
      continue
    }
    set gap [expr {$edge eq "top" ? [$other_box yMin] - $front : $front - [$other_box yMax]}]
    if {$gap >= 0 && $gap < $distance} {
      set distance $gap
      set facing $other
    }
  }
  set needed [um [expr {0.9 * $::env(FLOW_CHANNEL)}]]
  if {[macro_role $inst] eq "fifo"} {
    if {$distance < $needed} {
      lappend faults "$name has [expr {$distance / $::dbu}] um in front of its pins"
    }
  } elseif {$facing eq "" || [macro_role $facing] eq "fifo" || $distance < $needed
      || [dict get $edges $facing] ne [expr {$edge eq "top" ? "bottom" : "top"}]} {
    lappend faults "$name does not face a channel shared with another bitmap macro"
  }
}
report macros $faults "[llength $macros] macros R0 or MX, pins facing their channels"

# scan
set faults {}
set scan {}
set plain 0
foreach inst [$::chip_block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SCE] ne "NULL"} {
    lappend scan $inst
  } else {
    incr plain
  }
}
if {[llength $scan] == 0} {
  lappend faults "no scan flops"
}
if {$plain > 0} {
  lappend faults "$plain flops without scan"
}
report scan $faults "[llength $scan] scan flops, chain not checked"

# supply pins
set faults [lmap pin [supply_faults] {format "%s is on no supply net" $pin}]
report supply $faults "every supply pin on its net"

# routing layers
set faults {}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {$::env($name) ni $allowed} {
    lappend faults "$name is $::env($name)"
  }
}
set top_signal [[$::chip_tech findLayer Metal5] getRoutingLevel]
if {[$::chip_block getMaxRoutingLayer] > $top_signal} {
  lappend faults "the database allows signal routing up to level [$::chip_block getMaxRoutingLayer]"
}
foreach route $routes {
  if {[lindex $route 0] ni $allowed} {
    lappend faults "a signal wire on [lindex $route 0] at ([lindex $route 1] [lindex $route 2])"
  }
}
report routing $faults "signals on Metal1 to Metal5, [llength $routes] wire segments read"

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
