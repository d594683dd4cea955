# Lane floorplan: reference banks around the logic band

# Outline. The four banks (784.48 x 336.46 um) sit in two pairs, the
# previous frame (pe, po) on the west and the next frame (ne, no) on the
# east, 20.32 um apart, so the core is 1589.28 um wide (3311 sites). The
# logic band between the pairs is sized for 52% utilization:
#
#   band = cell area / (0.52 x 1589.28 um) + 2 x 10 um halo
#
# Synthesis gives 21,172 cells of 341,665 um2, without the 1,349 buffers
# that the floorplan removes. Scan replacement adds 14.5 um2 to each of the
# 3,828 flops (55,564 um2), and the floorplan gives each of the 3,577 tied
# pins its own tie cell (25,946 um2), mostly the RESET_B of flops without a
# reset. The cell area is then 423,175 um2 and the band 532.0 um. Rounded
# up to whole rows, the core is 319 rows (1205.82 um) high and the band
# 532.90 um, for a utilization of 0.519. The core starts one row and ten
# sites in from the die, which is 1598.88 x 1213.38 um. outline.py repeats
# this sum from a new netlist.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Find the four banks by name
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(?:^|\W)u_bank_(pe|po|ne|no)\W} [$inst getName] -> bank]} {
    error "floorplan: macro [$inst getName] is not a lane bank"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 4} {
  error "floorplan: found banks [dict keys $banks], expected pe, po, ne and no"
}

set master [[dict get $banks pe] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Place previous frame west, next frame east, flush with the core corners.
# Even rows go above the band in R0 with their pins facing down, odd rows
# below it in MX with their pins facing up, so that bit i of an even bank
# lies straight above bit i of its odd bank.
set west [expr {$core_left}]
set east [expr {$core_right - $bank_width}]
set upper [expr {$core_top - $bank_height}]
set lower [expr {$core_bottom}]
set plan [list \
  pe $west $upper R0 \
  po $west $lower MX \
  ne $east $upper R0 \
  no $east $lower MX]

foreach {bank x y orient} $plan {
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: u_bank_$bank at ($x, $y) $orient"
}

# Keep standard cells a halo away from every bank
set halo_dbu [expr {round($halo * $dbu)}]
foreach {bank inst} $banks {
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}
