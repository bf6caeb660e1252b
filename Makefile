NUM_CORES = 8
FLOW_VARIANT ?= base
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/kolyma_efc/$(FLOW_VARIANT)
ORFS = $(if $(FLOW_HOME),,$(error FLOW_HOME must point at OpenROAD-flow-scripts))$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
CHECK = openroad -exit -no_init checks/floorplan.tcl

.PHONY: synth floorplan place cts route eco final seal-fill views signoff drc-extra ci-flow check-floorplan test-floorplan-check report-place ir-estimate image doc-image doc-layout-image

# ORFS redoes a stage by file dates alone. The scripts and settings of each
# stage are hashed together with the hash of the stage before, and a stage
# whose hash changed is cleaned first, so that the later ones follow.
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
DESIGN_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGES = synth floorplan place cts route
STAGE_INPUTS_synth = flow/config.mk flow/layer_rc.tcl design.json $(DESIGN_SOURCES) constraints/kolyma_efc.sdc flow/check_constraints.tcl
STAGE_INPUTS_floorplan = flow/setup.tcl flow/check_layout.tcl flow/scan.tcl flow/floorplan.tcl flow/tracks.tcl flow/pdn.tcl flow/pad_supply.tcl
STAGE_INPUTS_place = flow/global_place.tcl flow/stitch.tcl flow/place.tcl
STAGE_INPUTS_cts = flow/clock.tcl flow/hold.tcl
STAGE_INPUTS_route = flow/route.tcl flow/global_route.tcl flow/hold.tcl
stage_hash = { cat $(STAMPS)/$(2).hash 2>/dev/null; cat $(STAGE_INPUTS_$(1)); } | sha256sum | cut -d' ' -f1

define stamp_stages
	@mkdir -p $(STAMPS); previous=none; for stage in $(STAGES); do \
		$(MAKE) --no-print-directory stamp-stage STAGE=$$stage PREVIOUS=$$previous || exit 1; \
		test $$stage = $(1) && break; previous=$$stage; \
	done
endef

.PHONY: stamp-stage stamps-record
stamp-stage:
	@hash=$$($(call stage_hash,$(STAGE),$(PREVIOUS))); \
	if [ -n "$(RECORD)" ]; then echo $$hash > $(STAMPS)/$(STAGE).hash; \
	elif [ "$$hash" != "$$(cat $(STAMPS)/$(STAGE).hash 2>/dev/null)" ]; then \
		echo "$(STAGE): inputs changed, the stage and those after it are redone"; \
		$(ORFS) clean_$(STAGE) > /dev/null; echo $$hash > $(STAMPS)/$(STAGE).hash; \
	fi

# records the present inputs as built, for results made before the stamps
stamps-record:
	@mkdir -p $(STAMPS); previous=none; for stage in $(STAGES); do \
		$(MAKE) --no-print-directory stamp-stage STAGE=$$stage PREVIOUS=$$previous RECORD=1 || exit 1; previous=$$stage; \
	done

synth:
	$(call stamp_stages,synth)
	$(ORFS) synth

floorplan:
	$(call stamp_stages,floorplan)
	$(ORFS) floorplan

place:
	$(call stamp_stages,place)
	$(ORFS) place

cts:
	$(call stamp_stages,cts)
	$(ORFS) cts

route:
	$(call stamp_stages,route)
	$(ORFS) route

# the output bus judged one corner at a time on the routes, the delay cells
# of the out_clk branch sized again on the routed database, the clocks of the
# bist_pass and spi_miso registers delayed into their window, setup in func
# repaired with the slow corner alone, hold with the fast corner alone, and the
# test multiplexers' port registers delayed into the band
ECO_DIR = $(WORK_HOME)/eco/$(FLOW_VARIANT)

ECO_ENV = FLOW_DIR=$(CURDIR)/flow ECO_REPORTS=$(ECO_DIR) FLOW_SDC=$(CURDIR)/constraints/kolyma_efc.sdc \
	MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	FILL_CELLS="$(call setting,FILL_CELLS)" FLOW_KEEPOUT=$(call setting,FLOW_KEEPOUT) \
	FLOW_ECO_HOLD_MARGIN=$(call setting,FLOW_ECO_HOLD_MARGIN) FLOW_ECO_SETUP_MARGIN=$(call setting,FLOW_ECO_SETUP_MARGIN)

define eco_extract
	EXTRACT_DB=$(1) EXTRACT_DIR=$(ECO_DIR)/$(2) FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 8 flow/extract.tcl > $(ECO_DIR)/extract_$(2).log 2>&1 || { tail -20 $(ECO_DIR)/extract_$(2).log; exit 1; }
endef

# The ECO rounds start from the flow's own routed database. The last round
# judges loads again on the routed result and repairs what is still over, and
# its second run only reports.
eco:
	mkdir -p $(ECO_DIR)
	test -s $(RESULTS)/5_3_fillcell.odb
	$(call eco_extract,$(RESULTS)/5_3_fillcell.odb,spef)
	ECO_DB=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(ECO_DIR)/5_route_prepared.odb $(ECO_ENV) \
		openroad -exit -no_init flow/eco_prepare.tcl > $(ECO_DIR)/prepare.log 2>&1 || { tail -20 $(ECO_DIR)/prepare.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/prepare.log
	rm -f $(ECO_DIR)/bus_slow.txt $(ECO_DIR)/bus_fast.txt
	for corner in slow fast; do \
		BUS_DB=$(ECO_DIR)/5_route_prepared.odb BUS_CORNER=$$corner BUS_OUT=$(ECO_DIR)/bus_$$corner.txt FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 4 flow/bus_timing.tcl > $(ECO_DIR)/bus_$$corner.log 2>&1 & \
	done; wait
	test -s $(ECO_DIR)/bus_slow.txt && test -s $(ECO_DIR)/bus_fast.txt
	tclsh flow/bus_branch.tcl $(ECO_DIR)/bus_slow.txt $(ECO_DIR)/bus_fast.txt $(call setting,FLOW_OUT_CLOCK_BRANCH) > $(ECO_DIR)/branch.txt
	rm -f $(ECO_DIR)/port_clock.txt
	PORT_DB=$(ECO_DIR)/5_route_prepared.odb PORT_SPEF=$(ECO_DIR)/spef_slow/slow.spef PORT_OUT=$(ECO_DIR)/port_clock.txt FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 4 flow/port_clock.tcl > $(ECO_DIR)/port_clock.log 2>&1 || { tail -20 $(ECO_DIR)/port_clock.log; exit 1; }
	grep "^port_clock:" $(ECO_DIR)/port_clock.log
	test -s $(ECO_DIR)/port_clock.txt
	ECO_DB=$(ECO_DIR)/5_route_prepared.odb ECO_OUT=$(ECO_DIR)/5_route_branch.odb ECO_BRANCH="$$(cat $(ECO_DIR)/branch.txt)" \
		ECO_PORT_DELAYS="$$(cat $(ECO_DIR)/port_clock.txt)" $(ECO_ENV) \
		openroad -exit -no_init flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/eco.log
	$(call eco_extract,$(ECO_DIR)/5_route_branch.odb,spef_branch)
	ECO_DB=$(ECO_DIR)/5_route_branch.odb ECO_SPEF=$(ECO_DIR)/spef_branch ECO_OUT=$(ECO_DIR)/5_route_setup.odb $(ECO_ENV) \
		openroad -exit -no_init flow/eco_setup.tcl > $(ECO_DIR)/setup.log 2>&1 || { tail -20 $(ECO_DIR)/setup.log; exit 1; }
	grep "^worst slack max" $(ECO_DIR)/setup.log
	$(call eco_extract,$(ECO_DIR)/5_route_setup.odb,spef_setup)
	ECO_DB=$(ECO_DIR)/5_route_setup.odb ECO_SPEF=$(ECO_DIR)/spef_setup ECO_OUT=$(ECO_DIR)/5_route_hold.odb $(ECO_ENV) \
		openroad -exit -no_init flow/eco_hold.tcl > $(ECO_DIR)/hold.log 2>&1 || { tail -20 $(ECO_DIR)/hold.log; exit 1; }
	grep "^hold:" $(ECO_DIR)/hold.log
	$(call eco_extract,$(ECO_DIR)/5_route_hold.odb,spef_hold)
	ECO_DB=$(ECO_DIR)/5_route_hold.odb ECO_SPEF=$(ECO_DIR)/spef_hold ECO_OUT=$(ECO_DIR)/5_route_loads.odb $(ECO_ENV) \
		openroad -exit -no_init flow/eco_loads.tcl > $(ECO_DIR)/loads.log 2>&1 || { tail -20 $(ECO_DIR)/loads.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/loads.log
	$(call eco_extract,$(ECO_DIR)/5_route_loads.odb,spef_loads)
	ECO_DB=$(ECO_DIR)/5_route_loads.odb ECO_SPEF=$(ECO_DIR)/spef_loads ECO_OUT=$(RESULTS)/5_route.odb $(ECO_ENV) \
		openroad -exit -no_init flow/eco_band.tcl > $(ECO_DIR)/band.log 2>&1 || { tail -20 $(ECO_DIR)/band.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/band.log
	$(call eco_extract,$(RESULTS)/5_route.odb,spef_final)
	ECO_DB=$(RESULTS)/5_route.odb ECO_SPEF=$(ECO_DIR)/spef_final $(ECO_ENV) \
		openroad -exit -no_init flow/eco_loads.tcl > $(ECO_DIR)/loads_final.log 2>&1 || { tail -20 $(ECO_DIR)/loads_final.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/loads_final.log

# clk's registers grouped by the clock cell above them, with each group's
# mean arrival, on the ECO's final database and extraction (a report)
.PHONY: clock-groups

clock-groups:
	ECO_DB=$(RESULTS)/5_route.odb ECO_SPEF=$(ECO_DIR)/spef_final FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 4 flow/clock_groups.tcl > $(ECO_DIR)/clock_groups.log 2>&1 || { tail -5 $(ECO_DIR)/clock_groups.log; exit 1; }
	grep -q "^clock-groups: mean" $(ECO_DIR)/clock_groups.log || { echo "clock-groups: no mean reported"; exit 1; }
	grep "^clock-groups:" $(ECO_DIR)/clock_groups.log

# hold in each mode at the fast corner with that corner alone loaded, as
# sign-off loads it, on the ECO's final database and extraction (a report)
.PHONY: hold-alone

hold-alone:
	ECO_DB=$(RESULTS)/5_route.odb ECO_SPEF=$(ECO_DIR)/spef_final FLOW_DIR=$(CURDIR)/flow FLOW_SDC=$(CURDIR)/constraints/kolyma_efc.sdc \
		openroad -exit -no_init -threads 4 flow/hold_alone.tcl > $(ECO_DIR)/hold_alone.log 2>&1 || { tail -5 $(ECO_DIR)/hold_alone.log; exit 1; }
	test "$$(grep -c '^hold-alone:' $(ECO_DIR)/hold_alone.log)" -eq 3 || { echo "hold-alone: a mode was not reported"; exit 1; }
	grep "^hold-alone:" $(ECO_DIR)/hold_alone.log

# the flow's GDS, then the kit's seal ring and the fill in the top cell
KLAYOUT_ENV = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2

# do- targets, so that an ECO on 5_route.odb is not routed over again
final:
	$(ORFS) do-finish do-gds
	$(MAKE) seal-fill

# Fill keeps clear of the nets of the worst setup paths at the slow corner,
# on the ECO's last extraction. Hold paths at the fast corner are left out,
# because their nets in the datapath band took Metal3 below 25% in an 800 um
# window (trial b1) and fill costs them under 15 ps. The keep-out starts
# at the core's corner, which lies on the site grid a little past the pad
# ring setting, so it is read from the rows.
FILL_KEEPOUT_DIR = $(WORK_HOME)/fill_keepout/$(FLOW_VARIANT)
FILL_KEEPOUT_ENDPOINTS ?= 20
FILL_KEEPOUT_RUNS = func.slow mbist.slow
FLOW_CONSTRAINTS ?= $(CURDIR)/constraints

seal-fill:
	mkdir -p $(FILL_KEEPOUT_DIR)
	for run in $(FILL_KEEPOUT_RUNS); do \
		{ KEEPOUT_DB=$(RESULTS)/6_final.odb KEEPOUT_SPEF=$(ECO_DIR)/spef_final KEEPOUT_MODE=$${run%.*} \
			KEEPOUT_CORNER=$${run#*.} KEEPOUT_ENDPOINTS=$(FILL_KEEPOUT_ENDPOINTS) KEEPOUT_OUT=$(FILL_KEEPOUT_DIR)/$$run.wires KEEPOUT_SDC_DIR=$(FLOW_CONSTRAINTS) \
			FLOW_DIR=$(CURDIR)/flow openroad -exit -no_init -threads 2 flow/fill_keepout.tcl > $(FILL_KEEPOUT_DIR)/$$run.log 2>&1; \
			echo $$? > $(FILL_KEEPOUT_DIR)/$$run.status; } & \
	done; wait
	for run in $(FILL_KEEPOUT_RUNS); do \
		test "$$(cat $(FILL_KEEPOUT_DIR)/$$run.status)" = 0 -a -s $(FILL_KEEPOUT_DIR)/$$run.wires || { tail -5 $(FILL_KEEPOUT_DIR)/$$run.log; exit 1; }; \
		grep "^fill_keepout:" $(FILL_KEEPOUT_DIR)/$$run.log; \
	done
	cat $(addprefix $(FILL_KEEPOUT_DIR)/,$(addsuffix .wires,$(FILL_KEEPOUT_RUNS))) > $(FILL_KEEPOUT_DIR)/nets.wires
	die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(RESULTS)/6_final.def); \
	set -- $$die; test -n "$$2" || { echo "no DIEAREA in 6_final.def"; exit 1; }; \
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$$(($$2 / 1000)) -rd height=$$(($$1 / 1000)) \
		-rd input=$(RESULTS)/6_final.gds -rd output=$(RESULTS)/6_final_seal.gds
	keepout=$$(awk -v side=$(call setting,FLOW_KEEPOUT) '/^ROW /{ if (x == "" || $$4 < x) x = $$4; if (y == "" || $$5 < y) y = $$5 } \
		END { if (x != "") printf "%.3f,%.3f,%.3f,%.3f", x / 1000, y / 1000, x / 1000 + side, y / 1000 + side }' $(RESULTS)/6_final.def); \
	test -n "$$keepout" || { echo "no ROW in 6_final.def"; exit 1; }; \
	klayout -zz -r flow/fill.py -rd input=$(RESULTS)/6_final_seal.gds -rd output=$(RESULTS)/6_final_fill.gds \
		-rd keepout=$$keepout -rd net_keepout=$(FILL_KEEPOUT_DIR)/nets.wires

# hand-off views, a corner a session, from constraints without the board's driver
VIEWS ?= $(CURDIR)/build/flow/views
VIEW_SDC_DIR = $(VIEWS)/sdc

views:
	mkdir -p $(VIEW_SDC_DIR)
	cp $(FLOW_CONSTRAINTS)/*.sdc $(VIEW_SDC_DIR)/
	sed -i '/^set_driving_cell/d' $(VIEW_SDC_DIR)/common.sdc
	! grep -q set_driving_cell $(VIEW_SDC_DIR)/*.sdc
	EXTRACT_DB=$(RESULTS)/6_final.odb EXTRACT_DIR=$(VIEWS)/spef EXTRACT_CORNERS="typ slow fast" FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 4 flow/extract.tcl > $(VIEWS)/extract.log 2>&1 || { tail -20 $(VIEWS)/extract.log; exit 1; }
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF_DIR=$(VIEWS)/spef FLOW_DIR=$(CURDIR)/flow \
		VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc VIEW_DIR=$(VIEWS) \
		openroad -exit -no_init -threads 4 flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
		cp $(VIEWS)/spef/$$corner.spef $(VIEWS)/kolyma_efc_$$corner.spef; \
	done
	cp $(RESULTS)/6_final_fill.gds $(VIEWS)/kolyma_efc.gds

# from a clean checkout: the flow to the filled GDS, sign-off and the own checks
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_OUT = build/signoff/kolyma_efc
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) synth floorplan place route eco final views
	mkdir -p build/signoff
	status=0; signoff run signoff/kolyma_efc.toml -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k checks check-views test-floorplan-check bus-bench bus-bench-bad || status=1; exit $$status

# bus_phase_tb, which sweeps the clk high time over 45% to 55% with the host's
# window at the pins, runs in Verilator on the RTL. With an out_clk that is clk
# not inverted (tests/cases/bad_clock_invert.sv, as release 1.1 forwarded it),
# it and the project's testbench must both fail at the first bus change. The
# kit's flop and clock gate models never change in Verilator, so plain models
# of those two cells stand ahead of the kit's.
BUS_BENCH = build/bus_bench
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = tb/verilator_cells.v $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ASSIGNIN -Wno-MODDUP -Wno-ZERODLY -j 4 --build-jobs 4
BAD_CLOCK_SOURCES = $(subst rtl/efc_clock_invert.sv,tests/cases/bad_clock_invert.sv,$(DESIGN_SOURCES))
MAIN_BENCH = tb/efc_model_pkg.sv tb/kolyma_efc_tb.sv

.PHONY: bus-bench bus-bench-bad

bus-bench:
	mkdir -p $(BUS_BENCH)
	$(BENCH_VERILATOR) --top-module bus_phase_tb -o bus_phase_tb --Mdir $(BUS_BENCH)/bench $(BENCH_MODELS) $(DESIGN_SOURCES) tb/bus_phase_tb.sv > $(BUS_BENCH)/bench_build.log 2>&1
	$(BUS_BENCH)/bench/bus_phase_tb +period_ns=10 > $(BUS_BENCH)/bench.log
	grep -v '^- ' $(BUS_BENCH)/bench.log | tail -n 2
	grep -v '^- ' $(BUS_BENCH)/bench.log | tail -n 1 | grep -qx 'BENCH PASS'

bus-bench-bad:
	mkdir -p $(BUS_BENCH)
	echo "$(BAD_CLOCK_SOURCES)" | grep -q tests/cases/bad_clock_invert.sv
	$(BENCH_VERILATOR) --top-module bus_phase_tb -o bus_phase_tb --Mdir $(BUS_BENCH)/bench_bad $(BENCH_MODELS) $(BAD_CLOCK_SOURCES) tb/bus_phase_tb.sv > $(BUS_BENCH)/bench_bad_build.log 2>&1
	$(BUS_BENCH)/bench_bad/bus_phase_tb +period_ns=10 > $(BUS_BENCH)/bench_bad.log
	tail -n 1 $(BUS_BENCH)/bench_bad.log
	grep -q '^BENCH FAIL: out_data changed 0.000 ns after a rising out_clk edge' $(BUS_BENCH)/bench_bad.log \
		|| { echo "bus-bench-bad: bus_phase_tb did not fail on an out_clk that is not inverted, as it must"; exit 1; }
	$(BENCH_VERILATOR) --top-module kolyma_efc_tb -o kolyma_efc_tb --Mdir $(BUS_BENCH)/main_bench_bad $(BENCH_MODELS) \
		$(BAD_CLOCK_SOURCES) $(MAIN_BENCH) > $(BUS_BENCH)/main_bench_bad_build.log 2>&1
	$(BUS_BENCH)/main_bench_bad/kolyma_efc_tb +test=workload +period_ns=10 > $(BUS_BENCH)/main_bench_bad.log
	grep -m 1 '^ERROR' $(BUS_BENCH)/main_bench_bad.log
	grep -q '^ERROR at [0-9.]* ns: out_data changed 0.000 ns after a rising out_clk edge' $(BUS_BENCH)/main_bench_bad.log \
		|| { echo "bus-bench-bad: the testbench did not fail on an out_clk that is not inverted, as it must"; exit 1; }
	grep -q '^BENCH FAIL' $(BUS_BENCH)/main_bench_bad.log
	@echo "both benches failed on an out_clk that is not inverted, as they must"

# The whole runs leave the kit's extra DRC rules out, as a release run does
# over 10,000 cells. This runs them on their own (over four hours).
DRC_EXTRA_OUT = build/signoff/drc_extra

drc-extra:
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 4/patience = 24/' \
		signoff/kolyma_efc.toml > build/signoff/kolyma_efc_extra.toml
	grep -q '^extra_rules = true' build/signoff/kolyma_efc_extra.toml
	signoff run build/signoff/kolyma_efc_extra.toml --only drc -D variant=$(FLOW_VARIANT) -j 3 --out $(DRC_EXTRA_OUT)

ci-flow:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan CHECK_INPUT=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) test-floorplan-check

CHECK_INPUT ?= $(RESULTS)/3_place.odb

check-floorplan:
	CHECK_INPUT=$(CHECK_INPUT) CHECK_SETTINGS=flow/config.mk $(CHECK)

# the bad case must fail in every group
test-floorplan-check:
	@CHECK_INPUT=tests/cases/bad_floorplan.def CHECK_SETTINGS=flow/config.mk $(CHECK) \
		> $(WORK_HOME)/bad_floorplan.log 2>&1; status=$$?; cat $(WORK_HOME)/bad_floorplan.log; \
	test $$status -ne 0 || { echo "the floorplan check passed a bad floorplan"; exit 1; }; \
	for group in utilization keep-out pads macros scan supply routing; do \
		grep -q "^FAIL $$group:" $(WORK_HOME)/bad_floorplan.log \
			|| { echo "the floorplan check missed the bad $$group"; exit 1; }; \
	done; \
	echo "the floorplan check failed the bad case in every group, as it must"

MODE ?= func
CORNER ?= slow

report-place:
	REPORT_DB=$(RESULTS)/3_place.odb REPORT_SDC=constraints/$(MODE).sdc REPORT_CORNER=$(CORNER) \
		openroad -exit -no_init flow/report_timing.tcl

IR_SETTINGS = FLOW_KEEPOUT FLOW_IR_LOGIC_W FLOW_IR_SCANNED_W FLOW_IR_WRITTEN_W FLOW_IR_FIFO_W
setting = $(shell sed -n 's/^export $(1) *?*= *//p' flow/config.mk)

ir-estimate:
	mkdir -p $(WORK_HOME)/ir
	IR_DB=$(CHECK_INPUT) IR_DIR=$(WORK_HOME)/ir FLOW_DIR=$(CURDIR)/flow \
		$(foreach name,$(IR_SETTINGS),$(name)=$(call setting,$(name))) \
		openroad -exit -no_init flow/ir_estimate.tcl

# needs xvfb-run
image:
	IMAGE_DB=$(CHECK_INPUT) IMAGE_FILE=$(WORK_HOME)/kolyma_efc_place.png IMAGE_RESOLUTION=4 \
		xvfb-run -a openroad -no_init -exit flow/image.tcl

doc-image:
	IMAGE_DB=$(CHECK_INPUT) IMAGE_FILE=$(CURDIR)/doc/images/placement.png IMAGE_RESOLUTION=8 \
		xvfb-run -a openroad -no_init -exit flow/image.tcl

doc-layout-image:
	IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_FILE=$(CURDIR)/doc/images/layout.png IMAGE_RESOLUTION=5 IMAGE_ROUTING=1 \
		xvfb-run -a openroad -no_init -exit flow/image.tcl

# own checks of what signoff does not judge, with their logs under build/checks
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKS_BAD = $(CURDIR)/build/checks/bad
NETLIST ?=
NETLIST_ARG = $(if $(NETLIST),--netlist $(NETLIST))

.PHONY: checks check-scan check-reset check-bist check-current check-tm2 check-keepout check-final-floorplan checks-bad

checks: check-scan check-reset check-bist check-current check-tm2 check-keepout check-final-floorplan

check-scan:
	$(PYTHON) checks/scan_shift $(NETLIST_ARG)

check-reset:
	$(PYTHON) checks/reset_x $(NETLIST_ARG)

check-bist:
	$(PYTHON) checks/bist_netlist $(NETLIST_ARG)

check-current:
	$(PYTHON) checks/current_density

check-tm2:
	$(PYTHON) checks/tm2_spacing

check-keepout:
	$(PYTHON) checks/keepout_gds --gds $(RESULTS)/6_final_fill.gds --def $(RESULTS)/6_final.def

check-final-floorplan:
	$(MAKE) check-floorplan CHECK_INPUT=$(RESULTS)/6_final.odb

# A bad case passes here only if its check fails, and for the reason given.
# The BIST case runs on the final netlist, or on NETLIST.
define expect_fail
	@mkdir -p $(CHECKS_BAD)
	@$(2) > $(CHECKS_BAD)/$(1).log 2>&1; status=$$?; tail -n 1 $(CHECKS_BAD)/$(1).log; \
	test $$status -ne 0 || { echo "$(1): the check passed a bad input"; exit 1; }; \
	grep -q "^FAIL .*$(3)" $(CHECKS_BAD)/$(1).log || { echo "$(1): the check failed for another reason"; exit 1; }
endef

checks-bad:
	$(call expect_fail,scan_cut,$(PYTHON) checks/scan_shift --netlist tests/cases/bad_scan_cut.v --out $(CHECKS_BAD)/scan_cut,the chain stops after 4 flops)
	$(call expect_fail,scan_swapped,$(PYTHON) checks/scan_shift --netlist tests/cases/bad_scan_swapped.v --out $(CHECKS_BAD)/scan_swapped,3 scan flops are off the chain)
	$(call expect_fail,scan_gate,$(PYTHON) checks/scan_shift --netlist tests/cases/bad_scan_gate.v --out $(CHECKS_BAD)/scan_gate,scan_out is not scan_in delayed by 8 shifts)
	$(call expect_fail,scan_plain,$(PYTHON) checks/scan_shift --netlist tests/cases/bad_scan_plain.v --out $(CHECKS_BAD)/scan_plain,1 flops or latches have no scan input)
	$(call expect_fail,scan_bypass,$(PYTHON) checks/scan_shift --netlist tests/cases/bad_scan_bypass.v --out $(CHECKS_BAD)/scan_bypass,the chain holds 7 flops and the netlist 8 scan flops)
	$(call expect_fail,reset_rtl,$(PYTHON) checks/reset_x --only rtl --replace rtl/efc_output_port.sv=tests/cases/bad_reset_output_port.sv --out $(CHECKS_BAD)/reset_rtl,out_valid on the RTL)
	$(call expect_fail,bist_stuck,$(PYTHON) checks/bist_netlist --stuck $(NETLIST_ARG) --out $(CHECKS_BAD)/bist_stuck,bist_pass stayed low)
	$(call expect_fail,bist_late,$(PYTHON) checks/bist_netlist --rise-limit 6100 $(NETLIST_ARG) --out $(CHECKS_BAD)/bist_late,later than 6100)
	$(call expect_fail,current_over,$(PYTHON) checks/current_density --ir tests/cases/bad_current_over --shapes tests/cases/current_shapes.tsv --out $(CHECKS_BAD)/current_over,VDD Metal5 at 107%)
	$(call expect_fail,current_line,$(PYTHON) checks/current_density --ir tests/cases/bad_current_line --shapes tests/cases/current_shapes.tsv --out $(CHECKS_BAD)/current_line,VDD.current.csv:6 cannot be read)
	$(PYTHON) tests/cases/make_tm2_cases.py $(CHECKS_BAD)/tm2
	$(call expect_fail,tm2_4um,$(PYTHON) checks/tm2_spacing --gds $(CHECKS_BAD)/tm2/bad_tm2_4um.gds --out $(CHECKS_BAD)/tm2_4um,closer than 5.0 um)
	$(PYTHON) checks/tm2_spacing --gds $(CHECKS_BAD)/tm2/tm2_5um.gds --out $(CHECKS_BAD)/tm2_5um
	$(PYTHON) tests/cases/make_keepout_cases.py $(CHECKS_BAD)/keepout
	$(call expect_fail,keepout_inside,$(PYTHON) checks/keepout_gds --gds $(CHECKS_BAD)/keepout/bad_keepout_inside.gds --def $(CHECKS_BAD)/keepout/keepout.def --out $(CHECKS_BAD)/keepout_inside,on Metal1.drawing 8/0 up to 0.200 um deep)
	$(call expect_fail,keepout_no_rows,$(PYTHON) checks/keepout_gds --gds $(CHECKS_BAD)/keepout/keepout_outside.gds --def $(CHECKS_BAD)/keepout/keepout_no_rows.def --out $(CHECKS_BAD)/keepout_no_rows,has no ROW lines)
	$(PYTHON) checks/keepout_gds --gds $(CHECKS_BAD)/keepout/keepout_outside.gds --def $(CHECKS_BAD)/keepout/keepout.def --out $(CHECKS_BAD)/keepout_outside
	@echo "every bad case failed as it must, and the 5 um TopMetal2 case and the square at the keep-out's edge passed"

# enable duty of each register group and accesses of each macro port in the
# workload, on the flattened RTL
.PHONY: activity
activity:
	$(PYTHON) sim/enable_duty.py --out build/activity/$(or $(ACTIVITY_RUN),workload)

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# continuous integration: function, the flow through global placement, early constraints
SIGNOFF_CORES ?= 8
CI_OUT = $(CURDIR)/build/ci

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow ci-early bus-bench bus-bench-bad

ci-function:
	signoff run signoff/kolyma_efc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function

ci-early: ci-flow
	signoff run signoff/kolyma_efc.toml --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/early

# hand-off views against the pin table, each view in a tool session of its own,
# and the forwarded clock's arcs of each Liberty view against STA at its corner
VIEW_CASES = $(CHECKS_BAD)/views

.PHONY: check-views check-views-bad

check-views:
	$(PYTHON) checks/view_ports

# each bad view is made from the present views and must fail for its own fault
VIEW_CHECK = $(PYTHON) checks/view_ports --views $(VIEWS) --database $(RESULTS)/6_final.odb

check-views-bad:
	$(PYTHON) tests/cases/make_view_cases.py $(VIEWS) $(VIEW_CASES)
	$(call expect_fail,view_gds,$(VIEW_CHECK) --only gds --gds $(VIEW_CASES)/bad_view_labels.gds --out $(CHECKS_BAD)/view_gds,gds: sen_x has bits 7)
	$(call expect_fail,view_lef,$(VIEW_CHECK) --only lef --lef $(VIEW_CASES)/bad_view_renamed.lef --out $(CHECKS_BAD)/view_lef,lef: spi_miso missing)
	$(call expect_fail,view_liberty,$(VIEW_CHECK) --only liberty --liberty $(VIEW_CASES)/bad_view_direction_typ.lib --out $(CHECKS_BAD)/view_liberty,bist_pass is in)
	$(call expect_fail,view_arc,$(VIEW_CHECK) --only arcs --liberty $(VIEW_CASES)/bad_view_arc_typ.lib --out $(CHECKS_BAD)/view_arc,out_clk fall after clk rise .* 12 ps apart)
	$(call expect_fail,view_edge,$(VIEW_CHECK) --only arcs --liberty $(VIEW_CASES)/bad_view_edge_typ.lib --out $(CHECKS_BAD)/view_edge,out_clk fall after clk fall at .* no path)
	$(call expect_fail,view_netlist,$(VIEW_CHECK) --only netlist --netlist $(VIEW_CASES)/bad_view_missing.v --out $(CHECKS_BAD)/view_netlist,netlist: irq missing)
	$(call expect_fail,view_spef,$(VIEW_CHECK) --only spef --spef $(VIEW_CASES)/bad_view_narrow.spef --out $(CHECKS_BAD)/view_spef,spef: out_data has .14:0.)
	$(call expect_fail,view_sdc,$(VIEW_CHECK) --only sdc --sdc-dir $(VIEW_CASES)/bad_view_sdc --out $(CHECKS_BAD)/view_sdc,sdc func: .*port 'scan_enable' not found)
	@echo "every bad view failed as it must"

# grid reports of a whole sign-off run, on the routed database that it judged
GRID_SIGNOFF ?= build/signoff/kolyma_efc
GRID_OUT ?= build/grid
GRID_GRT_LOG ?= $(WORK_HOME)/logs/ihp-sg13g2/kolyma_efc/$(FLOW_VARIANT)/5_1_grt.log
GRID_BAD = $(CHECKS_BAD)/grid

.PHONY: grid grid-bad doc-grid-images

grid:
	$(PYTHON) flow/grid_report.py --signoff $(GRID_SIGNOFF) --db $(RESULTS)/6_final.odb \
		--grt-log $(GRID_GRT_LOG) --out $(GRID_OUT)

doc-grid-images:
	cp $(GRID_OUT)/drop_vdd.png $(GRID_OUT)/drop_vss.png doc/images/

# a run without its drop solve, and a drop solve with a broken line
grid-bad:
	rm -rf $(GRID_BAD) && mkdir -p $(GRID_BAD)/missing $(GRID_BAD)/line/ir
	ln -s $(abspath $(GRID_SIGNOFF))/report.json $(GRID_BAD)/missing/
	ln -s $(abspath $(GRID_SIGNOFF))/report.json $(abspath $(GRID_SIGNOFF))/power $(abspath $(GRID_SIGNOFF))/timing $(GRID_BAD)/line/
	ln -s $(abspath $(GRID_SIGNOFF))/ir/VDD.log $(abspath $(GRID_SIGNOFF))/ir/VDD.current.csv $(GRID_BAD)/line/ir/
	ln -s $(abspath $(GRID_SIGNOFF))/ir/VSS.log $(abspath $(GRID_SIGNOFF))/ir/VSS.current.csv $(abspath $(GRID_SIGNOFF))/ir/VSS.voltage.csv $(GRID_BAD)/line/ir/
	head -n 6 $(GRID_SIGNOFF)/ir/VDD.voltage.csv > $(GRID_BAD)/line/ir/VDD.voltage.csv
	echo 'ANTENNA_1,VDD,Metal1,1194.9600,none,1.077884' >> $(GRID_BAD)/line/ir/VDD.voltage.csv
	$(call expect_fail,grid_missing,$(PYTHON) flow/grid_report.py --signoff $(GRID_BAD)/missing --db $(RESULTS)/6_final.odb --grt-log $(GRID_GRT_LOG) --out $(GRID_BAD)/missing/out,missing .*VDD.voltage.csv)
	$(call expect_fail,grid_line,$(PYTHON) flow/grid_report.py --signoff $(GRID_BAD)/line --db $(RESULTS)/6_final.odb --grt-log $(GRID_GRT_LOG) --out $(GRID_BAD)/line/out,VDD.voltage.csv:7 cannot be read)
	@echo "the grid reports failed on both bad runs, as they must"

# Setup and hold of every bus bit in func at each corner, on a sign-off run's
# parasitics, and the window around each rising out_clk edge at the pins in
# which the bus is stable: the slack plus the host's time and the clock
# uncertainty, at 50% duty.
BUS_WINDOW_SIGNOFF ?= build/signoff/kolyma_efc
BUS_WINDOW = build/bus_window

.PHONY: bus-window

bus-window:
	mkdir -p $(BUS_WINDOW)
	for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		corner=$${pair%%:*}; BUS_DB=$(BUS_WINDOW_SIGNOFF)/layout/final.odb BUS_CORNER=$$corner \
		BUS_SPEF=$(BUS_WINDOW_SIGNOFF)/parasitics/$${pair#*:}.spef BUS_OUT=$(BUS_WINDOW)/$$corner.txt FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 4 flow/bus_timing.tcl > $(BUS_WINDOW)/$$corner.log 2>&1 \
			|| { tail -5 $(BUS_WINDOW)/$$corner.log; exit 1; }; \
	done
	@echo "corner worst_setup worst_hold stable_before stable_after earliest_change latest_change (ns)"
	@for corner in slow typ fast; do \
		awk -v corner=$$corner '$$1 != "branch" { if (setup == "" || $$2 < setup) setup = $$2; if (hold == "" || $$3 < hold) hold = $$3 } \
			END { before = setup + 4.0 + 0.8; after = hold + 1.0 + 0.55; \
				printf "%s %.3f %.3f %.3f %.3f %.3f %.3f\n", corner, setup, hold, before, after, after, 10 - before }' \
			$(BUS_WINDOW)/$$corner.txt; \
	done

# the power check's figures of a sign-off run by class, the clock tree by kind
# and stage, and the hold cells by endpoint class and by the stage that added them
POWER_SIGNOFF ?= build/signoff/kolyma_efc
POWER_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/kolyma_efc
POWER_ECO ?= $(WORK_HOME)/eco
POWER_SDC_DIR ?= constraints
POWER_OUT ?= build/power_$(FLOW_VARIANT)

.PHONY: power-tables power-estimate

power-tables:
	$(PYTHON) flow/power_tables.py --signoff $(POWER_SIGNOFF) --results $(POWER_RESULTS) \
		$(if $(POWER_ECO),--eco $(POWER_ECO)) --variant $(FLOW_VARIANT) --sdc-dir $(POWER_SDC_DIR) --out $(POWER_OUT)

# the workload's power on a stage's database before detailed routing, with
# the activity of a sign-off run
POWER_STAGE ?= 4_1_cts.odb
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl

power-estimate:
	POWER_DB=$(RESULTS)/$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) FLOW_DIR=$(CURDIR)/flow \
		POWER_ESTIMATE=$(if $(filter 5_%,$(POWER_STAGE)),global_routing,placement) \
		openroad -exit -no_init -threads 2 flow/power_estimate.tcl

# local density windows of the filled layout, placed as the kit's density deck places them,
# and the unfilled layout, whose metal windows must fall below 25%
DENSITY_OUT ?= build/density_windows/$(FLOW_VARIANT)

.PHONY: density-windows density-windows-bad

density-windows:
	$(PYTHON) flow/density_windows.py --gds $(RESULTS)/6_final_fill.gds --out $(DENSITY_OUT)

density-windows-bad:
	$(call expect_fail,density_unfilled,$(PYTHON) flow/density_windows.py --gds $(RESULTS)/6_final.gds --out $(CHECKS_BAD)/density_unfilled,Metal[1-5] window .* is not above M[1-5]Fil.h 25.00%)
	$(call expect_fail,density_missing,$(PYTHON) flow/density_windows.py --gds $(RESULTS)/6_missing.gds --out $(CHECKS_BAD)/density_missing,6_missing.gds not found)
	@echo "the density windows failed on the unfilled and the missing layout, as they must"

# ten worst setup endpoints of each mode at the slow corner and hold endpoints at the fast corner,
# timed on a sign-off run's own layout and parasitics; a session fails unless its worst slack is
# the run's figure within 2 ps
ENDPOINTS_SIGNOFF ?= build/signoff/kolyma_efc
ENDPOINTS_OUT ?= build/endpoints
ENDPOINTS_MODES = func scan_shift mbist
ENDPOINTS_CHECKS = setup:slow_1p08V_125C hold:fast_1p32V_m40C
endpoints_figure = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
	$(ENDPOINTS_SIGNOFF)/report.json
endpoints_session = ENDPOINTS_SIGNOFF=$(ENDPOINTS_SIGNOFF) ENDPOINTS_SDC_DIR=$(FLOW_CONSTRAINTS) ENDPOINTS_MODE=$(1) ENDPOINTS_CORNER=$(2) \
	ENDPOINTS_EXPECTED=$(3) ENDPOINTS_REPORT=$(4) openroad -no_init -exit -threads 2 flow/endpoints.tcl > $(4).log 2>&1
endpoints_full = test -s $(1).rpt && test "$$(wc -l < $(1).tsv)" -eq 11 || { echo "$(1): the report is empty or short"; exit 1; }

.PHONY: endpoints endpoints-bad

endpoints:
	mkdir -p $(ENDPOINTS_OUT)
	for mode in $(ENDPOINTS_MODES); do for pair in $(ENDPOINTS_CHECKS); do \
		check=$${pair%%:*}; corner=$${pair#*:}; report=$(ENDPOINTS_OUT)/$$mode.$$check; \
		figure=$$($(endpoints_figure) $${check}_slack_$${mode}_$${corner}_ns) || exit 1; \
		$(call endpoints_session,$$mode,$$corner,$$figure,$$report) || { tail -5 $$report.log; exit 1; }; \
		grep "^endpoints:" $$report.log; \
		$(call endpoints_full,$$report); \
	done; done

# a figure 3 ps off sign-off's and an empty report must both fail
endpoints-bad:
	mkdir -p $(ENDPOINTS_OUT)/bad
	@figure=$$($(endpoints_figure) setup_slack_func_slow_1p08V_125C_ns) || exit 1; \
	shifted=$$(python3 -c 'import sys; print(float(sys.argv[1]) + 0.003)' $$figure); \
	if $(call endpoints_session,func,slow_1p08V_125C,$$shifted,$(ENDPOINTS_OUT)/bad/shifted); then \
		echo "endpoints: a figure 3 ps off sign-off's passed"; exit 1; \
	fi; \
	tail -n 1 $(ENDPOINTS_OUT)/bad/shifted.log; \
	grep -q "sign-off read" $(ENDPOINTS_OUT)/bad/shifted.log || { echo "endpoints: the shifted figure failed for another reason"; exit 1; }
	@: > $(ENDPOINTS_OUT)/bad/empty.rpt; : > $(ENDPOINTS_OUT)/bad/empty.tsv; \
	if ( $(call endpoints_full,$(ENDPOINTS_OUT)/bad/empty) ); then echo "endpoints: an empty report passed"; exit 1; fi
	@echo "endpoints: the shifted figure and the empty report failed, as they must"

# Fill coupling on the worst paths of each mode, setup at slow and hold at
# fast, one openroad run per mode and corner. The sign-off run gives the
# parasitics that are raised and the slacks that the figures before must match.
FILL_SIGNOFF ?= $(CURDIR)/build/signoff/kolyma_efc
FILL_DB ?= $(RESULTS)/6_final.odb
FILL_GDS ?= $(RESULTS)/6_final_fill.gds
FILL_OUT ?= $(WORK_HOME)/fill_coupling/$(FLOW_VARIANT)
# the spaces that fill.py draws
FILL_SPACE ?= $(shell python3 -c 'import re, sys; print(" ".join(" ".join(pair) for pair in re.findall(r"\"(Metal[1-5])\": dict\x28layer=[0-9]+, space=([0-9.]+)", open(sys.argv[1]).read())))' flow/fill.py)
FILL_REACH ?= 2.5
FILL_ENDPOINTS ?= 50
FILL_SPEF ?=
FILL_MODES ?= func scan_shift mbist
FILL_ENV = FILL_SIGNOFF=$(FILL_SIGNOFF) FILL_DB=$(FILL_DB) FILL_GDS=$(FILL_GDS) FILL_SPACE="$(FILL_SPACE)" \
	FILL_REACH=$(FILL_REACH) FILL_ENDPOINTS=$(FILL_ENDPOINTS) FILL_SPEF=$(FILL_SPEF) \
	FILL_SDC_DIR=$(FLOW_CONSTRAINTS) FLOW_DIR=$(CURDIR)/flow \
	FILL_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
fill_run = FILL_MODE=$(1) FILL_CORNER=$(2) FILL_OUT=$(3) $(FILL_ENV) $(4) \
	openroad -exit -no_init -threads 2 flow/fill_coupling.tcl > $(3)/$(1).$(2).log 2>&1

.PHONY: fill-coupling fill-coupling-bad

# the six sessions run side by side, two threads each
fill-coupling:
	mkdir -p $(FILL_OUT)
	for mode in $(FILL_MODES); do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		{ $(call fill_run,$$mode,$$corner,$(FILL_OUT)); echo $$? > $(FILL_OUT)/$$mode.$$corner.status; } & \
	done; done; wait
	for mode in $(FILL_MODES); do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		test "$$(cat $(FILL_OUT)/$$mode.$$corner.status)" = 0 || { tail -5 $(FILL_OUT)/$$mode.$$corner.log; exit 1; }; \
		grep "^fill-coupling: .*\(before\|moved\)" $(FILL_OUT)/$$mode.$$corner.log; \
	done; done
	@echo "mode corner check before bound drawn one_sided (ns)"
	@for mode in $(FILL_MODES); do grep -h "^result" $(FILL_OUT)/$$mode.*.log | cut -d' ' -f2-; done
	@echo "paths whose bound is negative: mode.corner endpoint before bound drawn one_sided (ns)"
	@for mode in $(FILL_MODES); do for table in $(FILL_OUT)/$$mode.*.txt; do \
		awk -v run=$$(basename $$table .txt) 'NR > 1 && $$3 < 0 { print run, $$1, $$2, $$3, $$4, $$5 }' $$table; \
	done; done

# the typical corner's parasitics at slow must fail the match with sign-off
fill-coupling-bad:
	mkdir -p $(CHECKS_BAD)/fill_coupling
	$(call expect_fail,fill_coupling_spef,$(call fill_run,func,slow_1p08V_125C,$(CHECKS_BAD)/fill_coupling,FILL_SPEF=$(FILL_SIGNOFF)/parasitics/typ_1p20V_25C.spef),sign-off read)
	@echo "fill-coupling: the typical parasitics failed the match, as they must"
