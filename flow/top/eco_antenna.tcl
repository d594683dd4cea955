# Top antenna ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
set report $::env(ANTENNA_REPORT)
foreach file [list $source_dir/6_final.odb $report] {
  if {![file exists $file]} {
    error "eco_antenna: $file is missing"
  }
}
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the gates that the strict antenna check marked
set markers {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {polygon: \(([-0-9.]+),([-0-9.]+);[-0-9.]+,([-0-9.]+);([-0-9.]+),} $line -> x0 y0 y1 x1]} {
    lappend markers [list [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
  }
}
close $file
set markers [lsort -unique $markers]
puts "eco_antenna: [llength $markers] marked gates in $report"

# Leave out the gates that the lane's GDS alone marks
# The check reports a marker inside the lane once, in the lane's own
# coordinates, so it can fall on any cell of the top. Those gates are the
# lane's, and no diode at the top can help them.
set lane_report $::env(LANE_ANTENNA_REPORT)
if {![file exists $lane_report]} {
  error "eco_antenna: $lane_report is missing"
}
set lane_markers {}
set file [open $lane_report]
foreach line [split [read $file] "\n"] {
  if {[regexp {polygon: \(([-0-9.]+),([-0-9.]+);[-0-9.]+,([-0-9.]+);([-0-9.]+),} $line -> x0 y0 y1 x1]} {
    lappend lane_markers [list [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
  }
}
close $file
set kept {}
foreach marker $markers {
  if {$marker in $lane_markers} {
    puts "eco_antenna: the gate at ([expr {[lindex $marker 0] / double($dbu)}], [expr {[lindex $marker 1] / double($dbu)}]) is the lane's own, left out"
  } else {
    lappend kept $marker
  }
}
set markers $kept

# The cells on each lane input net, in the lane's coordinates
set lane_gates_file $::env(LANE_GATES)
if {![file exists $lane_gates_file]} {
  error "eco_antenna: $lane_gates_file is missing"
}
set lane_gates {}
set file [open $lane_gates_file]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "eco_antenna: cannot read '$line' in $lane_gates_file"
  }
  lassign $fields port cell x0 y0 x1 y1
  lappend lane_gates [list $port $cell [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
close $file
if {[llength $lane_gates] == 0} {
  error "eco_antenna: no lane cells in $lane_gates_file"
}
if {[llength $markers] == 0} {
  puts "eco_antenna: nothing to repair, the database is written unchanged"
  write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
  exit 0
}

# Find the inputs behind each marked gate
# A gate inside a standard cell belongs to its nearest input pin. A gate
# inside a lane belongs to the lane input whose net reaches the lane cell
# that holds it (lane_gates.py); the nearest lane input stands in only
# where no such cell is found. Before, the nearest input was taken for
# lanes too, and missed ret_in[2] and fwd_in[172]. A gate inside an SRAM lies
# behind its own decoder wiring, so every SRAM input within 12 um of it
# along the pin edge gets a diode.
set targets [dict create]
foreach marker $markers {
  lassign $marker x y
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    # A gate inside a lane: the lane input whose net reaches the cell that
    # holds the marker
    if {[$master getName] eq "mci_lane"} {
      if {[$inst getOrient] ne "R0"} {
        error "eco_antenna: [$inst getName] is not in R0"
      }
      set local_x [expr {$x - [$box xMin]}]
      set local_y [expr {$y - [$box yMin]}]
      set ports {}
      foreach gate $lane_gates {
        lassign $gate port cell x0 y0 x1 y1
        if {$local_x >= $x0 && $local_x <= $x1 && $local_y >= $y0 && $local_y <= $y1} {
          lappend ports $port
        }
      }
      foreach port [lsort -unique $ports] {
        set iterm [$inst findITerm $port]
        if {$iterm eq "NULL"} {
          error "eco_antenna: [$inst getName] has no pin $port"
        }
        dict set targets "[$inst getName]/$port" $iterm
        set found 1
      }
      if {$found} {
        continue
      }
    }
    set spread [expr {[$master isBlock] && [$master getName] ne "mci_lane"}]
    set best {}
    set best_distance 1e18
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$spread} {
        set along [expr {$pin_y >= [$box yMax] - $dbu || $pin_y <= [$box yMin] + $dbu ? abs($pin_x - $x) : abs($pin_y - $y)}]
        if {$along <= 12 * $dbu} {
          dict set targets "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
          set found 1
        }
        continue
      }
      set distance [expr {hypot($pin_x - $x, $pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict set targets "[$inst getName]/[[$best getMTerm] getName]" $best
      set found 1
    }
  }
  if {!$found} {
    puts "eco_antenna: no input found for the gate at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
}
if {[dict size $targets] == 0} {
  error "eco_antenna: no input pin found behind the marked gates"
}

# Record every cell before the edits
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Put a diode beside each input, on the side away from a macro
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set changed [dict create]
dict for {name iterm} $targets {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$y >= [$box yMax] - $dbu} {
      set y [expr {[$box yMax] + $dbu}]
    } elseif {$y <= [$box yMin] + $dbu} {
      set y [expr {[$box yMin] - 5 * $dbu}]
    } elseif {$x >= [$box xMax] - $dbu} {
      set x [expr {[$box xMax] + $dbu}]
    } else {
      set x [expr {[$box xMin] - 3 * $dbu}]
    }
  }
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_diode_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set changed [$net getName] $net
  puts "eco_antenna: diode $count on [$net getName] at $name"
  incr count
}
global_connect

# Legalise only the diodes: hold the rest where they are
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "eco_antenna: $name moved in legalisation"
  }
}

# Route the nets with a new diode again
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_antenna: $count diodes on [dict size $changed] nets"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {![design_is_routed]} {
  error "eco_antenna: the design has unrouted nets"
}

# Fill and write the routed stage of this variant
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
