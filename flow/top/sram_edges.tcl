# Vector SRAM edge buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round($::env(TOP_SRAM_HALO) * $dbu)}]
set column_x1 [expr {[[$block getCoreArea] xMin] + round($::env(TOP_COLUMN_WIDTH) * $dbu)}]
set edge_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# Find the vector SRAMs
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_vrow(\d)\.} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 4} {
  error "sram_edges: found [dict size $srams] vector SRAMs, expected 4"
}

# Rows of a channel, bottom up
proc channel_rows {y0 y1 x1} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1} {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [[$row getSite] getWidth] [expr {min([$box xMax], $x1)}]]
    }
  }
  return [lsort -integer -index 0 $rows]
}

# Place cells in a band of rows, each as near to its target x as the cells
# already placed there allow
proc place_in_band {cells band} {
  set block [ord::get_db_block]
  set cursors [lmap row $band {lindex $row 2}]
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell name target
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set index 0} {$index < [llength $band]} {incr index} {
      lassign [lindex $band $index] row_y orient row_x0 site row_x1
      set x [expr {$row_x0 + ((max($target - $width / 2, [lindex $cursors $index]) - $row_x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $row_x1} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
    if {$best eq ""} {
      error "sram_edges: no room left for $name"
    }
    lassign $best cost index x
    lassign [lindex $band $index] row_y orient row_x0 site
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lset cursors $index [expr {$x + $width + $site}]
  }
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Serve each pair of SRAMs from its own channel
# The pins of both SRAMs of a pair face the channel between them, so a
# driver there reaches them with a short wire. A driver left in the middle
# band reaches the pins only round a macro, a wire that the placer's
# straight-line estimate does not see. Each input net gets a buffer in the
# channel for every eight of its pins there. Fixed, the buffers outlast the
# placer's buffer removal. The output registers are left to the placer:
# fixed on the rows beside their SRAM, they made global placement diverge.
set count 0
foreach {name upper lower} {north 0 1 south 2 3} {
  set upper_box [[dict get $srams $upper] getBBox]
  set lower_box [[dict get $srams $lower] getBBox]
  set rows [channel_rows [expr {[$lower_box yMax] + $keep_out}] [expr {[$upper_box yMin] - $keep_out}] $column_x1]
  if {[llength $rows] < 12} {
    error "sram_edges: [llength $rows] rows in the $name SRAM channel, expected at least 12"
  }

  # Group the input pins by net
  set inputs [dict create]
  foreach index [list $upper $lower] {
    foreach iterm [[dict get $srams $index] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" ||
          [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [driver_cell $net]
      if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} {
        continue
      }
      dict lappend inputs [$net getName] $iterm
    }
  }

  # Buffer the input pins of each net in groups of eight along the edge
  set buffers {}
  dict for {net_name iterms} $inputs {
    set net [$block findNet $net_name]
    set iterms [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $iterms]
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      set group [lrange $iterms $first [expr {$first + 7}]]
      set output [odb::dbNet_create $block sram_edge_$count]
      set buffer [odb::dbInst_create $block $edge_buffer sram_edge_buffer_$count]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set target [expr {[tcl::mathop::+ {*}[lmap iterm $group {pin_x $iterm}]] / [llength $group]}]
      lappend buffers [list [$buffer getName] $target]
      incr count
    }
  }

  # Place the buffers on the middle rows of the channel
  set middle [expr {[llength $rows] / 2}]
  place_in_band $buffers [lrange $rows [expr {$middle - 2}] [expr {$middle + 1}]]
  puts "sram_edges: [llength $buffers] input buffers in the $name SRAM channel"
}
