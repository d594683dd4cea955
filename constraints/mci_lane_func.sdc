# mci_lane functional mode

create_clock -name core_clk -period 9.876 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Operation: no test mode, no shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/mci_lane_ports.sdc
