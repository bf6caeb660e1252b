# openroad -exit -no_init flow/eco_prepare.tcl, with ECO_DB, ECO_OUT,
# ECO_REPORTS (holding spef/slow.spef and spef/fast.spef of ECO_DB),
# FLOW_SDC and the routing settings in the environment

source $::env(FLOW_DIR)/eco_steps.tcl
eco_session $::env(ECO_REPORTS)/spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [snapshot]
start_incremental

# In the test modes the SPI registers take clk through their clock mux, on a
# tree that is built for spi_sck and is shallower than the clk tree. Buffers
# on the mux's clk input bring them closer to the mean arrival of clk. Timing
# repair clones the mux for some registers, so every copy gets them.
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach mux [$::chip_block getInsts] {
  if {![string match *u_mux_spi_sck.u_cell [$mux getName]]} {
    continue
  }
  set mux_pin [$mux findITerm A1]
  set mux_name "[$mux getName]/A1"
  set start [get_property [sta::find_pin $mux_name] arrival_max_rise]
  set base [regsub -all {[^A-Za-z0-9_]} [$mux getName] _]
  set added 0.0
  for {set index 0} {$index < 12 && $added < $::env(FLOW_SPI_TEST_CLOCK_DELAY)} {incr index} {
    set buffer [odb::dbInst_create $::chip_block $delay_master ${base}_test_delay$index]
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $::chip_block ${base}_test_delay${index}_out]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$mux_pin getNet]
    [$buffer findITerm X] connect $branch
    $mux_pin connect $branch
    set added [expr {[get_property [sta::find_pin $mux_name] arrival_max_rise] - $start}]
  }
  puts [format "eco: %d buffers on the test clock of %s, %.3f ns at the slow corner" $index [$mux getName] $added]
}

# slew and load on the extracted routes, then setup and hold
repair_design -slew_margin 10 -cap_margin 10

size_for_loads eco

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05

route_changes $before $::env(ECO_REPORTS)/prepare_route_drc.rpt
finish_eco $::env(ECO_OUT)
