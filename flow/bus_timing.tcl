# openroad -exit -no_init flow/bus_timing.tcl, with BUS_DB, BUS_CORNER and
# BUS_OUT in the environment. One corner is loaded, so that out_clk takes
# that corner's latency.

source $::env(FLOW_DIR)/parasitics.tcl
read_corner_liberty $::env(BUS_CORNER)
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints func.sdc]
set spef_dir [file dirname $::env(BUS_OUT)]/spef_$::env(BUS_CORNER)
write_corner_spefs $spef_dir $::env(BUS_CORNER)
read_spef $spef_dir/$::env(BUS_CORNER).spef

set out [open $::env(BUS_OUT) w]
foreach port [get_ports {out_valid out_data[*]}] {
  puts $out "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
report_checks -path_delay min_max -to [get_ports {out_valid out_data[*]}] -format end -digits 3
