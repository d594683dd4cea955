# Lane hook after global routing

source $::env(LANE_FLOW)/input_diodes.tcl

# Free the input gates and diodes, and bring back any diode left apart
if {[rejoin_input_diodes] > 0} {
  write_guides $::env(RESULTS_DIR)/route.guide
}
