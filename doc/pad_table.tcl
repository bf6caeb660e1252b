# openroad -no_init -exit -threads 2 doc/pad_table.tcl
# Writes the pad order of each side between the two pad table comments of
# doc/integration.rst. PAD_TABLE_DB and PAD_TABLE_DOC select another
# database or document.

set doc_dir [file dirname [file normalize [info script]]]
set project [file dirname $doc_dir]
set database $project/build/flow/results/ihp-sg13g2/kolyma_efc/base/6_final.odb
if {[info exists ::env(PAD_TABLE_DB)]} {
  set database $::env(PAD_TABLE_DB)
}
set document $doc_dir/integration.rst
if {[info exists ::env(PAD_TABLE_DOC)]} {
  set document $::env(PAD_TABLE_DOC)
}
foreach path [list $database $document] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

read_db $database
source $project/flow/setup.tcl

proc microns {value} {
  set value [expr {$value / double($::dbu)}]
  if {$value == round($value)} {
    return [format %d [expr {round($value)}]]
  }
  return [format %.3f $value]
}

# pads with their bond pad centres
set die [$::chip_block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set rows {}
foreach inst [chip_pads] {
  if {![$inst isPlaced]} {
    error "pad [$inst getName] is not placed"
  }
  set master [[$inst getMaster] getName]
  set key [pad_key $inst]
  if {[dict exists $::supply_pad_masters $master]} {
    set iterm [$inst findITerm [dict get $::supply_pad_masters $master]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "supply pad [$inst getName] is on no net"
    }
    set signal [[$iterm getNet] getName]
  } else {
    set signal $key
  }

  set bond [$::chip_block findInst "IO_BOND_[$inst getName]"]
  if {$bond eq "NULL"} {
    error "pad [$inst getName] has no bond pad"
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # the side is the nearest die edge, and it must be the side of the pad's port
  set distances [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$side ne [pad_side $key]} {
    error "pad [$inst getName] lies on the $side side, and $key belongs to the [pad_side $key] side"
  }
  lappend rows [list $side $x $y $master $signal]
}
if {[llength $rows] == 0} {
  error "$database holds no pads"
}

# one table a side
set titles {
  north {North side, west to east}
  east {East side, south to north}
  south {South side, west to east}
  west {West side, south to north}
}
set lines {}
foreach {side title} $titles {
  set sorted [lsearch -all -inline -index 0 $rows $side]
  set sorted [lsort -integer -index [expr {$side in {north south} ? 1 : 2}] $sorted]
  lappend lines ".. list-table:: $title" "   :header-rows: 1" "" \
    "   * - Order" "     - Pad cell" "     - Signal" "     - x (um)" "     - y (um)"
  set position 0
  foreach row $sorted {
    lassign $row side x y master signal
    lappend lines "   * - [incr position]" "     - ``$master``" "     - ``$signal``" \
      "     - [microns $x]" "     - [microns $y]"
  }
  lappend lines ""
}
puts "pad table: [llength $rows] pads from $database"

# replace the lines between the markers
set start_marker ".. pad table start"
set end_marker ".. pad table end"
set channel [open $document]
set text [split [read $channel] "\n"]
close $channel
set start [lsearch -exact $text $start_marker]
set end [lsearch -exact $text $end_marker]
if {$start < 0 || $end < $start} {
  error "$document has no \"$start_marker\" line followed by \"$end_marker\""
}
set text [concat [lrange $text 0 $start] [list ""] $lines [lrange $text $end end]]
set channel [open $document.new w]
puts -nonewline $channel [join $text "\n"]
close $channel
file rename -force $document.new $document
puts "pad table: written into $document"
