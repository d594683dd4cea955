# Top repair round on the antenna ECO's routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
set spef_dir $::env(ECO_SPEF_DIR)
foreach file [list $source_dir/6_final.odb $spef_dir/slow_1p08V_125C.spef $spef_dir/fast_1p32V_m40C.spef] {
  if {![file exists $file]} {
    error "eco_fix: $file is missing"
  }
}
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read sign-off's parasitics, then the constraints
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell before the edits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Move the bus stations' clock buffers to their flops
# The tree builder put each station's gated tree (root, split and leaf
# buffers) near the north edge, 500 to 700 um from the station's flops and
# gate, whose clock slew then broke the typical corner's 150 ps. Each
# buffer goes to the mean place of the flops that it clocks. Trunk, link
# and column buffers stay where they are.
proc clocked_flops {net} {
  set places {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend places {*}[clocked_flops $output]
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $x $y]
    }
  }
  return $places
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_station* $name] || [string match *_clk_link* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set places [clocked_flops $net]
  if {[llength $places] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    lassign $place x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  lassign [$inst getLocation] old_x old_y
  if {hypot($x - $old_x, $y - $old_y) > 100 * $dbu} {
    puts "eco_fix: [$inst getName] moved [format %.0f [expr {hypot($x - $old_x, $y - $old_y) / $dbu}]] um to its [llength $places] flops"
    $inst setLocation $x $y
    incr moved
  }
}
puts "eco_fix: $moved clock buffers moved to their loads"

# Repair slew, load and hold against the extracted wires
repair_design -slew_margin 30 -cap_margin 25 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Legalise only the new, resized and moved cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Reroute every net whose cells were added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_fix: [dict size $changed] nets to route again"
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
  error "eco_fix: the design has unrouted nets"
}

# Fill and write the routed stage of this variant
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
