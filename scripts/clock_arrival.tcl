# Clock arrival at the lanes and the top

# Sort the registers by level
# Take each latency midway between the early and late rise arrival, as the
# port budgets do. SRAM clock pins are kept apart, since their branch leaves
# the tree ahead of the registers.
proc arrival_owner {name} {
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    return $lane
  }
  return top
}

set arrival_groups {top u_lane0 u_lane1 u_lane2 u_lane3}
foreach group $arrival_groups {
  set arrival_cells($group) {}
  set arrival_times($group) {}
  set arrival_srams($group) {}
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group [arrival_owner $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set latency [expr {($late + $early) / 2}]
  lappend arrival_cells($group) $cell
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend arrival_srams($group) $latency
  } else {
    lappend arrival_times($group) $latency
    set arrival_of([get_full_name $cell]) $latency
  }
}

# Find the top's registers at its own ports
proc arrival_port_cells {pins} {
  set names {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
      continue
    }
    set name [get_full_name $cell]
    if {[arrival_owner $name] eq "top"} {
      lappend names $name
    }
  }
  return $names
}

set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in {clk rst_n}} continue
  set port
}]
set port_cells [concat [arrival_port_cells [get_fanout -from $inputs -endpoints_only -flat]] \
  [arrival_port_cells [get_fanin -to [all_outputs] -startpoints_only -flat]]]
set port_times {}
foreach name [lsort -unique $port_cells] {
  if {[info exists arrival_of($name)]} {
    lappend port_times $arrival_of($name)
  }
}

# Report the spread of each group
proc arrival_line {corner label times} {
  if {![llength $times]} {
    puts "CLOCK_ARRIVAL $corner $label 0 none none none"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "CLOCK_ARRIVAL %s %s %d %.3f %.3f %.3f" $corner $label [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  return $mean
}

set corner $::env(FLAT_TIMING_CORNER)
set top_mean [arrival_line $corner top $arrival_times(top)]
arrival_line $corner top_ports $port_times
arrival_line $corner top_srams $arrival_srams(top)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set mean [arrival_line $corner $lane $arrival_times($lane)]
  arrival_line $corner ${lane}_srams $arrival_srams($lane)
  if {$top_mean ne "" && $mean ne ""} {
    puts [format "CLOCK_SPREAD %s %s mean %+.3f max %+.3f" $corner $lane [expr {$mean - $top_mean}] \
      [expr {[tcl::mathfunc::max {*}$arrival_times($lane)] - $top_mean}]]
  }
}

# Worst slack between the levels, data checks apart from reset checks
proc arrival_slack {from to side} {
  set worst [dict create data none async none]
  set where [dict create data {} async {}]
  foreach path [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set kind [expr {[regexp {/(RESET_B|SET_B)$} $end] ? "async" : "data"}]
    if {[dict get $worst $kind] eq "none" || $slack < [dict get $worst $kind]} {
      dict set worst $kind [format %.3f $slack]
      dict set where $kind "[get_full_name [get_property $path startpoint]] to $end"
    }
  }
  return [list $worst $where]
}

foreach from $arrival_groups {
  foreach to $arrival_groups {
    if {$from eq $to} {
      continue
    }
    lassign [arrival_slack $arrival_cells($from) $arrival_cells($to) max] late late_where
    lassign [arrival_slack $arrival_cells($from) $arrival_cells($to) min] early early_where
    if {[lsort -unique [concat [dict values $late] [dict values $early]]] eq "none"} {
      continue
    }
    puts "CLOCK_PATHS $corner $from $to setup [dict get $late data] hold [dict get $early data]\
      recovery [dict get $late async] removal [dict get $early async]"
    puts "clock_arrival: $from to $to setup [dict get $late_where data], hold [dict get $early_where data]"
  }
}
