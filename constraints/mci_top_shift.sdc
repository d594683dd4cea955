# mci_top scan shift mode

# Shift clock, 25 MHz
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Shift
# test_mode enables every clock gate and bypasses the reset synchronizer, and scan_en selects shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Ports
source constraints/mci_top_ports.sdc
