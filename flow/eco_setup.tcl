# openroad -exit -no_init flow/eco_setup.tcl, with ECO_DB, ECO_SPEF (the folder
# of its extracted slow.spef), ECO_OUT, ECO_REPORTS, FLOW_ECO_SETUP_MARGIN and
# the routing settings in the environment.
#
# Setup in func at the slow corner, with only that corner loaded as sign-off
# loads it. The first round's session, with both corners and test_mode free,
# read a macro input path of release 1.3 (read data through a 32-input OR to
# B_ADDR) well inside its margin, while one corner alone read it 0.107 ns short
# (trial e1), so the last misses are repaired here.

source $::env(FLOW_DIR)/eco_steps.tcl
corner_session slow [file join [file dirname $::env(FLOW_DIR)] constraints func.sdc]
read_spef $::env(ECO_SPEF)/slow.spef
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

set before [snapshot]
start_incremental
# buffer removal crashed OpenROAD 26Q2 here (estimateSlewsAfterBufferRemoval,
# run r16), on the output paths that this round cannot mend anyway
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
report_worst_slack -max -digits 3
route_changes $before $::env(ECO_REPORTS)/setup_route_drc.rpt
repair_antenna_rounds $::env(ECO_REPORTS)/setup_route_drc.rpt
finish_eco $::env(ECO_OUT)
