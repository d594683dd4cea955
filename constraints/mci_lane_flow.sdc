# mci_lane flow constraints

create_clock -name core_clk -period 9.876 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test_mode and scan_en stay free here, so that the flow also repairs the
# shift paths. The sign-off modes hold them by case analysis.

# ORFS reads a copy of this file from its results folder, so the flow
# passes the constraints folder in LANE_SDC_DIR.
if {[info exists ::env(LANE_SDC_DIR)]} {
  source $::env(LANE_SDC_DIR)/mci_lane_ports.sdc
} else {
  source constraints/mci_lane_ports.sdc
}
