# openroad -exit -no_init flow/views.tcl, with VIEW_CORNER, VIEW_DB, VIEW_SPEF,
# VIEW_SDC and VIEW_DIR in the environment. One corner is loaded a session,
# so that a view never takes another corner's clock-to-output.

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corner $::env(VIEW_CORNER)
lassign [dict get $corners $corner] cells pads sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/$cells.lib
read_liberty $platform/$pads.lib
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name kolyma_efc_$corner $::env(VIEW_DIR)/kolyma_efc_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/kolyma_efc.lef
  write_sdc -no_timestamp $::env(VIEW_DIR)/kolyma_efc.sdc
}
