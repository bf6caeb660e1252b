set clk_period 10.0

set constraints [file dirname [info script]]
# ORFS reads a copy of this file from its results folder, away from common.sdc
if {![file exists [file join $constraints common.sdc]]} {
    set constraints [file dirname $::env(FLOW_SDC)]
}
source [file join $constraints common.sdc]
source [file join $constraints interfaces.sdc]
source [file join $constraints test.sdc]
source [file join $constraints scan.sdc]

# test_mode and scan_en are left free here, so that the flow also repairs the shift and test paths.
# Each sensor and SPI pin then meets both its own clock and clk, and only the matching pairs are real.
set sensor_pads [get_pins {u_pad_sen_valid/p2c u_pad_sen_pol/p2c u_pad_sen_x*/p2c u_pad_sen_y*/p2c}]
set spi_pads [get_pins {u_pad_spi_cs_n/p2c u_pad_spi_mosi/p2c}]
set_false_path -from [get_clocks sen_clk] -through $sensor_pads -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $sensor_pads -to [get_clocks sen_clk]
set_false_path -from [get_clocks spi_sck] -through $spi_pads -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $spi_pads -to [get_clocks spi_sck]
set_false_path -from [get_clocks clk] -through [get_pins u_pad_spi_miso/c2p] -to [get_clocks spi_sck]
set_false_path -from [get_clocks spi_sck] -through [get_pins u_pad_spi_miso/c2p] -to [get_clocks clk]

# The output bus is captured by out_clk, clk inverted through the tree, the inverter and the
# branch to its pad. With ideal clocks, or with both corners loaded, out_clk takes no latency or
# a mix of the two, so the flow leaves the bus here and sizes the branch in the ECO stage,
# timing one corner at a time.
set_false_path -to [get_ports {out_valid out_data[*]}]
