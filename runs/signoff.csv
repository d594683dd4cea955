name,figure,value
mci_lane,bench_bist_cycles,10298
mci_lane,bench_first_line_cycles,10
mci_lane,bench_line_cycles,1500
mci_lane,cell_area_um2,512189
mci_lane,core_area_um2,1.91639e+06
mci_lane,die_area_um2,1.94005e+06
mci_lane,excepted_endpoints,0
mci_lane,exceptions,7
mci_lane,hold_slack_ns,0.077805
mci_lane,period_ns,9.876
mci_lane,power_mw,46.118
mci_lane,setup_slack_ns,0.530139
mci_lane,synth_cells,22522
mci_lane,timed_endpoints,28470
mci_lane,wire_length_um,1.66455e+06
mci_top,bench_bist_cycles,10298
mci_top,bench_first_line_cycles,10
mci_top,bench_line_cycles,1500
mci_top,cell_area_um2,291736
mci_top,core_area_um2,9.2915e+06
mci_top,die_area_um2,9.49272e+06
mci_top,excepted_endpoints,0
mci_top,exceptions,7
mci_top,hold_slack_ns,0.100651
mci_top,period_ns,9.876
mci_top,power_mw,215.773
mci_top,setup_slack_ns,0.075142
mci_top,synth_cells,7505
mci_top,timed_endpoints,25248
mci_top,wire_length_um,1.87273e+06
