# openroad -exit -no_init flow/eco_hold.tcl, with ECO_DB, ECO_SPEF (the folder
# of its extracted fast.spef), ECO_OUT, ECO_REPORTS, FLOW_SDC,
# FLOW_ECO_HOLD_MARGIN and the routing settings in the environment.
#
# Hold in each mode at the fast corner, with only that corner loaded as
# sign-off loads it, because with several corners in one session a clock's
# latency mixes them (run r15b: the first round read 0.150 ns after its
# repair, where sign-off read -0.052 ns). The round follows the setup round,
# since its session cannot see setup at the slow corner.

source $::env(FLOW_DIR)/eco_steps.tcl
corner_session fast $::env(FLOW_SDC)
set_false_path -to [get_ports {out_valid out_data[*]}]
read_spef $::env(ECO_SPEF)/fast.spef
source $::env(FLOW_DIR)/hold.tcl

set before [snapshot]
start_incremental
repair_hold_by_mode $::env(FLOW_ECO_HOLD_MARGIN)
route_changes $before $::env(ECO_REPORTS)/hold_route_drc.rpt
repair_antenna_rounds $::env(ECO_REPORTS)/hold_route_drc.rpt
finish_eco $::env(ECO_OUT)
