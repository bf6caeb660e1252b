# openroad -exit -no_init flow/eco.tcl, with ECO_DB, ECO_OUT, ECO_SLOW and
# ECO_FAST (the tables of flow/bus_timing.tcl) and ECO_REPORTS in the
# environment. The delay chains of the output bus are rebuilt for the bus
# targets, then the changed nets are routed again on the routed database.

read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set_thread_count 8

# fast corner delays of the chain cells, and slow over fast with the derates
set cell_delays {sg13g2_dlygate4sd3_1 0.250 sg13g2_dlygate4sd2_1 0.130 sg13g2_dlygate4sd1_1 0.091}
set ratio 2.6

# Each bit first gets the hold target with a guard for the difference to
# sign-off's extraction. What a bit has beyond both targets is split evenly,
# and a bit short of their sum keeps hold and gives up setup, since a hold
# miss cannot be traded against the clock period.
set setup_target [expr {$::env(FLOW_BUS_SETUP) + 0.05}]
set hold_target [expr {$::env(FLOW_BUS_HOLD) + 0.05}]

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
  set drive {}
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set drive [$iterm getInst]
    }
  }
  if {$drive eq {} || ![string match *drive [$drive getName]]} {
    error "eco: $port has no pad driver"
  }
  set net [[$drive findITerm A] getNet]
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
  set bit_setup [dict get $setup $port]
  set bit_hold [dict get $hold $port]
  set excess [expr {$bit_setup - $setup_target + ($bit_hold - $hold_target) * $ratio}]
  set wanted [expr {$hold_target + max(0.0, $excess) / (1.0 + $ratio)}]
  set target [expr {max(0.091, $now + $wanted - $bit_hold)}]
  set masters {}
  set count [expr {int($target / 0.250)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend masters sg13g2_dlygate4sd3_1
  }

  # the rest by the smallest set of short cells that covers it
  set rest [expr {$target - 0.250 * $count}]
  foreach {delay cells} {
    0.000 {}
    0.091 {sg13g2_dlygate4sd1_1}
    0.130 {sg13g2_dlygate4sd2_1}
    0.182 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
    0.221 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
    0.250 {sg13g2_dlygate4sd3_1}
  } {
    if {$delay >= $rest - 0.01} {
      lappend masters {*}$cells
      break
    }
  }
  if {$masters eq {}} {
    lappend masters sg13g2_dlygate4sd1_1
  }
  set old [lmap cell $chain {[$cell getMaster] getName}]
  puts [format "eco: %-13s setup %6.3f hold %6.3f, chain %.3f to %.3f ns, %d to %d cells" $port \
    [dict get $setup $port] [dict get $hold $port] $now $target [llength $old] [llength $masters]]
  if {$old ne $masters} {
    lappend plans [list $drive $chain $net $masters]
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
  lassign $plan drive chain source masters
  lassign [[lindex $chain 0] getLocation] x y
  set base [regsub {drive$} [$drive getName] {}]
  set outputs {}
  $drive setDoNotTouch 0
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
  [$drive findITerm A] connect $net
  $drive setDoNotTouch 1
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
