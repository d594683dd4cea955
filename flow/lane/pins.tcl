# Lane pins at band height on the west and east edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]

# Band between the lower and upper banks, inside their halos
set bank_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
if {$bank_height == 0.0} {
  error "pins: no bank macro in the design"
}
set band_bottom [expr {[$core yMin] / double($dbu) + $bank_height + $halo}]
set band_top [expr {[$core yMax] / double($dbu) - $bank_height - $halo}]

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West edge, bottom to top: pixel and test ports (which run down the
# channel to the top's south pins), the lower link fields, clock and
# reset near the middle, the status output, then the upper link fields.
set west [concat \
  [bus pix_data 0 15] pix_valid pix_sol pix_eol \
  [bus scan_in 0 3] [bus scan_out 0 3] scan_en test_mode \
  [bus fwd_in 0 169] \
  clk rst_n [bus lane_id 0 1] \
  [bus ret_out 0 79] \
  [bus fwd_in 170 339]]

# Space the pins on Metal3 tracks (0.42 um), as far apart as the band allows
set track 0.42
set span [expr {$band_top - $band_bottom}]
set step [expr {$track * floor($span / $track / [llength $west])}]
if {$step < $track} {
  error "pins: [llength $west] pins do not fit in a band of $span um"
}
set first [expr {$track * ceil(($band_bottom + ($span - $step * ([llength $west] - 1)) / 2.0) / $track)}]

set level {}
set y $first
foreach pin $west {
  place_pin -pin_name $pin -layer Metal3 -location [list $die_left $y] -pin_size {1.0 0.2} -force_to_die_boundary
  dict set level $pin $y
  set y [expr {$y + $step}]
}

# East edge: each link output level with its input, each status input
# level with its output, so that lanes abut across the channel
foreach {east_bus west_bus width} {fwd_out fwd_in 340 ret_in ret_out 80} {
  for {set i 0} {$i < $width} {incr i} {
    set y [dict get $level "$west_bus\[$i\]"]
    place_pin -pin_name "$east_bus\[$i\]" -layer Metal3 -location [list $die_right $y] -pin_size {1.0 0.2} -force_to_die_boundary
  }
}

puts "pins: [llength $west] west and 420 east pins, [format %.2f $step] um apart, from y = [format %.2f $first]"
