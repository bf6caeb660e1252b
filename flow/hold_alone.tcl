# openroad -exit -no_init flow/hold_alone.tcl, with ECO_DB, ECO_SPEF (the folder
# of its extracted fast.spef) and FLOW_SDC in the environment. A report: hold
# in each mode at the fast corner with only that corner loaded, as sign-off
# loads it, on an ECO database and its extraction.
#
# The ECO's first round repairs hold in a session that loads both corners. In
# run r15b that session read 0.150 ns in func after its repair, while on the
# final database and extraction this session and sign-off both read -0.052 ns
# at u_core.u_line_buffer.newest[27] in every mode, on a path whose launch and
# capture clocks part below the tree's second level. The repair itself is not
# yet run in a session of one corner.

source $::env(FLOW_DIR)/parasitics.tcl
read_corner_liberty fast
read_db $::env(ECO_DB)
source $::env(FLOW_DIR)/setup.tcl
set_thread_count 8
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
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

