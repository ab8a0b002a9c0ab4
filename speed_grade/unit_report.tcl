# Failing ends by unit

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SURVEY_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

set database [file tail $::env(SURVEY_DATABASE)]
set stage [string index $database 0]
puts "survey: $database with [file tail $::env(SURVEY_SDC)]"

# The port budgets count from the clock arrival that the built tree gives
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(SURVEY_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Wires as the stage report takes them
if {$stage == 5} {
  read_guides [file dirname $::env(SURVEY_DATABASE)]/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set units {u_ingest u_bucket_match u_queue_manager u_drain_scheduler u_reassembly
  u_control_registers u_sensor_interface}
set interfaces {in_ smp_ tex_ tile_ spill_ refill_ axi_ scan_ rst_}
set groups [concat $units [lmap prefix $interfaces {string cat $prefix *}] other]

# Name the unit or port interface of an end
proc end_group {name} {
  set name [string map {\\ ""} $name]
  if {[string first / $name] < 0} {
    foreach prefix $::interfaces {
      if {[string match $prefix* $name]} {
        return ${prefix}*
      }
    }
    return other
  }
  foreach unit $::units {
    if {[string match $unit.* $name] || [string match $unit/* $name]} {
      return $unit
    }
  }
  return other
}

# Collect the ends below the margin of every path group, corner and check. The
# sensor crossings under set_max_delay form the group "path delay".
set margin [expr {[info exists ::env(SURVEY_MARGIN)] ? $::env(SURVEY_MARGIN) : 0}]
set clocks {clk_core clk_axi clk_sensor {path delay}}
set checks {}
foreach scene {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach clock $clocks {
      dict set checks "$clock $scene $check" {}
    }
    with_output_to_variable text {
      report_checks -path_delay $delay -scene $scene -format end -group_path_count 1000000 \
        -slack_max [expr {$check eq "setup" ? $margin : 0}]
    }
    set group ""
    foreach line [split $text "\n"] {
      if {[regexp {^\S+/(setup|hold|removal|recovery) group (.+)$} $line -> kind name]} {
        set group [string trim $name]
        continue
      }
      if {[regexp {^\s*(\S+)\s.*\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
        if {$group ni $clocks} {
          error "survey: path group '$group' is not surveyed"
        }
        dict lappend checks "$group $scene $check" [list $pin $slack]
      }
    }
    foreach clock $clocks {
      set ends [dict get $checks "$clock $scene $check"]
      set failing [llength [lsearch -all -inline -regexp [lmap end $ends {lindex $end 1}] {^-}]]
      puts "survey: $clock $scene $check, $failing failing ends, [llength $ends] listed"
    }
  }
}

set report [open $::env(SURVEY_FILE) w]
puts $report "# $database, [file tail $::env(SURVEY_SDC)], failing ends by unit and port interface"

# Count the failing ends by group, and the setup ends below the margin
set tables [list slow setup 0 "Failing setup ends, slow corner" slow hold 0 "Failing hold ends, slow corner" \
  fast setup 0 "Failing setup ends, fast corner" fast hold 0 "Failing hold ends, fast corner"]
if {$margin > 0} {
  lappend tables slow setup $margin "Setup ends below $margin ps, slow corner"
}
foreach {scene check limit title} $tables {
  puts $report "\n## $title"
  puts $report [format "%-20s %6s %6s %6s %6s %9s %9s %9s %9s" group core axi sensor bound \
    core_tns axi_tns sensor_tns bound_tns]
  foreach group $groups {
    set counts {}
    set totals {}
    foreach clock $clocks {
      set count 0
      set total 0.0
      foreach end [dict get $checks "$clock $scene $check"] {
        lassign $end pin slack
        if {$slack < $limit && [end_group $pin] eq $group} {
          incr count
          set total [expr {$total + min($slack, 0.0)}]
        }
      }
      lappend counts $count
      lappend totals [format %.1f $total]
    }
    puts $report [format "%-20s %6d %6d %6d %6d %9s %9s %9s %9s" $group {*}$counts {*}$totals]
  }
}

# Name a path's startpoint and count the cells from it to the end, buffers included
proc path_start {path_end end_pin} {
  with_output_to_variable text {
    report_checks -to $end_pin -path_delay max -scene slow -format full
  }
  regexp {Startpoint: (\S+)} $text -> start
  set start [string map {\\ ""} $start]
  set pins [lreverse [[$path_end path] pins]]
  set index 0
  foreach pin $pins {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {$name eq $start
        || (![$pin is_top_level_port] && [string map {\\ ""} [get_full_name [$pin instance]]] eq $start)} {
      break
    }
    incr index
  }
  set levels 0
  foreach pin [lrange $pins $index end] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr levels
    }
  }
  if {![[lindex $pins $index] is_top_level_port]} {
    incr levels -1
  }
  return [list $start $levels]
}

# Name an end's register or pin with its indices left out
proc end_base {pin} {
  set name [string map {\\ ""} $pin]
  regsub {\$_[^/]*(/\w+)?$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Report the worst ends of each group at the slow corner, one end per register name
puts $report "\n## Worst setup paths by group below $margin ps, slow corner (ps)"
puts $report [format "%-20s %-10s %8s %6s  %s" group clock slack levels "startpoint -> endpoint"]
foreach group $groups {
  set ends {}
  foreach clock $clocks {
    foreach end [dict get $checks "$clock slow setup"] {
      lassign $end pin slack
      if {[end_group $pin] eq $group} {
        lappend ends [list $pin $slack $clock]
      }
    }
  }
  set seen {}
  foreach end [lsort -real -index 1 $ends] {
    lassign $end pin slack clock
    set base [end_base $pin]
    if {$base in $seen} {
      continue
    }
    lappend seen $base
    set end_pin [get_pins -quiet $pin]
    if {$end_pin eq ""} {
      set end_pin [get_ports $pin]
    }
    set path_end [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow] 0]
    lassign [path_start $path_end $end_pin] start levels
    puts $report [format "%-20s %-10s %8.1f %6d  %s -> %s" $group [string map {" " _} $clock] $slack $levels \
      $start [string map {\\ ""} $pin]]
    if {[llength $seen] == 4} {
      break
    }
  }
}

# Count the setup ends below the margin by register name, fifteen names a group
puts $report "\n## Setup ends below $margin ps by register name, slow corner (ps)"
puts $report [format "%-20s %6s %8s  %s" group ends worst name]
foreach group $groups {
  set names {}
  foreach clock $clocks {
    foreach end [dict get $checks "$clock slow setup"] {
      lassign $end pin slack
      if {[end_group $pin] ne $group} {
        continue
      }
      set name [end_base $pin]
      if {[dict exists $names $name]} {
        lassign [dict get $names $name] count worst
        dict set names $name [list [incr count] [expr {min($worst, $slack)}]]
      } else {
        dict set names $name [list 1 $slack]
      }
    }
  }
  set rows [lsort -real -index 2 [lmap name [dict keys $names] {list $name {*}[dict get $names $name]}]]
  foreach row [lrange $rows 0 14] {
    lassign $row name count worst
    puts $report [format "%-20s %6d %8.1f  %s" $group $count $worst $name]
  }
}

close $report
puts "survey: wrote $::env(SURVEY_FILE)"
