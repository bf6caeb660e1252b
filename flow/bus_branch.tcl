# tclsh flow/bus_branch.tcl SLOW_TABLE FAST_TABLE MASTERS...
# Prints the delay cells of the out_clk branch, after the inverter, that bring
# the worst bus setup at the slow corner and the worst bus hold at the fast
# corner together.

lassign $argv slow_table fast_table
set branch [lrange $argv 2 end]

proc read_table {path column} {
  set file [open $path]
  set slacks {}
  set delay {}
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "branch"} {
      set delay [lindex $line 1]
    } elseif {[llength $line] == 3} {
      lappend slacks [lindex $line $column]
    } elseif {[llength $line] != 0} {
      error "bus_branch: $path: cannot read '$line'"
    }
  }
  close $file
  if {$delay eq {} || [llength $slacks] != 17} {
    error "bus_branch: $path has no branch delay or not 17 bits"
  }
  return [list $delay [tcl::mathfunc::min {*}$slacks]]
}
lassign [read_table $slow_table 1] slow_branch setup
lassign [read_table $fast_table 2] fast_branch hold

# Delay added on the branch at the fast corner (x) grows by the ratio at the
# slow one. Setup gains it with the early derate and hold loses it with the
# late one, so the two meet at x = (hold - setup) / (0.95 ratio + 1.05).
set ratio [expr {$slow_branch / $fast_branch}]
set change [expr {($hold - $setup) / (0.95 * $ratio + 1.05)}]

# fast corner delays of the delay cells
set cell_delays {sg13g2_dlygate4sd3_1 0.250 sg13g2_dlygate4sd2_1 0.130 sg13g2_dlygate4sd1_1 0.091}
set now 0.0
foreach master $branch {
  set now [expr {$now + [dict get $cell_delays $master]}]
}
set target [expr {$now + $change}]
puts stderr [format "bus_branch: setup %.3f at slow, hold %.3f at fast, branch %.3f and %.3f ns (ratio %.2f), cells %.3f to %.3f ns at fast" \
  $setup $hold $slow_branch $fast_branch $ratio $now $target]
if {abs($change) < 0.045} {
  puts $branch
  exit
}

set masters {}
set count [expr {int($target / 0.250)}]
for {set index 0} {$index < $count} {incr index} {
  lappend masters sg13g2_dlygate4sd3_1
}
set rest [expr {$target - 0.250 * $count}]
foreach {delay cells} {
  0.045 {}
  0.110 {sg13g2_dlygate4sd1_1}
  0.160 {sg13g2_dlygate4sd2_1}
  0.205 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  0.235 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  0.250 {sg13g2_dlygate4sd3_1}
} {
  if {$rest <= $delay} {
    lappend masters {*}$cells
    break
  }
}
puts $masters
