# Slow-corner register-to-register check of the synthesized lane, buffered but without wires
set netlist $::env(LANE_NETLIST)
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $lib_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $lib_dir/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design mci_lane

create_clock -name core_clk -period 9.876 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_load 0.01 [all_outputs]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Buffer the high-fanout selects as the flow would, the second pass catches nets the first one leaves
set_max_fanout 12 [current_design]
repair_design
repair_design -pre_placement

set flops [get_cells -filter "ref_name =~ sg13g2_*df*"]

puts "sta_lane: worst flop-to-flop paths"
report_checks -path_delay max -from $flops -to [all_registers -data_pins] -group_path_count 10 -format end
report_checks -path_delay max -from $flops -to [all_registers -data_pins] -fields {fanout}

puts "sta_lane: flops into the macros"
report_checks -path_delay max -from $flops -to [get_pins -hierarchical */A_*] -fields {fanout}
puts "sta_lane: macro output to capture"
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -fields {fanout}
report_wns
report_tns
