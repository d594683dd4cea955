# Lane floorplan hook

# Replace the scan flops
source $::env(COMMON_FLOW)/scan_replace.tcl

# Record timing with the scan flops in place. The scan enable reaches every
# flop unbuffered until placement builds its tree, so it is held at 0 here.
source $::env(COMMON_FLOW)/timing.tcl
report_level_timing floorplan scan_en
