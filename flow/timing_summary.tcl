# Timing summary by clock

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SUMMARY_DATABASE)
read_sdc $::env(SUMMARY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 3_* $::env(SUMMARY_DATABASE)]} {
  estimate_parasitics -placement
}

# Sum the negative setup slacks of each clock's endpoints at the slow corner
set summary [open $::env(TIMING_SUMMARY) w]
puts $summary "# clock wns_ps tns_ps failing_endpoints"
foreach clock {clk_core clk_axi clk_sensor} {
  with_output_to_variable report {
    report_checks -path_delay max -corner slow -path_group $clock -format end \
      -group_path_count 1000000 -slack_max 0
  }
  set worst 0.0
  set total 0.0
  set count 0
  foreach line [split $report "\n"] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
  }
  puts $summary [format "%s %.1f %.1f %d" $clock $worst $total $count]
  puts [format "timing: %s at %s, wns %.1f ps, tns %.1f ps, %d failing endpoints" \
    $clock $::env(SUMMARY_DATABASE) $worst $total $count]
}
close $summary
