NUM_CORES = 8
FLOW_VARIANT ?= base
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/kolyma_efc/$(FLOW_VARIANT)
ORFS = $(if $(FLOW_HOME),,$(error FLOW_HOME must point at OpenROAD-flow-scripts))$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
CHECK = openroad -exit -no_init checks/floorplan.tcl

.PHONY: synth floorplan place cts route eco final seal-fill views signoff ci-flow check-floorplan test-floorplan-check report-place ir-estimate image doc-image doc-layout-image

# ORFS redoes a stage by file dates alone. The scripts and settings of each
# stage are hashed together with the hash of the stage before, and a stage
# whose hash changed is cleaned first, so that the later ones follow.
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
DESIGN_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGES = synth floorplan place cts route
STAGE_INPUTS_synth = flow/config.mk design.json $(DESIGN_SOURCES) constraints/kolyma_efc.sdc flow/check_constraints.tcl
STAGE_INPUTS_floorplan = flow/setup.tcl flow/check_layout.tcl flow/scan.tcl flow/floorplan.tcl flow/tracks.tcl flow/pdn.tcl flow/pad_supply.tcl
STAGE_INPUTS_place = flow/global_place.tcl flow/stitch.tcl flow/place.tcl
STAGE_INPUTS_cts = flow/clock.tcl
STAGE_INPUTS_route = flow/route.tcl flow/global_route.tcl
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

# the output bus judged one corner at a time on the routes, and its delay
# chains rebuilt on the routed database
ECO_DIR = $(WORK_HOME)/eco/$(FLOW_VARIANT)

ECO_ENV = FLOW_DIR=$(CURDIR)/flow ECO_REPORTS=$(ECO_DIR) FLOW_SDC=$(CURDIR)/constraints/kolyma_efc.sdc \
	MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	FILL_CELLS="$(call setting,FILL_CELLS)" FLOW_KEEPOUT=$(call setting,FLOW_KEEPOUT) \
	FLOW_SPI_TEST_CLOCK_DELAY=$(call setting,FLOW_SPI_TEST_CLOCK_DELAY)

# both ECO rounds start from the flow's own routed database
eco:
	mkdir -p $(ECO_DIR)
	test -s $(RESULTS)/5_3_fillcell.odb
	EXTRACT_DB=$(RESULTS)/5_3_fillcell.odb EXTRACT_DIR=$(ECO_DIR)/spef FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 8 flow/extract.tcl > $(ECO_DIR)/extract.log 2>&1 || { tail -20 $(ECO_DIR)/extract.log; exit 1; }
	ECO_DB=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(ECO_DIR)/5_route_prepared.odb $(ECO_ENV) \
		openroad -exit -no_init flow/eco_prepare.tcl > $(ECO_DIR)/prepare.log 2>&1 || { tail -20 $(ECO_DIR)/prepare.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/prepare.log
	rm -f $(ECO_DIR)/bus_slow.txt $(ECO_DIR)/bus_fast.txt
	for corner in slow fast; do \
		BUS_DB=$(ECO_DIR)/5_route_prepared.odb BUS_CORNER=$$corner BUS_OUT=$(ECO_DIR)/bus_$$corner.txt FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_init -threads 4 flow/bus_timing.tcl > $(ECO_DIR)/bus_$$corner.log 2>&1 & \
	done; wait
	test -s $(ECO_DIR)/bus_slow.txt && test -s $(ECO_DIR)/bus_fast.txt
	ECO_DB=$(ECO_DIR)/5_route_prepared.odb ECO_OUT=$(RESULTS)/5_route.odb ECO_SLOW=$(ECO_DIR)/bus_slow.txt \
	ECO_FAST=$(ECO_DIR)/bus_fast.txt $(ECO_ENV) \
		openroad -exit -no_init flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/eco.log

# the flow's GDS, then the kit's seal ring and the fill in the top cell
KLAYOUT_ENV = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2
KEEPOUT = $(shell python3 -c 'import sys; r, k = (float(sys.argv[1]), float(sys.argv[2])); print(f"{r},{r},{r + k},{r + k}")' \
	$(call setting,FLOW_PAD_RING) $(call setting,FLOW_KEEPOUT))

# do- targets, so that an ECO on 5_route.odb is not routed over again
final:
	$(ORFS) do-finish do-gds
	$(MAKE) seal-fill

seal-fill:
	die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(RESULTS)/6_final.def); \
	set -- $$die; test -n "$$2" || { echo "no DIEAREA in 6_final.def"; exit 1; }; \
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$$(($$2 / 1000)) -rd height=$$(($$1 / 1000)) \
		-rd input=$(RESULTS)/6_final.gds -rd output=$(RESULTS)/6_final_seal.gds
	klayout -zz -r flow/fill.py -rd input=$(RESULTS)/6_final_seal.gds -rd output=$(RESULTS)/6_final_fill.gds \
		-rd keepout=$(KEEPOUT)

# hand-off views, a corner a session, from constraints without the board's driver
VIEWS = $(CURDIR)/build/flow/views
VIEW_SDC_DIR = $(VIEWS)/sdc

views:
	mkdir -p $(VIEW_SDC_DIR)
	cp constraints/*.sdc $(VIEW_SDC_DIR)/
	sed -i '/^set_driving_cell/d' $(VIEW_SDC_DIR)/common.sdc
	! grep -q set_driving_cell $(VIEW_SDC_DIR)/*.sdc
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
		VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc VIEW_DIR=$(VIEWS) \
		openroad -exit -no_init -threads 4 flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(RESULTS)/6_final_fill.gds $(VIEWS)/kolyma_efc.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/kolyma_efc.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/kolyma_efc.spef

# from a clean checkout: the flow to the filled GDS, sign-off and the own checks
SIGNOFF_OUT = build/signoff/kolyma_efc

signoff:
	$(MAKE) synth floorplan place route eco final views
	signoff run signoff/kolyma_efc.toml -j 6 --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k checks || status=1; exit $$status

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

.PHONY: checks check-scan check-reset check-bist check-current check-tm2 check-final-floorplan checks-bad

checks: check-scan check-reset check-bist check-current check-tm2 check-final-floorplan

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
	$(call expect_fail,reset_rtl,$(PYTHON) checks/reset_x --only rtl --replace rtl/efc_output_port.sv=tests/cases/bad_reset_output_port.sv --out $(CHECKS_BAD)/reset_rtl,out_valid on the RTL)
	$(call expect_fail,bist_stuck,$(PYTHON) checks/bist_netlist --stuck $(NETLIST_ARG) --out $(CHECKS_BAD)/bist_stuck,bist_pass stayed low)
	$(call expect_fail,current_over,$(PYTHON) checks/current_density --ir tests/cases/bad_current_over --shapes tests/cases/current_shapes.tsv --out $(CHECKS_BAD)/current_over,VDD Metal5 at 107%)
	$(call expect_fail,current_line,$(PYTHON) checks/current_density --ir tests/cases/bad_current_line --shapes tests/cases/current_shapes.tsv --out $(CHECKS_BAD)/current_line,VDD.current.csv:6 cannot be read)
	$(PYTHON) tests/cases/make_tm2_cases.py $(CHECKS_BAD)/tm2
	$(call expect_fail,tm2_4um,$(PYTHON) checks/tm2_spacing --gds $(CHECKS_BAD)/tm2/bad_tm2_4um.gds --out $(CHECKS_BAD)/tm2_4um,closer than 5.0 um)
	$(PYTHON) checks/tm2_spacing --gds $(CHECKS_BAD)/tm2/tm2_5um.gds --out $(CHECKS_BAD)/tm2_5um
	@echo "every bad case failed as it must, and the 5 um TopMetal2 case passed"

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# continuous integration: function, the flow through global placement, early constraints
SIGNOFF_CORES ?= 8
CI_OUT = $(CURDIR)/build/ci

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/kolyma_efc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function

ci-early: ci-flow
	signoff run signoff/kolyma_efc.toml --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/early
