# mci_lane flow settings

export DESIGN_NAME = mci_lane
export DESIGN_NICKNAME = mci_lane
export PLATFORM = ihp-sg13g2

# Folders and threads
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_FLOW = $(PROJECT_ROOT)/flow/lane
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow_lane
FLOW_HOME ?= $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
PYTHON3 ?= python3
export NUM_CORES := 6

# Sources and constraints
export LANE_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/mci_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/mci_sram_1024x64.sv \
                       $(PROJECT_ROOT)/rtl/common/mci_clock_gate.sv \
                       $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/mci_lane_flow.sdc
export LANE_SDC_DIR = $(PROJECT_ROOT)/constraints

# Reference bank SRAM
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_VIEWS = $(WORK_HOME)/views
SRAM_SOURCES = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_HOME)/platforms/$(PLATFORM)/lib/$(SRAM)_$(corner).lib)
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_GDS = $(FLOW_HOME)/platforms/$(PLATFORM)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib

# Convert the views' output load limit to picofarads before any step reads them
$(shell $(PYTHON3) $(COMMON_FLOW)/sram_views.py $(SRAM_VIEWS) $(SRAM_SOURCES) >&2)
ifneq ($(.SHELLSTATUS),0)
  $(error sram_views.py could not write the SRAM views)
endif

# Give the repair the bank's own metal on each input, which the antenna
# checker leaves out of a macro pin's ratio
$(shell $(PYTHON3) $(LANE_FLOW)/sram_lef.py $(SRAM_VIEWS) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/$(SRAM).lef >&2)
ifneq ($(.SHELLSTATUS),0)
  $(error sram_lef.py could not write the SRAM LEF)
endif

# Corners: repair setup and hold at slow and fast together
export CORNERS = slow fast

# Synthesis, mapped at the slow corner where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# Floorplan (outline derived in floorplan.tcl)
export DIE_AREA = 0 0 1598.88 1213.38
export CORE_AREA = 4.80 3.78 1594.08 1209.60
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/layers.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(LANE_FLOW)/rows.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Placement. Timing-driven placement stays on, since the scan chains are
# stitched only after global placement.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/post_place.tcl

# Clock tree and repair. The banks leave the tree in PRE_CTS_TCL and come
# back ahead of the registers in POST_CTS_TCL, which repairs timing itself.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08

# Repair margins. Sign-off reads the slow corner with 12% more capacitance
# than the extraction that the flow sees, and the lane_id paths into the
# banks lost 0.5 ns between the two.
export SETUP_SLACK_MARGIN = 0.4
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LANE_FLOW)/post_detail_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
