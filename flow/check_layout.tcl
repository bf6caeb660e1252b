source $::env(FLOW_DIR)/setup.tcl

# macros
set faults {}
set grid [$::chip_tech getManufacturingGrid]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set macros [chip_macros]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name is [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend faults "$name is not inside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other ne $inst
        && [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin]
        && [[$other getBBox] yMin] < [$box yMax] && [[$other getBBox] yMax] > [$box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# supply pins
foreach pin [supply_faults] {
  lappend faults "$pin is on no supply net"
}
foreach fault $faults {
  puts "layout: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in macros or supply pins"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "layout: [llength $macros] macros legal, every supply pin connected, grid checked"
