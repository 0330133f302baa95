source flow/settings.tcl
source flow/checks.tcl
source flow/names.tcl
set_thread_count $threads
set out_dir [expr {[info exists ::env(FINAL_OUT)] ? $::env(FINAL_OUT) : "$build_dir/final"}]
file mkdir $out_dir

read_db $build_dir/leakage/$design.odb
set block [ord::get_db_block]

# Fill
# Every free site of every row gets a filler cell of its neighbours' threshold voltage, which
# the placer requires. Decap cells are left out, since their metal could break spacing to the
# routed wires.
filler_placement [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Names
# Made plain at extraction already; any name that the ECO round brought is made plain here.
make_names_plain $block

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v

# Parasitics for the project's own reports on the final layout; the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
