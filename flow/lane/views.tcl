# Lane timing view and abstract for one corner

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: give exactly one corner in CORNERS, not '$view_corner'"
}

# Load the routed lane with its extracted parasitics
# A placed lane gives estimated views with no parasitics, which serve only
# the top's synthesis and early constraint check.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$view_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$view_stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Read the flow constraints without the input drive. The views then hold
# only the lane's own delays, and the top adds its drivers.
set ::clock_tree_built 1
set ::lane_views 1
source $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view, and the abstract once
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/mci_lane_$view_corner.lib
puts "views: wrote mci_lane_$view_corner.lib"
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mci_lane.lef
  puts "views: wrote mci_lane.lef"
}
