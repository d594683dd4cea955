# Flat timing of mci_top with its four lanes

# Settings from flat_timing.sh
foreach name {MODE CORNER LIBS TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC BUILD} {
  if {![info exists ::env(FLAT_TIMING_$name)]} {
    puts "flat_timing: FLAT_TIMING_$name is not set, run scripts/flat_timing.sh"
    puts "FLAT_TIMING_RUN FAIL"
    exit 1
  }
}
set mode $::env(FLAT_TIMING_MODE)
set corner $::env(FLAT_TIMING_CORNER)
puts "flat_timing: mode $mode, corner $corner"

# Read the views and both netlists
foreach lib $::env(FLAT_TIMING_LIBS) {
  puts "flat_timing: reading [file tail $lib]"
  read_liberty $lib
}
puts "flat_timing: reading $::env(FLAT_TIMING_LANE_NETLIST)"
read_verilog $::env(FLAT_TIMING_LANE_NETLIST)
puts "flat_timing: reading $::env(FLAT_TIMING_TOP_NETLIST)"
read_verilog $::env(FLAT_TIMING_TOP_NETLIST)
link_design mci_top

# Check that each lane is its own netlist, not a timing view
set lanes {}
foreach lane [get_cells -quiet u_lane*] {
  set name [get_full_name $lane]
  if {![regexp {^u_lane[0-3]$} $name]} {
    continue
  }
  if {[get_property $lane is_hierarchical] != 1 || ![llength [get_cells -quiet $name/*]]} {
    puts "flat_timing: $name is not linked to the lane netlist"
    puts "FLAT_TIMING_RUN FAIL"
    exit 1
  }
  lappend lanes $name
}
if {[llength $lanes] != 4} {
  puts "flat_timing: found lanes [lsort $lanes], expected u_lane0 to u_lane3"
  puts "FLAT_TIMING_RUN FAIL"
  exit 1
}
set leaves [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
puts "flat_timing: linked mci_top with [llength $lanes] lanes, $leaves leaf cells"

# Parasitics: the top's own, then each lane's under its instance
set parasitics extracted
if {$::env(FLAT_TIMING_TOP_SPEF) ne ""} {
  puts "flat_timing: reading $::env(FLAT_TIMING_TOP_SPEF)"
  read_spef $::env(FLAT_TIMING_TOP_SPEF)
} else {
  puts "flat_timing: no parasitics for the top"
  set parasitics ESTIMATE
}
if {$::env(FLAT_TIMING_LANE_SPEF) ne ""} {
  foreach lane [lsort $lanes] {
    puts "flat_timing: reading $::env(FLAT_TIMING_LANE_SPEF) under $lane"
    read_spef -path $lane $::env(FLAT_TIMING_LANE_SPEF)
  }
} else {
  puts "flat_timing: no parasitics for the lanes"
  set parasitics ESTIMATE
}

# Constraints of the mode, with the clock tree counted
set ::clock_tree_built 1
read_sdc $::env(FLAT_TIMING_SDC)
set_propagated_clock [all_clocks]

# Check the derate that the SDC sets
set written [file join $::env(FLAT_TIMING_BUILD) ${mode}_$corner.sdc]
write_sdc $written
set handle [open $written]
set derates {early {} late {}}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_timing_derate .*-(early|late) ([0-9.]+)$} $line -> side value]} {
    dict lappend derates $side $value
  }
}
close $handle
set late [dict get $derates late]
set early [dict get $derates early]
puts "flat_timing: derate late $late, early $early"
if {![llength $late] || [tcl::mathfunc::min {*}$late] < 1.05 || ![llength $early] || [tcl::mathfunc::max {*}$early] > 0.95} {
  puts "flat_timing: the SDC does not set a derate of 5% on both sides"
  puts "FLAT_TIMING_RUN FAIL"
  exit 1
}

# Setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach side {max min} {
  puts "flat_timing: worst [expr {$side eq {max} ? {setup} : {hold}}] path"
  report_checks -path_delay $side -format full_clock_expanded -digits 3
}

# Clock arrival by level, in the sessions that flat_timing.sh picks
if {[info exists ::env(FLAT_TIMING_ARRIVAL)] && $::env(FLAT_TIMING_ARRIVAL) eq "1"} {
  source [file join [file dirname [info script]] clock_arrival.tcl]
}
puts [format "FLAT_TIMING_RUN %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f parasitics %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
exit 0
