# mci_top flow settings

MCI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(MCI_ROOT)/flow/top
COMMON_FLOW := $(MCI_ROOT)/flow/common
FLOW_HOME ?= $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
PYTHON3 ?= python3

export DESIGN_NAME = mci_top
export DESIGN_NICKNAME = mci_top
export PLATFORM = ihp-sg13g2
# Threads are pinned, since results follow the thread count: 4 up to
# global routing; the Makefile gives detailed routing, the ECO and the
# final stages 8 (TOP_ROUTE_CORES).
export NUM_CORES := 4
export WORK_HOME ?= $(MCI_ROOT)/build/flow_top

# Sources
# The lanes enter as macros, so only mci_bank is read from the lane's RTL.
TOP_RTL ?= $(MCI_ROOT)/rtl/common/mci_pkg.sv \
  $(filter-out %/mci_pkg.sv,$(wildcard $(MCI_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(MCI_ROOT)/rtl/top/*.sv) \
  $(MCI_ROOT)/rtl/lane/mci_bank.sv
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MCI_ROOT)/constraints/mci_top_flow.sdc
export MCI_CONSTRAINTS = $(MCI_ROOT)/constraints

# Lane and SRAM views
LANE_VIEWS ?= $(MCI_ROOT)/build/views
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_VIEWS = $(WORK_HOME)/views
SRAM_SOURCES = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_HOME)/platforms/$(PLATFORM)/lib/$(SRAM)_$(corner).lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(LANE_VIEWS)/mci_lane.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/mci_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/mci_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib $(wildcard $(LANE_VIEWS)/mci_lane_typ.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Convert the SRAM's output load limit to picofarads before any step reads it
$(shell $(PYTHON3) $(COMMON_FLOW)/sram_views.py $(SRAM_VIEWS) $(SRAM_SOURCES) >&2)
ifneq ($(.SHELLSTATUS),0)
  $(error sram_views.py could not write the SRAM views)
endif
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(wildcard $(LANE_VIEWS)/mci_lane.gds)

# Corners
# Synthesis maps against the slow corner, and repair sees slow and fast together.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9876
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The column is 720 um wide, not 640. About 300 nets cross each pair of vector
# SRAMs between the north pins, the SRAM channels and the middle band, and they
# need about 120 um of Metal2 and Metal4 beside the 596 um SRAMs.
export TOP_CORE_EDGE = 10.08
export TOP_COLUMN_WIDTH = 720
export TOP_CHANNEL_WIDTH = 40
export TOP_STRIP_HEIGHT = 30
export TOP_EAST_STRIP = 40
export DIE_AREA := $(shell $(PYTHON3) $(TOP_FLOW)/die_area.py die $(LANE_VIEWS)/mci_lane.lef)
export CORE_AREA := $(shell $(PYTHON3) $(TOP_FLOW)/die_area.py core $(LANE_VIEWS)/mci_lane.lef)
ifeq ($(CORE_AREA),)
  $(error no lane abstract in $(LANE_VIEWS))
endif
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/layers.tcl

# Scan flops
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl

# Macros, rows and bus stations
export TOP_SRAM_CHANNEL = 100
export TOP_SRAM_HALO = 10
export TOP_MACRO_HALO = 4
export MACRO_PLACE_HALO = 4 4
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export TOP_STATION_HEIGHT = 280
# The entry and exit stages spread 200 um to either side of their channel, so
# that a strip keeps room for their tie, input and hold cells.
export TOP_END_STAGE_REACH = 200
export POST_TAPCELL_TCL = $(TOP_FLOW)/stations.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
# The lanes leave no routing resource under them, so the placer's congestion
# estimate reads two thirds of the die as overflowed whatever it does. Global
# routing of the placed top is checked instead.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Stop global placement at an overflow of 0.3. Below that the Nesterov
# steps oscillate here: top-r9 reverted to its snapshot at 0.194, and the
# first build with the lane's input diodes ran to 5,000 iterations at 0.3 to
# 0.6, after which repair_design added 26,322 buffers. The stalled run's
# trajectory matched top-r9's down to 0.29.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl

# Scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Supplies of placed cells
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_place.tcl

# Clock tree and repair. The vector SRAMs leave the tree in PRE_CTS_TCL and
# come back ahead of the registers in POST_CTS_TCL, which repairs timing
# itself against the built tree. The lanes stay on the tree, which counts
# their views' internal clock path as insertion delay.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.3
# Repair after placement and global routing keeps 20% of slew and load.
# Long column and channel nets read 10 to 15% more at sign-off, so the
# tree's hook repairs with 60% and 50%, and the ECO with 25% against
# sign-off's own parasitics. top-r3 was built with these margins.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export COMMON_FLOW
export TOP_FLOW
export LANE_VIEWS

# Routing. The lane protects each of its inputs with a diode of its own,
# and its abstract gives every pin's antenna figures, so the top's antenna
# repair sees the gates and diffusion behind the lanes' pins. The top no
# longer puts diodes beside them: those 2,144 diodes crowded the channels,
# and global routing took the clock spine of channel c1 round the lane
# (0.88 pF, 2.8 ns late at the south stage, -2.5 ns of hold at its exit
# registers).
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
# Give global routing 80 rounds. Its overflow falls slowly in the channels'
# through bus: top-r9 cleared after 24 rounds, and the first placement that
# stopped at an overflow of 0.3 still had one gcell over after 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 80 -congestion_report_iter_step 5 -verbose
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
