# Baraboo-MCI build and sign-off

FLOW_HOME ?= /opt/orfs/flow
CORES ?= 8
export TMPDIR ?= /tmp

LANE_CONFIG = $(CURDIR)/flow/lane/config.mk
TOP_CONFIG = $(CURDIR)/flow/top/config.mk
LANE_RESULTS = build/flow_lane/results/ihp-sg13g2/mci_lane/base
TOP_RESULTS = build/flow_top/results/ihp-sg13g2/mci_top/base
TOP_ECO1 = build/flow_top/results/ihp-sg13g2/mci_top/eco
TOP_ECO = build/flow_top/results/ihp-sg13g2/mci_top/eco2
TOP_FINAL = build/flow_top/results/ihp-sg13g2/mci_top/antenna
ORFS_LANE = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG)
ORFS_TOP = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG)
# Threads of the top's detailed routing, ECO and final stages. Results follow
# the thread count, so it is fixed here (the stages before take 4 from the
# top's config.mk, the lane 6 from its own).
TOP_ROUTE_CORES = 8
ORFS_TOP_ROUTE = $(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_CORES)

.PHONY: ci test model-test checks-test checks-bad reset-sim bench fault-runs bench-signoff lane-signoff-rtl \
        lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-views-placed \
        lane-check lane-scan lane-early lane-margin lane-antenna lane-diodes lane-signoff lane-picture lane-clocks lane-routed-picture \
        top-synth top-floorplan top-place top-cts top-route top-final top-eco top-antenna-eco \
        top-check top-early top-scan top-margin top-edge-area top-recommended-drc top-stations top-antenna top-signoff flat-timing top-picture top-routed-picture handoff lane-release top-release release-signoff lane-closing own-checks antenna-checks signoff

# Continuous integration
ci: test lane-place lane-check lane-scan lane-early lane-views-placed top-early

# Tests of the RTL and the model
test: model-test checks-test reset-sim bench-signoff lane-signoff-rtl fault-runs

model-test:
	@echo "make: model tests"
	python3 -m pytest -q tests/model

checks-test:
	@echo "make: tests of the project's own checks"
	python3 -m pytest -q tests/checks

# The project's checks on inputs with a planted fault. They need the routed
# lane, both sign-off runs and the flows' views, so they run after sign-off.
checks-bad:
	@echo "make: project checks on deliberately bad inputs"
	bash tests/checks/bad_inputs.sh

reset-sim:
	@echo "make: four-state reset simulation"
	bash scripts/reset_sim.sh

bench:
	bash tests/run_bench.sh

# The bench on copies of the RTL with planted faults, each of which must fail
fault-runs:
	@echo "make: bench runs on planted RTL faults"
	bash tests/faults/run_faults.sh

bench-signoff:
	@echo "make: sign-off lock, design, bench, coverage and mutants of mci_top"
	signoff run signoff/mci_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_rtl -j $(CORES)

lane-signoff-rtl:
	@echo "make: sign-off lock, design and bench of mci_lane"
	signoff run signoff/mci_lane.toml --only lock,design,bench --out build/signoff/ci_lane_rtl -j $(CORES)

# Lane flow
lane-synth:
	$(ORFS_LANE) synth

lane-floorplan: lane-synth
	$(ORFS_LANE) floorplan

lane-place: lane-floorplan
	$(ORFS_LANE) place

# The do- targets run one stage on the saved database of the stage before,
# so a hook edited after the floorplan does not send make back to it.
lane-cts: lane-place
	$(ORFS_LANE) do-cts

lane-route: lane-cts
	$(ORFS_LANE) do-grt
	$(ORFS_LANE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final: lane-route
	$(ORFS_LANE) do-finish do-gds

lane-clocks:
	for corner in slow fast typ; do $(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/lane/clock_report.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=clock_report_$$corner; done

lane-routed-picture:
	klayout -b -r flow/lane/routed_png.py -rd gds=$(LANE_RESULTS)/6_final.gds -rd png=runs/mci_lane_routed.png

lane-views: lane-final
	bash flow/lane/views.sh

lane-views-placed: lane-place
	VIEW_STAGE=3_place bash flow/lane/views.sh

lane-check:
	python3 scripts/check_floorplan.py --level lane

top-check:
	python3 scripts/check_floorplan.py --level top

lane-scan:
	python3 scripts/scan_shift_sim.py lane

lane-early:
	signoff run signoff/mci_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/mci_lane.early

lane-margin:
	bash scripts/macro_margin.sh lane

# The strict antenna count on the lane's GDS alone. Sign-off's antenna check
# passes gates that the count marks, so the lane's sign-off runs this first.
lane-antenna:
	@echo "make: strict antenna count of mci_lane"
	STRICT_ANTENNA_BUILD=build/scripts/antenna_lane_check STRICT_ANTENNA_TOP=mci_lane bash scripts/strict_antenna.sh build/views/mci_lane.gds

# The layer through which each input's diode joins its gate, in the routed DEF
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
lane-diodes:
	python3 flow/lane/diode_joins.py $(LANE_RESULTS)/6_final.def $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

lane-signoff: lane-views
	signoff run signoff/mci_lane.toml --out build/signoff/mci_lane -j $(CORES) --record

lane-release:
	signoff run signoff/mci_lane.toml --release --out build/signoff/mci_lane.release -j $(CORES)

# The lane's sign-off and release runs, in that order
lane-closing: lane-signoff
	$(MAKE) -j 1 --no-print-directory lane-release

lane-picture:
	openroad -python flow/common/layout_png.py $(LANE_RESULTS)/3_place.odb runs/mci_lane_placed.png

# Top flow
top-synth:
	$(ORFS_TOP) synth

top-floorplan: top-synth
	$(ORFS_TOP) floorplan

top-place: top-floorplan
	$(ORFS_TOP) place

top-cts: top-place
	$(ORFS_TOP) do-cts

top-route: top-cts
	$(ORFS_TOP) do-grt
	$(ORFS_TOP_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(ORFS_TOP_ROUTE) do-finish do-gds

# ECO on the routed top against sign-off's extracted parasitics of the
# routed base: clock nets over the fanout limit, slew, load and hold. It
# writes the routed stage of the flow variant eco, which then goes through
# the flow's final stages. A second round, the same script on the extracted
# layout of the first (variant eco2), repairs what the first round's own
# rerouting changed: the nets that it routes again keep the base's
# parasitics while it repairs, and on top-p5 an input net rerouted from
# 288 fF to 89 fF left a port path 0.02 ns short of hold at sign-off.
top-eco: top-final
	signoff run signoff/mci_top.toml -D variant=base --only parasitics --out build/signoff/mci_top.eco_rc -j $(CORES)
	mkdir -p $(TOP_ECO1)
	$(ORFS_TOP_ROUTE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_DIR=$(CURDIR)/$(TOP_RESULTS) ECO_SPEF_DIR=$(CURDIR)/build/signoff/mci_top.eco_rc/parasitics
	$(ORFS_TOP_ROUTE) FLOW_VARIANT=eco do-finish do-gds
	signoff run signoff/mci_top.toml -D variant=eco --only parasitics --out build/signoff/mci_top.eco2_rc -j $(CORES)
	mkdir -p $(TOP_ECO)
	$(ORFS_TOP_ROUTE) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_DIR=$(CURDIR)/$(TOP_ECO1) ECO_SPEF_DIR=$(CURDIR)/build/signoff/mci_top.eco2_rc/parasitics
	$(ORFS_TOP_ROUTE) FLOW_VARIANT=eco2 do-finish do-gds

# Antenna ECO: the strict antenna check marks the gates on the ECO's GDS,
# and a diode goes beside each input behind them (flow variant antenna,
# at 4 threads). The check fails there by design, so its status is ignored
# and the ECO reads its report; a missing report stops the ECO. The same
# check on the lane's GDS alone names the lane's own gates, which the ECO
# leaves out, and lane_gates.py lists the cells on each lane input net.
top-antenna-eco: top-eco
	mkdir -p build/scripts
	-STRICT_ANTENNA_BUILD=build/scripts/antenna_lane STRICT_ANTENNA_TOP=mci_lane STRICT_ANTENNA_THREADS=2 \
	  bash scripts/strict_antenna.sh build/views/mci_lane.gds > build/scripts/antenna_lane.log 2>&1 & \
	STRICT_ANTENNA_BUILD=build/scripts/antenna_eco bash scripts/strict_antenna.sh $(TOP_ECO)/6_final.gds; \
	status=$$?; wait; cat build/scripts/antenna_lane.log; exit $$status
	python3 flow/top/lane_gates.py $(LANE_RESULTS)/6_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef build/scripts/antenna_eco/lane_gates.tsv
	mkdir -p $(TOP_FINAL)
	$(ORFS_TOP) FLOW_VARIANT=antenna run RUN_SCRIPT=$(CURDIR)/flow/top/eco_antenna.tcl RUN_LOG_NAME_STEM=eco_antenna \
	  ECO_SOURCE_DIR=$(CURDIR)/$(TOP_ECO) ANTENNA_REPORT=$(CURDIR)/build/scripts/antenna_eco/antenna.lyrdb \
	  LANE_ANTENNA_REPORT=$(CURDIR)/build/scripts/antenna_lane/antenna.lyrdb LANE_GATES=$(CURDIR)/build/scripts/antenna_eco/lane_gates.tsv
	$(ORFS_TOP) FLOW_VARIANT=antenna do-finish do-gds

top-early: top-synth
	signoff run signoff/mci_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/mci_top.early

top-scan:
	python3 scripts/scan_shift_sim.py top --db $(TOP_FINAL)/6_final.odb

top-margin:
	bash scripts/macro_margin.sh top --db $(TOP_FINAL)/6_final.odb

top-signoff: top-antenna-eco
	signoff run signoff/mci_top.toml --out build/signoff/mci_top -j $(CORES) --record

flat-timing:
	bash scripts/flat_timing.sh

# Minimum metal area along the lanes' edges in the full GDS, which the
# top's sign-off DRC reads without the lanes' vias
top-edge-area:
	python3 scripts/edge_min_area.py --gds $(TOP_FINAL)/6_final.gds

# The kit's recommended TopMetal2 spacing (TM2.bR) on the top's GDS, which
# sign-off runs without the recommended rules
top-recommended-drc:
	bash scripts/recommended_drc.sh $(TOP_FINAL)/6_final.gds

# Antenna ratios of the top's GDS with each diode counted only where the net
# reaches it, since sign-off cannot see the lanes' input gates
top-antenna:
	bash scripts/strict_antenna.sh $(TOP_FINAL)/6_final.gds

# Each bus station's gated clock tree at its registers: the gate and every
# tree buffer within 50 um of the centre of their loads
top-stations:
	openroad -python -exit scripts/station_trees.py $(TOP_FINAL)/6_final.odb --max-distance 50

top-picture:
	openroad -python flow/common/layout_png.py $(TOP_RESULTS)/3_place.odb runs/mci_top_placed.png

top-routed-picture:
	klayout -b -r flow/lane/routed_png.py -rd gds=$(TOP_FINAL)/6_final.gds -rd png=runs/mci_top_routed.png -rd width=1400

# Hand-off views of both levels in build/handoff: GDS, LEF, Liberty and SPEF
# by corner, netlist, resolved SDC by mode and corner, the lane's budgets, the
# chain order and a manifest. HANDOFF_RUN names the runs in the manifest.
HANDOFF_RUN ?=
handoff:
	HANDOFF_RUN="$(HANDOFF_RUN)" bash scripts/handoff.sh

top-release:
	signoff run signoff/mci_top.toml --release --out build/signoff/mci_top.release -j $(CORES)

release-signoff: lane-release top-release

# The project's own checks on both signed-off levels, then the hand-off views
own-checks:
	$(MAKE) -j 1 --no-print-directory reset-sim lane-check lane-scan lane-margin top-check top-scan top-margin top-edge-area top-recommended-drc top-stations flat-timing handoff checks-bad

# Antenna checks of the GDS beyond sign-off's
antenna-checks:
	$(MAKE) -j 1 --no-print-directory -k lane-antenna lane-diodes top-antenna

# Every level from a clean checkout. The lane's sign-off and release runs go
# beside the top's flow, which needs only the lane's views. The top's
# sign-off reads the lane's report, and a top DRC run takes up to 16 GB, so
# the top's two runs follow the lane's and each other. The own checks go
# beside the release run, and the antenna checks run last, each even if
# another fails.
signoff:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory -j 2 -o lane-views lane-closing top-antenna-eco
	$(MAKE) --no-print-directory -o top-antenna-eco top-signoff
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 top-release own-checks || status=1; \
	$(MAKE) --no-print-directory antenna-checks || status=1; \
	exit $$status
