# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
puts "eco: [file tail $::env(ECO_START_DATABASE)] with $start_cells cells"

# Take the fill out, because filler placement puts it back by position
remove_fillers

# Route globally from the routed state
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
read_guides $::env(ECO_START_GUIDES)
global_route -start_incremental

# Apply the netlist edits
set touched [dict create]
set added {}
set removed 0
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  set action [lindex $fields 0]
  switch -- $action {
    inst {
      set master [$db findMaster [lindex $fields 2]]
      if {$master eq "NULL"} {
        error "eco: no master [lindex $fields 2]"
      }
      lappend added [odb::dbInst_create $block $master [lindex $fields 1]]
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect - disconnect {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "eco: no instance [lindex $fields 1]"
      }
      set iterm [$inst findITerm [lindex $fields 2]]
      if {$iterm eq "NULL"} {
        error "eco: no pin [lindex $fields 1]/[lindex $fields 2]"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      if {$action eq "connect"} {
        set kind [lindex $fields 3]
        set name [lindex $fields 4]
        if {$kind eq "port"} {
          set net [[$block findBTerm $name] getNet]
        } else {
          set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
          error "eco: no net $name"
        }
        $iterm connect $net
        dict set touched [$net getName] 1
      }
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "eco: no instance [lindex $fields 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: cannot read edit '$line'"
    }
  }
}
close $channel
puts "eco: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# Drop the nets that lost every pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
global_connect

# Start each new cell at the centre of the cells that it connects to
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $is_new [$other_inst getName]] && [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# Legalize the new cells around the locked rest
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    lappend existing $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets and every net of a new cell again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args

orfs_write_db $::env(RESULTS_DIR)/eco_1_route.odb
puts "eco: routed, [llength [$block getInsts]] cells"
