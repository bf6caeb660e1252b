# openroad -exit -no_init flow/eco.tcl, with ECO_DB, ECO_OUT, ECO_BRANCH (the
# delay cells that flow/bus_branch.tcl chose for the out_clk branch),
# ECO_PORT_DELAYS (cells and buffer counts from flow/port_clock.tcl) and
# ECO_REPORTS in the environment. The branch between the out_clk inverter and
# its pad is rebuilt, the output registers' clock cells are delayed, then the
# changed nets are routed again.

read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set_thread_count 8

# present branch, from the pad back to the inverter
set pad [$::chip_block findInst u_pad_out_clk]
set pad_pin [$pad findITerm c2p]
set pad_net [$pad_pin getNet]
set branch {}
set net $pad_net
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    error "eco: the out_clk pad has no driver"
  }
  if {[$driver findITerm Y] ne "NULL"} {
    break
  }
  if {![string match bus_clock_delay* [$driver getName]]} {
    error "eco: [$driver getName] drives the out_clk branch"
  }
  set branch [linsert $branch 0 $driver]
  set net [[$driver findITerm A] getNet]
}
set invert_net $net
set old [lmap cell $branch {[$cell getMaster] getName}]
puts "eco: out_clk branch $old, wanted $::env(ECO_BRANCH)"
set delays 0
foreach {cell count} $::env(ECO_PORT_DELAYS) {
  incr delays $count
}
if {$old eq $::env(ECO_BRANCH) && $delays == 0} {
  write_db $::env(ECO_OUT)
  exit
}

set before [snapshot]
start_incremental
set added {}
if {$old ne $::env(ECO_BRANCH)} {
  set location [[lindex $branch 0] getLocation]

  # dont_touch comes off the whole branch first, since destroying a cell
  # disconnects its neighbours' pins
  set outputs {}
  foreach cell $branch {
    $cell setDoNotTouch 0
    lappend outputs [[$cell findITerm X] getNet]
  }
  foreach net [list $invert_net {*}$outputs] {
    $net setDoNotTouch 0
  }
  foreach cell $branch output $outputs {
    odb::dbInst_destroy $cell
    if {$output ne $pad_net} {
      odb::dbNet_destroy $output
    }
  }
  $pad_pin disconnect
  if {$pad_net ne $invert_net && [llength [$pad_net getITerms]] == 0} {
    odb::dbNet_destroy $pad_net
  }

  set net $invert_net
  set index 0
  foreach master $::env(ECO_BRANCH) {
    set cell [odb::dbInst_create $::chip_block [[ord::get_db] findMaster $master] bus_clock_delay[incr index]]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::chip_block bus_clock_delay${index}_out]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    lappend added $cell
  }
  $pad_pin connect $net
  puts "eco: out_clk branch rebuilt with [llength $added] cells"
}

# delay buffers ahead of the clock input of each output register's clock cell
set clock_inputs {sg13g2_slgcp_1 CLK sg13g2_mux2_2 A1}
foreach {name count} $::env(ECO_PORT_DELAYS) {
  set cell [$::chip_block findInst $name]
  if {$cell eq "NULL"} {
    error "eco: no cell $name"
  }
  set pin [$cell findITerm [dict get $clock_inputs [[$cell getMaster] getName]]]
  set index [llength [lsearch -all -glob [lmap inst [$::chip_block getInsts] {$inst getName}] ${name}_tap_delay*]]
  for {set step 0} {$step < $count} {incr step} {
    delay_buffer $pin ${name}_tap_delay$index [$cell getLocation]
    incr index
  }
  puts "eco: $name delayed by $count more buffers"
}

route_changes $before $::env(ECO_REPORTS)/eco_route_drc.rpt
foreach cell $added {
  $cell setDoNotTouch 1
}
repair_antenna_rounds $::env(ECO_REPORTS)/eco_route_drc.rpt
finish_eco $::env(ECO_OUT)
