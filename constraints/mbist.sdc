set clk_period 10.0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] test.sdc]

# the memory test runs with test_mode high and scan_en low, and clk replaces sen_clk and spi_sck at the clock muxes
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_out follows the chain's last flop whenever test_mode is high, but the
# tester strobes it only while shifting
set_false_path -to [get_ports scan_out]
