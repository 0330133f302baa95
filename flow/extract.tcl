source flow/settings.tcl
set_thread_count $threads
set out_dir $build_dir/eco
file mkdir $out_dir

source flow/names.tcl

# Parasitics of the routed design, in a session of their own, because extraction drops the
# router's patches from the database in memory. The tree's names are made plain first, and the
# renamed design is written before extraction for the ECO stage.
read_db $build_dir/droute/$design.odb
make_names_plain [ord::get_db_block]
write_db $out_dir/named.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
