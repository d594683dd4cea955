# Lane detailed-route hook

source $::env(LANE_FLOW)/input_diodes.tcl

# List the nets whose partial or cumulative ratio on any layer reaches the
# given share of its limit
proc nets_near_limit {report share} {
  set nets {}
  set net ""
  set ratio ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      "Net:*" {
        set net [string trim [string range $line 4 end]]
      }
      "*area ratio:*" {
        set ratio [string trim [lindex [split $line :] end]]
      }
      "*Required ratio:*" {
        set required [lindex [regexp -inline {[0-9.]+} $line] 0]
        if {[string is double -strict $ratio] && $required > 0 && $ratio >= $share * $required && $net ni $nets} {
          lappend nets $net
          puts "antenna margin: $net at $ratio of $required, [string trim [lindex [split $line (] 1] { )}]"
        }
        set ratio ""
      }
    }
  }
  close $file
  return $nets
}

# Put a diode beside each gate of every net within 5% of its limit. The
# strict count reads the drawn gate areas and marked a net at 200.68 that
# check_antennas put at 199.96, and repair_antennas -ratio_margin leaves
# the cumulative ratio at the plain limit.
set ratios $::env(REPORTS_DIR)/drt_antennas_ratios.log
check_antennas -verbose -report_file $ratios
set near [nets_near_limit $ratios 0.95]
puts "antenna margin: [llength $near] nets at 95% of their limit or above"
if {$near ne ""} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set nets {}
  foreach name $near {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "antenna margin: no net $name"
    }
    lappend nets $net
  }
  set added [add_net_diodes $nets margin_diode]
  global_route -end_incremental
  check_placement -verbose
  puts "antenna margin: $added diodes added"
  detailed_route {*}$::all_args

  # Check again
  check_antennas -verbose -report_file $ratios
  set left [nets_near_limit $ratios 0.95]
  puts "antenna margin: [llength $left] nets left at 95% of their limit or above ([join $left { }])"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_margin.log
