# openroad -exit -no_init flow/bus_timing.tcl, with BUS_DB, BUS_CORNER,
# BUS_OUT and optionally BUS_SPEF in the environment. One corner is loaded, so that out_clk takes
# that corner's latency.

source $::env(FLOW_DIR)/parasitics.tcl
read_corner_liberty $::env(BUS_CORNER)
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints func.sdc]

# a sign-off run's parasitics, or the kit's extraction of the database
if {[info exists ::env(BUS_SPEF)]} {
  read_spef $::env(BUS_SPEF)
} else {
  set spef_dir [file dirname $::env(BUS_OUT)]/spef_$::env(BUS_CORNER)
  write_corner_spefs $spef_dir $::env(BUS_CORNER)
  read_spef $spef_dir/$::env(BUS_CORNER).spef
}

# the report builds the timing graph, which the arrivals below need
report_checks -path_delay min_max -to [get_ports {out_valid out_data[*]}] -format end -digits 3

# out_clk rises when the leaf's output falls
set leaf [get_property [get_pins bus_clock_out_clk/X] arrival_max_fall]
set pad [get_property [get_pins u_pad_out_clk/c2p] arrival_max_rise]
if {$leaf eq "" || $pad eq ""} {
  error "bus_timing: no clock arrival at bus_clock_out_clk/X or u_pad_out_clk/c2p"
}

set out [open $::env(BUS_OUT) w]
puts $out "branch [expr {$pad - $leaf}]"
foreach port [get_ports {out_valid out_data[*]}] {
  puts $out "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
