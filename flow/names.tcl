# Plain names for the tree builder's cells and nets
#
# The tree builder names its buffers and nets after the root net, so a port bit such as
# rx_fclk[0] brings bare brackets, which SPEF readers take for a bus index, and the tree's
# parasitics are then lost. Such names get underscores. A net may also share its name with an
# instance (the scan enable tree names both after its buffer), which Verilog readers refuse,
# so such nets get a suffix. The routed design is renamed before its extraction, so that the
# ECO stage reads every net's parasitics, and the final stage renames again, which then finds
# nothing to change.

proc plain_name {name} {
    regsub -all {(^|[^\\])\[(\d+)\]} $name {\1_\2} name
    return $name
}

proc make_names_plain {block} {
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
    return $renamed
}
