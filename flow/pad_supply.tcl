source $::env(FLOW_DIR)/setup.tcl

# join each core supply pad to the ring. pdngen's -connect_to_pads only
# takes pins that reach the inner edge of a pad, and this kit keeps the core
# supply pins 2 to 24 um inside it, so the straps are drawn here: vdd on its
# TopMetal2 pin, vss on its TopMetal1 pin with TopVia2 onto the ring.
set via [$::chip_tech findVia TopVia2EWNS]
set via_pitch [um 1.96]
set via_margin [um 1.5]
set spacing [um 5.0]
set strip_width [um 25.0]
set grid [um 0.01]
set via_clearance [um 1.6]
set pad_layers {sg13g2_IOPadVdd {VDD vdd TopMetal2} sg13g2_IOPadVss {VSS vss TopMetal1}}

foreach inst [chip_pads] {
  set master [$inst getMaster]
  if {![dict exists $pad_layers [$master getName]]} {
    continue
  }
  lassign [dict get $pad_layers [$master getName]] net_name pin_name layer_name
  set net [$::chip_block findNet $net_name]
  set layer [$::chip_tech findLayer $layer_name]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MX R180 MY}} {
    error "supply pad [$inst getName] is $orient; only north and south pads are joined"
  }

  # the core side pin on the chosen layer (not the bond terminal), in die coordinates
  set pin {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer || [$shape yMin] < [um 100]} {
        continue
      }
      set px0 [expr {$orient in {R0 MX} ? $x0 + [$shape xMin] : $x1 - [$shape xMax]}]
      set px1 [expr {$orient in {R0 MX} ? $x0 + [$shape xMax] : $x1 - [$shape xMin]}]
      set py0 [expr {$orient in {R0 MY} ? $y0 + [$shape yMin] : $y1 - [$shape yMax]}]
      set py1 [expr {$orient in {R0 MY} ? $y0 + [$shape yMax] : $y1 - [$shape yMin]}]
      set pin [list $px0 $py0 $px1 $py1]
    }
  }
  if {$pin eq {}} {
    error "[$inst getName] has no $pin_name pin on $layer_name"
  }
  lassign $pin px0 py0 px1 py1
  set px0 [expr {max($px0, $x0 + [um 5])}]
  set px1 [expr {min($px1, $x1 - [um 5])}]
  set south [expr {$orient in {R0 MY}}]

  # the ring segment of the same net on this side
  set ring {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getWireShapeType] ne "RING" || [$sbox getTechLayer] eq "NULL"
          || [$sbox getDX] < [$sbox getDY] || [$sbox xMin] > $px0 || [$sbox xMax] < $px1} {
        continue
      }
      if {($south && [$sbox yMin] > $y1) || (!$south && [$sbox yMax] < $y0)} {
        if {$ring eq {} || abs([$sbox yMin] - $py0) < abs([$ring yMin] - $py0)} {
          set ring $sbox
        }
      }
    }
  }
  if {$ring eq {}} {
    error "no ring segment of $net_name faces [$inst getName]"
  }
  set sy0 [expr {$south ? $py0 : [$ring yMin]}]
  set sy1 [expr {$south ? [$ring yMax] : $py1}]

  # keep clear of the other net's shapes on the strap layer
  set spans [list [list $px0 $px1]]
  foreach other [$::chip_block getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne $layer || [$sbox yMax] <= $sy0 || [$sbox yMin] >= $sy1} {
          continue
        }
        set cut0 [expr {[$sbox xMin] - $spacing}]
        set cut1 [expr {[$sbox xMax] + $spacing}]
        set kept {}
        foreach span $spans {
          lassign $span a b
          if {$cut1 <= $a || $cut0 >= $b} {
            lappend kept $span
            continue
          }
          if {$cut0 > $a} { lappend kept [list $a $cut0] }
          if {$cut1 < $b} { lappend kept [list $cut1 $b] }
        }
        set spans $kept
      }
    }
  }

  # Joins wider than 30 um need slits (Slt.c), so each is drawn as strips.
  # The gap on TopMetal2 is the 5 um of TM2.bR, since the joins run 60 um.
  set strips {}
  set gap [expr {$layer_name eq "TopMetal2" ? [um 5.0] : [um 3.0]}]
  foreach span $spans {
    lassign $span a b
    if {$b - $a < [um 5]} {
      continue
    }
    set a [expr {($a + $grid - 1) / $grid * $grid}]
    set count [expr {int(ceil(double($b - $a + $gap) / ($strip_width + $gap)))}]
    set width [expr {($b - $a - ($count - 1) * $gap) / $count / $grid * $grid}]
    for {set index 0} {$index < $count} {incr index} {
      set left [expr {$a + $index * ($width + $gap)}]
      lappend strips [list $left [expr {$left + $width}]]
    }
  }

  # the grid's own TopVia2 arrays where its straps cross the ring
  set taken {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox yMax] > [$ring yMin] && [$sbox yMin] < [$ring yMax]} {
        lappend taken [list [expr {[$sbox xMin] - $via_clearance}] [expr {[$sbox xMax] + $via_clearance}]]
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach strip $strips {
    lassign $strip a b
    odb::dbSBox_create $swire $layer $a $sy0 $b $sy1 STRIPE
    if {$layer eq [$ring getTechLayer]} {
      continue
    }
    for {set x [expr {$a + $via_margin}]} {$x <= $b - $via_margin} {incr x $via_pitch} {
      set free 1
      foreach range $taken {
        if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      for {set y [expr {[$ring yMin] + $via_margin}]} {$y <= [$ring yMax] - $via_margin} {incr y $via_pitch} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
  }
  puts "pad supply: [$inst getName] joined to the $net_name ring"
}

source $::env(FLOW_DIR)/check_layout.tcl
