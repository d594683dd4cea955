# SRAM macro setup margin

# Settings from macro_margin.sh
foreach name {LEVEL MODE DB SPEF LIBS SDC BUILD LIMIT ROOT} {
  if {![info exists ::env(MACRO_MARGIN_$name)]} {
    puts "macro_margin: MACRO_MARGIN_$name is not set, run scripts/macro_margin.sh"
    puts "MACRO_MARGIN_MODE FAIL"
    exit 1
  }
}
set mode $::env(MACRO_MARGIN_MODE)
set limit $::env(MACRO_MARGIN_LIMIT)
puts "macro_margin: $::env(MACRO_MARGIN_LEVEL), mode $mode, slow corner (1.08 V, 125 C), limit $limit ns"

# Read the slow views and the database
foreach lib $::env(MACRO_MARGIN_LIBS) {
  puts "macro_margin: reading $lib"
  read_liberty $lib
}
read_db $::env(MACRO_MARGIN_DB)
set block [ord::get_db_block]

# Refuse a layout without routing, whose SPEF cannot be sign-off's
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "macro_margin: $::env(MACRO_MARGIN_DB) is not routed"
  puts "MACRO_MARGIN_MODE $mode FAIL"
  exit 1
}

# Read the parasitics before the SDC, whose port budgets count from the tree's arrivals
set spef $::env(MACRO_MARGIN_SPEF)
puts "macro_margin: reading parasitics from $spef"
read_spef $spef
set parasitics "sign-off slow ([file tail $spef])"

# Source the mode's SDC from the project's root, with the variables that sign-off sets
foreach {name value} [list SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
cd $::env(MACRO_MARGIN_ROOT)
source $::env(MACRO_MARGIN_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again, because loads that the SDC set after its first
# arrival query do not reach the nets' reduced models otherwise
read_spef $spef

# Check the derate that the SDC sets
set written [file join $::env(MACRO_MARGIN_BUILD) $mode.sdc]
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
puts "macro_margin: derate late $late, early $early"
if {![llength $late] || [tcl::mathfunc::min {*}$late] < 1.05 || ![llength $early] || [tcl::mathfunc::max {*}$early] > 0.95} {
  puts "macro_margin: the SDC does not set a derate of 5% on both sides"
  puts "MACRO_MARGIN_MODE $mode FAIL"
  exit 1
}

# Pin groups judged in each mode
set groups(func) {
  A_ADDR {A_ADDR[*]}
  A_DIN {A_DIN[*]}
  A_WEN/A_REN/A_MEN {A_WEN A_REN A_MEN}
  A_DOUT {A_DOUT[*]}
}
set groups(bist) {
  A_BIST_* {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR[*] A_BIST_DIN[*]}
  A_DOUT {A_DOUT[*]}
}
if {![info exists groups($mode)]} {
  puts "macro_margin: no pin groups for mode $mode"
  puts "MACRO_MARGIN_MODE FAIL"
  exit 1
}

# Find the SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  puts "macro_margin: no SRAM macro in $::env(MACRO_MARGIN_DB)"
  puts "MACRO_MARGIN_MODE FAIL"
  exit 1
}
puts "macro_margin: [llength $macros] SRAMs, parasitics $parasitics"

# Worst setup slack per macro and group
set failed 0
set worst inf
set worst_pin ""
puts [format "macro_margin: %-40s %-18s %6s %8s %10s" macro group timed untimed "slack ns"]
foreach macro [lsort $macros] {
  foreach {group patterns} $groups($mode) {
    set timed 0
    set untimed 0
    set group_worst inf
    set group_pin ""
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $macro/$pattern] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack > 1e20} {
          incr untimed
          continue
        }
        incr timed
        if {$slack < $group_worst} {
          set group_worst $slack
          set group_pin [get_full_name $pin]
        }
      }
    }
    if {$timed == 0} {
      puts [format "macro_margin: %-40s %-18s %6d %8d %10s" $macro $group 0 $untimed untimed]
      set failed 1
      continue
    }
    set verdict [expr {$group_worst < $limit ? "FAIL" : ""}]
    puts [format "macro_margin: %-40s %-18s %6d %8d %10.3f %s" $macro $group $timed $untimed $group_worst $verdict]
    if {$group_worst < $limit} {
      set failed 1
    }
    if {$group_worst < $worst} {
      set worst $group_worst
      set worst_pin $group_pin
    }
  }
}

# List the ten worst paths into or out of the SRAMs over all pin groups
set pins_in {}
set pins_out {}
foreach macro $macros {
  foreach {group patterns} $groups($mode) {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $macro/$pattern] {
        if {[get_property $pin direction] eq "output"} {
          lappend pins_out $pin
        } else {
          lappend pins_in $pin
        }
      }
    }
  }
}
set ranked {}
foreach {option pins} [list -to $pins_in -through $pins_out] {
  if {![llength $pins]} {
    continue
  }
  foreach path [find_timing_paths $option $pins -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack > 1e20} {
      continue
    }
    lappend ranked [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set rank 0
foreach row [lrange [lsort -real -index 0 [lsort -unique $ranked]] 0 9] {
  lassign $row slack start end
  incr rank
  puts [format "macro_margin: path %2d %s slack %.3f from %s to %s" $rank $mode $slack $start $end]
}

# Show the worst path
if {$worst_pin ne ""} {
  set path [lindex [find_timing_paths -through [get_pins $worst_pin] -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "macro_margin: worst $mode slack [format %.3f $worst] ns, from $start to $end"
  report_checks -path_delay max -through [get_pins $worst_pin] -format full_clock_expanded -digits 3
}
puts "MACRO_MARGIN_MODE $mode [expr {$failed ? {FAIL} : {PASS}}] worst [format %.3f $worst] parasitics $parasitics"
exit $failed
