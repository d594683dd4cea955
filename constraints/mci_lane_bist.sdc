# mci_lane memory BIST mode

create_clock -name core_clk -period 9.876 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# BIST runs in operation mode, with no shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold every bank's A_BIST_EN at 1, so that the BIST port is timed at the
# full core clock while the march runs.
set_case_analysis 1 [get_pins -hierarchical *u_macro/A_BIST_EN]

source constraints/mci_lane_ports.sdc
