# Synthesis of the sample queue

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
file delete $out_dir/$top.v

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first so that they set the units
puts "synthesis: reading [llength $::env(SYNTH_LIBS)] libraries"
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Keep to plain flops that have a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register as written, in its own polarity
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Read the design, with the macros as black boxes even where a model is listed
set blackboxes {}
foreach macro $::env(SYNTH_MACROS) {
    lappend blackboxes -blackbox $macro
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

# Keep the synchronizers as modules, so that scan insertion can find their flops
set_keep_hierarchy reset_sync sync_cell
link_design $top

# Keep every clock gate that the RTL places, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# Keep the reset bypass muxes that reset_sync builds from kit cells
set_dont_touch [get_cells -hierarchical u_bypass_*]

# List the synchronizer instances, also those built with their own parameters
set listing [open $out_dir/synchronizers.txt w]
set reset_instances {}
foreach module {reset_sync sync_cell} {
    set filter "ref_name == $module || ref_name =~ ${module}__*"
    foreach cell [get_cells -hierarchical -filter $filter *] {
        puts $listing "$module [get_full_name $cell]"
        if {$module eq "reset_sync"} {
            lappend reset_instances [get_full_name $cell]
        }
    }
}
close $listing

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

puts "synthesis: mapping $top"
# Search harder than the default, because the drain scheduler's pick misses the clock by
# some 5% after placement at the default effort.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Reports
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt

write_netlist -flat $out_dir/$top.v
puts "synthesis: wrote $out_dir/$top.v"
