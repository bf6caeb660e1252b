# openroad -exit -no_init flow/report_timing.tcl, with REPORT_DB and
# REPORT_SDC (a mode's constraints) in the environment; one corner is loaded
# at a time, so that a generated clock's latency does not mix corners

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
lassign [dict get $corners $corner] cells pads sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/$cells.lib
read_liberty $platform/$pads.lib
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

puts "timing: [file tail $::env(REPORT_SDC)] at the $corner corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3

# cells, with the buffers and tie cells that the flow added counted apart
set counts [dict create logic 0 buffers 0 ties 0 macros 0 pads 0]
set areas [dict create logic 0.0 buffers 0.0 ties 0.0]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    dict incr counts macros
    continue
  }
  if {[string match PAD* $type] || [string match bondpad* $name]} {
    if {[string match sg13g2_IOPad* $name]} {
      dict incr counts pads
    }
    continue
  }
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    set kind ties
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
puts [format "cells: %d logic (%.0f um2), %d buffers (%.0f um2), %d tie cells (%.0f um2), %d macros, %d pads" \
  [dict get $counts logic] [dict get $areas logic] [dict get $counts buffers] [dict get $areas buffers] \
  [dict get $counts ties] [dict get $areas ties] [dict get $counts macros] [dict get $counts pads]]
