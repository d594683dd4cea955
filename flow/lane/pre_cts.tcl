# Lane clock tree hook, before the tree

# Take the banks' clock pins off the clock net, so that the tree builder
# balances the registers alone. post_cts.tcl gives the banks a short branch
# of their own, which clocks them ahead of the registers.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $name]
    if {$pin == "NULL" || [$pin getNet] == "NULL"} {
      error "pre_cts: [$inst getName]/$name is not on a net"
    }
    if {[[$pin getNet] getName] ne "clk"} {
      error "pre_cts: [$inst getName]/$name is on [[$pin getNet] getName], not on clk"
    }
    $pin disconnect
    lappend ::sram_clock_pins [list [$inst getName] $name]
  }
}
if {[llength $::sram_clock_pins] != 8} {
  error "pre_cts: found [llength $::sram_clock_pins] bank clock pins, expected 8"
}
puts "pre_cts: [llength $::sram_clock_pins] bank clock pins taken off clk"
