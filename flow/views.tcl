# Hand-off views from the final layout: an abstract LEF, and a Liberty timing model of one
# corner a session (VIEW_CORNER = SS, TT or FF). With several corners loaded in one session the
# fast model takes the slow corner's clock-to-output, which hides hold misses at the chip level,
# so make runs this script once for each corner.

source flow/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views
file mkdir $out_dir

read_db $build_dir/final/$design.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# The model is written in mission mode, with the tree built and propagated. The SDC is read
# without its driving cells, so that the inputs have an ideal drive: write_timing_model would
# count the driving cell's delay into every arc from an input, and the chip level adds its own
# driver. A later set_drive 0 does not take a driving cell back in OpenSTA.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The extracted wires of the final layout; the kit has one set of extraction rules for every
# corner.
read_spef $build_dir/final/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "timing model: $out_dir/${design}_$corner.lib"

if {$corner eq "TT"} {
    # The abstract carries the pins, the routing obstruction of every used layer, and the
    # supply pins; it does not depend on the corner, so it is written once.
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    puts "abstract: $out_dir/$design.lef"
}
