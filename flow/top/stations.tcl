# Search-window bus stations

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_width $::env(TOP_CHANNEL_WIDTH)
set macro_halo $::env(TOP_MACRO_HALO)
set station_height $::env(TOP_STATION_HEIGHT)
set strip_reach $::env(TOP_END_STAGE_REACH)

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Registers whose D pin is on the net
proc registers_on {net} {
  set names {}
  if {$net eq "NULL"} {
    return $names
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_register [$iterm getInst]]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

# Register or clock gate that drives the net
proc driver_on {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stations: no port $name"
  }
  return [$bterm getNet]
}

proc pin_net {inst pin} {
  return [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
}

# Trace each data bit from its input port through the three stages
set stage_cells [dict create]
for {set bit 0} {$bit < 256} {incr bit} {
  set slice [expr {$bit / 64}]
  set entry [registers_on [port_net "swb_in_data\[$bit\]"]]
  set exit [driver_on [port_net "swb_out_data\[$bit\]"]]
  if {[llength $entry] != 1 || $exit eq "" || ![is_register [[ord::get_db_block] findInst $exit]]} {
    error "stations: swb bit $bit has no single entry and exit register"
  }
  set entry [lindex $entry 0]
  set station [registers_on [pin_net $entry Q]]
  if {[llength $station] != 1 || [driver_on [pin_net $exit D]] ne [lindex $station 0]} {
    error "stations: swb bit $bit has no single station register"
  }
  dict lappend stage_cells "entry $slice" $entry
  dict lappend stage_cells "station $slice" [lindex $station 0]
  dict lappend stage_cells "exit $slice" $exit
}

# Check the traced registers against their instance names
# Each stage is an mci_swb_stage named u_swb<slice>_<stage>, so a register traced
# to another stage means that the bus was wired differently from its plan.
set misnamed 0
dict for {key names} $stage_cells {
  lassign $key stage slice
  foreach name $names {
    if {![string match "u_swb${slice}_${stage}*" $name]} {
      incr misnamed
    }
  }
}
if {$misnamed} {
  error "stations: $misnamed bus registers sit in a stage instance that their position on the bus does not match"
}

# Add the clock gates of the data registers
set gate_cells [dict create]
dict for {key names} $stage_cells {
  set gates {}
  foreach name $names {
    set gate [driver_on [pin_net $name CLK]]
    if {$gate ne "" && [[[ord::get_db_block] findInst $gate] findITerm GCLK] ne "NULL" && $gate ni $gates} {
      lappend gates $gate
    }
  }
  dict set gate_cells $key $gates
}

# Add each slice's valid register, the one that opens the next stage's gate
for {set slice 0} {$slice < 4} {incr slice} {
  foreach {stage next} {entry station station exit} {
    foreach gate [dict get $gate_cells "$next $slice"] {
      set valid [driver_on [pin_net $gate GATE]]
      if {$valid ne "" && [is_register [[ord::get_db_block] findInst $valid]]} {
        dict lappend stage_cells "$stage $slice" $valid
      }
    }
  }
}
set valid [driver_on [port_net swb_out_valid]]
if {$valid ne ""} {
  dict lappend stage_cells "exit 0" $valid
}
dict for {key gates} $gate_cells {
  dict lappend stage_cells $key {*}$gates
}

# Find the channels from the lane positions
set channels [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mci_lane" && [regexp {u_lane(\d)} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set channels $index [list [expr {[$box xMin] - round($channel_width * $dbu)}] [$box xMin] [$box yMin] [$box yMax]]
  }
}

# Fill rows inside a box with cells, one site apart, from the given end
proc fill_rows {names x0 x1 y0 y1 from} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [[$row getSite] getWidth] [$box xMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {$from eq "top"} {
    set rows [lreverse $rows]
  }
  set queue $names
  foreach row $rows {
    lassign $row row_y orient row_x0 site row_x1
    set x [expr {$row_x0 + ((max($x0, $row_x0) - $row_x0 + $site - 1) / $site) * $site}]
    set end [expr {min($x1, $row_x1)}]
    while {[llength $queue]} {
      set inst [$block findInst [lindex $queue 0]]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $end} break
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set queue [lrange $queue 1 end]
      set x [expr {$x + $width + $site}]
    }
  }
  if {[llength $queue]} {
    error "stations: [llength $queue] cells did not fit between ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}]) and ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}])"
  }
}

# Place a station, one register a row from the top, with its clock gate
# beside the middle register, so that the gate's own tree (post_cts.tcl)
# starts at the middle of its registers. Each row keeps about 14 um free
# beside its register for that tree's buffers.
proc place_station {names x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
    }
  }
  set rows [lreverse [lsort -integer -index 0 $rows]]
  set gates {}
  set registers {}
  foreach name $names {
    if {[[$block findInst $name] findITerm GCLK] ne "NULL"} {
      lappend gates $name
    } else {
      lappend registers $name
    }
  }
  if {[llength $gates] != 1 || [llength $registers] > [llength $rows]} {
    error "stations: [llength $gates] clock gates and [llength $registers] registers for [llength $rows] station rows"
  }
  set middle [expr {[llength $registers] / 2}]
  for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $rows $index] row_y orient row_x0 site
    set x [expr {$row_x0 + (($x0 - $row_x0 + $site - 1) / $site) * $site}]
    set beside [list [lindex $registers $index]]
    if {$index == $middle} {
      lappend beside {*}$gates
    }
    foreach name $beside {
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
    }
    if {$x - $site > $x1} {
      error "stations: row at [expr {$row_y / 1000.0}] um overflows the station"
    }
  }
  puts "stations: [llength $registers] registers, clock gate beside row $middle"
}

# Place each stage by hand, so the bus keeps to its channel
# The entry and exit stages lie along the strips above and below the lanes,
# under their pins, and the station sits in the channel at mid-height with one
# register a row, which leaves the rest of each row to the pixel streams.
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round($strip_reach * $dbu)}]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set claimed {}
dict for {key names} $stage_cells {
  lassign $key stage slice
  lassign [dict get $channels $slice] channel_x0 channel_x1 lane_y0 lane_y1
  set middle [expr {($channel_x0 + $channel_x1) / 2}]
  set cells {}
  foreach name $names {
    if {$name ni $claimed} {
      lappend claimed $name
      lappend cells $name
    }
  }
  switch $stage {
    entry {
      fill_rows $cells [expr {$middle - $reach}] [expr {$middle + $reach}] [expr {$lane_y1 + $halo}] $core_y1 top
    }
    station {
      set centre [expr {($lane_y0 + $lane_y1) / 2}]
      set half [expr {round($station_height * $dbu / 2)}]
      place_station $cells [expr {$channel_x0 + $halo}] [expr {$channel_x1 - $halo}] [expr {$centre - $half}] [expr {$centre + $half}]
    }
    exit {
      fill_rows $cells [expr {$middle - $reach}] [expr {$middle + $reach}] $core_y0 [expr {$lane_y0 - $halo}] bottom
    }
  }
  puts "stations: swb $stage $slice has [llength $cells] cells"
}

# Keep the channels' mouths free of cells
# The strips also take the stages' tie cells, input buffers and, after the
# clock tree, their hold cells. Legalisation spilled those into the top of
# each channel, where the bus turns down into it, and global routing
# overflowed there. Block 160 um of each channel at both ends.
set mouth [expr {round(160 * $dbu)}]
dict for {slice channel} $channels {
  lassign $channel channel_x0 channel_x1 lane_y0 lane_y1
  odb::dbBlockage_create $block $channel_x0 [expr {$lane_y1 - $mouth}] $channel_x1 $lane_y1
  odb::dbBlockage_create $block $channel_x0 $lane_y0 $channel_x1 [expr {$lane_y0 + $mouth}]
}
puts "stations: placement blocked over 160 um at both ends of [dict size $channels] channels"

# Buffers of the vector SRAMs' inputs
source $::env(TOP_FLOW)/sram_edges.tcl
