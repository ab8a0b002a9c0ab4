# Timing survey of a routed layout

set label $::env(SURVEY_LABEL)
set out $::env(SURVEY_OUT)
file mkdir $out
puts "survey: $label"

# Read the cells, the layout and its parasitics
foreach library $::env(SURVEY_LIBS) {
  read_liberty $library
}
read_db $::env(SURVEY_DATABASE)
read_spef $::env(SURVEY_SPEF)
puts "survey: [llength $::env(SURVEY_LIBS)] Liberty files, $::env(SURVEY_DATABASE), $::env(SURVEY_SPEF)"

# Read the constraints as after the tree
set ::clock_tree_built 1
source $::env(SURVEY_SDC)
set_propagated_clock [all_clocks]
puts "survey: constraints $::env(SURVEY_SDC)"

# Collect the port budgets and the register that each clock counts them from
set budget_pattern {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+(-min|-max)\s+-add_delay\s+-reference_pin\s+\[get_pins \{([^\}]+)\}\]\s+\[get_ports \{([^\}]+)\}\]\s*$}
write_sdc -no_timestamp $out/constraints.sdc
set stream [open $out/constraints.sdc]
set budgets [regexp -all -inline -line $budget_pattern [read $stream]]
close $stream
if {[llength $budgets] == 0} {
  error "survey: no port budget with a reference register in $out/constraints.sdc"
}
foreach {line kind value clock bound pin port} $budgets {
  set reference($clock) $pin
}

# Take the sign-off's reference registers where its constraints are given. The
# budget helper picks the register nearest the mean arrival, and the router's
# timer and the sign-off's find different means, so they pick different registers.
if {[info exists ::env(SURVEY_REFERENCE_SDC)] && $::env(SURVEY_REFERENCE_SDC) ne ""} {
  set stream [open $::env(SURVEY_REFERENCE_SDC)]
  set signoff_budgets [regexp -all -inline -line $budget_pattern [read $stream]]
  close $stream
  array unset signoff_reference
  foreach {line kind value clock bound pin port} $signoff_budgets {
    set signoff_reference($clock) $pin
  }
  foreach clock [array names reference] {
    if {![info exists signoff_reference($clock)]} {
      error "survey: no reference register of $clock in $::env(SURVEY_REFERENCE_SDC)"
    }
    set reference($clock) $signoff_reference($clock)
  }
}

set stream [open $out/references.tsv w]
puts $stream "# clock\treference\tearly_ps\tlate_ps"
foreach clock [lsort [array names reference]] {
  set pin [get_pins $reference($clock)]
  set early($clock) [get_property $pin arrival_min_rise]
  set late($clock) [get_property $pin arrival_max_rise]
  puts $stream [join [list $clock $reference($clock) $early($clock) $late($clock)] "\t"]
  puts [format "survey: %s budgets count from %s, %.1f ps early, %.1f ps late" \
          $clock $reference($clock) $early($clock) $late($clock)]
}
close $stream

# Move every budget onto the ideal clock edge, shifted by the reference's late
# arrival for setup and its early one for hold. The timer would otherwise take the
# early arrival with reconvergence credit at outputs for setup, about 30 ps less
# than the sign-off allows on the same layout.
foreach {line kind value clock bound pin port} $budgets {
  unset_${kind}_delay -clock $clock $bound [get_ports $port]
}
foreach {line kind value clock bound pin port} $budgets {
  set arrival [expr {$bound eq "-max" ? $late($clock) : $early($clock)}]
  set shift [expr {$kind eq "input" ? $arrival : -$arrival}]
  set_${kind}_delay [expr {$value + $shift}] -clock $clock $bound -add_delay [get_ports $port]
}
puts "survey: [expr {[llength $budgets] / 7}] port budgets moved onto the reference arrivals"

# Map each register to the clock pin that launches its data
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_full_name [get_property $pin instance]] $pin
}

# Write one row for the worst path into each endpoint
proc write_endpoints {stream check} {
  global late early clock_pins
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  foreach path $ends {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set points [get_property $path points]

    # Launch and capture latency
    set start_instance ""
    if {[$path is_path_delay]} {
      set launch 0.0
    } elseif {[get_property $start is_port]} {
      set launch [expr {$check eq "setup" ? $late($start_clock) : $early($start_clock)}]
    } else {
      set start_instance [get_full_name [get_property $start instance]]
      set candidates [dict get $clock_pins $start_instance]
      # A register file launches its read data from the read clock
      set read [lsearch -inline -glob $candidates */rclk]
      set clock_pin [expr {$read ne "" ? $read : [lindex $candidates 0]}]
      set launch [get_property $clock_pin [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
    set crpr [expr {[$path crpr] * 1e12}]
    if {[$path is_path_delay]} {
      set capture 0.0
    } elseif {[get_property $end is_port]} {
      set capture [expr {$check eq "setup" ? $late($end_clock) : $early($end_clock)}]
    } else {
      set capture [expr {[$path target_clk_delay] * 1e12 + ($check eq "setup" ? $crpr : -$crpr)}]
    }

    # Cell and wire delay along the data path
    set first [get_property [lindex $points 0] arrival]
    set cell [expr {$start_instance ne "" ? $first - $launch : 0.0}]
    set wire 0.0
    set levels 0
    set previous_instance $start_instance
    set previous_arrival $first
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set instance [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
      if {$instance ne "" && $instance eq $previous_instance && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $arrival - $previous_arrival}]
        incr levels
      } else {
        set wire [expr {$wire + $arrival - $previous_arrival}]
      }
      set previous_instance $instance
      set previous_arrival $arrival
    }

    puts $stream [join [list $check [$path path_group_name] $start_clock $end_clock \
      [get_full_name $start] [get_full_name $end] \
      [format %.2f [get_property $path slack]] [format %.2f $launch] [format %.2f $capture] \
      [format %.2f $crpr] [format %.2f $cell] [format %.2f $wire] $levels] "\t"]
  }
  return [llength $ends]
}

# Endpoints of every clock, setup and hold
set stream [open $out/endpoints.tsv w]
puts $stream "# $label"
puts $stream [join {check group start_clock end_clock startpoint endpoint slack_ps launch_ps capture_ps crpr_ps cell_ps wire_ps levels} "\t"]
foreach check {setup hold} {
  set count [write_endpoints $stream $check]
  puts "survey: $check, $count endpoints written"
}
close $stream

# Worst paths in full for the record
foreach {check delay} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2
  }
  set stream [open $out/$check.rpt w]
  puts $stream $text
  close $stream
}
report_worst_slack -max
report_worst_slack -min
puts "survey: wrote $out"
