set clk_period 10.0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# normal operation holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
