# Lane global-route hook

source $::env(COMMON_FLOW)/route_layers.tcl

# Stop unless the hook after global routing is set, since it frees the input
# gates and diodes that place_input_diodes leaves locked
if {![string match */flow/lane/post_global_route.tcl [expr {[info exists ::env(POST_GLOBAL_ROUTE_TCL)] ? $::env(POST_GLOBAL_ROUTE_TCL) : ""}]]} {
  error "pre_global_route: POST_GLOBAL_ROUTE_TCL must be flow/lane/post_global_route.tcl"
}

source $::env(LANE_FLOW)/input_diodes.tcl
place_input_diodes
