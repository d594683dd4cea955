# Scan chain stitching by location

# Each chain runs through a horizontal strip of the placed scan flops. The
# strip is cut into an even number of passes that the chain walks east and
# west in turn, so that every chain starts and ends near the scan ports on
# the west edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < 2 * $chains} {
  error "scan_stitch: $total scan flops are too few for $chains chains"
}

# Net on a port, created if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Net on a flop output, created if the output is unused
proc output_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Free a scan output from the constant that the RTL ties it to
proc release_port {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net == "NULL"} {
    return
  }
  $port disconnect
  set drivers {}
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[regexp {tie(lo|hi)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Passes per strip. Walking L passes of a strip of height H and width W costs
# about L x W of wire, and the hops between neighbours n x H / (3 L), so
# L is set near sqrt(n H / 3 W).
proc pass_count {strip} {
  set xs [lmap flop $strip {lindex $flop 1}]
  set ys [lmap flop $strip {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set best [expr {sqrt([llength $strip] * $height / (3.0 * $width))}]
  return [expr {2 * max(1, round($best / 2.0))}]
}

# Split the flops into strips of equal count, bottom to top
set by_height [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_height $first $last]

  # Walk the passes from the top of the strip down, east first
  set passes [pass_count $strip]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set from [expr {[llength $strip] * ($passes - 1 - $pass) / $passes}]
    set to [expr {[llength $strip] * ($passes - $pass) / $passes - 1}]
    set direction [expr {$pass % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lrange $strip $from $to]]
  }

  # Link the flops from scan_in to scan_out
  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }
  set out_name "scan_out\[$chain\]"
  release_port $block $out_name
  [$block findBTerm $out_name] connect $net
  puts "scan_stitch: chain $chain has [llength $order] flops in $passes passes"
}
