source [file join [file dirname [file normalize [info script]]] parasitics.tcl]

proc fail {message} {
  puts "FAIL power-tables: $message"
  exit 1
}

set signoff $::env(POWER_SIGNOFF)
set corner $::env(POWER_CORNER)
set mode $::env(POWER_MODE)
set corner_name [regsub {^sg13g2_stdcell_} [lindex [dict get $::corner_views $corner] 0] {}]
set spef $signoff/parasitics/$corner_name.spef
foreach file [list $signoff/layout/final.odb $spef $::env(POWER_SDC_DIR)/$mode.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

suppress_message STA 1212
read_corner_liberty $corner
read_db $signoff/layout/final.odb
read_spef $spef

# constraints as sign-off applies them
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC_DIR)/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps each net's reduced model from the first arrival that the SDC
# asks for, so the parasitics are read a second time, as sign-off does.
read_spef $spef

# worst slacks against sign-off's own
set facts $signoff/timing/$mode/$corner_name/sta.tsv
if {![file readable $facts]} {
  fail "no sign-off timing at $facts"
}
set stream [open $facts]
set recorded {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst"} {
    dict set recorded [lindex $fields 1] [lindex $fields 2]
  }
}
close $stream
foreach side {max min} {
  if {![dict exists $recorded $side]} {
    fail "$facts holds no worst $side slack"
  }
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set expected [dict get $recorded $side]
  if {abs($worst - $expected) > 0.002} {
    fail [format "%s %s worst %s slack %.4f ns, sign-off read %.4f ns" $mode $corner_name $side $worst $expected]
  }
  puts [format "power-tables: %s %s worst %s slack %.4f ns, sign-off %.4f ns" $mode $corner_name $side $worst $expected]
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc read_names {path} {
  set names {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    dict set names $line 1
  }
  close $stream
  return $names
}
