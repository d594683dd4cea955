# Scan flop replacement

# Swap every flop for its scan twin before the power grid is built, so
# that the new flops are joined to the supply with the rest. OpenROAD's own
# scan_replace crashes on IHP SG13G2 once the grid exists. Scan data is
# stitched after global placement.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Swap the flops. The scan twin has two more pins, so each flop is
# rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] != "NULL"} {
        dict set nets [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^sg13g2_(df|dlh|dll|sdf)} $master_name] && ![regexp {^sg13g2_sdfrbp} $master_name]} {
    error "scan_replace: [$inst getName] is a $master_name, which has no scan twin"
  }
}
puts "scan_replace: $swapped flops now scan flops"
