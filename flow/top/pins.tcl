# Pin sides of mci_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set channel_width $::env(TOP_CHANNEL_WIDTH)

# Find the lanes by master
set lane_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mci_lane" && [regexp {u_lane(\d)} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set lane_x $index [expr {[$box xMin] / double($dbu)}]
    set lane_y0 [expr {[$box yMin] / double($dbu)}]
    set lane_y1 [expr {[$box yMax] / double($dbu)}]
  }
}
if {[dict size $lane_x] != 4} {
  error "pins: expected 4 lanes, found [dict size $lane_x]"
}
set middle [expr {($lane_y0 + $lane_y1) / 2}]
set reach $::env(TOP_END_STAGE_REACH)

proc span {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pin_group {pins region} {
  set_io_pin_constraint -pin_names $pins -region $region
  set_io_pin_constraint -pin_names $pins -group -order
}

# Reference rows on the north edge above the column
set ref_pins [concat ref_prev_valid ref_prev_first [bus ref_prev_data 0 63] ref_prev_ready \
  ref_next_valid ref_next_first [bus ref_next_data 0 63] ref_next_ready]
pin_group $ref_pins [span top [expr {$core_x0 + 20}] [expr {[dict get $lane_x 0] - $channel_width / 2.0 - $reach - 10}]]

# Register port, vectors and test pins on the west edge at the height of the link
set reg_pins [concat reg_req reg_we [bus reg_addr 0 9] [bus reg_wdata 0 31] reg_ack [bus reg_rdata 0 31]]
pin_group $reg_pins [span left [expr {$middle + 60}] [expr {$middle + 220}]]
set vec_pins [concat vec_valid vec_first [bus vec_data 0 47] vec_ready]
pin_group $vec_pins [span left [expr {$middle - 50}] [expr {$middle + 50}]]
pin_group [list clk rst_n] [span left [expr {$middle + 52}] [expr {$middle + 58}]]
set test_pins [concat test_mode scan_en [bus scan_in 0 15]]
pin_group $test_pins [span left [expr {$middle - 150}] [expr {$middle - 60}]]

# Bus slices over their stages, entering north and leaving south
for {set slice 0} {$slice < 4} {incr slice} {
  set channel_x0 [expr {[dict get $lane_x $slice] - $channel_width}]
  set first [expr {64 * $slice}]
  set last [expr {$first + 63}]
  set inputs [bus swb_in_data $first $last]
  set outputs [bus swb_out_data $first $last]
  if {$slice == 0} {
    lappend inputs swb_in_valid
    lappend outputs swb_out_valid
  }
  set middle_x [expr {$channel_x0 + $channel_width / 2.0}]
  pin_group $inputs [span top [expr {$middle_x - $reach}] [expr {$middle_x + $reach}]]
  pin_group $outputs [span bottom [expr {$middle_x - $reach}] [expr {$middle_x + $reach}]]
}

# Pixel streams and scan outputs below each lane, east of its exit stage
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [dict get $lane_x $lane]
  set pins [concat [bus pix${lane}_data 0 15] pix${lane}_valid pix${lane}_sol pix${lane}_eol \
    [bus scan_out [expr {4 * $lane}] [expr {4 * $lane + 3}]]]
  pin_group $pins [span bottom [expr {$x0 + 140}] [expr {$x0 + 240}]]
}
puts "pins: sides set for [llength [$block getBTerms]] ports"
