set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set signoff_dir $::env(FILL_SIGNOFF)
set out_dir $::env(FILL_OUT)
set count $::env(FILL_ENDPOINTS)
set spef $::env(FILL_SPEF)
if {$spef eq ""} { set spef $signoff_dir/parasitics/$corner.spef }
set side [dict get {slow_1p08V_125C max fast_1p32V_m40C min} $corner]
set check [dict get {max setup min hold} $side]
set name $mode.$corner

proc fail {message} {
    puts "FAIL fill-coupling: $message"
    exit 1
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Libraries of the corner, as sign-off reads them. The kit has its fast SRAM
# views at -55 C only, and these stand in at the -40 C corner.
set views [dict get {
    slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]
lassign $views io_corner sram_corner
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(FILL_DB)
read_spef $spef

# constraints, as sign-off applies them
set ::clock_tree_built 1
source $::env(FILL_SDC_DIR)/$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps each net's reduced model from the first arrival that the SDC
# asks for, so the parasitics are read a second time, as sign-off does.
read_spef $spef

# before, against sign-off
set before [sta::worst_slack_cmd $side]
set facts $signoff_dir/timing/$mode/$corner/sta.tsv
if {![file readable $facts]} { fail "no sign-off timing at $facts" }
set signoff_ns ""
set stream [open $facts]
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} { set signoff_ns [lindex $fields 2] }
}
close $stream
if {$signoff_ns eq ""} { fail "$facts holds no worst $side slack" }
if {abs($before * 1e9 - $signoff_ns) > 0.002} {
    fail "$name $check slack before fill is [ns $before] ns, and sign-off read [format %.4f $signoff_ns] ns in $facts"
}
puts "fill-coupling: $name $check before [ns $before] ns, sign-off [format %.4f $signoff_ns] ns"

# worst endpoints, and the nets of each path's launch and capture sides
source $::env(FLOW_DIR)/path_nets.tcl
set nets [dict create]
set paths [worst_paths $side $count nets]
if {[llength $paths] == 0} { fail "$name has no $check path" }

# routed segments of those nets
set wires $out_dir/$name.wires
if {[catch {write_wires $nets $wires} message]} { fail $message }

# fill above, below and beside each segment, from the filled GDS
set overlap $out_dir/$name.overlap
file delete $overlap
if {[catch {exec klayout -zz -r $::env(FLOW_DIR)/fill_overlap.py -rd gds=$::env(FILL_GDS) -rd wires=$wires \
        -rd out=$overlap -rd reach=$::env(FILL_REACH) 2>@1} message]} {
    fail "fill_overlap.py: $message"
}
puts $message
set measured [dict create]
set stream [open $overlap]
while {[gets $stream line] >= 0} {
    if {[llength $line] != 7} { fail "$overlap: cannot read '$line'" }
    dict lappend measured [lindex $line 0] [lrange $line 1 end]
}
close $stream

# per side capacitance of a minimum-width wire, pF/um, from the kit's rules
set rules_file $::env(FILL_RULES)
set stream [open $rules_file]
set lines [split [read $stream] \n]
close $stream
set rules [dict create]
for {set at 0} {$at < [llength $lines]} {incr at} {
    if {![regexp {^Metal (\d) ((OVER|UNDER) \d( UNDER \d)?)$} [string trim [lindex $lines $at]] -> metal pattern]} continue
    if {![regexp {^DIST count (\d+)} [lindex $lines $at+1] -> rows]} { fail "$rules_file:[expr {$at + 2}]: no DIST line" }
    set table {}
    for {set row 0} {$row < $rows} {incr row} {
        lassign [lindex $lines [expr {$at + 2 + $row}]] space coupling fringe
        lappend table [list $space [expr {$coupling + $fringe}]]
    }
    dict set rules "$metal $pattern" $table
}

proc per_side {table space} {
    set previous {}
    foreach row $table {
        lassign $row at value
        if {$space <= $at} {
            if {$previous eq ""} { return $value }
            lassign $previous at_before value_before
            return [expr {$value_before + ($value - $value_before) * ($space - $at_before) / ($at - $at_before)}]
        }
        set previous $row
    }
    return [lindex $table end 1]
}

# Added capacitance per um of wire with grounded fill at the fill's space on
# one side, and with no fill beside it, for each cover from the next layers:
# none, above, below or both. The base is the same wire alone over the
# substrate at the rules' widest space, so the figures bound what the fill
# adds to the extracted value.
set spaces $::env(FILL_SPACE)
set beside_rate [dict create]
set apart_rate [dict create]
foreach metal {1 2 3 4 5} {
    set layer Metal$metal
    if {![dict exists $spaces $layer]} { fail "FILL_SPACE gives no space for $layer" }
    set space [dict get $spaces $layer]
    set down [expr {$metal - 1}]
    set up [expr {$metal + 1}]
    set patterns [list none "OVER 0" above "UNDER $up" below "OVER $down" both "OVER $down UNDER $up"]
    if {$metal == 1} { set patterns [list none "OVER 0" above "UNDER 2" below "OVER 0" both "UNDER 2"] }
    if {![dict exists $rules "$metal OVER 0"]} { fail "$rules_file has no Metal $metal OVER 0 table" }
    set base [lindex [dict get $rules "$metal OVER 0"] end 1]
    foreach {cover pattern} $patterns {
        if {![dict exists $rules "$metal $pattern"]} { fail "$rules_file has no Metal $metal $pattern table" }
        set table [dict get $rules "$metal $pattern"]
        dict set beside_rate $layer $cover [expr {[per_side $table $space] - $base}]
        dict set apart_rate $layer $cover [expr {[lindex $table end 1] - $base}]
    }
    puts [format "fill-coupling: %s at %.2f um, fF/um added with fill on both sides: alone %.4f, above %.4f, below %.4f, both %.4f" \
        $layer $space {*}[lmap cover {none above below both} { expr {2e3 * [dict get $beside_rate $layer $cover]} }]]
}

# Added capacitance of each net: the bound puts fill beside both sides of
# every wire, the drawn figure only where the filled GDS has fill within reach.
set added [dict create bound {} drawn {}]
set report [open $out_dir/$name.nets w]
puts $report "net layer length_um above_um below_um both_um beside_um bound_fF drawn_fF"
set total_length 0.0
set total_beside 0.0
foreach {net_name net} $nets {
    dict set added bound $net_name 0.0
    dict set added drawn $net_name 0.0
    if {![dict exists $measured $net_name]} continue
    foreach entry [dict get $measured $net_name] {
        lassign $entry layer length above below both beside
        set lengths [list none [expr {$length - $above - $below + $both}] above [expr {$above - $both}] \
            below [expr {$below - $both}] both $both]
        set on_sides 0.0
        set apart 0.0
        foreach {cover part} $lengths {
            set on_sides [expr {$on_sides + $part * [dict get $beside_rate $layer $cover]}]
            set apart [expr {$apart + $part * [dict get $apart_rate $layer $cover]}]
        }
        set net_bound [expr {2 * $on_sides}]
        set net_drawn [expr {$length > 0 ? 2 * $apart + $beside / $length * ($on_sides - $apart) : 0.0}]
        dict set added bound $net_name [expr {[dict get $added bound $net_name] + $net_bound}]
        dict set added drawn $net_name [expr {[dict get $added drawn $net_name] + $net_drawn}]
        set total_length [expr {$total_length + $length}]
        set total_beside [expr {$total_beside + $beside}]
        puts $report [format "%s %s %.2f %.2f %.2f %.2f %.2f %.3f %.3f" $net_name $layer $length $above $below $both $beside \
            [expr {$net_bound * 1e3}] [expr {$net_drawn * 1e3}]]
    }
}
close $report
puts [format "fill-coupling: %s %d nets, %.0f um of wire, fill within %s um beside %.0f%% of its sides" $name [dict size $nets] \
    $total_length $::env(FILL_REACH) [expr {$total_length > 0 ? 50.0 * $total_beside / $total_length : 0}]]

# the sign-off parasitics of those nets, and the names that they use
set stream [open $spef]
set header {}
set names [dict create]
set indices [dict create]
set sections [dict create]
set section header
while {[gets $stream line] >= 0} {
    if {$section eq "header"} {
        lappend header $line
        if {$line eq "*NAME_MAP"} { set section map }
        continue
    }
    if {$section eq "map"} {
        if {[string match {\*D_NET *} $line]} {
            set section nets
        } else {
            if {[llength $line] == 2} {
                dict set names [lindex $line 0] $line
                if {[dict exists $nets [lindex $line 1]]} { dict set indices [lindex $line 0] [lindex $line 1] }
            }
            continue
        }
    }
    if {[string match {\*D_NET *} $line] && [dict exists $indices [lindex $line 1]]} {
        set body [list $line]
        while {[gets $stream line] >= 0} {
            lappend body $line
            if {$line eq "*END"} break
        }
        dict set sections [dict get $indices [lindex $body 0 1]] $body
    }
}
close $stream
set used [dict create]
dict for {net_name body} $sections {
    foreach text $body {
        foreach index [regexp -all -inline {\*\d+} $text] { dict set used $index [dict get $names $index] }
    }
}
foreach net_name [dict keys $measured] {
    if {![dict exists $sections $net_name]} { fail "$net_name is routed but has no parasitics in $spef" }
}
puts "fill-coupling: [dict size $sections] nets found in $spef"

# The added capacitance is spread over each raised net's grounded nodes in
# proportion to what they hold. It is written in the SPEF's own unit, which
# sign-off scales by corner (1.12 PF at slow, 0.88 PF at fast), so the fill is
# scaled with the rest of the extraction. The nets that are not raised are
# written as they were, which undoes the path before.
proc write_parasitics {file raised extra} {
    set sink [open $file w]
    puts $sink [join $::header \n]
    puts $sink [join [dict values $::used] \n]
    puts $sink ""
    dict for {net_name body} $::sections {
        if {$net_name ni $raised || [dict get $extra $net_name] == 0} {
            puts $sink [join $body \n]
            continue
        }
        set add [dict get $extra $net_name]
        set grounded 0.0
        set grounds 0
        set in_cap 0
        foreach text $body {
            if {$text eq "*CAP"} { set in_cap 1 } elseif {[string match {\**} $text]} { set in_cap 0 }
            if {$in_cap && [llength $text] == 3} {
                set grounded [expr {$grounded + [lindex $text 2]}]
                incr grounds
            }
        }
        if {$grounds == 0} { fail "$net_name has no grounded node in the SPEF" }
        set in_cap 0
        foreach text $body {
            if {[string match {\*D_NET *} $text]} {
                set text [format "*D_NET %s %.6g" [lindex $text 1] [expr {[lindex $text 2] + $add}]]
            }
            if {$text eq "*CAP"} { set in_cap 1 } elseif {[string match {\**} $text]} { set in_cap 0 }
            if {$in_cap && [llength $text] == 3} {
                set share [expr {$grounded > 0 ? [lindex $text 2] / $grounded : 1.0 / $grounds}]
                set text [format "%s %s %.6g" [lindex $text 0] [lindex $text 1] [expr {[lindex $text 2] + $add * $share}]]
            }
            puts $sink $text
        }
    }
    close $sink
}

# Each path again, with the fill on its own nets alone: with the bound and
# the drawn figure on all of them, and with the bound on one side only. Fill
# on the capture clock helps setup and fill on the data path helps hold, so
# the one-sided figure raises only the data path and launch clock for setup
# and only the capture clock for hold. A clock net on both sides moves launch
# and capture alike.
set parasitics $out_dir/$name.spef
set figures {bound whole drawn whole one_sided hurting}
set results [open $out_dir/$name.txt w]
puts $results "endpoint slack_before_ns [join [dict keys $figures] _ns\ ]_ns [join [dict keys $figures] _fF\ ]_fF"
set worst [dict create]
set moved 0
foreach entry $paths {
    lassign $entry pin slack_before label whole hurting
    set slacks {}
    set capacitances {}
    foreach {figure part} $figures {
        set extra [dict get $added [expr {$figure eq "drawn" ? "drawn" : "bound"}]]
        set raised [set $part]
        write_parasitics $parasitics $raised $extra
        read_spef $parasitics
        set path_end [lindex [sta::find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} { fail "$label lost its $check path with the fill" }
        set slack [$path_end slack]
        if {$slack != $slack_before} { incr moved }
        if {![dict exists $worst $figure] || $slack < [dict get $worst $figure]} { dict set worst $figure $slack }
        lappend slacks [ns $slack]
        lappend capacitances [format %.1f [expr {1e3 * [tcl::mathop::+ 0.0 {*}[lmap net_name $raised { dict get $extra $net_name }]]}]]
    }
    puts $results "$label [ns $slack_before] [join $slacks] [join $capacitances]"
}
close $results
if {$moved == 0} { fail "$name: the added capacitance changed no slack, so the timer did not take it" }

# the parasitics as they were must give the slack before back
write_parasitics $parasitics {} [dict get $added bound]
read_spef $parasitics
file delete $parasitics
set restored [sta::worst_slack_cmd $side]
if {abs($restored - $before) > 1e-15} { fail "$name: the parasitics read back give [ns $restored] ns, not [ns $before] ns" }

puts "fill-coupling: $name $moved of [expr {3 * [llength $paths]}] path timings moved, the slack before came back"
puts "result $mode $corner $check [ns $before] [join [lmap figure [dict keys $figures] { ns [dict get $worst $figure] }]]"
