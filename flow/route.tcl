source $::env(FLOW_DIR)/setup.tcl

# Metal2 is kept emptier than the layers above, since a crowded Metal2
# slows detailed routing most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a
# long wire into a macro input or out to a gate. Each such pin gets a diode
# beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach macro [chip_macros] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend pins $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "BLOCK"} {
          lappend pins $other
        }
      }
    }
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [[$pin getInst] getLocation] x y
      }
      set inst [odb::dbInst_create $::chip_block $diode "antenna_[incr count]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
}
puts "route: $count antenna diodes at the SRAM pins"

detailed_placement
check_placement -verbose
global_connect
set faults [supply_faults]
if {[llength $faults] > 0} {
  error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
}

# The stage's timing repair holds each mode in turn (hold.tcl), so the flow's
# helper is replaced with one that repairs setup alone and then hold by mode.
source $::env(FLOW_DIR)/hold.tcl
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup
  repair_hold_by_mode $::env(HOLD_SLACK_MARGIN)
}
