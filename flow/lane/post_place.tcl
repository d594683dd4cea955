# Lane placement hook

source $::env(COMMON_FLOW)/timing.tcl
report_level_timing place
