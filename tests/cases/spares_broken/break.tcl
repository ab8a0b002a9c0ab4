# Spare cells broken four ways

set block [ord::get_db_block]

# Lift the spares' protection, as a careless edit would
foreach inst [$block getInsts] {
  if {[string match spare_r04_c07_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
[$block findNet spare_r04_c07_tie] setDoNotTouch 0

# Free one spare inverter for the placer
set inverter [$block findInst spare_r04_c07_inv0]
$inverter setPlacementStatus PLACED

# Drive a logic net from a spare NAND gate's output
set nand [$block findInst spare_r04_c07_nand0]
set output [$nand findITerm Y]
$output connect [[$block findBTerm scan_en] getNet]

# Take a spare XOR gate's input off its tie cell
set xor [$block findInst spare_r04_c07_xor0]
[$xor findITerm A] disconnect

# Move a spare flop into the sensor's keep-out
set flop [$block findInst spare_r04_c07_dff0]
set sensor [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_sensor_macro] 0]
set box [[$block findInst $sensor] getBBox]
$flop setPlacementStatus PLACED
$flop setLocation [expr {[$box xMin] - 1000}] [expr {[$box yMax] + 1080}]
$flop setPlacementStatus FIRM
