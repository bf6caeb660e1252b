set clk_period 40.0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] test.sdc]

# shifting holds test_mode and scan_en high, and clk replaces sen_clk and spi_sck at the clock muxes
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
