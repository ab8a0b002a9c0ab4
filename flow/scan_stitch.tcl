# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

set domain_chains $::env(SCAN_DOMAIN_CHAINS)

set ::buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# Chains walk bands of ten rows
set band_height [ord::microns_to_dbu 2.7]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {master} {
  return [regexp {^BUF} [$master getName]]
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [regexp {^(CK)?INV} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The net behind a scan input's buffer, which is put in where the port has none
proc scan_input_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    error "scan: $name already drives logic"
  }
  regexp {\[(\d+)\]} $name -> index
  set buffer [odb::dbInst_create $block $::buffer_master "scan_in_buffer_$index"]
  set inside [odb::dbNet_create $block "scan_in_port_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inside
}

# Remove a tie cell and its net once nothing else reads it
proc release_tie {net} {
  if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set tie [driver_of $net]
  if {$tie ne "NULL"} {
    odb::dbInst_destroy [$tie getInst]
  }
  odb::dbNet_destroy $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Read the first stages of the signal synchronizers, the register that sync_cell
# names first_stage
set first_stages {}
set listing [open $::env(SCAN_SYNCHRONIZERS)]
foreach line [split [read $listing] "\n"] {
  if {[lindex $line 0] eq "sync_cell"} {
    lappend first_stages "[lindex $line 1].first_stage"
  }
}
close $listing

proc is_first_stage {inst prefixes} {
  set name [$inst getName]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Sort the scan flops into their clock domains
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }

  # Leave the spare flops off the chains until a fix takes one
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_chains $root]} {
    error "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domain_flops $root $inst
}

# Order the flops of a domain by place: stripes across x, one a chain, then
# bands along y within a stripe, walked back and forth.
proc order_chains {flops count band_height} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe {}
    foreach entry [lrange $located $first $last] {
      lassign $entry inst x y
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend stripe [list $inst $band $key]
    }
    set stripe [lsort -integer -index 2 $stripe]
    set stripe [lsort -integer -index 1 $stripe]
    lappend chains [lmap entry $stripe {lindex $entry 0}]
  }
  return $chains
}

set order_file [open [file rootname $::env(SCAN_CHAIN_FILE)]_order.txt w]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain domain scan_in scan_out length inverted"

dict for {domain indices} $domain_chains {
  if {![dict exists $domain_flops $domain]} {
    error "scan: the domain $domain has no scan flop"
  }
  set chains [order_chains [dict get $domain_flops $domain] [llength $indices] $band_height]

  foreach index $indices chain $chains {
    # Keep a synchronizer's first stage off the end of the chain
    if {[is_first_stage [lindex $chain end] $first_stages]} {
      for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
        if {![is_first_stage [lindex $chain $position] $first_stages]} {
          set other [lindex $chain $position]
          lset chain $position [lindex $chain end]
          lset chain end $other
          break
        }
      }
    }

    # Stitch scan input, flops and scan output
    set previous [scan_input_net "scan_in\[$index\]"]
    set position 0
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN] "scan_chain_${index}_$position"]
      puts $order_file "$index $position [$inst getName]"
      incr position
    }

    # Take the scan output off its tie cell and drive it from the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      release_tie $tie_net
    } else {
      if {[llength [loads_of $out_net]] > 0} {
        set tie_net $out_net
        set out_net [odb::dbNet_create $block "scan_out_port_$index"]
        $port connect $out_net
        release_tie $tie_net
      } elseif {$driver ne "NULL"} {
        if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          error "scan: scan_out\[$index\] is driven by [[$driver getInst] getName]"
        }
        odb::dbInst_destroy [$driver getInst]
      }
      set buffer [odb::dbInst_create $block $::buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm Y] connect $out_net
      set input [$buffer findITerm A]
      $buffer setLocation {*}[[lindex $chain end] getLocation]
      $buffer setPlacementStatus PLACED
    }
    $input connect $previous

    set length [llength $chain]
    puts $chain_file "$index $domain scan_in\[$index\] scan_out\[$index\] $length [expr {$length % 2}]"
    puts "scan: chain $index on $domain, $length flops"
  }
}
close $order_file
close $chain_file

# Buffer tree for scan_en

# Split loads in two along the longer side until each group fits one buffer
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
  set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap load $loads {list $load [lindex [[$load getInst] getLocation] $axis]}]
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  return [concat [split_loads $lower $limit] [split_loads $upper $limit]]
}

# Take apart the buffers that placement put on scan_en, keeping its sinks. The
# tree of the repair step runs up to a dozen levels deep and mixes in inverters
# and hold-delay cells.
set ::tree_cells {}
set ::tree_nets {}
proc collect_sinks {net inverted} {
  set sinks {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      lappend ::tree_cells $inst
      set output [[$inst findITerm Y] getNet]
      lappend ::tree_nets $output
      set flip [expr {[regexp {^(CK)?INV} $master_name] ? !$inverted : $inverted}]
      lappend sinks {*}[collect_sinks $output $flip]
    } else {
      if {$inverted} {
        error "scan: [$inst getName]/[[$load getMTerm] getName] takes scan_en inverted"
      }
      lappend sinks $load
    }
  }
  return $sinks
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads [collect_sinks $enable_net 0]
foreach load $loads {
  $load disconnect
}
foreach inst $::tree_cells {
  odb::dbInst_destroy $inst
}
foreach net $::tree_nets {
  odb::dbNet_destroy $net
}
puts "scan: scan_en drives [llength $loads] pins, [llength $::tree_cells] placement buffers removed"

# Build a tree by place, at most 24 loads a buffer, up to one buffer at the port
set level 0
while {[llength $loads] > 1} {
  set inputs {}
  set group_index 0
  foreach group [split_loads $loads 24] {
    set buffer [odb::dbInst_create $block $::buffer_master "scan_en_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      $load disconnect
      $load connect $net
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr group_index
  }
  puts "scan: scan_en tree level $level, $group_index buffers"
  set loads $inputs
  incr level
}
[lindex $loads 0] connect $enable_net

global_connect
estimate_parasitics -placement
report_tns
report_wns
