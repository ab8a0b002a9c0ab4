# Tap and end cells

source [file join [file dirname [info script]] floorplan.tcl]

# Insert taps and end caps outside the register-file halos
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $floorplan::halo_x \
  -halo_width_y $floorplan::halo_y

# Collect the taps by row
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_row [dict create]
foreach inst [[floorplan::block] getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

# Give a tap to every row segment left without one.
# The tap command can skip rows shorter than 14 um in the channels between macros.
set added 0
foreach row [[floorplan::block] getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create [floorplan::block] $tap_master "TAP_CHANNEL_[incr added]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
}
utl::info FLW 730 "Added $added taps to rows without one."

# Place the spare cells once the taps stand
source [file join [file dirname [info script]] spares.tcl]
