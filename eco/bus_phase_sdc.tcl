# openroad -exit -no_init eco/bus_phase_sdc.tcl, with BUS_DB, BUS_SDC and
# BUS_SDC_OUT in the environment: the ECO's constraints as the flow writes
# them beside its database

source $::env(FLOW_DIR)/parasitics.tcl
read_corner_liberty slow
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
write_sdc -no_timestamp $::env(BUS_SDC_OUT)
