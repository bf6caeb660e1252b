# openroad -exit -no_init tests/cases/bad_swap_master.tcl, with BAD_DB and
# FLOW_DIR in the environment: the buffer leaf of the out_clk branch swapped
# for an inverter, whose output pin has another name, must stop the step

read_db $::env(BAD_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
set leaf [$::chip_block findInst bus_clock_out_clk]
$leaf setDoNotTouch 0
swap_master $leaf [[ord::get_db] findMaster sg13g2_inv_8]
puts "bad_swap_master: the swap went through"
