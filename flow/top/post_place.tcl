# Supplies of the placed top

# Connect the port and repair buffers that placement added
global_connect

# Check that every cell is on the grid
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "post_place: $floating supply pins are not connected"
}
puts "post_place: every supply pin is connected"
