source $::env(FLOW_DIR)/setup.tcl

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set stripe [um $::env(FLOW_SCAN_STRIPE)]

proc pin_net {inst_name pin} {
  set inst [$::chip_block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "scan: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan: $inst_name/$pin is on no net"
  }
  return $net
}

proc tie_low {inst pin master} {
  set name "[$inst getName]_tie_$pin"
  set tie [odb::dbInst_create $::chip_block $master $name]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $::chip_block ${name}_out]
  [$tie findITerm L_LO] connect $net
  [$inst findITerm $pin] connect $net
}

# the clock a flop shifts on: its clock gate, or the pad or clock mux ahead
# of it. Gated branches arrive apart from the free tree, so a chain that
# crossed between them at every few flops needed a hold cell at each crossing.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match PAD* [[$driver getMaster] getType]]} {
        return [$driver getName]
      }
    }
  }
  return [$net getName]
}

# registers that drive an output pad go beside it, with the buffers between
# them, which keeps the wire to the pad out of the pin-timed budget. This
# comes ahead of stitching, so that their scan links are short.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set inset [um 15]
set moved 0
foreach pad [chip_pads] {
  set path [pad_driver_path $pad]
  if {$path eq {}} {
    continue
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [pad_side [pad_key $pad]] {
    west { set x [expr {$core_x0 + $inset}] }
    east { set x [expr {$core_x1 - $inset - [um 10]}] }
    south { set y [expr {$core_y0 + $inset}] }
    north { set y [expr {$core_y1 - $inset}] }
  }
  foreach inst $path {
    $inst setLocation $x $y
  }
  incr moved
}
puts "pads: $moved output registers moved beside their pads"

set scan_in [pin_net u_pad_scan_in p2c]
set scan_enable [pin_net u_pad_scan_en p2c]
set test_mode [pin_net u_pad_test_mode p2c]
set scan_out [pin_net u_pad_scan_out c2p]

# synchronizer stages stay out of the chain, since shifting through a first
# stage would break the crossing check
set held 0
set groups [dict create]
foreach inst [$::chip_block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[regexp {\.u_stage[12]$} [$inst getName]]} {
    tie_low $inst SCE $tie_master
    tie_low $inst SCD $tie_master
    incr held
    continue
  }
  dict lappend groups [clock_root $inst] $inst
}

# each clock's flops in stripes from south to north, alternating in x, so
# that the chain crosses between clock trees only at the group ends
proc stripe_order {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set chain {}
foreach root [lsort [dict keys $groups]] {
  set flops [stripe_order [dict get $groups $root] $stripe]
  puts "scan: [llength $flops] flops on $root"
  lappend chain {*}$flops
}

set previous $scan_in
foreach inst $chain {
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect $scan_enable
  set previous [[$inst findITerm Q] getNet]
  if {$previous eq "NULL"} {
    error "scan: [$inst getName] has no Q net"
  }
}

# scan_out is low outside test mode, so the last Q passes an AND with
# test_mode in place of the tie cell that drove the pad
foreach iterm [$scan_out getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    $iterm disconnect
    odb::dbInst_destroy $inst
  }
}
set last [lindex $chain end]
set gate [odb::dbInst_create $::chip_block $and_master scan_out_gate]
$gate setLocation {*}[$last getLocation]
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $previous
[$gate findITerm B] connect $test_mode
[$gate findITerm X] connect $scan_out

puts "scan: chain of [llength $chain] flops from scan_in to scan_out, $held synchronizer flops held out"
