source $::env(FLOW_DIR)/setup.tcl

# remove the ABC buffers before the area is measured. the flow's own
# remove_buffers after this script then finds none.
remove_buffers

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$::chip_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  switch -glob -- [$master getType] {
    CORE* { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}
set measured_area $cell_area
if {$::env(FLOW_CELL_AREA_UM2) ne ""} {
  set cell_area $::env(FLOW_CELL_AREA_UM2)
}

# die and core from the utilization target
set utilization [expr {$::env(FLOW_UTILIZATION) / 100.0}]
set ratio $::env(FLOW_ASPECT)
set ring $::env(FLOW_PAD_RING)
set keepout $::env(FLOW_KEEPOUT)
set core_needed [expr {($cell_area + $macro_area) / $utilization + $keepout * $keepout}]
# (w - 2 ring) (ratio w - 2 ring) = core_needed, solved for the die width w
set b [expr {-2.0 * $ring * (1.0 + $ratio)}]
set c [expr {4.0 * $ring * $ring - $core_needed}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set die_width [expr {ceil($die_width)}]
set die_height [expr {ceil($ratio * $die_width)}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $ring $ring [expr {$die_width - $ring}] [expr {$die_height - $ring}]]
source $::env(MAKE_TRACKS)

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {($core_x1 - $core_x0) / double($::dbu)}]
set core_height [expr {($core_y1 - $core_y0) / double($::dbu)}]
set free_area [expr {$core_width * $core_height - $keepout * $keepout}]
puts [format "floorplan: standard cells %.0f um2 (measured %.0f), macros %.0f um2" \
  $cell_area $measured_area $macro_area]
puts [format "floorplan: core needed (%.0f + %.0f) / %.2f + %g^2 = %.0f um2" \
  $cell_area $macro_area $utilization $keepout $core_needed]
puts [format "floorplan: die %.0f x %.0f um (%.2f:1), core %.2f x %.2f um inside a %g um pad ring" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height $ring]
puts [format "floorplan: utilization (%.0f + %.0f) / (%.0f - %g^2) = %.1f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] $keepout [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
if {$io_offset + $::env(IO_LENGTH) >= $ring} {
  error "pad ring of $ring um leaves no margin for the core ring"
}
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# pads are listed from south to north on the west and east sides and from
# west to east on the north and south sides. supply entries take the pads of
# that kind on the side in the order of their index.
set sen_x [lmap bit {0 1 2 3 4 5 6 7} {format {sen_x[%d]} $bit}]
set sen_y [lmap bit {0 1 2 3 4 5 6 7} {format {sen_y[%d]} $bit}]
set data_low [lmap bit {0 1 2 3 4 5 6 7} {format {out_data[%d]} $bit}]
set data_high [lmap bit {8 9 10 11 12 13 14 15} {format {out_data[%d]} $bit}]
set pad_order [dict create \
  west [list iovdd iovss {*}$sen_y sen_pol sen_clk sen_valid {*}$sen_x iovss iovdd] \
  east [list iovdd iovss {*}$data_low out_clk iovdd iovss out_valid {*}$data_high iovss iovdd] \
  north [list vdd vss spi_sck spi_cs_n spi_mosi spi_miso vdd vss iovdd iovss irq win_sync vdd vss] \
  south [list iovdd iovss test_mode scan_en scan_in vdd vss clk rst_n vdd vss scan_out bist_pass]]

set pads_by_key [dict create]
foreach inst [chip_pads] {
  dict set pads_by_key [pad_key $inst] $inst
}
set rows {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}
foreach {side row} $rows {
  set names {}
  foreach entry [dict get $pad_order $side] {
    if {$entry in {vdd vss iovdd iovss}} {
      set letter [string index $side 0]
      set index 0
      while {![dict exists $pads_by_key ${entry}_$letter$index] \
          || [[dict get $pads_by_key ${entry}_$letter$index] getName] in $names} {
        if {[incr index] > 9} {
          error "$side side has too few $entry pads"
        }
      }
      set key ${entry}_$letter$index
    } else {
      set key $entry
    }
    if {![dict exists $pads_by_key $key]} {
      error "no pad for $key"
    }
    if {[pad_side $key] ne $side} {
      error "pad $key belongs to the [pad_side $key] side, not the $side side"
    }
    lappend names [[dict get $pads_by_key $key] getName]
  }
  place_pads -row $row $names
}
foreach inst [chip_pads] {
  if {![$inst isPlaced]} {
    error "pad [$inst getName] ([pad_key $inst]) is in no side's list"
  }
}

place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach {side row} $rows {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
# place_bondpad looks the pads up as the timer names them, without escapes
set pad_names [lmap inst [chip_pads] {string map {\\ {}} [$inst getName]}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] $pad_names
remove_io_rows

# band plan, from south to north
set row_height [expr {[[[lindex [$::chip_block getRows] 0] getSite] getHeight] / double($::dbu)}]
set site_width [expr {[[[lindex [$::chip_block getRows] 0] getSite] getWidth] / double($::dbu)}]
set bitmap_width 0.0
set bitmap_height 0.0
set fifo_height 0.0
foreach inst [chip_macros] {
  set master [$inst getMaster]
  if {[macro_role $inst] eq "fifo"} {
    set fifo_height [expr {[$master getHeight] / double($::dbu)}]
  } else {
    set bitmap_width [expr {[$master getWidth] / double($::dbu)}]
    set bitmap_height [expr {[$master getHeight] / double($::dbu)}]
  }
}

# the placer leaves the north band empty, so it is kept to a channel's height
# and the datapath band takes the rest.
set strip1 $::env(FLOW_SOUTH_BAND)
set strip2 [expr {$strip1 + $bitmap_height + $::env(FLOW_CHANNEL)}]
set datapath [expr {$strip2 + $bitmap_height}]
set strip4 [expr {$core_height - $::env(FLOW_NORTH_BAND) - $bitmap_height}]
set strip3 [expr {$strip4 - $::env(FLOW_CHANNEL) - $bitmap_height}]
set datapath_band [expr {$strip3 - $datapath}]
puts [format "floorplan: bands from the south at %.1f (strip 1), %.1f (strip 2), %.1f (datapath, %.1f um high),\
  %.1f (strip 3), %.1f (strip 4), %.1f (north)" \
  $strip1 $strip2 $datapath $datapath_band $strip3 $strip4 [expr {$strip4 + $bitmap_height}]]
if {$datapath_band < $fifo_height + $::env(FLOW_CHANNEL)} {
  error "datapath band of $datapath_band um cannot hold the output FIFO macro and a channel"
}

# each pair is centred with the bus gap between its macros. set 0 sits
# below the datapath band and set 1 above it, words 0 and 1 next to the band.
set west [expr {($core_width - 2.0 * $bitmap_width - $::env(FLOW_MACRO_GAP)) / 2.0}]
set east [expr {$west + $bitmap_width + $::env(FLOW_MACRO_GAP)}]
set slots [dict create \
  {0 2} [list $west $strip1 MX] {0 3} [list $east $strip1 MX] \
  {0 0} [list $west $strip2 R0] {0 1} [list $east $strip2 R0] \
  {1 0} [list $west $strip3 MX] {1 1} [list $east $strip3 MX] \
  {1 2} [list $west $strip4 R0] {1 3} [list $east $strip4 R0] \
  fifo [list $east [expr {$datapath + $::env(FLOW_FIFO_SPACE)}] MX]]

foreach inst [chip_macros] {
  lassign [dict get $slots [macro_role $inst]] x y orientation
  set x [expr {$core_x0 / double($::dbu) + $site_width * round($x / $site_width)}]
  set y [expr {$core_y0 / double($::dbu) + $row_height * round($y / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep-out
lassign [keepout_box] x0 y0 x1 y1
odb::dbBlockage_create $::chip_block $x0 $y0 $x1 $y1
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
  odb::dbObstruction_create $::chip_block [$::chip_tech findLayer $layer] $x0 $y0 $x1 $y1
}

# the bus gaps carry the writer and read buses between the channels and the
# datapath band, so global placement is kept out of them; legalization may
# still use them.
foreach strip [list $strip1 $strip2 $strip3 $strip4] {
  set gap_x0 [expr {$core_x0 + [um [expr {$west + $bitmap_width}]]}]
  set gap_y0 [expr {$core_y0 + [um $strip]}]
  set blockage [odb::dbBlockage_create $::chip_block $gap_x0 $gap_y0 \
    [expr {$gap_x0 + [um $::env(FLOW_MACRO_GAP)]}] [expr {$gap_y0 + [um $bitmap_height]}]]
  $blockage setSoft
}

# rows are cut around the macros by cut_rows, which ignores placement
# blockages, so the rows in the keep-out are cut here to keep Metal1 rails out.
cut_rows -halo_width_x $::env(FLOW_MACRO_HALO) -halo_width_y $::env(FLOW_MACRO_HALO)
foreach row [$::chip_block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $x1 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set first [expr {($x1 - $row_x + $site_dbu - 1) / $site_dbu}]
  set count [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $::chip_block $name $site [expr {$row_x + $first * $site_dbu}] $row_y \
      $orient HORIZONTAL $count $site_dbu
  }
}
