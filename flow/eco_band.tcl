# openroad -exit -no_init flow/eco_band.tcl, with ECO_DB, ECO_SPEF (the folder
# of its extracted slow.spef), ECO_OUT, ECO_REPORTS and the routing settings
# in the environment.
#
# The clock stage taps the test modes' clock multiplexers for their port
# registers to meet the mean arrival of clk as the estimate reads it, and the
# estimate reads the wire from a trunk tap late. In run r16b the sensor's
# input registers came 0.507 ns before the mean in mbist at the slow corner,
# over sign-off's 0.5 ns band. A multiplexer whose earliest port register
# comes more than 0.45 ns before the mean takes an sg13g2_buf_2 ahead of its
# clk input for every 0.12 ns short. The sensor inputs' hold in the test
# modes shrinks by the same delay, so no more is added than the band needs.

source $::env(FLOW_DIR)/eco_steps.tcl
corner_session slow [file join [file dirname $::env(FLOW_DIR)] constraints mbist.sdc]
read_spef $::env(ECO_SPEF)/slow.spef
report_worst_slack -max -digits 3

set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
  if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [midway $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# registers that an input port reaches, by the clock cell above them
set inputs [get_ports {sen_valid sen_pol sen_x[*] sen_y[*] spi_cs_n spi_mosi}]
# the path ends are read before any arrival, which would free them
set names {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set earliest [dict create]
foreach name [lsort -unique $names] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set above [clock_cell [sta::sta_to_db_pin $clock_pin]]
  set arrival [midway $clock_pin]
  if {![dict exists $earliest $above] || $arrival < [dict get $earliest $above]} {
    dict set earliest $above $arrival
  }
}

set before [snapshot]
start_incremental
set added 0
foreach name {u_core.u_reset_ctrl.u_mux_sen_clk.u_cell u_core.u_reset_ctrl.u_mux_spi_sck.u_cell} {
  if {![dict exists $earliest $name]} {
    error "eco: no port register below $name"
  }
  set early [expr {$mean - [dict get $earliest $name]}]
  set count [expr {$early > 0.45 ? int(ceil(($early - 0.45) / 0.12)) : 0}]
  set mux [$::chip_block findInst $name]
  set pin [$mux findITerm A1]
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  for {set index 0} {$index < $count} {incr index} {
    delay_buffer $pin ${base}_band_delay$index [$mux getLocation]
  }
  incr added $count
  puts [format "eco: %s, earliest port register %.3f ns before the mean of %.3f ns, %d buffers added" $name $early $mean $count]
}
if {$added == 0} {
  write_db $::env(ECO_OUT)
  exit
}
route_changes $before $::env(ECO_REPORTS)/band_route_drc.rpt
repair_antenna_rounds $::env(ECO_REPORTS)/band_route_drc.rpt
finish_eco $::env(ECO_OUT)
