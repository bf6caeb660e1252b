# read the constraints again with the log captured, so that a constraint
# that matches nothing stops the flow instead of leaving a warning.
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
set misses [regexp -all -inline -line {^\[WARNING STA-.*$} $sdc_log]
foreach line $misses {
  puts $line
}
if {[llength $misses] > 0} {
  error "$::env(FLOW_SDC) has [llength $misses] constraints that match nothing"
}

# unconstrained endpoints and unclocked registers. a forwarded clock port is
# the source of its generated clock and is left out.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set untimed {}
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning:* $line]} {
    continue
  }
  if {$line ni $clock_sources} {
    lappend untimed $line
  }
}
if {[llength $untimed] > 0} {
  puts $setup_log
  error "the constraints leave [llength $untimed] endpoints or registers untimed"
}
puts "constraints: every constraint matches, every endpoint is timed"
