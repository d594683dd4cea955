# Lane clock tree hook, after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# New buffer, placed by its centre in microns
proc add_buffer {name master_name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Bank clock branch. The tree's root buffer sits at the band centre, and
# the banks' clock pins (A_CLK, A_BIST_CLK) on their inner edges at
# x = 391.3 um (west pair) and 1196.1 um (east pair). A driver beside the
# root feeds a buffer between each pair, 400 um to either side, which
# drives the four pins above and below it.
set root [[lindex [$clock_net getITerms] 0] getInst]
set root_box [$root getBBox]
set root_x [expr {[$root_box xMax] / double($dbu) + 3.0}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
set pins_x {west 391.3 east 1196.1}
set trunk [odb::dbNet_create $block sram_clk_trunk]
add_buffer sram_clkbuf_root sg13g2_buf_16 $root_x $root_y $clock_net $trunk
foreach side {west east} {
  set leaf [odb::dbNet_create $block sram_clk_$side]
  add_buffer sram_clkbuf_$side sg13g2_buf_8 [dict get $pins_x $side] $root_y $trunk $leaf
  foreach pair $::sram_clock_pins {
    lassign $pair inst_name pin_name
    set inst [$block findInst $inst_name]
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    if {($side eq "west") == ($centre < $root_x)} {
      [$inst findITerm $pin_name] connect $leaf
    }
  }
}
foreach name {sram_clk_trunk sram_clk_west sram_clk_east} {
  [$block findNet $name] setSigType CLOCK
}
global_connect
detailed_placement
estimate_parasitics -placement

# Buffer the scan outputs. The chains are stitched after the placer has
# buffered the ports, so each scan_out still hangs on its last flop.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set chain_end [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  $port disconnect
  $port connect $port_net
  add_buffer scan_out_buf_$chain sg13g2_buf_2 8.0 $port_y $chain_end $port_net
}
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(LANE_FLOW_SDC)

# Measure the banks' clock lead
source $::env(COMMON_FLOW)/clock_lead.tcl

# Delay the register tree at its root until the banks lead by the SRAM's
# hold and read margin at both corners, 0.85 ns slow and 0.42 ns fast,
# with 0.1 and 0.05 ns to spare for routing
set wanted {slow 0.95 fast 0.47}
set stages 0
while {[least_lead slow] < [dict get $wanted slow] || [least_lead fast] < [dict get $wanted fast]} {
  if {$stages == 6} {
    error "post_cts: six delay stages at the root leave the banks short of their clock lead"
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets clk] -load_pins [get_pins [$root getName]/A] \
    -location [list [expr {$root_x - 6.0}] $root_y] -buffer_name clk_root_delay_$stages
  incr stages
  detailed_placement
  estimate_parasitics -placement
}
puts "post_cts: $stages delay stages ahead of the register tree"
foreach scene {slow fast} {
  dict for {bank value} [bank_clock_lead $scene] {
    puts [format "post_cts: %s leads its registers by %.3f ns at %s" $bank $value $scene]
  }
}
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/lane_clock_latency.rpt

# Put repeaters on long wires and keep a margin on slew and load. The
# platform's wire model reads about two thirds of the extracted load on a
# long net at placement and a third at global route. Without this, the
# link outputs, which run 1.4 mm from their registers to the east pins,
# pass here and break the 300 fF limit of their buffers at sign-off. The
# slew margin is wide for the banks' inputs (0.595 ns), where a 20% margin
# still left A_MEN at 0.625 ns after extraction.
repair_design -max_wire_length 500 -slew_margin 45 -cap_margin 40 -verbose
detailed_placement
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Record the repaired timing
source $::env(COMMON_FLOW)/timing.tcl
report_level_timing cts
