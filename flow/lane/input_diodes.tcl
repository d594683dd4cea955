# Antenna diodes on the lane's inputs

proc diode_master {} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "input_diodes: no sg13g2_antennanp in the libraries"
  }
  return $master
}

# Rows by height, each as its span, orientation and site width
proc diode_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

# Spans of the placed cells by row height, or only of those in the given
# placement states
proc diode_occupancy {block {states {}}} {
  set taken {}
  foreach inst [$block getInsts] {
    set state [$inst getPlacementStatus]
    if {$state in {NONE UNPLACED} || ($states ne "" && $state ni $states && ![[$inst getMaster] isBlock])} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::diode_row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc diode_free_slot {rows taken y x width} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach row [dict get $rows $y] {
    lassign $row row_left row_right orient site
    set x [expr {$row_left + (($x - $row_left) / $site) * $site}]
    if {$x < $row_left || $x + $width > $row_right} {
      continue
    }
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          return ""
        }
      }
    }
    return [list $x $orient]
  }
  return ""
}

# Find the site nearest to a gate for a diode, the gap beside it first. A row
# up or down counts as half a site across, since the vertical Metal2 joins
# those directly.
proc diode_slot {box rows taken width site} {
  lassign $box left bottom right
  set bottom [expr {$::diode_row_bottom + (($bottom - $::diode_row_bottom) / $::diode_row_height) * $::diode_row_height}]
  set candidates {}
  for {set offset -6} {$offset <= 6} {incr offset} {
    set y [expr {$bottom + $offset * $::diode_row_height}]
    for {set step 0} {$step <= 40} {incr step} {
      set cost [expr {$step + abs($offset) * 0.5}]
      if {$offset == 0} {
        lappend candidates [list $cost [expr {$right + $step * $site}] $y]
        lappend candidates [list $cost [expr {$left - $width - $step * $site}] $y]
      } else {
        lappend candidates [list $cost [expr {$left + $step * $site}] $y]
        lappend candidates [list $cost [expr {$right - $width - $step * $site}] $y]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost x y
    set slot [diode_free_slot $rows $taken $y $x $width]
    if {$slot ne ""} {
      return [list [lindex $slot 0] $y [lindex $slot 1]]
    }
  }
  return ""
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether two cells touch, side by side or a row apart
proc diode_touches {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] &&
                [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

proc diode_setup {block} {
  set row [[lindex [$block getRows] 0] getBBox]
  set ::diode_row_height [expr {[$row yMax] - [$row yMin]}]
  set ::diode_row_bottom [$row yMin]
  set ::diode_site [[[lindex [$block getRows] 0] getSite] getWidth]
}

# Find the gates that each input pin drives. The abstract gives the top no
# gate inside the lane, so the top's own diodes on these nets are joined
# only through Metal3 or above. A diode in the lane, joined to the gate on
# Metal1 or Metal2, guards every layer of the top's wire.
proc input_diode_gates {block} {
  set master [diode_master]
  set gates {}
  set unread {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }

    # Leave out supplies and the clock, whose pin drives only the tree's root
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }

    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $master} {
        lappend gates [list $net [$iterm getInst]]
        incr loads
      }
    }
    if {$loads == 0} {
      lappend unread [$bterm getName]
    }
  }
  return [list $gates $unread]
}

proc place_input_diodes {} {
  set block [ord::get_db_block]
  set master [diode_master]
  set width [$master getWidth]
  diode_setup $block
  set site $::diode_site

  lassign [input_diode_gates $block] gates unread
  if {$gates eq ""} {
    error "input_diodes: no input gate found"
  }

  # Open a diode's width to the right of each gate. The gates near the pins
  # stand shoulder to shoulder, and a diode a few rows away was joined only
  # through Metal4 or Metal5 on a trial run.
  set gate_cells {}
  foreach gate $gates {
    set name [[lindex $gate 1] getName]
    set cell [get_cells -quiet [string map {\[ \\[ \] \\]} $name]]
    if {$cell eq ""} {
      error "input_diodes: no cell $name"
    }
    lappend gate_cells $cell
  }
  set diode_sites [expr {($width + $site - 1) / $site}]
  set_placement_padding -instances $gate_cells -right $diode_sites
  detailed_placement
  set_placement_padding -instances $gate_cells -right 0

  # Place each diode against the gates alone, since the neighbours that it
  # covers are legalised afterwards
  set rows [diode_rows $block]
  set taken {}
  foreach gate $gates {
    set box [[lindex $gate 1] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set count 0
  set placed {}
  foreach gate $gates {
    lassign $gate net inst
    set slot [diode_slot [box_of $inst] $rows $taken $width $site]
    if {$slot eq ""} {
      error "input_diodes: no free site near [$inst getName] on [$net getName]"
    }
    lassign $slot x y orient
    set diode [odb::dbInst_create $block $master "input_diode_$count"]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus LOCKED
    [$diode findITerm A] connect $net
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend placed $diode
    incr count
  }
  set ::input_diode_count $count
  puts "input_diodes: $count diodes beside the input gates, [llength $unread] unread inputs left out ([join $unread { }])"

  # Legalise the neighbours around the locked gates and diodes
  set locked {}
  foreach gate $gates {
    set inst [lindex $gate 1]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose

  # Keep them locked through global routing's repair, which otherwise moved
  # gates up to 50 um from their diodes. The global-route hook frees them.
  set ::input_diode_locked [concat $locked $placed]
}

# Put back beside its gate every input diode that repair left apart from the
# gates of its net, for example where a hold buffer now stands between the
# pin and the gate, then free the gates and diodes
proc rejoin_input_diodes {} {
  set block [ord::get_db_block]
  set master [diode_master]
  set width [$master getWidth]
  diode_setup $block
  if {![info exists ::input_diode_locked]} {
    error "input_diodes: no locked gates or diodes to free"
  }

  # Find each input diode whose net's gates it no longer touches
  lassign [input_diode_gates $block] gates unread
  set gate_of {}
  foreach gate $gates {
    lassign $gate net inst
    dict lappend gate_of [$net getName] $inst
  }
  set apart {}
  set joined_diodes {}
  foreach name [dict keys $gate_of] {
    set net [$block findNet $name]
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $master && [string match input_diode_* [$inst getName]]} {
        lappend diodes $inst
      }
    }
    if {$diodes eq ""} {
      continue
    }
    set joined 1
    foreach gate [dict get $gate_of $name] {
      set touching 0
      foreach diode $diodes {
        if {[diode_touches $gate $diode]} {
          set touching 1
        }
      }
      if {!$touching} {
        set joined 0
        lappend apart [list [lindex $diodes 0] $gate]
        break
      }
    }
    if {$joined} {
      lappend joined_diodes {*}$diodes
    }
  }
  puts "input_diodes: [llength $apart] input diodes apart from their gates after repair"

  # Place each against the fixed cells, the gates and the joined diodes, and
  # legalise the neighbours that it covers
  set moved 0
  if {$apart ne ""} {
    global_route -start_incremental
    set rows [diode_rows $block]
    set taken [diode_occupancy $block {FIRM LOCKED COVER}]
    foreach inst [concat [lmap gate $gates {lindex $gate 1}] $joined_diodes] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
    foreach pair $apart {
      lassign $pair diode gate
      set slot [diode_slot [box_of $gate] $rows $taken $width $::diode_site]
      if {$slot eq ""} {
        puts "input_diodes: no site near [$gate getName], [$diode getName] stays"
        continue
      }
      lassign $slot x y orient
      $diode setPlacementStatus PLACED
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus LOCKED
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr moved
    }
    foreach gate $gates {
      set inst [lindex $gate 1]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::input_diode_locked $inst
      }
    }
    detailed_placement
    global_route -end_incremental
  }
  puts "input_diodes: $moved input diodes moved beside their gates"

  # Free them
  foreach inst [lsort -unique [concat $::input_diode_locked [lmap pair $apart {lindex $pair 0}]]] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "input_diodes: [llength $::input_diode_locked] gates and diodes freed"
  check_placement -verbose
  return $moved
}

# Put a diode beside every gate of the given nets, in free sites so that no
# other cell moves
proc add_net_diodes {nets prefix} {
  set block [ord::get_db_block]
  set master [diode_master]
  set width [$master getWidth]
  diode_setup $block
  set rows [diode_rows $block]
  set taken [diode_occupancy $block]

  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getMaster] eq $master} {
        continue
      }
      set near [expr {[[$inst getMaster] isBlock] ? [box_of $iterm] : [box_of $inst]}]
      set slot [diode_slot $near $rows $taken $width $::diode_site]
      if {$slot eq ""} {
        puts "input_diodes: no free site near [$inst getName] on [$net getName]"
        continue
      }
      lassign $slot x y orient
      set diode [odb::dbInst_create $block $master "${prefix}_$count"]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict lappend taken $y [list $x [expr {$x + $width}]]
      puts "input_diodes: [$diode getName] beside [$iterm getName] on [$net getName]"
      incr count
    }
  }
  return $count
}
