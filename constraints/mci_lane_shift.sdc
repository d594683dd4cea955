# mci_lane scan shift mode

create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Shift at 25 MHz with every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/mci_lane_ports.sdc
