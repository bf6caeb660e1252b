include = ["signoff/kolyma_efc.limits.toml", "signoff/kolyma_efc.timing.toml", "signoff/kolyma_efc.chip.toml"]
design = "design.json"
patience = 4

# the flow variant whose results are judged (make's FLOW_VARIANT)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/kolyma_efc/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kolyma_efc/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kolyma_efc/$variant/6_final_fill.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# The extra rules' front-end and latch-up groups (LU.c) had not finished
# after 75 and 90 minutes on this 9.5 mm2 die, so the whole run leaves them
# out, as a release run does over 10,000 cells. They are run on their own.
[decks]
extra_rules = false

# sweeps the clk high time over 45% to 55%, which the project's testbench keeps at 50%
[[extra_bench]]
top = "bus_phase_tb"
files = ["tb/bus_phase_tb.sv"]
