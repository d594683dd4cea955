# Top clock tree hook, after the tree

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

# Centre of a pin's shapes in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Driver pin of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Put a cell between a net and its driver, so that the cell drives the net
proc add_delay_stage {net_name master x y name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $driver disconnect
  $driver connect $inner
  add_buffer $name $master $x $y $inner $net
}

source $::env(COMMON_FLOW)/clock_lead.tcl
source $::env(TOP_FLOW)/clock_report.tcl
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

# Station clock trees
# The tree builder reads the lanes and the channels' mouth blockages as one
# obstruction, the box round the whole lane row, and moves every buffer that
# falls inside it to that box's edge: it built each station's gated tree on
# the lane row's north edge, 500 to 700 um from the station. Build each
# station's tree again at its registers: a root beside the gate, which
# stations.tcl put beside the middle register, and a leaf for every eight
# registers in the free part of their rows.
set station_trees 0
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]] || ![regexp {^(u_swb\d_station)\.u_gate} [$gate getName] -> stage]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set frontier [list $gclk]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {![string match "$stage.data_out*" [$inst getName]]} {
            error "post_cts: [$inst getName] hangs on the tree of [$gate getName]"
          }
          lappend sinks $iterm
        } elseif {[$inst findITerm X] ne "NULL"} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          error "post_cts: [$inst getName] on the tree of [$gate getName] is neither a buffer nor a register"
        }
      }
    }
    set frontier $next
  }
  if {[llength $sinks] != 64} {
    error "post_cts: [llength $sinks] registers behind [$gate getName], expected 64"
  }
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  lassign [pin_centre [$gate findITerm GCLK]] gate_x gate_y
  set root [odb::dbNet_create $block ${stage}_gclk_root]
  $root setSigType CLOCK
  add_buffer ${stage}_gclk_root_buffer sg13g2_buf_8 [expr {$gate_x + 8.0}] $gate_y $gclk $root
  set sinks [lsort -command {apply {{a b} {expr {[lindex [pin_centre $a] 1] < [lindex [pin_centre $b] 1] ? -1 : 1}}}} $sinks]
  for {set first 0} {$first < 64} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set leaf [odb::dbNet_create $block ${stage}_gclk_leaf_[expr {$first / 8}]]
    $leaf setSigType CLOCK
    set xs [lmap iterm $group {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $group {lindex [pin_centre $iterm] 1}]
    foreach iterm $group {
      $iterm connect $leaf
    }
    add_buffer ${stage}_gclk_leaf_buffer_[expr {$first / 8}] sg13g2_buf_4 [expr {[tcl::mathfunc::max {*}$xs] + 12.0}] \
      [expr {[tcl::mathop::+ {*}$ys] / 8.0}] $root $leaf
  }
  puts [format "post_cts: %s tree of %d buffers replaced by a root and 8 leaves at its registers" $stage [llength $buffers]]
  incr station_trees
}
if {$station_trees != 4} {
  error "post_cts: rebuilt $station_trees station trees, expected 4"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Bus clock gates
# Measure how far each gate's registers lie behind its clock pin, then take
# the gates off the tree builder's branch, whose buffers are then removed.
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *lgcp* [[$inst getMaster] getName]] && [regexp {^(u_swb\d_[a-z]+)\.u_gate} $name -> stage]} {
    set gated {}
    foreach register [$block getInsts] {
      if {[string match "$stage.data_out*" [$register getName]] && [[$register getMaster] isSequential]} {
        lappend gated [clock_arrival [get_pins [$register getName]/CLK] slow]
      }
    }
    if {![llength $gated]} {
      error "post_cts: no registers found behind $name"
    }
    set behind [expr {[tcl::mathop::+ {*}$gated] / double([llength $gated]) - [clock_arrival [get_pins $name/CLK] slow]}]
    lappend gates [list $name $behind]
    [$inst findITerm CLK] disconnect
  }
}
if {[llength $gates] != 12} {
  error "post_cts: found [llength $gates] bus clock gates, expected 12"
}
set removed 0
while {1} {
  set dangling {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set clock_net_type [expr {[$out getSigType] eq "CLOCK" || [string match clknet* [$out getName]]}]
    if {$clock_net_type && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      lappend dangling $inst
    }
  }
  if {![llength $dangling]} {
    break
  }
  foreach inst $dangling {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "post_cts: 12 bus clock gates off the tree, $removed unloaded clock buffers removed"

# The column's tree is all that the clock port drives now
set roots [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $roots] != 1} {
  error "post_cts: the clock port drives [llength $roots] pins after the tree, expected the column's root alone"
}
set column_root [lindex $roots 0]
set root_box [$column_root getBBox]
set root_x [expr {[$root_box xMax] / double($dbu) + 3.0}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]

# Channel trunk
# A trunk of buffers runs from the clock port through the column to channel
# c0, up c0 to the north strip and east along it. At each channel's north
# end a spine runs down the channel with buffers at mid-height and in the
# south strip. Every channel sink hangs on the spine point nearest to it.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mci_lane" && [regexp {u_lane(\d)} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
set lane_box [[dict get $lanes 0] getBBox]
set y_mid [expr {([$lane_box yMin] + [$lane_box yMax]) / 2.0 / $dbu}]
set y_north [expr {([$lane_box yMax] / double($dbu) + [[$block getCoreArea] yMax] / double($dbu)) / 2.0}]
set y_south [expr {([[$block getCoreArea] yMin] / double($dbu) + [$lane_box yMin] / double($dbu)) / 2.0}]
set channel_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend channel_x [expr {[[[dict get $lanes $index] getBBox] xMin] / double($dbu) - $::env(TOP_CHANNEL_WIDTH) / 2.0}]
}
set points [list [list 20.0 $root_y] [list 400.0 $root_y] [list [lindex $channel_x 0] $root_y] \
  [list [lindex $channel_x 0] [expr {($root_y + $y_north) / 2.0}]]]
set taps {}
for {set index 0} {$index < 4} {incr index} {
  set x [lindex $channel_x $index]
  if {$index > 0} {
    set previous [lindex $channel_x [expr {$index - 1}]]
    foreach step {0.25 0.5 0.75} {
      lappend points [list [expr {$previous + $step * ($x - $previous)}] $y_north]
    }
  }
  lappend points [list $x $y_north]
  dict set taps [expr {[llength $points] - 1}] $index
}
set input $clock_net
set count 0
set spines {}
foreach point $points {
  lassign $point x y
  set output [odb::dbNet_create $block chan_clk_trunk_$count]
  $output setSigType CLOCK
  add_buffer chan_clkbuf_trunk_$count sg13g2_buf_16 $x $y $input $output
  if {[dict exists $taps $count]} {
    set index [dict get $taps $count]
    set spine_input $output
    foreach {level spine_y} [list north $y_north mid $y_mid south $y_south] {
      set spine_net [odb::dbNet_create $block chan_clk_${level}_$index]
      $spine_net setSigType CLOCK
      add_buffer chan_clkbuf_${level}_$index sg13g2_buf_16 [expr {$x + 8.0}] $spine_y $spine_input $spine_net
      dict set spines $index $level [list $spine_net chan_clkbuf_${level}_$index $spine_y]
      set spine_input $spine_net
    }
  }
  set input $output
  incr count
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "post_cts: channel trunk of $count buffers with spines in 4 channels"

# Sinks of each channel
# Lockup latches of one lane share a link, as do its tail flops. Each link is a buffer beside the
# spine buffer, delay cells, and a buffer beside the sinks. The bus stages
# aim at the column's arrival, since their registers sit on the bus ports
# and sign-off holds port registers within 0.5 ns of the mean arrival. With
# extracted wires the column's tree runs about 0.3 ns later than this
# estimate, and an entry stage aimed 0.65 ns ahead arrived 0.97 ns early. A
# lockup latch aims 0.2 ns ahead, since it must close before the flop ahead
# of it launches.
set groups {}
foreach entry [concat $::channel_sinks [lmap gate $gates {list [lindex $gate 0] CLK}]] {
  lassign $entry name pin_name
  set inst [$block findInst $name]
  lassign [pin_centre [$inst findITerm $pin_name]] x y
  set index 0
  set best ""
  for {set candidate 0} {$candidate < 4} {incr candidate} {
    set distance [expr {abs([lindex $channel_x $candidate] - $x)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set index $candidate
    }
  }
  set level [expr {$y > ($y_mid + $y_north) / 2.0 ? "north" : ($y < ($y_mid + $y_south) / 2.0 ? "south" : "mid")}]
  if {[string match u_lockup* $name]} {
    set key "lockups $index"
    set level mid
  } elseif {[string match scan_tail* $name]} {
    set key "tails $index"
    set level mid
  } else {
    set key $name
  }
  dict lappend groups $key [list $name $pin_name $index $level]
}
set internal [lane_view_latency slow]
set behind_of [dict create {*}[join $gates]]

# The register target: the latest channel sink, at its spine arrival plus
# the link's 0.27 ns and its own offset, or the column's tree, whichever is later
set column_mean [column_mean slow]
set target $column_mean
set sources {}
dict for {key members} $groups {
  lassign [lindex $members 0] name pin_name index level
  lassign [dict get $spines $index $level] spine_net spine_buffer
  set source_arrival [clock_arrival [get_pins $spine_buffer/X] slow]
  dict set sources $key $source_arrival
  if {[string match u_lane* $name]} {
    set offset $internal
  } elseif {[string match "lockups*" $key]} {
    set offset 0.2
  } else {
    set offset 0.0
    if {[dict exists $behind_of $name]} {
      set offset [dict get $behind_of $name]
    }
  }
  dict set offsets $key $offset
  set target [expr {max($target, $source_arrival + 0.27 + $offset)}]
}
set target [expr {$target + 0.05}]
puts [format "post_cts: column registers at %.3f ns, register target %.3f ns" $column_mean $target]

# Delay the column's tree at its root to the target
set stages 0
set column_load [$column_root getName]/A
foreach master [delay_cells [expr {$target - $column_mean}]] {
  insert_buffer -buffer_cell $master -net [get_nets clk] -load_pins [get_pins $column_load] \
    -location [list [expr {$root_x - 6.0 - 3.0 * $stages}] $root_y] -buffer_name column_clk_delay_$stages
  set column_load column_clk_delay_$stages/A
  incr stages
}
detailed_placement
estimate_parasitics -placement
set column_mean [column_mean slow]
puts [format "post_cts: %d delay cells ahead of the column's tree, its registers now at %.3f ns" $stages $column_mean]

# Link the channel sinks
dict for {key members} $groups {
  lassign [lindex $members 0] name pin_name index level
  lassign [dict get $spines $index $level] spine_net spine_buffer spine_y
  regsub -all {[^A-Za-z0-9_]} $key _ base
  set sink_x [tcl::mathop::+ {*}[lmap member $members {lindex [pin_centre [[$block findInst [lindex $member 0]] findITerm [lindex $member 1]]] 0}]]
  set sink_x [expr {$sink_x / [llength $members]}]
  set sink_y [lindex [pin_centre [[$block findInst $name] findITerm $pin_name]] 1]
  set leaf [odb::dbNet_create $block ${base}_clk_aligned]
  set tail [odb::dbNet_create $block ${base}_clk_delay]
  foreach net [list $leaf $tail] {
    $net setSigType CLOCK
  }
  foreach member $members {
    [[$block findInst [lindex $member 0]] findITerm [lindex $member 1]] connect $leaf
  }
  add_buffer ${base}_clk_buffer sg13g2_buf_4 [expr {$sink_x + 3.0}] $sink_y $tail $leaf
  add_buffer ${base}_clk_link sg13g2_buf_4 [expr {[lindex $channel_x $index] + 4.0}] [expr {$spine_y + 4.0}] $spine_net $tail
  set want [expr {$column_mean - [dict get $offsets $key]}]
  set cells [delay_cells [expr {$want - [dict get $sources $key] - 0.27}]]
  set position 0
  foreach master $cells {
    add_delay_stage ${base}_clk_delay $master [expr {$sink_x + 6.0 + 3.0 * $position}] $sink_y ${base}_clk_delay_$position
    incr position
  }
  dict set wanted_at $key $want
}
detailed_placement
estimate_parasitics -placement

# Correct each link once by its measured arrival
dict for {key members} $groups {
  lassign [lindex $members 0] name pin_name index level
  regsub -all {[^A-Za-z0-9_]} $key _ base
  set now [clock_arrival [get_pins $name/$pin_name] slow]
  set cells [delay_cells [expr {[dict get $wanted_at $key] - $now}]]
  lassign [pin_centre [[$block findInst $name] findITerm $pin_name]] x y
  set position 10
  foreach master $cells {
    add_delay_stage ${base}_clk_delay $master [expr {$x + 6.0 + 3.0 * $position}] $y ${base}_clk_delay_$position
    incr position
  }
  puts [format "post_cts: %s at %.3f ns, wanted %.3f, %d more delay cells" $key $now [dict get $wanted_at $key] [llength $cells]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM clock branch
# The vector SRAMs stand in facing pairs at the north and south ends of the
# west column, with their clock pins across the SRAM channel from each
# other. A driver beside the column's root feeds one buffer in each channel,
# which drives the four pins there. Delay cells on the branch bring the SRAMs
# ahead of their registers by the SRAM's hold and read margin at both
# corners, 0.85 ns slow and 0.42 ns fast, with 0.1 and 0.05 ns to spare for
# routing, as in the lane; a lead beyond 1.4 ns at slow only moves hold
# misses onto the SRAM read data.
set groups [dict create north {} south {}]
foreach pair $::sram_clock_pins {
  lassign $pair inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_centre $iterm] x y
  dict lappend groups [expr {$y > $root_y ? "north" : "south"}] [list $iterm $x $y]
}
set trunk [odb::dbNet_create $block sram_clk_trunk]
add_buffer sram_clkbuf_root sg13g2_buf_16 $root_x [expr {$root_y - 8.0}] $clock_net $trunk
foreach side {north south} {
  set pins [dict get $groups $side]
  if {[llength $pins] != 4} {
    error "post_cts: [llength $pins] SRAM clock pins on the $side side, expected 4"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap p $pins {lindex $p 1}]] / 4.0}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $pins {lindex $p 2}]] / 4.0}]
  set leaf [odb::dbNet_create $block sram_clk_$side]
  add_buffer sram_clkbuf_$side sg13g2_buf_8 $x $y $trunk $leaf
  foreach pin $pins {
    [lindex $pin 0] connect $leaf
  }
}
foreach name {sram_clk_trunk sram_clk_north sram_clk_south} {
  [$block findNet $name] setSigType CLOCK
}
add_delay_stage sram_clk_trunk sg13g2_buf_16 [expr {$root_x + 6.0}] [expr {$root_y - 8.0}] sram_clkbuf_drive
global_connect
detailed_placement
estimate_parasitics -placement
set wanted {slow 0.95 fast 0.47}
set stages 0
while {[least_lead slow] > 1.4} {
  if {$stages == 12} {
    error "post_cts: twelve delay stages on the SRAM branch leave it more than 1.4 ns ahead"
  }
  set master [lindex [delay_cells [expr {[least_lead slow] - 1.15}]] 0]
  if {$master eq ""} {
    set master sg13g2_dlygate4sd1_1
  }
  add_delay_stage sram_clkbuf_drive_net $master [expr {$root_x + 3.0 * $stages}] [expr {$root_y - 14.0}] sram_clk_delay_$stages
  incr stages
  detailed_placement
  estimate_parasitics -placement
}
if {[least_lead slow] < [dict get $wanted slow] || [least_lead fast] < [dict get $wanted fast]} {
  error [format "post_cts: the SRAMs lead by %.3f ns at slow and %.3f at fast, short of 0.95 and 0.47" \
    [least_lead slow] [least_lead fast]]
}
puts "post_cts: $stages delay stages on the SRAM branch"
foreach scene {slow fast} {
  dict for {bank value} [bank_clock_lead $scene] {
    puts [format "post_cts: %s leads its registers by %.3f ns at %s" $bank $value $scene]
  }
}

# Read the constraints again against the finished tree
source $::env(TOP_FLOW_SDC)

# Lanes against the top's registers: the arrival at each lane's clock pin
# plus the view's internal clock path, beside the spread of the registers
report_top_clocks $::env(REPORTS_DIR)/top_clock_cts.rpt

# Put repeaters on long wires and keep a margin on slew and load, as in the
# lane, whose link outputs broke their load limit at sign-off without it.
# The top's longer nets need more: at 45% and 40% an SRAM address pin and
# seven 300 fF drivers still failed at sign-off.
repair_design -max_wire_length 400 -slew_margin 60 -cap_margin 50 -verbose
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
report_top_clocks $::env(REPORTS_DIR)/top_clock_repaired.rpt
