# Metal-only change on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_START_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
puts "metal change: [file tail $::env(METAL_CHANGE)] on [file tail $::env(METAL_START_DATABASE)]"

# Note every cell with its master and place
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places $block]

# Route globally from the routed state
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Read the change
set moves {}
set channel [open $::env(METAL_CHANGE)]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || ![regexp {^(.+)/([^/]+)$} [lindex $line 0] -> inst_name pin_name]} {
    error "metal change: cannot read '$line', which must be INSTANCE/PIN NET"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal change: no instance $inst_name"
  }
  if {[$inst findITerm $pin_name] eq "NULL"} {
    error "metal change: no pin $inst_name/$pin_name"
  }
  lappend moves $inst_name $pin_name [lindex $line 1]
}
close $channel

# Release the spares that the change takes, and their tie nets. The spare step
# marks both dont-touch, and the database refuses to reconnect a pin of either.
set released {}
set seen [dict create]
foreach {inst_name pin_name net_name} $moves {
  if {![string match spare_* $inst_name] || [dict exists $seen $inst_name]} {
    continue
  }
  dict set seen $inst_name 1
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend released $net
    }
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend released $inst
  }
}

# Reconnect the pins that the change names
set touched [dict create]
set moved_loads {}
set created 0
foreach {inst_name pin_name net_name} $moves {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]

  # Only spares drive a net of the change, so that no driver of the release is rewired
  set direction [[$iterm getMTerm] getIoType]
  if {$direction ne "INPUT" && ![string match spare_* $inst_name]} {
    error "metal change: $inst_name/$pin_name is a $direction pin of a cell that is not a spare"
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr created
  }
  if {[$net isSpecial]} {
    error "metal change: $net_name is a supply net"
  }

  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      error "metal change: $inst_name/$pin_name is on the supply net [$old getName]"
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
  if {$direction eq "INPUT" && ![string match spare_* $inst_name]} {
    lappend moved_loads $inst_name/$pin_name
  }
  puts "metal change: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
puts "metal change: $created nets created, [dict size $touched] nets touched"

# Check that each touched net has one driver, and say which are left without loads
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    } else {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "metal change: $name has $drivers drivers"
  }
  if {$loads == 0} {
    puts "metal change: $name drives nothing now"
  }
}

# Clear the wires of the touched nets, then route them
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/metal_1_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args

# Mark the spares and tie nets dont-touch again, as the release had them
foreach object $released {
  $object setDoNotTouch 1
}
puts "metal change: [llength $released] spares and tie nets marked dont-touch again"

# Hold the cells to the release's, because a change in the metal layers may not add,
# remove, resize or move any
set end_places [cell_places $block]
set changed {}
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    lappend changed $name
  }
}
foreach name [dict keys $end_places] {
  if {![dict exists $start_places $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "metal change: [llength $changed] cells differ from the release, such as [lrange $changed 0 4]"
}
puts "metal change: all [dict size $end_places] cells as in the release"

orfs_write_db $::env(RESULTS_DIR)/$::env(METAL_OUTPUT)
puts "metal change: routed, [dict size $touched] nets rerouted"

# Time the result on extracted wires at both corners, after the database is written,
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(METAL_OUTPUT)].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(METAL_REPORT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Report the paths into each load that the change moved
foreach pin $moved_loads {
  report_checks -through [get_pins $pin] -path_delay max -scene slow -format end
  report_checks -through [get_pins $pin] -path_delay min -scene fast -format end
}
