# Lane global-route hook

source $::env(COMMON_FLOW)/route_layers.tcl
source $::env(LANE_FLOW)/input_diodes.tcl
place_input_diodes
