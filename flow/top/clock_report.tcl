# Top clock arrivals: registers, lanes and vector SRAMs, by corner
#
# A lane's registers are clocked at the arrival on its clock pin plus the
# internal clock path of its view (max_clock_tree_path), read here from the
# view of each corner. Needs clock_lead.tcl for clock_arrival.

# Internal clock path of the lane view of a corner, in ns
proc lane_view_latency {corner} {
  set path $::env(LANE_VIEWS)/mci_lane_$corner.lib
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "clock_report: no max_clock_tree_path in $path"
  }
  return $value
}

proc report_top_clocks {path} {
  set block [ord::get_db_block]
  set report [open $path w]
  foreach scene {slow fast} {
    set registers {}
    set groups {}
    set lanes {}
    set srams {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master getName] eq "mci_lane"} {
        lappend lanes [list $name [clock_arrival [get_pins $name/clk] $scene]]
      } elseif {[$master isBlock]} {
        lappend srams [list $name [clock_arrival [get_pins $name/A_CLK] $scene]]
      } elseif {[$master findMTerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]} {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin]} {
          set arrival [clock_arrival $pin $scene]
          lappend registers $arrival
          if {![regexp {^(u_swb\d_[a-z]+)} $name -> group]} {
            set group column
          }
          dict lappend groups $group $arrival
        }
      } elseif {[$master getName] eq "sg13g2_dllrq_1"} {
        dict lappend groups lockups [clock_arrival [get_pins $name/GATE_N] $scene]
      }
    }
    if {![llength $registers] || [llength $lanes] != 4} {
      error "clock_report: found [llength $registers] registers and [llength $lanes] lanes at $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    puts $report [format "%s: %d top registers, clock arrival %.3f to %.3f ns, mean %.3f" $scene \
      [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
    dict for {group values} $groups {
      puts $report [format "%s:   %-16s %4d clock pins, %.3f to %.3f ns" $scene $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set internal [lane_view_latency $scene]
    foreach entry $lanes {
      lassign $entry name arrival
      puts $report [format "%s: %s clock pin %.3f ns, with the view's internal %.3f ns: %.3f (%+.3f from the registers' mean)" \
        $scene $name $arrival $internal [expr {$arrival + $internal}] [expr {$arrival + $internal - $mean}]]
    }
    foreach entry $srams {
      lassign $entry name arrival
      puts $report [format "%s: %s A_CLK %.3f ns" $scene $name $arrival]
    }
  }
  close $report
  set file [open $path]
  puts [read $file]
  close $file
}

# Delay cells for a gap in ns, from the slow corner's delays of the cells
# with a light load: 0.58, 0.30 and 0.20 ns
proc delay_cells {gap} {
  set cells {}
  foreach {master delay} {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.20} {
    while {$gap > $delay - 0.1} {
      lappend cells $master
      set gap [expr {$gap - $delay}]
    }
  }
  return $cells
}

# Mean clock arrival of the column's registers
proc column_mean {scene} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match *lgcp* [$master getName]] ||
        [string match u_swb* [$inst getName]]} {
      continue
    }
    if {![catch {clock_arrival [get_pins [$inst getName]/CLK] $scene} arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] < 1000} {
    error "clock_report: found the clock arrival of only [llength $arrivals] column registers"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
