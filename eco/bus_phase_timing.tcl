# openroad -exit -no_init eco/bus_phase_timing.tcl, with BUS_DB, BUS_CORNER,
# BUS_SDC, BUS_SPEF and BUS_OUT in the environment. One corner is loaded, so
# that out_clk takes that corner's latency.

source $::env(FLOW_DIR)/parasitics.tcl
read_corner_liberty $::env(BUS_CORNER)
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
read_spef $::env(BUS_SPEF)
report_checks -path_delay min_max -to [get_ports {out_valid out_data[*]}] -format end -digits 3

# out_clk rises when the leaf's output falls
set leaf [get_property [get_pins bus_clock_out_clk/X] arrival_max_fall]
set pad [get_property [get_pins u_pad_out_clk/c2p] arrival_max_rise]
if {$leaf eq "" || $pad eq ""} {
  error "bus_phase_timing: no clock arrival at bus_clock_out_clk/X or u_pad_out_clk/c2p"
}

set out [open $::env(BUS_OUT) w]
puts $out "branch [expr {$pad - $leaf}]"
foreach port [get_ports {out_valid out_data[*]}] {
  puts $out "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
report_checks -path_delay max -to [get_ports out_data*] -digits 3
report_checks -path_delay min -to [get_ports out_data*] -digits 3
