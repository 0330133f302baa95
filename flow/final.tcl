source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set out_dir $build_dir/final
file mkdir $out_dir

read_db $build_dir/droute/$design.odb
set block [ord::get_db_block]

# Fill
# Every free site of every row gets a filler cell, RVT like the bulk of the logic. Decap cells
# are left out, since their metal could break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v

# Parasitics for the project's own reports on the final layout; the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
