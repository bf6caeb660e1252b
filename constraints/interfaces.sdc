# sensor bus
set sensor_bus [get_ports {sen_valid sen_pol sen_x[*] sen_y[*]}]
set_input_delay -clock sen_clk -max 4.5 $sensor_bus
set_input_delay -clock sen_clk -min 1.0 $sensor_bus

# spi
set_input_delay -clock spi_sck -max 18.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -min 0.0 [get_ports spi_mosi]
# The fall of spi_cs_n releases the SPI reset and may come 20 ns before the first rising edge,
# so its window ends at 20 ns and the recovery check covers the start of a frame.
set_input_delay -clock spi_sck -max 20.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sck -min 0.0 [get_ports spi_cs_n]
set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# crossings
# sen_clk reaches clk registers only through efc_sync (the event FIFO's Gray write pointer, its flush
# acknowledge and the Gray drop count) and as FIFO words that are read once their pointer has crossed.
# One period bounds the Gray skew. With test_mode free the pair also meets behind the clock mux,
# where the two clocks never run at once.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sen_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sen_clk] -to [get_clocks clk]

# clk reaches sen_clk registers only through efc_sync: the FIFO's Gray read pointer, its flush request
# and CTRL.SEN_RST, which stops the sensor interface at a sen_clk edge. No clk register clears a
# sen_clk register; rst_n, which clears both sides at once, is the only clear that comes at any phase.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sen_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sen_clk]

# spi_sck reaches clk registers through the request toggle's efc_sync and as the held address, data
# and write flag, which the clk side takes once the toggle has crossed
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# clk reaches spi_sck registers through the acknowledge toggle's efc_sync and as the held read data,
# which the shift register loads once the acknowledge has crossed
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
