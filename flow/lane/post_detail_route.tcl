# Lane detailed-route hook

# Repair antennas again with a margin of 5%. The flow's repair stops at the
# limit of 200, and the strict count, which reads the drawn gate areas, put
# one such net at 200.1 on a trial run.
if {[repair_antennas -ratio_margin 5]} {
  detailed_route {*}$::all_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_margin.log
