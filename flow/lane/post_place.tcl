# Lane placement hook

source $::env(LANE_FLOW)/timing.tcl
report_lane_timing place
