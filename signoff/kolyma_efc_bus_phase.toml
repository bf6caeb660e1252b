include = ["signoff/kolyma_efc.limits.toml", "signoff/kolyma_efc.timing.toml", "signoff/kolyma_efc.chip.toml"]
# the patched copy: its testbench is the project's testbench with the ECO's additions (eco/bus_phase_bench.patch)
design = "build/bus_phase/source/design.json"
patience = 4

# the ECO on release 1.1's final database, and the patched RTL synthesized
[files]
synth = "build/flow/results/ihp-sg13g2/kolyma_efc/bus_phase/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kolyma_efc/bus_phase/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kolyma_efc/bus_phase/6_final_fill.gds"

# modes, from the patched constraints
[[mode]]
name = "func"
sdc = ["build/bus_phase/source/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/bus_phase/source/constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/bus_phase/source/constraints/mbist.sdc"]

# as in release 1.1's configuration
[decks]
extra_rules = false

[frozen]
start = "build/flow/results/ihp-sg13g2/kolyma_efc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["out_data_*_eco*", "out_valideco*", "out_clk"]
reason = "The ECO removes the 133 delay cells of the output bus chains, whose delay moves to the out_clk branch, and out_clk becomes clk inverted through the inverter ahead of the input of u_pad_out_clk. Every other port keeps its logic, and each bus register keeps the buffer to its scan successor."

# sweeps the clk high time over 45% to 55%, which the main testbench keeps at 50%
[[extra_bench]]
top = "bus_phase_tb"
files = ["eco/bus_phase_tb.sv"]
