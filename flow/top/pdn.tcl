# Power grid of mci_top

# Connect cell, SRAM and lane supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lane row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set lane_x0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mci_lane"} {
    lappend lane_x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set lane_width [expr {[[$inst getBBox] getDX] / double($dbu)}]
    set lane_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set lane_y1 [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set lane_x0 [lsort -real $lane_x0]
if {[llength $lane_x0] != 4} {
  error "pdn: expected 4 lanes, found [llength $lane_x0]"
}
set channel_width $::env(TOP_CHANNEL_WIDTH)
set lane_pitch [expr {$lane_width + $channel_width}]

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Strap TopMetal1 at a 32nd of the lane pitch with a pair centred in every channel
# The same straps cross the column and its SRAMs and feed the strips above and
# below the lanes every 51 um. Over the lanes they give way to the lanes' own
# TopMetal1.
set pitch_tm1 [expr {$lane_pitch / 32.0}]
set pair_tm1 [expr {2 * 2.2 + 4.0}]
set channel_centre [expr {[lindex $lane_x0 0] - $channel_width / 2.0 - $core_x0}]
set offset_tm1 [expr {round(fmod($channel_centre - $pair_tm1 / 2.0, $pitch_tm1) * 100) / 100.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $pitch_tm1 -offset $offset_tm1

# Run TopMetal2 pairs over the whole die, the first and last over the strips.
# The two 8 um straps of a pair are 5 um apart: the kit's recommended rule
# TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over a
# parallel run of more than 50 um, and the straps run the die's width.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set width_tm2 8.0
set spacing_tm2 5.0
set pair_tm2 [expr {2 * $width_tm2 + $spacing_tm2}]
set first_tm2 [expr {($lane_y0 - $core_y0 - $pair_tm2) / 2.0}]
set last_tm2 [expr {$lane_y1 - $core_y0 + ($core_y1 - $lane_y1 - $pair_tm2) / 2.0}]
set first_tm2 [expr {round($first_tm2 * 100) / 100.0}]
set pitch_tm2 [expr {round(($last_tm2 - $first_tm2) / round(($last_tm2 - $first_tm2) / 100.0) * 100) / 100.0}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $width_tm2 -spacing $spacing_tm2 -pitch $pitch_tm2 -offset $first_tm2 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Vector SRAMs
# Metal5 straps cross the SRAMs' Metal4 supply pins and meet the column's TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Lanes
# Each lane brings its own grid up to TopMetal1 pins, so only the vias to TopMetal2 are added.
define_pdn_grid -name lane_grid -macro -cells mci_lane -voltage_domains CORE
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}
