# Scan chain reordering on the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf groups are walked in bands of forty rows
set band_height [ord::microns_to_dbu 10.8]

# Find the scan flop whose SI a net reaches, through buffers
proc scan_successor {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master_name]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set found [scan_successor [[$buffer findITerm Y] getNet]]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# Check that a net reaches an output port, through buffers
proc reaches_port {net name} {
  foreach port [$net getBTerms] {
    if {[$port getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        && [reaches_port [[$inst findITerm Y] getNet] $name]} {
      return 1
    }
  }
  return 0
}

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  return [list $inst $x $y]
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Sum of the SI wire spans and the count of links within one leaf net
proc chain_figures {chain} {
  set length 0
  set shared 0
  set previous ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      lassign $previous previous_x previous_y previous_leaf
      set length [expr {$length + [distance $previous_x $previous_y $x $y]}]
      if {$leaf eq $previous_leaf} {
        incr shared
      }
    }
    set previous [list $x $y $leaf]
  }
  return [list $length $shared]
}

# Order the inner flops of a chain: leaf groups by bands along y, back and forth in
# x, and each group from the flop nearest the last one placed
proc order_inner {inner start band_height} {
  set groups [dict create]
  foreach inst $inner {
    dict lappend groups [[$inst findITerm CLK] getNet] [flop_location $inst]
  }

  set keyed {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set band [expr {$y / $band_height}]
    lappend keyed [list $leaf $band [expr {$band % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  lassign [$start getLocation] last_x last_y
  set ordered {}
  foreach entry $keyed {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach member $left {
        set span [distance $last_x $last_y [lindex $member 1] [lindex $member 2]]
        if {$best_distance eq "" || $span < $best_distance} {
          set best $index
          set best_distance $span
        }
        incr index
      }
      lassign [lindex $left $best] inst last_x last_y
      lappend ordered $inst
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# Remove buffers left without loads, up to the first net that still has one
proc release_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set domains [dict create]
dict for {domain indices} $::env(SCAN_DOMAIN_CHAINS) {
  foreach index $indices {
    dict set domains $index $domain
  }
}

set order_file [open [file rootname $::env(SCAN_CHAIN_FILE)]_order.txt w]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain domain scan_in scan_out length inverted"

dict for {index domain} $domains {
  # Trace the chain from its scan input
  set chain {}
  set seen [dict create]
  set inst [scan_successor [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$inst ne "NULL"} {
    if {[dict exists $seen $inst]} {
      error "scan: chain $index runs in a loop at [$inst getName]"
    }
    dict set seen $inst 1
    lappend chain $inst
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {[llength $chain] < 3} {
    error "scan: chain $index holds [llength $chain] flops"
  }
  if {![reaches_port [[[lindex $chain end] findITerm QN] getNet] "scan_out\[$index\]"]} {
    error "scan: chain $index stops at [[lindex $chain end] getName], short of scan_out\[$index\]"
  }

  # Keep the first and last flop, which are the port registers of the scan ports
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set reordered [concat [list $first] [order_inner [lrange $chain 1 end-1] $first $band_height] [list $last]]

  # Hang each SI on the QN net of its new predecessor
  set released {}
  set previous $first
  foreach inst [lrange $reordered 1 end] {
    set scan_input [$inst findITerm SI]
    set target [[$previous findITerm QN] getNet]
    set current [$scan_input getNet]
    if {$current ne $target} {
      $scan_input disconnect
      $scan_input connect $target
      lappend released $current
    }
    set previous $inst
  }
  foreach net [lsort -unique $released] {
    release_buffers $net
  }

  lassign [chain_figures $chain] old_length old_shared
  lassign [chain_figures $reordered] new_length new_shared
  set links [expr {[llength $chain] - 1}]
  puts [format "scan: chain %d on %s, %d flops, links on one leaf net %d to %d of %d, SI span %.0f to %.0f um" \
    $index $domain [llength $reordered] $old_shared $new_shared $links \
    [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}]]

  set position 0
  foreach inst $reordered {
    puts $order_file "$index $position [$inst getName]"
    incr position
  }
  set length [llength $reordered]
  puts $chain_file "$index $domain scan_in\[$index\] scan_out\[$index\] $length [expr {$length % 2}]"
}
close $order_file
close $chain_file
