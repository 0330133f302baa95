source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set out_dir [expr {[info exists ::env(FINAL_OUT)] ? $::env(FINAL_OUT) : "$build_dir/final"}]
file mkdir $out_dir

read_db $build_dir/eco/$design.odb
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
# The tree builder names its buffers and nets after the root net, so a port bit such as
# rx_fclk[0] brings bare brackets, which SPEF readers take for a bus index, and the tree's
# parasitics are then lost. Such names get underscores. A net may also share its name with an
# instance (the scan enable tree names both after its buffer), which Verilog readers refuse,
# so such nets get a suffix.
proc plain_name {name} {
    regsub -all {(^|[^\\])\[(\d+)\]} $name {\1_\2} name
    return $name
}
set tree_names {^(clkbuf|clknet|clkload|delaybuf)_|_(regs|macros)$}
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $tree_names $name]} continue
    set new_name [plain_name $name]
    if {$new_name eq $name} continue
    if {[$block findInst $new_name] ne "NULL" || ![$inst rename $new_name]} {
        error "cannot rename instance $name to $new_name"
    }
    incr renamed
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]]} continue
    set name [$net getName]
    set new_name [expr {[regexp $tree_names $name] ? [plain_name $name] : $name}]
    if {[$block findInst $new_name] ne "NULL"} {
        set new_name ${new_name}_net
    }
    if {$new_name eq $name} continue
    if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
        error "cannot rename net $name to $new_name"
    }
    incr renamed
}
puts "names made plain: $renamed"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v

# Parasitics for the project's own reports on the final layout; the kit has one set of rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
