source $::env(FLOW_DIR)/setup.tcl

# the constraints are read again on the built tree, so that every clock
# is propagated before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# a cell's output net
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] drives no net"
}

# The tree builder clones a clock gate or clock mux whose loads lie in far
# clusters (clone_N_<cell>, on net clonenet_N_<net>) and builds no tree below
# a clone of one load. This flow reaches far loads with buffers of its own
# and taps the test-mode muxes itself, for the spi_miso register with a mux of
# its own, so each clone's loads go back to the net of the cell it copies and
# the clone is removed, before any of that.
set unclones 0
foreach inst [$::chip_block getInsts] {
  set name [$inst getName]
  if {![regexp {^clone_[0-9]+_(.+\.u_cell)$} $name -> copied]
      || [lsearch -exact {sg13g2_slgcp_1 sg13g2_mux2_2} [[$inst getMaster] getName]] < 0} {
    continue
  }
  set original [$::chip_block findInst $copied]
  if {$original eq "NULL" || [[$original getMaster] getName] ne [[$inst getMaster] getName]} {
    error "clock: $name copies no cell of its master"
  }
  set clone_net [output_net $inst]
  set net [output_net $original]
  set moved 0
  foreach iterm [$clone_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
      incr moved
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
  puts "clock: the tree builder's $name is removed and its $moved loads are back on [$net getName]"
  incr unclones
}
puts "clock: $unclones clones of clock cells removed"

# a buffer at the centre of the loads, which it then drives
proc buffer_clock_loads {net iterms master name} {
  set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set buffer [odb::dbInst_create $::chip_block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $::chip_block ${name}_out]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }
}

# a net's clock path back to the clk pad through buffers alone
proc buffered_from_pad {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    if {[$driver getName] eq "u_pad_clk"} {
      return 1
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# buffers left without a load once a tap moved
proc remove_unloaded {net} {
  while {[clock_loads $net] == 0} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    puts "clock: [$driver getName] drove nothing once its load moved and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
# the register tree's net within reach (um) of a point whose arrival is
# nearest wanted, or, with earlier set, nearest at or before it
proc nearest_tap {wanted x0 y0 reach skip {earlier 0}} {
  set best {}
  foreach net [$::chip_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_loads $net] >= 8 || ![buffered_from_pad $net]} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {[$driver getName] eq "u_pad_clk" || [lsearch -exact $skip $driver] >= 0} {
      continue
    }
    lassign [$driver getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > [um $reach]} {
      continue
    }
    set arrival [get_property [sta::find_pin [$driver getName]/X] arrival_max_rise]
    if {$earlier && $arrival > $wanted} {
      continue
    }
    set error [expr {abs($arrival - $wanted)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  return [lindex $best 1]
}

# clock pins below a net, through buffers
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        lappend pins {*}[tree_sinks $below]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

# Port registers: those that an input port reaches through logic, and those
# that reach an output port, under the case analysis in force when called.
# Sign-off holds each within 0.5 ns of its clock's mean arrival.
proc port_registers {} {
  set inputs [lmap port [get_ports -quiet {sen_valid sen_pol sen_x[*] sen_y[*] spi_cs_n spi_mosi win_sync}] {set port}]
  set outputs [lmap port [get_ports -quiet {spi_miso irq bist_pass}] {set port}]
  set names {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {![catch {get_cells -of_objects $start} cell] && $cell ne {}} {
      dict set names [get_full_name $cell] 1
    }
  }
  return $names
}

proc pin_cell_name {pin} {
  return [get_full_name [get_cells -of_objects [sta::find_pin $pin]]]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property [sta::find_pin $pin] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# the delay of the wire from a clock pin's driver to the pin, which a tap's
# own arrival does not show
proc tap_wire {pin} {
  set driver [net_driver [$pin getNet]]
  set arrival [get_property [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
  if {$driver eq {} || [catch {get_property [sta::find_pin [$driver getName]/X] arrival_max_rise} source]} {
    return 0.0
  }
  return [expr {max(0.0, $arrival - $source)}]
}

proc bus_buffer {master name x y} {
  set buffer [odb::dbInst_create $::chip_block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::chip_block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

proc centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A subtree of its own for registers along one die edge: leaves of four
# registers at most, in two halves by height, each half under an
# sg13g2_buf_16, and an sg13g2_buf_16 root between the halves, whose input is
# left open. Returns the root, the halves' buffers and every buffer.
proc port_subtree {prefix registers} {
  set registers [lsort -integer -index 0 [lmap register $registers {list [lindex [$register getLocation] 1] $register}]]
  set half [expr {([llength $registers] + 1) / 2}]
  set halves [list [lrange $registers 0 [expr {$half - 1}]] [lrange $registers $half end]]
  set tree {}
  set mids {}
  foreach group_registers $halves side {south north} {
    set groups [expr {([llength $group_registers] + 3) / 4}]
    set size [expr {([llength $group_registers] + $groups - 1) / $groups}]
    set leaves {}
    for {set first 0} {$first < [llength $group_registers]} {incr first $size} {
      set group [lmap item [lrange $group_registers $first [expr {$first + $size - 1}]] {lindex $item 1}]
      set leaf [bus_buffer sg13g2_buf_8 ${prefix}_${side}_[llength $leaves] {*}[centre $group]]
      foreach register $group {
        [$register findITerm CLK] connect [[$leaf findITerm X] getNet]
      }
      lappend leaves $leaf
    }
    set mid [bus_buffer sg13g2_buf_16 ${prefix}_$side {*}[centre $leaves]]
    foreach leaf $leaves {
      [$leaf findITerm A] connect [[$mid findITerm X] getNet]
    }
    lappend mids $mid
    lappend tree $mid {*}$leaves
  }
  set root [bus_buffer sg13g2_buf_16 ${prefix}_root {*}[centre $mids]]
  foreach mid $mids {
    [$mid findITerm A] connect [[$root findITerm X] getNet]
  }
  lappend tree $root
  return [list $root $mids $tree]
}

# The tree builder holds leaves to CTS_CLUSTER_SIZE, but the root of a gated
# branch can drive more than the Liberty fanout of 8. Such loads are split by
# x into groups of eight or fewer, each behind a buffer of its own.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set splits 0
foreach net [$::chip_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {!$driven || $count <= 8} {
    continue
  }
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    buffer_clock_loads $net [lmap load $group {lindex $load 2}] $split_master "clock_split_[incr splits]"
  }
  puts "clock: [$net getName] drove $count loads, split into $groups branches"
}

# Some leaves of the tree drive registers 600 um and more away, beside the
# SRAMs and the output pads, and their clock pins then see over 150 ps of
# slew at the typical corner. Far loads get a buffer beside them, one for
# each group within 60 um. A far load that is itself a tree buffer is left
# alone, because a buffer beside it only adds a stage to the trunk (the
# mean arrival fell by 0.28 ns at placement in trial c2).
set far_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_distance [um 250]
set far_radius [um 60]
set far_buffers 0
foreach net [$::chip_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set load_master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || $load_master eq "sg13g2_antennanp" || [string match sg13g2_buf_* $load_master]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      lappend far [list $distance $x $y $iterm]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load distance x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $far_radius} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    buffer_clock_loads $net [lmap load $group {lindex $load 3}] $far_master "clock_far_[incr far_buffers]"
  }
}
puts "clock: $far_buffers buffers beside far clock loads"

# mean arrival of clk over its registers, SRAMs left out
proc clock_mean {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
    if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# sg13g2_buf_2 cells ahead of a clock cell's clk input, until the mean
# arrival at the pins below it is no earlier than wanted
proc test_clock_delay {mux pin pins wanted} {
  set base [regsub -all {[^A-Za-z0-9_]} [$mux getName] _]
  estimate_parasitics -placement
  set arrival [mean_arrival $pins]
  for {set index 0} {$index < 12 && $arrival < $wanted} {incr index} {
    delay_buffer $pin ${base}_tap_delay$index [$mux getLocation]
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
  }
  puts [format "clock: %s, %d delay buffers on its clk input, the pins below at %.3f ns" [$mux getName] $index $arrival]
}

# A clock cell's clk input is moved, in up to six rounds, to the register
# tree's net within reach (um) nearest at or before the arrival that puts the
# mean of the pins below it at the mean arrival of clk plus aim, less the
# wire to the present tap, since a tap's own arrival does not show its wire. The rounds stop once
# the pins are no later than accept and no more than 0.3 ns before aim. The
# best round is kept, one that leaves the pins later than accept after the
# mean counting as worst, since an early tap can be delayed below and a late
# one cannot. Delay buffers then take the pins to no earlier than floor from
# the mean.
proc tap_clock_input {cell cell_pin pins mean aim accept floor skip {reach 2000}} {
  set pin_name "[$cell getName]/[[$cell_pin getMTerm] getName]"
  lassign [$cell getLocation] cell_x cell_y
  set best {}
  set tried [list [$cell_pin getNet]]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    set tap_arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
    puts [format "clock: %d pins below %s at %.3f ns, mean of clk %.3f, tap %s at %.3f" \
      [llength $pins] [$cell getName] $arrival $mean [[$cell_pin getNet] getName] $tap_arrival]
    set error [expr {abs($mean + $aim - $arrival) + ($arrival > $mean + $accept ? 10 : 0)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error [$cell_pin getNet]]
    }
    if {$arrival < $mean + $accept && $arrival > $mean + $aim - 0.3} {
      break
    }
    set tap [nearest_tap [expr {$tap_arrival + $mean + $aim - $arrival - [tap_wire $cell_pin]}] $cell_x $cell_y $reach $skip 1]
    if {$tap eq {} || [lsearch -exact $tried $tap] >= 0} {
      puts "clock: no earlier tap for [$cell getName]"
      break
    }
    lappend tried $tap
    $cell_pin connect $tap
  }
  $cell_pin connect [lindex $best 1]
  test_clock_delay $cell $cell_pin $pins [expr {$mean + $floor}]
}

# The tree builder hangs each clock gate on a leaf of the register tree and
# builds the gate's own subtree below it, so a large gated branch comes late.
# In run c3 the 1,374 registers below the line buffer's gate came 1.2 ns after
# the mean at sign-off, which alone moved the mean by 0.3 ns. The estimate
# read that branch only 0.5 ns late, because the wires from far leaves to the
# gate came out up to three times longer once routed around the SRAMs, while
# the trunk and the gate's own subtree matched. A gate of 100 registers or
# more whose registers come 0.1 ns or more after the mean is tapped again
# within 400 um, where the wire is short enough to estimate, for its
# registers to meet the mean.
lassign [clock_mean] mean count
puts "clock: mean clk arrival [format %.3f $mean] ns at $count registers before the gated branches"
foreach gate [$::chip_block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate_net [output_net $gate]
  if {$gate_net eq "NULL"} {
    continue
  }
  set pins [tree_sinks $gate_net]
  if {[llength $pins] < 100 || [mean_arrival $pins] < $mean + 0.1} {
    continue
  }
  set gate_pin [$gate findITerm CLK]
  set start [$gate_pin getNet]
  tap_clock_input $gate $gate_pin $pins $mean 0 0.1 -0.15 {} 400
  if {[$gate_pin getNet] ne $start} {
    remove_unloaded $start
  }
}

# The registers moved beside the output pads hang on short branches at the
# die edge, where clk arrives well before the mean over all its registers.
# Buffers ahead of their clock pins bring them to 0.3 ns before it, inside
# the 0.5 ns band, which leaves them the most of the output budget.
lassign [clock_mean] mean count
puts "clock: mean clk arrival [format %.3f $mean] ns at $count registers"
set delayed 0
foreach pad [chip_pads] {
  set path [pad_driver_path $pad]
  if {$path eq {} || [regexp {^out_(data|valid)} [pad_key $pad]]} {
    continue
  }
  set register [lindex $path end]
  set clock_pin [$register findITerm CLK]
  set pin_name "[$register getName]/CLK"
  set early [expr {$mean - [get_property [sta::find_pin $pin_name] arrival_max_rise]}]
  if {$early < 0.35} {
    continue
  }
  for {set index 0} {$index < 12 && $early > 0.3} {incr index} {
    delay_buffer $clock_pin [regsub -all {[^A-Za-z0-9_.]} "[$register getName]_clock_delay$index" _] [$register getLocation]
    estimate_parasitics -placement
    set early [expr {$mean - [get_property [sta::find_pin $pin_name] arrival_max_rise]}]
  }
  puts "clock: [$register getName] delayed by $index buffers, now [format %.3f $early] ns before the mean"
  incr delayed
}

# nets below a clock net through buffers alone, the net itself included
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

# The sensor's input registers sit beside their pads along the west side. The
# tree builder reached them through far-load buffers from leaves up to 1 mm
# away, and sen_clk came to them spread over 0.8 ns (run r13, 0.552 ns after
# the mean at worst), which the estimate at placement did not show for long
# wires. They hang on a subtree of their own, as the output bus does, tapped
# from the sen_clk tree where their mean meets the mean of sen_clk. The tap is
# a net below the sen_clk mux reached through buffers alone, of fewer than 8
# loads, sought at the arrival wanted less the wire to the present tap.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set func_ports [port_registers]
set sen_mux [lindex [lmap inst [$::chip_block getInsts] {expr {[string match *u_mux_sen_clk.u_cell [$inst getName]] ? $inst : [continue]}}] 0]
if {$sen_mux eq {}} {
  error "clock: the clock mux of sen_clk is not found"
}
set sen_root [[$sen_mux findITerm X] getNet]
set sensor_pins [lmap pin [tree_sinks $sen_root] {expr {[dict exists $func_ports [pin_cell_name $pin]] ? $pin : [continue]}}]
if {[llength $sensor_pins] < 2} {
  error "clock: [llength $sensor_pins] port registers below the sen_clk mux"
}
set sensor_registers [lmap pin $sensor_pins {[sta::sta_to_db_pin [sta::find_pin $pin]] getInst}]
set old_nets [lsort -unique [lmap register $sensor_registers {[[$register findITerm CLK] getNet] getName}]]
lassign [port_subtree sensor_clock $sensor_registers] sensor_root sensor_mids sensor_tree
foreach name $old_nets {
  set net [$::chip_block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
set sensor_pin [$sensor_root findITerm A]
$sensor_pin connect $sen_root
set sen_pins [lmap pin [get_pins -of_objects [all_registers -clock sen_clk] -filter "is_clock == 1"] {get_full_name $pin}]
set best {}
set tried [list $sen_root]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set sen_mean [mean_arrival $sen_pins]
  set group_mean [mean_arrival $sensor_pins]
  set tap_arrival [get_property [sta::find_pin sensor_clock_root/A] arrival_max_rise]
  puts [format "clock: %d sensor port registers at %.3f ns, mean of sen_clk %.3f, tap %s at %.3f" \
    [llength $sensor_pins] $group_mean $sen_mean [[$sensor_pin getNet] getName] $tap_arrival]
  set error [expr {abs($group_mean - $sen_mean)}]
  if {$best eq {} || $error < [lindex $best 0]} {
    set best [list $error [$sensor_pin getNet]]
  }
  if {$error < 0.1} {
    break
  }
  set wanted [expr {$tap_arrival + $sen_mean - $group_mean - [tap_wire $sensor_pin]}]
  set found {}
  foreach net [tree_nets $sen_root] {
    set driver [net_driver $net]
    if {[clock_loads $net] >= 8 || [lsearch -exact $tried $net] >= 0 || [lsearch -exact $sensor_tree $driver] >= 0} {
      continue
    }
    set arrival [get_property [sta::find_pin "[$driver getName]/X"] arrival_max_rise]
    if {$found eq {} || abs($arrival - $wanted) < [lindex $found 0]} {
      set found [list [expr {abs($arrival - $wanted)}] $net]
    }
  }
  if {$found eq {}} {
    puts "clock: no other tap for the sensor subtree"
    break
  }
  lappend tried [lindex $found 1]
  $sensor_pin connect [lindex $found 1]
}
$sensor_pin connect [lindex $best 1]
estimate_parasitics -placement
puts [format "clock: sensor port registers at %.3f to %.3f ns, mean %.3f, mean of sen_clk %.3f, tap %s" \
  [tcl::mathfunc::min {*}[lmap pin $sensor_pins {get_property [sta::find_pin $pin] arrival_max_rise}]] \
  [tcl::mathfunc::max {*}[lmap pin $sensor_pins {get_property [sta::find_pin $pin] arrival_max_rise}]] \
  [mean_arrival $sensor_pins] [mean_arrival $sen_pins] [[$sensor_pin getNet] getName]]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The bus registers and the out_clk pad hang on a subtree of their own, two
# buffers deep below a root in the middle of the east side, so that data and
# out_clk share their clock path down to the last two buffers and scale
# together between corners. The subtree is tapped from the register tree at
# the depth that puts the registers at the mean arrival.
set bus_registers {}
foreach pad [chip_pads] {
  set key [pad_key $pad]
  if {$key eq "out_clk"} {
    set clock_pad $pad
  } elseif {[regexp {^out_(data|valid)} $key]} {
    set path [pad_driver_path $pad]
    if {$path eq {}} {
      error "clock: no register drives the pad of $key"
    }
    lappend bus_registers [list [lindex [[lindex $path end] getLocation] 1] [lindex $path end] $pad]
  }
}
set bus_registers [lsort -integer -index 0 $bus_registers]

lassign [port_subtree bus_clock [lmap item $bus_registers {lindex $item 1}]] root mids bus_tree

# out_clk takes a leaf of its own beside its pad, on the nearer half. The
# RTL's inverter follows the leaf, and delay cells follow the inverter, so
# that the host's window sits at mid-bit. The ECO stage sizes them again.
set pad_pin [$clock_pad findITerm c2p]
set invert {}
foreach iterm [[$pad_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set invert [$iterm getInst]
  }
}
if {$invert eq {} || [$invert findITerm Y] eq "NULL"} {
  error "clock: the out_clk pad is not driven by an inverter"
}
set invert_pin [$invert findITerm A]
set source [$invert_pin getNet]
$invert_pin disconnect
set pad_y [expr {([[$clock_pad getBBox] yMin] + [[$clock_pad getBBox] yMax]) / 2}]
set pad_x [lindex [[lindex $bus_registers 0 1] getLocation] 0]
set nearest [lindex [lsort -integer -index 0 [lmap mid $mids {list [expr {abs([lindex [$mid getLocation] 1] - $pad_y)}] $mid}]] 0 1]
set leaf [bus_buffer sg13g2_buf_8 bus_clock_out_clk $pad_x $pad_y]
[$leaf findITerm A] connect [[$nearest findITerm X] getNet]
$invert_pin connect [[$leaf findITerm X] getNet]
$invert setLocation $pad_x $pad_y
$invert setPlacementStatus PLACED
set net [[$invert findITerm Y] getNet]
$net setSigType CLOCK
$pad_pin disconnect
set index 0
foreach master $::env(FLOW_OUT_CLOCK_BRANCH) {
  set cell [bus_buffer $master bus_clock_delay[incr index] $pad_x $pad_y]
  [$cell findITerm A] connect $net
  set net [[$cell findITerm X] getNet]
  lappend bus_tree $cell
}
$pad_pin connect $net
lappend bus_tree $leaf $invert

# the tap: first where out_clk left the tree, then the register tree's net
# whose arrival is nearest the mean less the subtree's own delay
set root_pin [$root findITerm A]
$root_pin connect $source
lassign [$root getLocation] root_x root_y
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set tap_arrival [get_property [sta::find_pin [$root getName]/A] arrival_max_rise]
  set arrivals [lmap item $bus_registers {get_property [sta::find_pin "[[lindex $item 1] getName]/CLK"] arrival_max_rise}]
  set bus_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock: bus registers at %.3f to %.3f ns, mean %.3f, tap %s at %.3f" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $bus_mean [[$root_pin getNet] getName] $tap_arrival]
  if {abs($bus_mean - $mean) < 0.1} {
    break
  }
  set tap [nearest_tap [expr {$tap_arrival + $mean - $bus_mean}] $root_x $root_y 700 $bus_tree]
  if {$tap eq {}} {
    error "clock: no net of the register tree near the bus root arrives near [format %.3f [expr {$tap_arrival + $mean - $bus_mean}]] ns"
  }
  $root_pin connect $tap
}

remove_unloaded $source

# In the test modes clk replaces sen_clk and spi_sck at their clock muxes,
# below which the tree builder made trees of their own, and the sensor and
# SPI pins are timed to the tester on clk. Each mux's clk input is tapped
# where the port registers below it meet the mean arrival of clk, and delayed
# to no more than 0.15 ns before it. The register that drives spi_miso sits
# beside its pad, at the end of a far-load buffer 0.6 ns behind the other SPI
# registers, so it takes clk through a mux of its own beside it. The estimate
# reads the long wire to that mux's tap late, so it is tapped for 0.5 ns
# before the mean, and the ECO delays it again on the routes (port_clock.tcl).
# Both muxes take their select from a buffer beside the SPI mux, in the SPI
# mux's place on the select net.
set miso_register [lindex [pad_driver_path [$::chip_block findInst u_pad_spi_miso]] end]
if {$miso_register eq {}} {
  error "clock: no register drives the spi_miso pad"
}
set miso_pin "[$miso_register getName]/CLK"
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set test_ports [port_registers]
set muxes [lmap inst [$::chip_block getInsts] {expr {[string match *u_mux_s*.u_cell [$inst getName]] ? $inst : [continue]}}]
if {[llength $muxes] < 2} {
  error "clock: the clock muxes of sen_clk and spi_sck are not found"
}
set miso_mux {}
foreach mux $muxes {
  set mux_pin [$mux findITerm A1]
  set start [$mux_pin getNet]
  set sinks [tree_sinks [[$mux findITerm X] getNet]]
  if {[lsearch -exact $sinks $miso_pin] >= 0} {
    set miso_mux $mux
  }
  set ports [lmap pin $sinks {expr {$pin ne $miso_pin && [dict exists $test_ports [pin_cell_name $pin]] ? $pin : [continue]}}]
  if {$ports eq {}} {
    error "clock: no port register below [$mux getName]"
  }
  tap_clock_input $mux $mux_pin $ports $mean 0 0.1 -0.15 $bus_tree
  if {[$mux_pin getNet] ne $start} {
    remove_unloaded $start
  }
}
if {$miso_mux eq {}} {
  error "clock: the spi_miso register is below no clock mux"
}

set select_pin [$miso_mux findITerm S]
set select [odb::dbInst_create $::chip_block [[ord::get_db] findMaster sg13g2_buf_2] spi_clock_select]
$select setLocation {*}[$miso_mux getLocation]
$select setPlacementStatus PLACED
[$select findITerm A] connect [$select_pin getNet]
set select_net [odb::dbNet_create $::chip_block spi_clock_select_out]
[$select findITerm X] connect $select_net
$select_pin connect $select_net

set miso_clock [$miso_register findITerm CLK]
set clone [odb::dbInst_create $::chip_block [$miso_mux getMaster] spi_miso_clock_mux]
$clone setLocation {*}[$miso_register getLocation]
$clone setPlacementStatus PLACED
[$clone findITerm A0] connect [$miso_clock getNet]
[$clone findITerm S] connect $select_net
[$clone findITerm A1] connect [[$miso_mux findITerm A1] getNet]
set clone_net [odb::dbNet_create $::chip_block spi_miso_clock_mux_out]
$clone_net setSigType CLOCK
[$clone findITerm X] connect $clone_net
$miso_clock connect $clone_net
tap_clock_input $clone [$clone findITerm A1] [list $miso_pin] $mean -0.5 -0.45 -0.45 $bus_tree
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The bist_pass register sits beside its pad, 2.3 mm from the BIST clock gate
# that clocks it, and took clk at the mean in run r15b, which the 2.0 ns
# output budget does not allow. It takes a copy of the gate beside it, with
# the same enables, tapped early as the spi_miso register is.
set pass_register [lindex [pad_driver_path [$::chip_block findInst u_pad_bist_pass]] end]
if {$pass_register eq {}} {
  error "clock: no register drives the bist_pass pad"
}
set pass_clock [$pass_register findITerm CLK]
set pass_net [$pass_clock getNet]
set gate [net_driver $pass_net]
while {$gate ne {} && [string match sg13g2_buf_* [[$gate getMaster] getName]]} {
  set gate [net_driver [[$gate findITerm A] getNet]]
}
if {$gate eq {} || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  error "clock: the bist_pass register is below no clock gate"
}
set gate_copy [odb::dbInst_create $::chip_block [$gate getMaster] bist_pass_clock_gate]
$gate_copy setLocation {*}[$pass_register getLocation]
$gate_copy setPlacementStatus PLACED
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    [$gate_copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
}
set gate_net [odb::dbNet_create $::chip_block bist_pass_clock_gate_out]
$gate_net setSigType CLOCK
[$gate_copy findITerm GCLK] connect $gate_net
$pass_clock connect $gate_net
remove_unloaded $pass_net
tap_clock_input $gate_copy [$gate_copy findITerm CLK] [list "[$pass_register getName]/CLK"] $mean -0.5 -0.45 -0.45 $bus_tree

# Each bus register drives its pad through a strong buffer beside it, and its
# scan successor takes Q through a buffer of its own, which keeps the long scan
# wire off the bus path.
set drive_cells {}
foreach item $bus_registers {
  lassign $item y register pad
  set base [regsub -all {[^A-Za-z0-9]+} [pad_key $pad] _]
  set pad_pin [$pad findITerm c2p]
  set net [[$register findITerm Q] getNet]
  $pad_pin disconnect
  set location [$register getLocation]

  set scan_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$scan_loads ne {}} {
    set buffer [odb::dbInst_create $::chip_block [[ord::get_db] findMaster sg13g2_buf_1] ${base}scan]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $::chip_block ${base}scan_out]
    [$buffer findITerm X] connect $branch
    foreach iterm $scan_loads {
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
  }

  set driver [odb::dbInst_create $::chip_block [[ord::get_db] findMaster sg13g2_buf_8] ${base}drive]
  $driver setLocation {*}$location
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $net
  set net [odb::dbNet_create $::chip_block ${base}drive_out]
  [$driver findITerm X] connect $net
  $pad_pin connect $net
  lappend drive_cells ${base}drive
}
puts "clock: [llength $bus_registers] bus bits, out_clk branch [lmap cell [lrange $bus_tree end-[expr {[llength $::env(FLOW_OUT_CLOCK_BRANCH)] + 1}] end] {[$cell getMaster] getName}]"

# global_connect skips dont_touch cells, so the bus cells are connected first.
# The bus is judged one corner at a time in the ECO stage, since with both
# corners loaded out_clk takes a latency that mixes them.
global_connect
set_dont_touch [get_cells $drive_cells]
set_dont_touch [get_cells [lmap buffer $bus_tree {$buffer getName}]]
set_false_path -to [get_ports {out_valid out_data[*]}]

estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper -setup
source $::env(FLOW_DIR)/hold.tcl
repair_hold_by_mode $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

global_connect
set faults [supply_faults]
if {[llength $faults] > 0} {
  error "[llength $faults] supply pins on no net, such as [lindex $faults 0]"
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
