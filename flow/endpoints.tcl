set signoff $::env(ENDPOINTS_SIGNOFF)
set mode $::env(ENDPOINTS_MODE)
set corner $::env(ENDPOINTS_CORNER)
set expected $::env(ENDPOINTS_EXPECTED)

# the views that sign-off reads, setup at the slow corner and hold at the fast one
set corners {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C max setup}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C min hold}
}
lassign [dict get $corners $corner] cells pads sram side check
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pads.lib
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram.lib
}
read_db $signoff/layout/final.odb

# mode, with the checks that sign-off enables
set ::clock_tree_built 1
set constraints [file join [file dirname [file normalize [info script]]] .. constraints]
if {[info exists ::env(ENDPOINTS_SDC_DIR)]} {
  set constraints $::env(ENDPOINTS_SDC_DIR)
}
read_sdc [file join $constraints $mode.sdc]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF is read after the SDC, so that the board's 5 pF reaches the
# reduced models of the output nets. A load set after the read is timed wrongly.
read_spef $signoff/parasitics/$corner.spef

# worst slack against sign-off's figure
set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
puts [format "endpoints: %s %s %s worst %.6f ns, sign-off %.6f ns" $mode $corner $check $worst $expected]
if {abs($worst - $expected) > 0.002} {
  error "endpoints: $mode $check at $corner is [format %.6f $worst] ns, sign-off read $expected ns"
}

# worst path of each endpoint
set count 10
set worst_ends {}
foreach end [sta::find_timing_paths -path_delay $side -group_path_count [expr {2 * $count}] -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  if {![dict exists $worst_ends $name] || [$end slack] < [[dict get $worst_ends $name] slack]} {
    dict set worst_ends $name $end
  }
}
set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} [dict values $worst_ends]] 0 $count-1]
if {[llength $ends] < $count} {
  error "endpoints: only [llength $ends] $check endpoints in $mode at $corner"
}
if {abs([[lindex $ends 0] slack] * 1e9 - $worst) > 1e-6} {
  error "endpoints: the worst $check endpoint is not the worst slack"
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc master {pin} {
  [sta::sta_to_db_inst [$pin instance]] getMaster
}

proc chain_cell {pin} {
  expr {[regexp {^hold[0-9]+$} [get_full_name [$pin instance]]] || [string match sg13g2_dlygate* [[master $pin] getName]]}
}

proc plural {number word} {
  expr {$number == 1 ? "1 $word" : "$number ${word}s"}
}

# launch clock and edge from the tag of the start, as in "12 default ^max clk ^ ..."
proc launch_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    error "endpoints: cannot read the launch clock of [get_full_name [$path pin]]"
  }
  list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

set out $::env(ENDPOINTS_REPORT)
file mkdir [file dirname $out]
set table [open $out.tsv w]
set report [open $out.rpt w]
puts $table [join {rank endpoint startpoint launch_clock capture_clock check slack class launch_latency launch_delay
  logic_stages logic_delay chain_cells chain_delay pad_delay wire_delay arrival required capture_latency margin bound} \t]
puts $report "$mode, $check at $corner, [llength $ends] worst endpoints (ns)\n"

set rank 0
set targets {}
foreach end $ends {
  incr rank
  set path [$end path]
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  set end_pin [$end pin]
  lassign [launch_clock [lindex $points 0]] launch edge
  set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]

  # launch: a register or macro from its clock pin, a port from its external delay
  set pins [$path pins]
  set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
  set launch_latency 0.0
  set launch_delay [[lindex $points 0] arrival]
  set source port
  if {![$start is_top_level_port]} {
    if {$clock_pin eq ""} {
      error "endpoints: no clock pin behind [get_full_name $start]"
    }
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] $edge $side]
    if {[lindex [launch_clock $clock_path] 0] ne $launch} {
      error "endpoints: [get_full_name $clock_pin] is not reached by $launch"
    }
    set launch_latency [expr {[$clock_path arrival] - [[sta::find_clock $launch] time $edge]}]
    set launch_delay [expr {[[lindex $points 0] arrival] - [$clock_path arrival]}]
    set source [expr {[[master $start] isBlock] ? "macro" : "register"}]
  }

  # data path, arc by arc
  set stages 0
  set logic 0.0
  set chain_cells 0
  set chain 0.0
  set pad 0.0
  set wire 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set from [$previous pin]
    set to [$point pin]
    set delay [expr {[$point arrival] - [$previous arrival]}]
    set previous $point
    if {[$from is_top_level_port]} {
      set pad [expr {$pad + $delay}]
    } elseif {[$to is_top_level_port] || [$from instance] ne [$to instance]} {
      set wire [expr {$wire + $delay}]
    } elseif {[[master $to] isPad]} {
      set pad [expr {$pad + $delay}]
    } elseif {[chain_cell $to]} {
      incr chain_cells
      set chain [expr {$chain + $delay}]
    } else {
      incr stages
      set logic [expr {$logic + $delay}]
    }
  }

  # A bound from set_max_delay or set_min_delay -ignore_clock_latency leaves
  # the launch latency out of the arrival and the capture latency out of the
  # required time. Such a bound shows as the required time less the margin.
  set arrival [$end data_arrival_time]
  set required [$end data_required_time]
  set margin [$end margin]
  set offset [expr {$arrival - $launch_latency - $launch_delay - $logic - $chain - $pad - $wire}]
  set ignored [expr {[$end is_path_delay] && $launch_latency > 0 && abs($offset + $launch_latency) < 1e-13}]
  set bound -
  if {[$end is_path_delay]} {
    set bound [ns [expr {$side eq "max" ? $required + $margin : $required - $margin}]]
  }

  # what limits the endpoint
  set launching [sta::find_clock $launch]
  set generated [expr {$launching ne "NULL" && [$launching is_generated] || $capture ne "none" && [[$end target_clk] is_generated]}]
  if {$source eq "macro"} {
    set class "SRAM read"
  } elseif {$capture ne "none" && $capture ne $launch && !$generated} {
    set class crossing
  } elseif {$source eq "port" || [$end_pin is_top_level_port]} {
    set class "port budget"
  } elseif {$chain_cells > 0 && ($check eq "hold" || $chain > $logic)} {
    set class "hold chain"
  } else {
    set class "logic depth"
  }

  set row [list $rank [get_full_name $end_pin] [get_full_name $start] $launch $capture [$end check_role] [ns [$end slack]] $class \
    [ns $launch_latency] [ns $launch_delay] $stages [ns $logic] $chain_cells [ns $chain] [ns $pad] [ns $wire] \
    [ns $arrival] [ns $required] [ns [$end target_clk_delay]] [ns $margin] $bound]
  puts $table [join $row \t]
  lappend targets $end_pin

  puts $report [format "%2d  %s  slack %s  %s" $rank [get_full_name $end_pin] [ns [$end slack]] $class]
  puts $report [format "    from %s (%s, %s) to %s, %s" [get_full_name $start] $source $launch $capture [$end check_role]]
  set terms [list "launch latency [ns $launch_latency][expr {$ignored ? " (ignored)" : ""}]"]
  lappend terms "[expr {$source eq "port" ? "input delay" : "clock to output"}] [ns $launch_delay]"
  lappend terms "logic [ns $logic] ([plural $stages stage])" "delay chain [ns $chain] ([plural $chain_cells cell])" "pads [ns $pad]" "wires [ns $wire]"
  if {!$ignored && abs($offset) > 1e-13} {
    lappend terms "launch edge [ns $offset]"
  }
  puts $report "    arrival [ns $arrival] = [join $terms { + }]"
  if {[$end is_path_delay]} {
    puts $report "    required [ns $required] from the path delay bound $bound and check margin [ns $margin]\n"
  } else {
    puts $report [format "    required %s with capture latency %s and %s %s\n" [ns $required] [ns [$end target_clk_delay]] \
      [expr {[$end is_output_delay] ? "output delay" : "check margin"}] [ns $margin]]
  }
}
close $table

# Each report_checks frees the paths found before it, so the full paths are
# reported once the table is written.
foreach to $targets {
  sta::redirect_string_begin
  report_checks -path_delay $side -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 3
  puts $report [sta::redirect_string_end]
}
close $report
