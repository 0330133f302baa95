source flow/settings.tcl
set_thread_count $threads
set out_dir $build_dir/eco
file mkdir $out_dir

# Parasitics of the routed design, in a session of their own, because extraction drops the
# router's patches from the database in memory.
read_db $build_dir/droute/$design.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
