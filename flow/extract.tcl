# openroad -exit -no_init flow/extract.tcl, with EXTRACT_DB and EXTRACT_DIR
# in the environment. Extraction drops the router's patches from the wires,
# so it runs in a session of its own that writes no database.

source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(EXTRACT_DB)
write_corner_spefs $::env(EXTRACT_DIR) {slow fast}
