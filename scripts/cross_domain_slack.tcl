# Slack between the core and AXI domains

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(CROSS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CROSS_SPEF)
}

# Worst slack of the paths that launch in one clock and capture in the other,
# and the skew between the two clock pins that each direction allows
set report [open $::env(CROSS_REPORT) w]
puts $report "# Paths between clk_core and clk_axi, func mode, the sign-off's parasitics, times in ps"
puts $report [format "%-6s %-9s %-9s %10s %10s" corner from to setup hold]
set worst [dict create]
foreach scene {slow fast} {
  foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -scenes $scene -group_path_count 1] 0]
      if {$path eq ""} {
        error "cross-domain slack: no $side path from $from to $to at the $scene corner"
      }
      lappend slacks [get_property $path slack]
    }
    dict set worst $scene $from [lindex $slacks 0] [lindex $slacks 1]
    puts $report [format "%-6s %-9s %-9s %10.1f %10.1f" $scene $from $to {*}$slacks]
  }
}

# clk_axi late at its pin by d: core-to-AXI paths lose d of hold, AXI-to-core
# paths d of setup. clk_axi early by d: core-to-AXI paths lose setup, AXI-to-core
# paths hold.
puts $report [format "%-6s %22s %22s" corner "clk_axi late, at most" "clk_axi early, at most"]
foreach scene {slow fast} {
  lassign [dict get $worst $scene clk_core] core_setup core_hold
  lassign [dict get $worst $scene clk_axi] axi_setup axi_hold
  set late [expr {min($core_hold, $axi_setup)}]
  set early [expr {min($core_setup, $axi_hold)}]
  puts $report [format "%-6s %22.1f %22.1f" $scene $late $early]
}
close $report
puts "cross-domain slack: report in $::env(CROSS_REPORT)"
