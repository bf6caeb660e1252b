# Kolyma-EFC, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size; synthesis may reach 1.5 times it
cells = 31000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2% at 1.25 times peak power; static drop is linear in current, so 1.6% at peak
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# SPI at 25 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# core, sensor and forwarded output clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# sensor bus, against the forwarded sensor clock
[[timing.port]]
name = "sen_valid"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "sen_pol"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "sen_x*"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "sen_y*"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

# output bus, against the forwarded out_clk
[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-1.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-1.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

# SPI
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

# board driver and load on every other port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput at 100 Mevent/s with 10 us windows
[[goal]]
figure = "bench_scan_cycles"
max = 759

[[goal]]
figure = "bench_lost_events"
max = 0

# outline at RTL freeze: 52% starting utilization of the frozen cell and
# macro area, 1.7:1, inside the 74-pad ring (die 2365 x 4021 um)
[[goal]]
figure = "die_area_um2"
max = 9510000
