# Clock tree repair

set block [ord::get_db_block]

# Reorder the scan chains by leaf clock net before any hold repair. Neighbours of the
# placement stitch hang on different leaves, and their skew costs hold cells on SI.
source [file join [file dirname [info script]] scan_restitch.tcl]

# Mean of the early and late rise arrival at a pin
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the registers of a clock, from every tenth register
proc register_arrival {clock scene} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[incr index] % 10 != 1} {
      continue
    }
    set total [expr {$total + [rise_arrival $pin $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Hang the register files back on their clock gates. ICGx1 takes half a nanosecond
# to drive the two clock pins at the slow corner, so these gates get a strong cell.
set gate_master [[ord::get_db] findMaster $::env(REGISTER_FILE_GATE)]
set gates {}
foreach entry $::register_file_clocks {
  lassign $entry name pin gate_name
  set gate [$block findInst $gate_name]
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    set gated [odb::dbNet_create $block "${gate_name}_gclk"]
    [$gate findITerm GCLK] connect $gated
  }
  $gated setSigType CLOCK
  [[$block findInst $name] findITerm $pin] connect $gated
  if {$gate_name ni $gates} {
    lappend gates $gate_name
    $gate swapMaster $gate_master
  }
}
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Aim the register files ahead of the registers. A clock gate whose register file
# comes late takes its clock through a tap buffer from a net higher up the tree, the
# one that brings the register file nearest the aim without passing it. The tap
# stands at the driver of that net, so the upper net carries one pin and no long wire.
set lead $::env(REGISTER_FILE_CLOCK_LEAD)
set aim [expr {[register_arrival clk_core slow] - $lead}]
puts [format "cts: register files aimed at %.1f ps, %s ps ahead of the registers" $aim $lead]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach gate_name $gates {
  set gate [$block findInst $gate_name]
  set clock_input [$gate findITerm CLK]
  set leaf [$clock_input getNet]
  set entry [lsearch -inline -index 2 $::register_file_clocks $gate_name]
  set sink [sta::find_pin "[lindex $entry 0]/[lindex $entry 1]"]
  set measured [list [list $leaf [rise_arrival $sink slow]]]

  # List the nets above the leaf, up to the one that the port drives
  set candidates {}
  set driver [output_iterm $leaf]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend candidates $net
  }

  # Try a tap on each
  set tap [odb::dbInst_create $block $tap_master "clkbuf_regfile_tap_$gate_name"]
  # Mark the new nets as clock nets, or the estimate prices them as signal wires and
  # reads the register files about 30 ps later than the extraction does
  set tapped [odb::dbNet_create $block "clknet_regfile_tap_$gate_name"]
  $tapped setSigType CLOCK
  [$tap findITerm Y] connect $tapped
  $clock_input disconnect
  $clock_input connect $tapped
  foreach net $candidates {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation {*}[[[output_iterm $net] getInst] getLocation]
    $tap setPlacementStatus PLACED
    estimate_parasitics -placement
    lappend measured [list $net [rise_arrival $sink slow]]
  }

  # Keep the latest arrival that does not pass the aim, else the earliest
  set ahead {}
  foreach item $measured {
    if {[lindex $item 1] <= $aim} {
      lappend ahead $item
    }
  }
  if {[llength $ahead] > 0} {
    lassign [lindex [lsort -real -decreasing -index 1 $ahead] 0] chosen chosen_arrival
  } else {
    lassign [lindex [lsort -real -increasing -index 1 $measured] 0] chosen chosen_arrival
  }
  if {$chosen eq $leaf} {
    $clock_input disconnect
    $clock_input connect $leaf
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tapped
  } else {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $chosen
    $tap setLocation {*}[[[output_iterm $chosen] getInst] getLocation]
  }
  set arrivals [lmap item $measured {format %.1f [lindex $item 1]}]
  puts [format "cts: %s from %s, %.1f ps (leaf and taps %s)" $gate_name [$chosen getName] \
    $chosen_arrival $arrivals]
}
estimate_parasitics -placement

# Aim again now that the taps load the upper nets, which moves the registers' own
# arrival, and hold each early register file back with buffers beside its gate
# while that brings it nearer the aim.
set aim [expr {[register_arrival clk_core slow] - $lead}]
puts [format "cts: registers of clk_core now at %.1f ps, register files aimed at %.1f ps" \
  [expr {$aim + $lead}] $aim]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach gate_name $gates {
  set gate [$block findInst $gate_name]
  set entry [lsearch -inline -index 2 $::register_file_clocks $gate_name]
  set sink [sta::find_pin "[lindex $entry 0]/[lindex $entry 1]"]
  set arrival [rise_arrival $sink slow]
  set before $arrival
  set added 0
  while {$added < 8 && $arrival < $aim} {
    set clock_input [$gate findITerm CLK]
    set upstream [$clock_input getNet]
    set buffer [odb::dbInst_create $block $delay_master "clkbuf_regfile_delay_${gate_name}_$added"]
    set delayed [odb::dbNet_create $block "clknet_regfile_delay_${gate_name}_$added"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $delayed
    $clock_input disconnect
    $clock_input connect $delayed
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set next [rise_arrival $sink slow]

    # Take the buffer out again if it passes the aim by more than it was short
    if {abs($next - $aim) >= abs($arrival - $aim)} {
      $clock_input disconnect
      $clock_input connect $upstream
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    set arrival $next
    incr added
  }
  puts [format "cts: %s at %.1f ps with %d delay buffers (%.1f ps before)" $gate_name $arrival $added $before]
}
puts [format "cts: registers of clk_core now at %.1f ps" [register_arrival clk_core slow]]

# Balance clk_axi to clk_core. The two are timed as synchronous, and the tree builder
# balances each clock alone, so the shorter tree gets a delay chain at its root.
set delay_cell BUFx4f_ASAP7_75t_L
set port [$block findBTerm clk_axi]
set port_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {double([$port_box xMin]) / $dbu}]
set y [expr {double([$port_box yMax]) / $dbu + 2.0}]
set core_slow [register_arrival clk_core slow]
set core_fast [register_arrival clk_core fast]
proc axi_gap {core_slow core_fast} {
  set slow [expr {$core_slow - [register_arrival clk_axi slow]}]
  set fast [expr {$core_fast - [register_arrival clk_axi fast]}]
  puts [format "cts: clk_axi %.1f ps ahead of clk_core at the slow corner, %.1f ps at the fast" $slow $fast]
  return [list $slow $fast]
}

# Lengthen the chain while that narrows the larger of the two gaps
lassign [axi_gap $core_slow $core_fast] slow fast
for {set stage 0} {$stage < 40 && $slow > 0} {incr stage} {
  set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_cell -location [list $x $y] \
    -buffer_name clk_axi_delay -net_name clk_axi_delay]
  estimate_parasitics -placement
  lassign [axi_gap $core_slow $core_fast] next_slow next_fast
  if {max(abs($next_slow), abs($next_fast)) >= max(abs($slow), abs($fast))} {
    set chain_buffer [$block findInst [get_full_name $buffer]]
    set chain_output [[$chain_buffer findITerm Y] getNet]
    set chain_input [[$chain_buffer findITerm A] getNet]
    odb::dbInst_destroy $chain_buffer
    foreach load [$chain_output getITerms] {
      $load disconnect
      $load connect $chain_input
    }
    odb::dbNet_destroy $chain_output
    estimate_parasitics -placement
    break
  }
  set slow $next_slow
  set fast $next_fast
}
puts [format "cts: clk_axi balanced within %.1f ps at the slow corner and %.1f ps at the fast" $slow $fast]

# Read the constraints again, so that the port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing_helper -setup
set before [llength [$block getInsts]]
repair_timing_helper -hold
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
