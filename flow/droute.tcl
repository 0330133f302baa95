source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set out_dir $build_dir/droute
file mkdir $out_dir

read_db $build_dir/groute/$design.odb

# Detailed route on the global route's guides, M2 to M7 for signals
# The seed is fixed so that a run at the same thread count repeats.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
    -or_seed 1 -verbose 1 -drc_report_iter_step 10

# The technology's antenna rules: the kit states none, so this is expected to find nothing.
check_antennas -report_file $out_dir/antenna.rpt
set violations [detailed_route_num_drvs]
puts "router violations after detailed route: $violations"
write_db $out_dir/$design.odb
if {$violations} {
    error "detailed route left $violations violations"
}
