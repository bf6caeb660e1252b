# openroad -exit -no_init flow/eco.tcl, with ECO_DB, ECO_OUT, ECO_SLOW and
# ECO_FAST (the tables of flow/bus_timing.tcl) and ECO_REPORTS in the
# environment. The delay chains of the output bus are rebuilt so that each
# bit's setup slack at the slow corner and hold slack at the fast corner come
# out equal, then the changed nets are routed again on the routed database.

read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set_thread_count 8

# fast corner delays of the chain cells, and slow over fast
set cell_delays {sg13g2_dlygate4sd3_1 0.250 sg13g2_dlygate4sd2_1 0.130 sg13g2_dlygate4sd1_1 0.091}
set ratio 2.4

proc read_slacks {path column} {
  set slacks [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
      dict set slacks [lindex $line 0] [lindex $line $column]
    }
  }
  close $file
  return $slacks
}
set setup [read_slacks $::env(ECO_SLOW) 1]
set hold [read_slacks $::env(ECO_FAST) 2]

# chains to rebuild
set plans {}
foreach pad [chip_pads] {
  set port [pad_key $pad]
  if {![regexp {^out_(data|valid)} $port] || ![dict exists $setup $port]} {
    continue
  }
  set chain {}
  set net [[$pad findITerm c2p] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match *delay* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {$chain eq {}} {
    error "eco: $port has no delay chain"
  }
  set now 0.0
  foreach cell $chain {
    set now [expr {$now + [dict get $cell_delays [[$cell getMaster] getName]]}]
  }
  set shift [expr {([dict get $setup $port] - [dict get $hold $port]) / (1.0 + $ratio)}]
  set target [expr {max(0.091, $now + $shift)}]
  set masters {}
  set count [expr {int($target / 0.250)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend masters sg13g2_dlygate4sd3_1
  }
  set rest [expr {$target - 0.250 * $count}]
  if {$rest > 0.190} {
    lappend masters sg13g2_dlygate4sd3_1
  } elseif {$rest > 0.110} {
    lappend masters sg13g2_dlygate4sd2_1
  } elseif {$rest > 0.045 || $masters eq {}} {
    lappend masters sg13g2_dlygate4sd1_1
  }
  set old [lmap cell $chain {[$cell getMaster] getName}]
  puts [format "eco: %-13s setup %6.3f hold %6.3f, chain %.3f to %.3f ns, %d to %d cells" $port \
    [dict get $setup $port] [dict get $hold $port] $now $target [llength $old] [llength $masters]]
  if {$old ne $masters} {
    lappend plans [list $pad $chain $net $masters]
  }
}

# only the new cells may move
start_incremental
set fixed {}
foreach inst [$::chip_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

set added {}
foreach plan $plans {
  lassign $plan pad chain source masters
  lassign [[lindex $chain 0] getLocation] x y
  set base [regsub -all {[^A-Za-z0-9]+} [pad_key $pad] _]
  set outputs {}
  foreach cell $chain {
    $cell setDoNotTouch 0
    lappend outputs [[$cell findITerm X] getNet]
  }
  foreach cell $chain {
    odb::dbInst_destroy $cell
  }
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
  }
  if {[$source getWire] ne "NULL"} {
    odb::dbWire_destroy [$source getWire]
  }
  set net $source
  set index 0
  foreach master $masters {
    set name "${base}eco$index"
    set cell [odb::dbInst_create $::chip_block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::chip_block ${name}_out]
    [$cell findITerm X] connect $net
    lappend added $cell
    incr index
  }
  [$pad findITerm c2p] connect $net
}
puts "eco: [llength $plans] chains rebuilt with [llength $added] cells"

global_connect
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
foreach cell $added {
  $cell setDoNotTouch 1
}
check_placement
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

repair_antenna_rounds $::env(ECO_REPORTS)/eco_route_drc.rpt
finish_eco $::env(ECO_OUT)
