# Worst slack of one level, mode and corner

foreach name {SIDE LEVEL MODE CORNER LIBS SPEF SDC ROOT} {
  if {![info exists ::env(HANDOFF_TIMING_$name)]} {
    puts "handoff_timing: HANDOFF_TIMING_$name is not set, run scripts/handoff_timing.sh"
    puts "HANDOFF_TIMING_RUN FAIL"
    exit 1
  }
}
set side $::env(HANDOFF_TIMING_SIDE)
set level $::env(HANDOFF_TIMING_LEVEL)
set mode $::env(HANDOFF_TIMING_MODE)
set corner $::env(HANDOFF_TIMING_CORNER)
set sdc $::env(HANDOFF_TIMING_SDC)
puts "handoff_timing: $side $level $mode $corner from $sdc"

# Read the libraries of the corner
foreach lib $::env(HANDOFF_TIMING_LIBS) {
  read_liberty $lib
}

# The reference reads the final database and the project's SDC, which
# measures the clock arrival, so the parasitics are read before it and
# again after it, as sign-off does. The hand-off side is a plain session.
if {$side eq "reference"} {
  read_db $::env(HANDOFF_TIMING_DB)
  read_spef $::env(HANDOFF_TIMING_SPEF)
  set ::clock_tree_built 1
  cd $::env(HANDOFF_TIMING_ROOT)
  source $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_TIMING_SPEF)
} else {
  read_verilog $::env(HANDOFF_TIMING_NETLIST)
  link_design $level
  read_sdc $sdc
  read_spef $::env(HANDOFF_TIMING_SPEF)
  report_parasitic_annotation
}

# Time recovery and removal too, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst paths and slacks
foreach path_side {max min} {
  report_checks -path_delay $path_side -format full_clock_expanded -digits 4
}
puts [format "HANDOFF_TIMING_RUN %s %s %s %s setup %.6f hold %.6f" $side $level $mode $corner \
  [worst_slack -max] [worst_slack -min]]
exit 0
