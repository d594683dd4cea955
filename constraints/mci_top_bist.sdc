# mci_top memory BIST mode

# Core clock
create_clock -name core_clk -period 9.876 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Operation
# Test and shift controls are 0 during an at-speed BIST run.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Vector SRAMs
set vector_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"]
set bist_enables {}
foreach sram $vector_srams {
  lappend bist_enables [get_pins [get_full_name $sram]/A_BIST_EN]
}
# A_BIST_EN is held at 1 so the SRAMs are timed through their BIST port at the full clock.
set_case_analysis 1 $bist_enables

# Ports
source constraints/mci_top_ports.sdc
