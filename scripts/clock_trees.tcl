# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(CLOCK_REPORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
}
puts "clock trees: $::env(CLOCK_REPORT_DATABASE), mode $mode"

# Rising arrival at a clock pin, early and late
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Sort a clock's sinks into registers, register files and clock gates
proc sink_kind {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return register
}

set report [open $::env(CLOCK_REPORT_FILE) w]
puts $report "# Clock trees of $::env(CLOCK_REPORT_DATABASE), mode $mode, extracted wires, times in ps"
puts $report "# Insertion delay is the late rising arrival at each clock pin. The skews are the timer's"
puts $report "# worst launch and capture pairs of the clock, with its uncertainty."
puts $report [format "%-11s %-5s %-9s %6s %9s %9s %9s %9s %9s %9s" \
  clock corner sinks count earliest latest mean spread setup_skew hold_skew]

set failures 0
set lead_lines {}
foreach clock {clk_core clk_axi clk_sensor} {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  foreach scene {slow fast} {

    # Insertion delay by kind of sink
    set arrivals [dict create register {} macro {} gate {}]
    set unread 0
    foreach pin $pins {
      set arrival [rise_arrival $pin $scene]
      if {$arrival eq {}} {
        incr unread
        continue
      }
      dict lappend arrivals [sink_kind $pin] [lindex $arrival 1]
    }
    if {$unread > 0} {
      puts "clock trees: FAIL: $clock $scene: $unread clock pins without a rising arrival in mode $mode"
      incr failures
    }

    # Skew between launching and capturing registers, as the timer pairs them
    with_output_to_variable text {report_clock_skew -clock $clock -scene $scene}
    set setup_skew [expr {[regexp {([-0-9.]+) setup skew} $text -> value] ? $value : ""}]
    with_output_to_variable text {report_clock_skew -hold -clock $clock -scene $scene}
    set hold_skew [expr {[regexp {([-0-9.]+) hold skew} $text -> value] ? $value : ""}]
    if {$setup_skew eq "" || $hold_skew eq ""} {
      puts "clock trees: FAIL: $clock $scene: no skew in the timer's report in mode $mode"
      incr failures
    }

    foreach kind {register macro gate} {
      set values [dict get $arrivals $kind]
      if {[llength $values] == 0} {
        if {$kind eq "register"} {
          puts "clock trees: FAIL: $clock $scene: no register timed in mode $mode"
          incr failures
        }
        continue
      }
      set sorted [lsort -real $values]
      set earliest [lindex $sorted 0]
      set latest [lindex $sorted end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set skews [expr {$kind eq "register" ? [list $setup_skew $hold_skew] : [list - -]}]
      set line [format "%-11s %-5s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9s %9s" $clock $scene $kind \
        [llength $values] $earliest $latest $mean [expr {$latest - $earliest}] {*}$skews]
      puts $report $line
      puts "clock trees: $line"
    }

    # Lead of the register files on the registers, from the mean register arrival
    set registers [dict get $arrivals register]
    set macros [dict get $arrivals macro]
    if {[llength $registers] > 0 && [llength $macros] > 0} {
      set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set leads [lsort -real [lmap value $macros {expr {$register_mean - $value}}]]
      set line [format "%-11s %-5s register files lead the mean register by %.1f ps (%.1f to %.1f ps)" \
        $clock $scene [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [lindex $leads 0] [lindex $leads end]]
      lappend lead_lines "# $line"
      puts "clock trees: $line"
    }
  }
}
foreach line $lead_lines {
  puts $report $line
}
close $report

if {$failures > 0} {
  error "clock trees: $failures measurements failed in mode $mode"
}
puts "clock trees: wrote $::env(CLOCK_REPORT_FILE)"
