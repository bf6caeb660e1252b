# sensor and spi pins against clk
# sen_clk and spi_sck stop at their clock muxes in the test modes, so the tester drives these pins
# against clk, in the window of the scan pins. The flow keeps their own windows too, hence -add_delay.
set tester_inputs [get_ports {sen_valid sen_pol sen_x[*] sen_y[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 3.0 -add_delay $tester_inputs
set_input_delay -clock clk -min 1.0 -add_delay $tester_inputs
set_output_delay -clock clk -max 2.0 -add_delay [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 -add_delay [get_ports spi_miso]
