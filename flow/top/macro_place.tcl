# Lane row and vector SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set column_width $::env(TOP_COLUMN_WIDTH)
set channel_width $::env(TOP_CHANNEL_WIDTH)
set sram_channel $::env(TOP_SRAM_CHANNEL)
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

# Find the lanes and vector SRAMs by master
set lanes [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mci_lane" && [regexp {u_lane(\d)} [$inst getName] -> index]} {
    dict set lanes $index $inst
  } elseif {$master eq $sram_master && [regexp {u_vrow(\d)} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
if {[dict size $lanes] != 4 || [dict size $srams] != 4} {
  error "macro_place: expected 4 lanes and 4 vector SRAMs, found [dict size $lanes] and [dict size $srams]"
}

# Place the lanes in a row on the Metal3 track grid, each after its channel
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_y [expr {floor(($die_height - $lane_height) / 2 / 0.42) * 0.42}]
for {set index 0} {$index < 4} {incr index} {
  set inst [dict get $lanes $index]
  set lane_x [expr {$core_x0 + $column_width + $channel_width + $index * ($lane_width + $channel_width)}]
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  puts "macro_place: [$inst getName] at ([format %.2f $lane_x], [format %.2f $lane_y])"
}

# Stack the SRAMs in facing pairs at both ends of the column
# u_vrow0 and u_vrow1 face each other across the north SRAM channel, u_vrow2
# and u_vrow3 across the south one, and the middle band holds the rest of the
# column logic at the height of the lanes' link pins.
set sram_master_db [[dict get $srams 0] getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set sram_x [expr {floor(($core_x0 + ($column_width - $sram_width) / 2) / 0.48) * 0.48}]
set lane_top [expr {$lane_y + $lane_height}]
set sram_places [dict create \
  0 [list [expr {$lane_top - $sram_height}] R0] \
  1 [list [expr {$lane_top - 2 * $sram_height - $sram_channel}] MX] \
  2 [list [expr {$lane_y + $sram_height + $sram_channel}] R0] \
  3 [list $lane_y MX]]
dict for {index place} $sram_places {
  lassign $place sram_y orientation
  set inst [dict get $srams $index]
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts "macro_place: [$inst getName] at ([format %.2f $sram_x], [format %.2f $sram_y]) $orientation"
}

# Keep cells off the SRAM edges
# Rows are cut 4 um around every macro. The SRAMs get 10 um, so their pins and
# the Metal4 supply pins at their edges stay reachable. The margin stops at the
# lane row, so the strips above and below stay free for the bus stages.
set sram_halo [expr {round($::env(TOP_SRAM_HALO) * $dbu)}]
set row_y0 [expr {round($lane_y * $dbu)}]
set row_y1 [expr {round($lane_top * $dbu)}]
dict for {index inst} $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $sram_halo}] [expr {max([$box yMin] - $sram_halo, $row_y0)}] \
    [expr {[$box xMax] + $sram_halo}] [expr {min([$box yMax] + $sram_halo, $row_y1)}]
}

