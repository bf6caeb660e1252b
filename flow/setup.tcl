# shared by the hooks of the flow and by checks/floorplan.tcl; hooks are
# sourced inside procedures, so everything here lives in the global namespace

set ::chip_block [ord::get_db_block]
set ::chip_tech [[ord::get_db] getTech]
set ::dbu [$::chip_tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# signal pads go to the side of their port
set ::pad_side_ports {
  west  {sen_*}
  east  {out_*}
  north {spi_* irq win_sync}
  south {clk rst_n test_mode scan_* bist_pass}
}
set ::supply_pad_masters {
  sg13g2_IOPadVdd vdd
  sg13g2_IOPadVss vss
  sg13g2_IOPadIOVdd iovdd
  sg13g2_IOPadIOVss iovss
}
set ::side_letters {n north s south e east w west}

proc chip_pads {} {
  set pads {}
  foreach inst [$::chip_block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type] && $type ne "PAD_SPACER"} {
      lappend pads $inst
    }
  }
  return $pads
}

# port name for a signal pad, kind and index (vdd_n0) for a supply pad
proc pad_key {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::supply_pad_masters $master]} {
    if {![regexp {_([nsew])([0-9]+)$} [$inst getName] -> letter index]} {
      error "supply pad [$inst getName] has no side suffix"
    }
    return "[dict get $::supply_pad_masters $master]_$letter$index"
  }
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "signal pad [$inst getName] has no net on its pad pin"
  }
  set bterms [[$iterm getNet] getBTerms]
  if {[llength $bterms] != 1} {
    error "signal pad [$inst getName] does not reach exactly one port"
  }
  return [[lindex $bterms 0] getName]
}

proc pad_side {key} {
  if {[regexp {^(vdd|vss|iovdd|iovss)_([nsew])[0-9]+$} $key -> kind letter]} {
    return [dict get $::side_letters $letter]
  }
  foreach {side patterns} $::pad_side_ports {
    foreach pattern $patterns {
      if {[string match $pattern $key]} {
        return $side
      }
    }
  }
  error "no side for pad $key"
}

proc chip_macros {} {
  set macros {}
  foreach inst [$::chip_block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  return $macros
}

# bitmap macros as set and word index (0 2), the output buffer as fifo
proc macro_role {inst} {
  set name [$inst getName]
  if {[regexp {u_bank([01])\.g_macro\\?\[([0-3])\\?\]} $name -> set index]} {
    return [list $set $index]
  }
  if {[string match *u_out_fifo* $name]} {
    return fifo
  }
  error "macro $name belongs to no bank and is not the output buffer"
}

proc core_box {} {
  set box [$::chip_block getCoreArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc keepout_box {} {
  lassign [core_box] x0 y0
  set side [um $::env(FLOW_KEEPOUT)]
  return [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]
}

# the edge that holds a macro's signal pins, after its orientation
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set ymid [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] yMin] > $ymid} {
      incr above
    } else {
      incr below
    }
  }
  if {$above > 0 && $below > 0} {
    return mixed
  }
  return [expr {$above > 0 ? "top" : "bottom"}]
}

# supply pins on no net, as instance/pin
proc supply_faults {} {
  set faults {}
  foreach inst [$::chip_block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $faults
}

# the register that drives an output pad, with the buffers between them,
# from the pad back; empty where anything else drives it
proc pad_driver_path {pad} {
  set iterm [$pad findITerm c2p]
  if {$iterm eq "NULL"} {
    return {}
  }
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    lappend path $driver
    if {[$driver findITerm SCD] ne "NULL"} {
      return $path
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# an sg13g2_buf_2 ahead of a clock pin, at location
proc delay_buffer {pin name location} {
  set buffer [odb::dbInst_create $::chip_block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $::chip_block ${name}_out]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  [$buffer findITerm X] connect $branch
  $pin connect $branch
}
