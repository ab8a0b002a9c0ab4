# Power grid

source [file join [file dirname [info script]] floorplan.tcl]

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: kit rails and straps up to M6
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add an M5 pair to each edge column.
# The columns between the outer register-file halos and the core edges are about
# 5.4 um wide and hold one core M5 pair, at the edge. Without a second pair, the
# hold and port cells at the banks' pins draw their current 2 to 4 um along the
# M1 and M2 rails. The new pair sits midway between the halo and the edge pair,
# on the same M5 track phase as the core pairs, and leaves at least 1.7 um beside
# the halo for the pins' wires.
set strap_offset 0.300
set strap_pitch 5.4
set pair_width [expr {0.12 + 0.072}]
lassign [floorplan::core] core_left core_bottom core_right core_top
set macros_left 1e9
set macros_right -1e9
foreach master {fakeregfile_128x64 fakeregfile_32x46} {
  foreach inst [floorplan::find_instances $master *] {
    set box [$inst getBBox]
    set macros_left [expr {min($macros_left, [floorplan::um [$box xMin]] - $floorplan::halo_x)}]
    set macros_right [expr {max($macros_right, [floorplan::um [$box xMax]] + $floorplan::halo_x)}]
  }
}
set west_pair [expr {$strap_offset + $pair_width / 2}]
set east_pair [expr {[floorplan::snap [expr {$core_right - $core_left - $pair_width}] \
                        $strap_offset $strap_pitch] + $pair_width / 2}]
set edge_pairs [list \
  [expr {($west_pair + $macros_left - $core_left) / 2}] \
  [expr {($east_pair + $macros_right - $core_left) / 2}]]
foreach middle $edge_pairs {
  set offset [floorplan::snap [expr {$middle - $pair_width / 2}] $strap_offset \
                $floorplan::track_period]
  utl::info FLW 720 [format "Edge column M5 pair at x = %.3f um" [expr {$core_left + $offset}]]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset $offset -number_of_straps 1
}

# Add a third M5 pair to the west edge column.
# The clock and port cells at the first record bank's pins draw most of this
# column's current within 2.4 um of the halo, and at the west bump offsets the
# column lies farthest from a bump. The east column gets none, because its M5
# tracks beside the halo are nearly full.
set second_offset [floorplan::snap [expr {[lindex $edge_pairs 0] - $pair_width / 2}] \
                     $strap_offset $floorplan::track_period]
set third_middle [expr {($second_offset + $pair_width / 2 + $macros_left - $core_left) / 2}]
set offset [floorplan::snap [expr {$third_middle - $pair_width / 2}] $strap_offset \
              $floorplan::track_period]
utl::info FLW 722 [format "West column third M5 pair at x = %.3f um" [expr {$core_left + $offset}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $offset -number_of_straps 1

# Add an M5 pair beside halos far from a core pair.
# Where a halo stands more than 4 um from the nearest core strap, the cells beside
# it draw their current along the M1 and M2 rails, and these are often a register
# file's clock gate at about 24 uW. The pair goes midway between the halo and the
# core pair.
set reach 4.0
set strap_half_span [expr {$pair_width / 2 + 0.06}]
set halo_spans {}
foreach master {fakeregfile_128x64 fakeregfile_32x46} {
  foreach inst [floorplan::find_instances $master *] {
    set box [$inst getBBox]
    lappend halo_spans [list [expr {[floorplan::um [$box xMin]] - $floorplan::halo_x}] \
                          [expr {[floorplan::um [$box xMax]] + $floorplan::halo_x}]]
  }
}
set channel_offsets {}
foreach span $halo_spans {
  foreach {edge side} [list [lindex $span 0] -1 [lindex $span 1] 1] {
    set open [expr {$edge > $macros_left && $edge < $macros_right}]
    foreach other $halo_spans {
      if {$edge > [lindex $other 0] && $edge < [lindex $other 1]} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }

    # Find the first core pair clear of the halo on the open side
    set steps [expr {($edge - $core_left - $west_pair + $side * $strap_half_span) / $strap_pitch}]
    set steps [expr {$side > 0 ? ceil($steps) : floor($steps)}]
    set pair [expr {$core_left + $west_pair + $steps * $strap_pitch}]
    set stretch [expr {abs($pair - $edge) - $strap_half_span}]
    if {$stretch > $reach} {
      lappend channel_offsets [floorplan::snap \
        [expr {($pair + $edge) / 2 - $core_left - $pair_width / 2}] $strap_offset $floorplan::track_period]
    }
  }
}
foreach offset [lsort -real -unique $channel_offsets] {
  utl::info FLW 721 [format "Channel M5 pair at x = %.3f um" [expr {$core_left + $offset}]]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset $offset -number_of_straps 1
}

# Core grid: mesh above M6
# M8 and M9 carry power only. Straps just under the 0.5 um wide-metal width need
# only 0.04 um of spacing, so at 0.08 um each rail covers 43% of the layer, against
# 33% at most for wide straps at their 1.0 um spacing. The block must hold its drop
# with the engine's bumps at any offset, which can leave a corner 50 um from a bump.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.08 -pitch 1.12 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.08 -pitch 1.12 -offset 0.5

# Core grid: vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files: M5 straps join their M4 rails.
# M7 straps over each macro, at a quarter of the core pitch, bring the north band's
# 52 mW down from M8.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_32x46} -orient {R0 MY} \
  -halo [list $floorplan::halo_x $floorplan::halo_y $floorplan::halo_x $floorplan::halo_y]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid register_files -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8}

# Sensor: straps directly above its M5 supply pins
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells {thermal_droop_sensor} \
  -halo {0 0 0 0}
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.5
add_pdn_stripe -grid sensor -layer M7 -width 0.288 -spacing 0.096 -pitch 2.0 -offset 0.5
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
