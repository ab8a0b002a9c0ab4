# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set stage [string index $::env(REPORT_DATABASE) 0]
puts "report: $::env(REPORT_DATABASE) with [file tail $::env(REPORT_SDC)]"

# Read the constraints as the built tree gives them
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(REPORT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Take wires from the extraction, the global routes or the placement
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  set wires "extracted"
} elseif {$stage == 5} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

set report [open $::env(STAGE_REPORT_FILE) w]
puts $report "# $::env(REPORT_DATABASE), [file tail $::env(REPORT_SDC)], wires from $wires"

# Global route overflow, from the congestion report of the last routing pass
if {$stage >= 5} {
  set congestion congestion_post_recover_power.rpt
  set channel [open $::env(LOG_DIR)/5_1_grt.log]
  set routed [string match "*-congestion_report_file *$congestion*" [read $channel]]
  close $channel
  if {!$routed} {
    error "report: the global route log shows no last pass with $congestion"
  }

  # The router writes the file only where edges are over capacity
  set edges 0
  if {[file exists $::env(REPORTS_DIR)/$congestion]} {
    set channel [open $::env(REPORTS_DIR)/$congestion]
    set edges [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  puts $report "global route: $edges gcell edges over their adjusted capacity"
  puts "report: global route overflow on $edges gcell edges"
}

# Router violations, from the detailed router's report
if {$stage >= 6} {
  set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  puts $report "detailed route: $markers violations"
  puts "report: detailed route violations $markers"
}

# Slack of one clock's ends: worst, total of the failing ones and their count
proc clock_slack {clock scene delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scene $scene -path_group $clock -format end \
      -group_path_count 1000000
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

# Timing by clock at both corners
puts $report "\n## Timing (ps)"
puts $report [format "%-11s %-5s %-6s %9s %11s %7s" clock corner check worst tns failing]
foreach clock {clk_core clk_axi clk_sensor} {
  foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
      lassign [clock_slack $clock $scene $delay] worst total count
      set line [format "%-11s %-5s %-6s %9s %11.1f %7d" $clock $scene $check $worst $total $count]
      puts $report $line
      puts "report: $line"
    }
  }
}

# Worst setup ends at the slow corner
with_output_to_variable worst_ends {
  report_checks -path_delay max -scene slow -format end -group_path_count 8
}
puts $report "\n## Worst setup ends, slow corner\n[string trim $worst_ends]"

# Clock latency and skew by clock at both corners
if {$::clock_tree_built} {
  puts $report "\n## Clock trees (ps)"
  foreach clock {clk_core clk_axi clk_sensor} {
    foreach scene {slow fast} {
      with_output_to_variable latency {report_clock_latency -clock $clock -scene $scene}
      with_output_to_variable skew {report_clock_skew -clock $clock -scene $scene}
      with_output_to_variable hold_skew {report_clock_skew -hold -clock $clock -scene $scene}
      regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> earliest latest
      set setup_skew [expr {[regexp {([-0-9.]+) setup skew} $skew -> value] ? $value : "?"}]
      set hold_value [expr {[regexp {([-0-9.]+) hold skew} $hold_skew -> value] ? $value : "?"}]
      set line [format "%-11s %-5s latency %8.1f to %8.1f, skew %s setup, %s hold" \
        $clock $scene $earliest $latest $setup_skew $hold_value]
      puts $report $line
      puts "report: $line"
    }
  }
  puts $report "\n## Clock skew reports"
  foreach clock {clk_core clk_axi clk_sensor} {
    foreach scene {slow fast} {
      with_output_to_variable skew {report_clock_skew -clock $clock -scene $scene}
      puts $report "### $clock $scene\n$skew"
    }
  }
}

# Cells, hold buffers and area
set cells 0
set buffers 0
set hold_cells 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
      || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
with_output_to_variable area {report_design_area}
puts $report "\n## Cells"
puts $report "logic cells $cells, of them $buffers buffers and $hold_cells hold cells; $physical physical cells"
puts $report [string trim $area]
puts "report: logic cells $cells, buffers $buffers, hold cells $hold_cells; [string trim $area]"
close $report
