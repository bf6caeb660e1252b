# openroad -exit -no_init flow/views.tcl, with VIEW_CORNER, VIEW_DB,
# VIEW_SPEF_DIR (the corners' SPEF from flow/extract.tcl), VIEW_SDC and
# VIEW_DIR in the environment. One corner is loaded a session, so that a view
# never takes another corner's clock-to-output.

source $::env(FLOW_DIR)/parasitics.tcl
set corner $::env(VIEW_CORNER)
read_corner_liberty $corner
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name kolyma_efc_$corner $::env(VIEW_DIR)/kolyma_efc_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/kolyma_efc.lef
  write_sdc -no_timestamp $::env(VIEW_DIR)/kolyma_efc.sdc

  # the antenna diodes stay, since the SPEF holds their pins
  set removed {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {COVER PAD_SPACER CORE_SPACER}} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $::env(VIEW_DIR)/kolyma_efc.v
}
