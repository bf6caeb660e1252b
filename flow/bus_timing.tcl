# openroad -exit -no_init flow/bus_timing.tcl, with BUS_DB, BUS_CORNER and
# BUS_OUT in the environment. One corner is loaded, so that out_clk takes
# that corner's latency, and the parasitics are extracted from the routes.

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $::env(BUS_CORNER)] cells pads sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints func.sdc]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set out [open $::env(BUS_OUT) w]
foreach port [get_ports {out_valid out_data[*]}] {
  puts $out "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
report_checks -path_delay min_max -to [get_ports {out_valid out_data[*]}] -format end -digits 3
