# Interface timing of the views and of the flat layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)

# Read the inputs from the environment, because openroad passes no script arguments
set side $::env(VIEW_TIMING_SIDE)
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set output $::env(VIEW_TIMING_FILE)
set work [file dirname $output]
if {[llength $corner] != 1} {
  error "view timing: one corner a session, not '$corner'"
}
file mkdir $work
puts "view timing: $side at the $corner corner"

# Interfaces by port pattern
set interfaces {
  in       {^in_}
  smp      {^smp_}
  tex      {^tex_}
  tile     {^tile_}
  spill    {^spill_}
  refill   {^refill_}
  axi      {^axi_}
  sensor   {^(rst_sensor_n|scan_in\[7\]|scan_out\[7\])$}
  reset    {^rst_(core|axi)_n$}
  scan     {^(scan_in|scan_out)\[[0-6]\]$}
}

if {$side eq "flat"} {
  # Load the routed layout with its extracted wires
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $views/$design.def
  read_spef $views/${design}_$corner.spef
} else {
  # Hold the block alone in a top with the same ports
  read_lef $views/$design.lef
  read_liberty -corner $corner $views/${design}_$corner.lib

  set stream [open $views/$design.v]
  set ports [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} [read $stream]]
  close $stream
  if {[llength $ports] == 0} {
    error "view timing: no port declarations found in $views/$design.v"
  }
  set declarations {}
  set connections {}
  set names {}
  foreach {all direction range name} $ports {
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
    lappend names $name
  }
  set top ${design}_top
  set stream [open $work/$top.v w]
  puts $stream "module $top ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $design u_block (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $work/$top.v
  link_design $top
  puts "view timing: top $top holds $design with [llength $names] ports"
}

# Apply the block's constraints with propagated clocks. They are read as before the
# tree, so that every port budget counts from the clock edge and can be moved below.
# Their 5% derate also reaches the block's timing model, whose arcs carry none.
source $::env(VIEW_TIMING_SDC)
set_propagated_clock [all_clocks]

# The budgets count from the mean clock arrival at the block's registers, which the
# view session measured at a reference register with the constraints' port drivers.
# Move each external delay by that arrival, the same on both sides, so that the two
# differ only in the block's timing. As in the sign-off timing, setup takes the
# reference's late arrival and hold its early one, at inputs and outputs alike.
set stream [open $views/${design}_${corner}_clocks.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^#} $line] || [llength $line] < 5} {
    continue
  }
  lassign $line clock reference early late mean
  set arrival($clock,-min) $early
  set arrival($clock,-max) $late
  puts [format "view timing: %s budgets from %.1f ps (early) and %.1f ps (late)" $clock $early $late]
}
close $stream

write_sdc -no_timestamp $work/${side}_$corner.sdc
set stream [open $work/${side}_$corner.sdc]
set budgets [regexp -all -inline -line \
  {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+(-min|-max)\s.*\[get_ports \{([^\}]+)\}\]\s*$} [read $stream]]
close $stream
foreach {line kind value clock bound port} $budgets {
  unset_${kind}_delay -clock $clock $bound [get_ports $port]
}
foreach {line kind value clock bound port} $budgets {
  if {![info exists arrival($clock,$bound)]} {
    error "view timing: no arrival of $clock in the views"
  }
  set shift [expr {$kind eq "input" ? $arrival($clock,$bound) : -$arrival($clock,$bound)}]
  set_${kind}_delay [expr {$value + $shift}] -clock $clock $bound -add_delay [get_ports $port]
}
if {[llength $budgets] == 0} {
  error "view timing: no port budget found in the constraints"
}
puts "view timing: [expr {[llength $budgets] / 6}] external delays moved by the clock arrival"

# Write the worst slack of each interface, inputs and outputs apart
set stream [open $output w]
puts $stream "# corner side interface direction setup_ps hold_ps ports"
foreach {interface pattern} $interfaces {
  foreach direction {in out} {
    set ports {}
    foreach port [all_[expr {$direction eq "in" ? "inputs" : "outputs"}]] {
      if {[regexp $pattern [get_full_name $port]]} {
        lappend ports $port
      }
    }
    if {[llength $ports] == 0} {
      continue
    }
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set slack {}
    foreach delay {max min} {
      set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
      set worst "-"
      set worst_path ""
      foreach path $paths {
        set value [get_property $path slack]
        if {$worst eq "-" || $value < $worst} {
          set worst $value
          set worst_path $path
        }
      }
      lappend slack [expr {$worst eq "-" ? "-" : [format %.2f $worst]}]
      if {$worst_path ne ""} {
        puts [format "view timing: %-7s %-3s %s worst from %s to %s" $interface $direction \
                [expr {$delay eq "max" ? "setup" : "hold"}] \
                [get_full_name [get_property $worst_path startpoint]] \
                [get_full_name [get_property $worst_path endpoint]]]
      }
    }
    puts $stream [join [list $corner $side $interface $direction {*}$slack [llength $ports]] "\t"]
    puts [format "view timing: %-7s %-3s setup %8s hold %8s ps, %d ports" $interface $direction {*}$slack [llength $ports]]
  }
}

# Write each clock's earliest and latest insertion on rising edges. At the top the
# model's own clock tree arcs add to the arrival at the block's pin. The derate does
# not reach those arcs, so both sides give the insertion without it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 2}
set clock ""
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
  } elseif {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> earliest latest]} {
    puts $stream [join [list clock $corner $side $clock $earliest $latest] "\t"]
    puts [format "view timing: %-10s insertion %7.2f to %7.2f ps" $clock $earliest $latest]
  }
}
close $stream
puts "view timing: wrote $output"
