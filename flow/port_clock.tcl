# openroad -exit -no_init flow/port_clock.tcl, with PORT_DB, PORT_SPEF (the
# slow.spef of that database) and PORT_OUT in the environment.
#
# The registers of bist_pass and spi_miso take clk through copies of their
# clock cells, tapped early at the clock stage and delayed by sg13g2_buf_2
# cells. The estimate there reads long clock wires up to 0.7 ns late, so the
# delay is judged again on the routes. Each register must arrive after the
# mean less 0.5 ns (sign-off's port band) and early enough for the 2.0 ns
# output budget, both at the slow corner in mbist, whose mean is the later
# one and which times both ports against clk. PORT_OUT lists the cells and
# the number of buffers to add ahead of each.

source $::env(FLOW_DIR)/parasitics.tcl
read_corner_liberty slow
read_db $::env(PORT_DB)
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_DIR)] constraints mbist.sdc]
read_spef $::env(PORT_SPEF)
report_checks -path_delay max -to [get_ports {bist_pass spi_miso}] -format end -digits 3

# Sign-off's band takes each register midway between its early and late
# arrival, which the derates part, and the mean of those over the registers.
proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
  if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [midway $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "port_clock: mean clk arrival %.3f ns at %d registers" $mean [llength $arrivals]]

set out [open $::env(PORT_OUT) w]
foreach {port cell} {bist_pass bist_pass_clock_gate spi_miso spi_miso_clock_mux} {
  set register [lindex [pad_driver_path [$::chip_block findInst u_pad_$port]] end]
  if {$register eq {} || [$::chip_block findInst $cell] eq "NULL"} {
    error "port_clock: no register or no $cell for $port"
  }
  set clock_pin [get_pins "[$register getName]/CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  set early [expr {$mean - [midway $clock_pin]}]
  set slack [get_property [get_ports $port] slack_max]

  # delay of one buffer in the present chain
  set delays {}
  foreach inst [$::chip_block getInsts] {
    if {[string match ${cell}_tap_delay* [$inst getName]]} {
      lappend delays [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise]
                            - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    }
  }
  set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.1}]

  # the middle of the window between the band and the output budget
  set low [expr {$arrival + $early - 0.5}]
  set high [expr {$arrival + $slack}]
  set count [expr {max(0, int(round((($low + $high) / 2 - $arrival) / $step)))}]
  puts [format "port_clock: %s register at %.3f ns late, %.3f before the mean midway, slack %.3f, window %.3f to %.3f, %d buffers of %.3f ns added" \
    $port $arrival $early $slack $low $high $count $step]
  puts $out "$cell $count"
}
close $out
