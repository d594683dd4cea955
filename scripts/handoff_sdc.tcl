# Resolved hand-off SDC of one level and mode

foreach name {LEVEL MODE DB CORNERS ROOT SDC_OUT} {
  if {![info exists ::env(HANDOFF_$name)]} {
    puts "handoff_sdc: HANDOFF_$name is not set, run scripts/handoff.sh"
    puts "HANDOFF_SDC FAIL"
    exit 1
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set root $::env(HANDOFF_ROOT)
set source_sdc constraints/${level}_$mode.sdc
puts "handoff_sdc: $level $mode from $source_sdc, corners $corners"

# Load the routed level with sign-off's parasitics at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

namespace eval ::handoff {
  variable queries {}
  variable calls {}

  # Remember the text of each object query, so that a collection is written
  # the way the source SDC asked for it
  proc query {command real args} {
    variable queries
    set found [uplevel 1 [list $real {*}$args]]
    if {[llength $found]} {
      dict set queries $found "\[[list $command {*}$args]\]"
    }
    return $found
  }

  # Note each constraint with the source line that set it
  proc record {command real args} {
    variable calls
    set site {}
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [string match */constraints/* [file normalize [dict get $frame file]]]} {
        set site [list [file normalize [dict get $frame file]] [dict get $frame line]]
        break
      }
    }
    lappend calls [list $command $site [lmap word $args { word $word }]]
    uplevel 1 [list $real {*}$args]
  }

  # Write one word of a constraint: objects by name, numbers plain
  proc word {value} {
    variable queries
    if {[dict exists $queries $value]} {
      return [dict get $queries $value]
    }
    set kinds {Pin get_pins Port get_ports Instance get_cells Clock get_clocks Net get_nets LibertyCell get_lib_cells}
    if {[llength $value] && [lsearch -not -regexp $value {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
      regexp {_p_([A-Za-z]+)$} [lindex $value 0] -> kind
      if {[dict exists $kinds $kind]} {
        set names [lmap object $value { expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]} }]
        return "\[[dict get $kinds $kind] {[join $names]}\]"
      }
    }
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      return [format %.6g $value]
    }
    return [list $value]
  }

  proc wrap {command handler} {
    rename ::$command ::handoff::real_$command
    interp alias {} ::$command {} {*}$handler $command ::handoff::real_$command
  }
}

foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells all_inputs all_outputs all_clocks} {
  ::handoff::wrap $command ::handoff::query
}
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_case_analysis set_driving_cell set_input_transition set_load set_input_delay set_output_delay
  set_max_capacitance set_max_transition set_max_fanout set_timing_derate set_multicycle_path set_false_path
  set_max_delay set_min_delay set_clock_groups set_disable_timing set_operating_conditions
}
foreach command $constraint_commands {
  ::handoff::wrap $command ::handoff::record
}

# Read the mode's SDC as sign-off does, with the tree built
set ::clock_tree_built 1
cd $root
if {[catch {source $source_sdc} message]} {
  puts "handoff_sdc: $source_sdc: $message"
  puts "HANDOFF_SDC FAIL"
  exit 1
}
::handoff::real_set_propagated_clock [all_clocks]
puts "handoff_sdc: [llength $::handoff::calls] constraints recorded"

# Find the reference pins and their offset from the mean at each corner
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  lappend references "Port delays on $clock count from $pin_name," "the register clock pin nearest the mean clock arrival."
  foreach corner $corners {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set offset [expr {[sta::time_sta_ui [dict get $arrivals $clock $corner]] - $mean}]
    lappend references [format "At %s the mean arrival is %.4f ns and the pin is %+.4f ns from it." $corner $mean $offset]
    puts [format "HANDOFF_REFERENCE %s %s %s %s mean %.6f offset %.6f" $level $mode $corner $pin_name $mean $offset]
  }
}

# Write the constraints, each group under the comment that the source gave it
proc comment_above {file line} {
  set lines [split [read [set handle [open $file]]] "\n"]
  close $handle
  set at [expr {$line - 2}]
  while {$at >= 0 && ![string match "#*" [string trim [lindex $lines $at]]]} {
    if {[regexp {^\s*(if|\}|foreach)} [lindex $lines $at]]} {
      incr at -1
      continue
    }
    if {[string trim [lindex $lines $at]] eq ""} {
      return {}
    }
    incr at -1
  }
  set end $at
  while {$at >= 0 && [string match "#*" [string trim [lindex $lines $at]]]} {
    incr at -1
  }
  return [list "$file:[expr {$at + 2}]" [lmap text [lrange $lines [expr {$at + 1}] $end] { string trim $text }]]
}

proc write_constraints {path title calls skip} {
  global level mode source_sdc references
  set handle [open $path w]
  puts $handle "# $title"
  puts $handle ""
  puts $handle "# Written by scripts/handoff_sdc.tcl from $source_sdc on the routed $level."
  foreach reference $references {
    puts $handle "# $reference"
  }
  puts $handle ""
  set shown {}
  set written 0
  foreach call $calls {
    lassign $call command site words
    if {$command in $skip} {
      continue
    }
    if {[llength $site]} {
      lassign [comment_above {*}$site] key text
      if {$key ne "" && $key ni $shown} {
        lappend shown $key
        if {$written} {
          puts $handle ""
        }
        puts $handle [join $text "\n"]
      }
    }
    puts $handle [join [concat $command $words]]
    incr written
  }
  puts $handle ""
  puts $handle "# Routed block, so the clock is propagated"
  puts $handle "set_propagated_clock \[all_clocks\]"
  close $handle
  puts "handoff_sdc: wrote $path"
}

write_constraints $::env(HANDOFF_SDC_OUT) "$level $mode mode at the [join $corners {, }] corner, resolved" $::handoff::calls {}
if {[info exists ::env(HANDOFF_BUDGETS_OUT)]} {
  write_constraints $::env(HANDOFF_BUDGETS_OUT) "$level port budgets at the functional period, resolved" $::handoff::calls \
    {set_case_analysis}
}

# Write the netlist with every cell that has a signal pin, antenna diodes
# included, because sign-off's parasitics connect to them
if {[info exists ::env(HANDOFF_NETLIST_OUT)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST_OUT)
  puts "handoff_sdc: wrote $::env(HANDOFF_NETLIST_OUT)"
}
puts "HANDOFF_SDC PASS"
