# openroad -exit -no_init flow/hold_alone.tcl, with ECO_DB, ECO_SPEF (the folder
# of its extracted fast.spef) and FLOW_SDC in the environment. A report: hold
# in each mode at the fast corner with only that corner loaded, as sign-off
# loads it, on an ECO database and its extraction.

source $::env(FLOW_DIR)/eco_steps.tcl
corner_session fast $::env(FLOW_SDC)
# the output bus is judged one corner at a time by bus_timing.tcl
set_false_path -to [get_ports {out_valid out_data[*]}]
read_spef $::env(ECO_SPEF)/fast.spef
source $::env(FLOW_DIR)/hold.tcl

foreach mode [dict keys $::hold_modes] {
  set_mode_case $mode
  puts [format "hold-alone: %s at the fast corner alone, worst hold %.3f ns" $mode [expr {[sta::worst_slack_cmd min] * 1e9}]]
  report_checks -path_delay min -group_path_count 3 -format end -digits 3
  clear_mode_case
}

