# openroad -exit -no_init flow/extract.tcl, with EXTRACT_DB, EXTRACT_DIR and
# optionally EXTRACT_CORNERS in the environment. Extraction drops the
# router's patches from the wires, so it runs in a session of its own that
# writes no database.

source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(EXTRACT_DB)
set corners {slow fast}
if {[info exists ::env(EXTRACT_CORNERS)]} {
  set corners $::env(EXTRACT_CORNERS)
}
write_corner_spefs $::env(EXTRACT_DIR) $corners
