# mci_top flow constraints

# Core clock
create_clock -name core_clk -period 9.876 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ports
# The flow reads a copy of this file from its results folder, so the folder of
# the port budgets is passed in MCI_CONSTRAINTS. test_mode and scan_en stay free
# here, so shift paths are timed and repaired together with the functional ones.
if {[info exists ::env(MCI_CONSTRAINTS)]} {
  source $::env(MCI_CONSTRAINTS)/mci_top_ports.sdc
} else {
  source [file join [file dirname [info script]] mci_top_ports.sdc]
}

# Test controls
# The flow times the test paths at the functional period. test_mode, scan_en
# and the test-mode reset switch only while the clock runs at the 40 ns shift
# period or stands still, so their setup gets four functional cycles and their
# hold stays at the launch edge.
set test_controls [get_ports {test_mode scan_en rst_n}]
set_multicycle_path -setup 4 -from $test_controls
set_multicycle_path -hold 3 -from $test_controls
