# output pads
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out/pad", "u_pad_bist_pass/pad"]
reason = "the board loads every output pad with 5 pF, above the 2.1 pF limit of sg13g2_IOPadOut16mA but inside its delay tables, which reach 15 pF"

# tester windows against clk
[[timing.port]]
name = ["scan_in", "scan_en"]
input_ns = [1.0, 3.0]

[[timing.port]]
name = ["scan_out", "bist_pass"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["sen_valid", "sen_pol", "sen_x*", "sen_y*", "spi_cs_n", "spi_mosi"]
modes = ["scan_shift", "mbist"]
input_ns = [1.0, 3.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["scan_shift", "mbist"]
output_ns = [0.0, 2.0]

# the host keeps capturing the output bus with out_clk in the test modes
[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["scan_shift", "mbist"]
output_ns = [-1.0, 4.0]

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_fifo.write_gray*", "u_core.u_event_fifo.read_gray*", "u_core.u_event_fifo.write_binary[4]", "u_core.u_event_fifo.read_binary[4]"]
reason = "the event FIFO's Gray pointers, one efc_sync a bit; synthesis merges each pointer's Gray top bit with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_fifo.read_state*", "u_core.u_event_fifo.write_flushing*"]
reason = "the event FIFO's flush request and acknowledge, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sensor_if.dropped_gray*"]
reason = "the Gray-coded drop count, which changes by one at most every sen_clk cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle*", "u_core.u_regs.ack_toggle*"]
reason = "the SPI request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.sen_rst*"]
reason = "CTRL.SEN_RST, taken onto sen_clk by its efc_sync, which stops the sensor interface at a sen_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["win_sync"]
reason = "the window sync pin, high and low for at least three clk cycles each"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_event_fifo.storage*"]
reason = "FIFO words, read only once the write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write*", "u_core.u_spi_slave.request_address*", "u_core.u_spi_slave.request_data*"]
reason = "the SPI request's address, data and write flag, held from before the request toggle until the next frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_data*"]
reason = "read data, held from before the acknowledge toggle until the next request"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "the SPI slave takes rst_n without a synchronizer, since spi_sck is idle at its release and for 100 ns after it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset, asserted at any time and released through efc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["scan_shift", "mbist"]
reason = "the chip reset in the test modes, where every reset comes through efc_reset_sync"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched in the layout, and scan_en is low in normal operation"
