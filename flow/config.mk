export DESIGN_NAME = kolyma_efc
export DESIGN_NICKNAME = kolyma_efc
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# sources
export DESIGN_JSON ?= $(PROJECT_DIR)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) not found)
endif
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DESIGN_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_DIR)/,$(DESIGN_INCLUDES))

export FLOW_SDC ?= $(PROJECT_DIR)/constraints/kolyma_efc.sdc
export SDC_FILE = $(FLOW_SDC)

# kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# wire estimates of every stage, with the kit's sheet resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export DONT_USE_CELLS += sg13g2_IOPad*

export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# the flow initializes a provisional outline, and floorplan.tcl replaces it
# with the one derived from the measured cell area
export DIE_AREA = 0 0 2420 4110
export CORE_AREA = 370 370 2050 3740
export FLOW_UTILIZATION = 52
export FLOW_UTILIZATION_BAND = 3
export FLOW_ASPECT = 1.7
export FLOW_PAD_RING = 370
export FLOW_KEEPOUT = 350
# scan-replaced cell area at RTL freeze
export FLOW_CELL_AREA_UM2 ?= 441358
export FLOW_SOUTH_BAND = 360
export FLOW_CHANNEL = 100
export FLOW_NORTH_BAND = 100
export FLOW_MACRO_GAP = 100
export FLOW_FIFO_SPACE = 10
export FLOW_MACRO_HALO = 10

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_supply.tcl
export FLOW_RING_WIDTH = 10
export FLOW_RING_SPACING = 5
export FLOW_RING_OFFSET = 10
export FLOW_STRAP_WIDTH = 10
export FLOW_STRAP_PITCH = 60
export FLOW_SRAM_STRAP_WIDTH = 2
export FLOW_SRAM_STRAP_PITCH = 40
# peak power estimate for ir-estimate, in watts: 60 pJ a port access at 100 MHz
export FLOW_IR_LOGIC_W = 0.040
export FLOW_IR_SCANNED_W = 0.0087
export FLOW_IR_WRITTEN_W = 0.003
export FLOW_IR_FIFO_W = 0.005

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export FLOW_SCAN_STRIPE = 50

# timing repair at both corners
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# clock tree. Liberty allows a fanout of 8, clock nets included.
export CTS_CLUSTER_SIZE = 8
# The tree builder takes the strongest buffer of its list for the root and
# the leaves. The platform's default list put sg13g2_buf_16 on every stage,
# which drew 15.2 of release 1.2.1's 17.0 mW of clock power.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
# delay cells between the out_clk inverter and its pad, as release 1.2.1's
# ECO sized them (run r10); the ECO stage sizes them again on the routes
export FLOW_OUT_CLOCK_BRANCH = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1
# ECO: hold margin over the fast corner, which fill on the capture clock took
# up to 0.068 ns of on r7
export FLOW_ECO_HOLD_MARGIN = 0.15
# ECO: setup margin in func at the slow corner, for 0.30 ns at sign-off
export FLOW_ECO_SETUP_MARGIN = 0.35

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final. The core grid has no block pins, so the flow's own drop analysis
# finds no source and is left to sign-off, which is given the pads.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
