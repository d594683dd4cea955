# Antenna diodes on the lane's inputs

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "input_diodes: no sg13g2_antennanp in the libraries"
}
set diode_width [$diode_master getWidth]

# Find the gates that each input pin drives. The abstract gives the top no
# gate inside the lane, so the top's own diodes on these nets are joined
# only through Metal3 or above. A diode in the lane, joined to the gate on
# Metal1 or Metal2, guards every layer of the top's wire.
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
    if {[$iterm isInputSignal]} {
      lappend gates [list $net [$iterm getInst]]
      incr loads
    }
  }
  if {$loads == 0} {
    lappend unread [$bterm getName]
  }
}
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
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set diode_sites [expr {($diode_width + $site - 1) / $site}]
set_placement_padding -instances $gate_cells -right $diode_sites
detailed_placement
set_placement_padding -instances $gate_cells -right 0

# Rows by height, and the gates' spans in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach gate $gates {
  set box [[lindex $gate 1] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_slot {y x} {
  upvar rows rows taken taken diode_width width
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

# Put each diode in the gap beside its gate, or failing that in the nearest
# free site, where a row up or down counts as half a site across since the
# vertical Metal2 joins those directly. The gates and diodes are locked
# while the neighbours that they cover are legalised.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set count 0
set placed {}
foreach gate $gates {
  lassign $gate net inst
  set box [$inst getBBox]
  set candidates {}
  for {set offset -6} {$offset <= 6} {incr offset} {
    set y [expr {[$box yMin] + $offset * $row_height}]
    for {set step 0} {$step <= 40} {incr step} {
      set cost [expr {$step + abs($offset) * 0.5}]
      if {$offset == 0} {
        lappend candidates [list $cost [expr {[$box xMax] + $step * $site}] $y]
        lappend candidates [list $cost [expr {[$box xMin] - $diode_width - $step * $site}] $y]
      } else {
        lappend candidates [list $cost [expr {[$box xMin] + $step * $site}] $y]
        lappend candidates [list $cost [expr {[$box xMax] - $diode_width - $step * $site}] $y]
      }
    }
  }
  set slot ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost x y
    set slot [free_slot $y $x]
    if {$slot ne ""} {
      break
    }
  }
  if {$slot eq ""} {
    error "input_diodes: no free site near [$inst getName] on [$net getName]"
  }
  lassign $slot x orient
  set diode [odb::dbInst_create $block $diode_master "input_diode_$count"]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus LOCKED
  [$diode findITerm A] connect $net
  dict lappend taken $y [list $x [expr {$x + $diode_width}]]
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
foreach inst [concat $locked $placed] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
