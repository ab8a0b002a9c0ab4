# Misplaced result bank and tile port

# Move one result bank 3 um west, into the channel it shares with lane 1
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *result_bank_2_0* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 3000}] $y
    $inst setPlacementStatus FIRM
  }
}

# Move one tile port to the middle of the east edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {tile_data[0]} -layer M4 -pin_size {0.24 0.024} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 2000.0}]]
