# Lane clock summary for one corner

source $::env(SCRIPTS_DIR)/load.tcl
set report_corner $::env(CORNERS)
if {[llength $report_corner] != 1} {
  error "clock_report: give exactly one corner in CORNERS, not '$report_corner'"
}

# Load the routed lane with its extracted parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)
source $::env(COMMON_FLOW)/clock_lead.tcl

# Register latencies, once the timing is up to date
sta::worst_slack_cmd max
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    if {[catch {lappend latencies [clock_arrival $pin $report_corner]} message]} {
      error "clock_report: no clock arrival at [get_full_name $pin]: $message"
    }
  }
}
if {![llength $latencies]} {
  error "clock_report: no register clock pin found"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set report [open $::env(REPORTS_DIR)/lane_clock_$report_corner.rpt w]
set line [format "%s: %d registers, clock latency mean %.3f ns, from %.3f to %.3f ns" $report_corner \
  [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
puts "clock_report: $line"
puts $report $line

# Bank latencies and their lead over their own registers
dict for {bank lead} [bank_clock_lead $report_corner] {
  set line [format "%s: %s A_CLK at %.3f ns, leads its registers by %.3f ns" $report_corner $bank \
    [clock_arrival [get_pins $bank/A_CLK] $report_corner] $lead]
  puts "clock_report: $line"
  puts $report $line
}
close $report
