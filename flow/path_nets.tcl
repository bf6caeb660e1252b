# nets of the worst paths and their routed segments, shared by
# fill_coupling.tcl and fill_keepout.tcl

# A generated clock's source latency is no part of a path, and a path that
# ends at an output delay has no capture clock pins at all, so the clock
# network ahead of such a clock's sources is added.
proc clock_network {clock} {
    if {$clock in {NULL {}} || ![$clock is_generated]} { return {} }
    set sources [$clock sources]
    concat $sources [lmap pin [get_fanin -to $sources -flat] { if {![sta::is_clock $pin]} continue; set pin }]
}

# The worst endpoints of one side, each as its pin, slack, name, the nets of
# the whole path and those of the side that the fill hurts (launch for setup,
# capture for hold). Every net is added to the dict named by nets_name.
proc worst_paths {side count nets_name} {
    upvar 1 $nets_name nets
    set ends {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [$end slack] $end]
    }
    set ends [lrange [lsort -real -index 0 $ends] 0 $count-1]
    set block [ord::get_db_block]
    set paths {}
    foreach entry $ends {
        set end [lindex $entry 1]
        set pins_of [list launch [concat [[$end path] pins] [clock_network [sta::get_property $end startpoint_clock]]] \
            capture [clock_network [$end target_clk]]]
        if {[$end target_clk_path] ne "NULL"} { dict lappend pins_of capture {*}[[$end target_clk_path] pins] }
        set on_path [dict create launch {} capture {}]
        foreach {part pins} $pins_of {
            foreach pin $pins {
                if {[$pin is_top_level_port]} {
                    set net [[$block findBTerm [get_full_name $pin]] getNet]
                } else {
                    set net [[sta::sta_to_db_pin $pin] getNet]
                }
                if {$net eq "NULL"} continue
                set net_name [string map {\\ {}} [$net getName]]
                dict set nets $net_name $net
                dict set on_path $part $net_name 1
            }
        }
        set whole [dict keys [dict merge [dict get $on_path launch] [dict get $on_path capture]]]
        set hurting [dict keys [dict get $on_path [expr {$side eq "max" ? "launch" : "capture"}]]]
        lappend paths [list [$end pin] [$end slack] [get_full_name [$end pin]] $whole $hurting]
    }
    return $paths
}

# routed segments, one a line: net, layer, box and length in um
proc write_wires {nets file} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set stream [open $file w]
    foreach {net_name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                    close $stream
                    error "$net_name has wire on $layer, outside the signal layers"
                }
                puts $stream [format "%s %s %.3f %.3f %.3f %.3f %.3f" $net_name $layer \
                    {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getLength]] {
                        expr {double($value) / $micron}
                    }]]
            }
        }
    }
    close $stream
}
