# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name sen_clk -period 10.0 [get_ports sen_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 -invert [get_ports out_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The host captures the bus at the falling edge of clk, which moves with the duty cycle. A high time
# of 45% to 55% at the pin moves that edge by up to 0.5 ns, which is added to both checks.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks out_clk] -setup 0.8
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks out_clk] -hold 0.55

# create_clock leaves a clock ideal, and the flow sources this file again after the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
# The 5 pF of the board is set on the outputs only. The input windows are given at the pin, and
# sg13g2_buf_4 driving 5 pF would add the board's delay a second time, at a slew beyond the pads' tables.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 5.0 [all_outputs]

# output bus
set output_bus [get_ports {out_valid out_data[*]}]
set_output_delay -clock out_clk -max 4.0 $output_bus
set_output_delay -clock out_clk -min -1.0 $output_bus

# scan and bist pins
set_input_delay -clock clk -max 3.0 [get_ports {scan_in scan_en}]
set_input_delay -clock clk -min 1.0 [get_ports {scan_in scan_en}]
set_output_delay -clock clk -max 2.0 [get_ports {scan_out bist_pass}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out bist_pass}]

# asynchronous pins
# rst_n is released through the reset synchronizers and win_sync passes an efc_sync, so both are
# bounded from the pad to their first stages. The clk delay of 0 only gives their paths a start.
set async_inputs [get_ports {rst_n win_sync}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# irq is a level that the host reads without a clock
set_output_delay -clock clk 0.0 [get_ports irq]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
