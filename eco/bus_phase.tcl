# openroad -exit -no_init eco/bus_phase.tcl, with ECO_DB, ECO_OUT,
# ECO_REPORTS, BUS_PHASE_BRANCH (the masters of the out_clk branch, inverter
# first) and the routing settings in the environment. With BUS_PHASE_CHAINS
# set to remove, the output bus chains are removed, with buffer they are
# taken down to sg13g2_buf_1, and unset the chains are left as they are (a
# second round that only resizes the branch).

read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set_thread_count 8

proc new_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "bus_phase: no master $master_name"
  }
  set cell [odb::dbInst_create $::chip_block $master $name]
  if {$cell eq "NULL"} {
    error "bus_phase: $name of $master_name was not created"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc join_pin {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "bus_phase: [[$cell getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  if {[$iterm getNet] ne $net} {
    error "bus_phase: [$cell getName]/$pin is not on [$net getName]"
  }
}

proc output_pin {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "bus_phase: [$cell getName] has no output"
}

proc destroy_cell {cell} {
  set name [$cell getName]
  odb::dbInst_destroy $cell
  if {[$::chip_block findInst $name] ne "NULL"} {
    error "bus_phase: $name is still in the database"
  }
}

# chains of the bus, each from the register's net to the pad driver
set chains {}
foreach pad [chip_pads] {
  set port [pad_key $pad]
  if {![regexp {^out_(data|valid)} $port]} {
    continue
  }
  set drive {}
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set drive [$iterm getInst]
    }
  }
  if {$drive eq {} || ![string match *drive [$drive getName]]} {
    error "bus_phase: $port has no pad driver"
  }
  set chain {}
  set net [[$drive findITerm A] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match *eco* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  lappend chains [list $port $drive $chain $net]
}
if {[llength $chains] != 17} {
  error "bus_phase: [llength $chains] bus pads found, 17 expected"
}

# The chains go before the incremental global route starts, so that the
# router takes the joined nets as new ones.
set before [snapshot]
set chain_mode [expr {[info exists ::env(BUS_PHASE_CHAINS)] ? $::env(BUS_PHASE_CHAINS) : ""}]
set removed 0
set reduced 0
foreach entry $chains {
  lassign $entry port drive chain source
  if {$chain_mode eq "" || $chain eq {}} {
    continue
  }
  $drive setDoNotTouch 0
  foreach cell $chain {
    $cell setDoNotTouch 0
  }
  if {$chain_mode eq "remove"} {
    set outputs [lmap cell $chain {[$cell findITerm X] getNet}]
    foreach cell $chain {
      destroy_cell $cell
      incr removed
    }
    foreach output $outputs {
      foreach iterm [$output getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $output
    }
    set held [$source isDoNotTouch]
    $source setDoNotTouch 0
    join_pin $drive A $source
    $source setDoNotTouch $held
    if {[$source getWire] ne "NULL"} {
      odb::dbWire_destroy [$source getWire]
    }
  } elseif {$chain_mode eq "buffer"} {
    foreach cell $chain {
      swap_master $cell [[ord::get_db] findMaster sg13g2_buf_1]
      $cell setDoNotTouch 1
      incr reduced
    }
  } else {
    error "bus_phase: BUS_PHASE_CHAINS is $chain_mode, not remove or buffer"
  }
  $drive setDoNotTouch 1
}
puts "bus_phase: $removed chain cells removed, $reduced taken down to sg13g2_buf_1"

start_incremental

# the out_clk branch: leaf, inverter, delay cells, pad
set leaf [$::chip_block findInst bus_clock_out_clk]
set pad [$::chip_block findInst u_pad_out_clk]
if {$leaf eq "NULL" || $pad eq "NULL"} {
  error "bus_phase: no bus_clock_out_clk or u_pad_out_clk"
}
set pad_pin [$pad findITerm c2p]
set pad_net [$pad_pin getNet]
set leaf_net [[$leaf findITerm X] getNet]

# an earlier round's branch is taken out first
set old_branch {}
set net $pad_net
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq $leaf} {
    break
  }
  if {$driver eq {} || ![string match bus_phase_* [$driver getName]]} {
    error "bus_phase: the out_clk pad is driven by [expr {$driver eq {} ? {nothing} : [$driver getName]}]"
  }
  set old_branch [linsert $old_branch 0 $driver]
  set net [[$driver findITerm A] getNet]
}
set held [list [$leaf isDoNotTouch] [$leaf_net isDoNotTouch]]
$leaf setDoNotTouch 0
$leaf_net setDoNotTouch 0
$pad_net setDoNotTouch 0
set location [$leaf getLocation]
foreach cell $old_branch {
  $cell setDoNotTouch 0
}
foreach cell $old_branch {
  set output [[$cell findITerm [output_pin $cell]] getNet]
  set location [$cell getLocation]
  destroy_cell $cell
  if {$output ne $pad_net} {
    odb::dbNet_destroy $output
  }
}

set net $leaf_net
set index 0
set branch {}
foreach master $::env(BUS_PHASE_BRANCH) {
  set name [expr {$index == 0 ? "bus_phase_invert" : "bus_phase_delay$index"}]
  set cell [new_cell $master $name $location]
  if {$index == 0 && [$cell findITerm Y] eq "NULL"} {
    error "bus_phase: $master is not an inverter"
  }
  join_pin $cell A $net
  set net [odb::dbNet_create $::chip_block ${name}_out]
  $net setSigType CLOCK
  join_pin $cell [output_pin $cell] $net
  lappend branch $cell
  incr index
}
join_pin $pad c2p $net
if {$pad_net ne $leaf_net} {
  odb::dbNet_destroy $pad_net
}
puts "bus_phase: branch of [llength $branch] cells: [lmap cell $branch {[$cell getMaster] getName}]"

route_changes $before $::env(ECO_REPORTS)/route_drc.rpt
foreach cell $branch {
  $cell setDoNotTouch 1
}
$leaf setDoNotTouch [lindex $held 0]
$leaf_net setDoNotTouch [lindex $held 1]
repair_antenna_rounds $::env(ECO_REPORTS)/route_drc.rpt
finish_eco $::env(ECO_OUT)
