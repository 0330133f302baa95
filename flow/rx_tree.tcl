# Receive-cluster clock trees
# Each rx_fclk gets a tree of our own, built before the tree builder runs and hidden from it.
# The builder placed its root at the middle of the sinks and took three buffer levels to reach
# the FIFO gates, so the port net and those levels cost about 130 ps at SS (r14). Here root
# buffers sit at the pin, one branch level reaches every FIFO gate and every leaf of the free
# flops, and each gate drives at most 16 flops itself.
#
# Insertion counts from the clock's edge ahead of the port's driving cell, as for core_clk, so
# the roots are BUFx12, whose input takes half the load of a BUFx24. Three BUFx24 roots put
# 27.6 ps on the driving cell at SS and three BUFx12 roots 15.6 ps, and the roots themselves
# were faster with the sharper edge at their input (r37 trials on placement parasitics).
#
# Roots and branches are SLVT, since they carry every sink's latency. The gates are SLVT too:
# with LVT gates the gated flops landed 7 to 9 ps later, which left too little of the 150 ps
# once routed. The leaves of the free flops toggle on every edge, so they are BUFx6f, with
# under half the internal energy of an SLVT BUFx12f, and LVT, since RVT leaves put those
# flops last in two of the three groups. A BUFx4f read up to 68 ps of slew at SS on placement
# parasitics at 16 flops.
set rx_root_cell BUFx12_ASAP7_75t_SL
set rx_branch_cell BUFx16f_ASAP7_75t_SL
set rx_free_leaf_cell BUFx6f_ASAP7_75t_L
set rx_gate_cell ICGx4_ASAP7_75t_SL
set rx_leaf_size 16
set rx_branch_size 11
set rx_root_size 4

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Pins split into the fewest parts of at most size, by cuts across their wider spread
proc split_pins {iterms size {count 0}} {
    if {$count == 0} {
        set count [expr {([llength $iterms] + $size - 1) / $size}]
    }
    if {$count <= 1} {
        return [list $iterms]
    }
    set placed [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap entry [lsort -integer -index $index $placed] {lindex $entry 0}]
    set low_count [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($low_count) / $count)}]
    concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $size $low_count] \
        [split_pins [lrange $sorted $cut end] $size [expr {$count - $low_count}]]
}

# A buffer at the centre of its loads, in the cluster's group. Returns its input pin.
proc rx_buffer {master name loads group} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm Y] connect $net
    lassign [centre_of $loads] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    return [$buffer findITerm A]
}

set rx_nets {}
foreach bterm [$block getBTerms] {
    if {![regexp {^rx_fclk\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    lappend rx_nets $net
    set group [$block findGroup rx_cluster_$index]
    set gate_pins {}
    set flop_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getGroup] ne $group} {
            error "[$bterm getName] reaches [$inst getName] outside [$group getName]"
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gate_pins $iterm
        } else {
            lappend flop_pins $iterm
        }
    }

    # FIFO gates at the centre of their flops
    # A gate with more than 16 flops is cloned, one gate for each part of at most 16 flops, so
    # that every gate drives its flops itself. A leaf below one wide gate added a level of about
    # 12 ps more than the clones cost at the branches. The branches therefore take up to 11
    # loads, which keeps their number, and the roots' load, where it was.
    set clones 0
    set branch_loads {}
    foreach gate_pin $gate_pins {
        set gate [$gate_pin getInst]
        $gate swapMaster [$db findMaster $rx_gate_cell]
        set gated_net [[$gate findITerm GCLK] getNet]
        set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set parts [split_pins $loads $rx_leaf_size]
        foreach part [lrange $parts 1 end] {
            set clone [odb::dbInst_create $block [$db findMaster $rx_gate_cell] rx${index}_gate_clone_$clones]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block rx${index}_gate_clone_${clones}_net]
            $clone_net setSigType CLOCK
            foreach load $part {
                $load disconnect
                $load connect $clone_net
            }
            [$clone findITerm GCLK] connect $clone_net
            lassign [centre_of $part] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            $group addInst $clone
            lappend branch_loads [$clone findITerm CLK]
            incr clones
        }
        lassign [centre_of [lindex $parts 0]] x y
        $gate setLocation $x $y
        lappend branch_loads $gate_pin
    }

    # Leaves of the free-running flops
    set free_leaves 0
    foreach part [split_pins $flop_pins $rx_leaf_size] {
        lappend branch_loads [rx_buffer $rx_free_leaf_cell rx${index}_leaf_$free_leaves $part $group]
        incr free_leaves
    }

    # Branches
    set root_loads {}
    set branches 0
    foreach part [split_pins $branch_loads $rx_branch_size] {
        lappend root_loads [rx_buffer $rx_branch_cell rx${index}_branch_$branches $part $group]
        incr branches
    }

    # Roots at the pin
    # The roots are placed on the core edge level with the pin, so that the port net stays a few
    # microns long. One root for all branches spans the whole cluster: its net read 24 to 29 ps
    # of slew on placement parasitics and 58 to 65 ps at TT once routed (r15), and the ECO
    # stage's slew mend then put an LVT repeater ahead of seven branches, 35 ps late. Each
    # root therefore drives the branches of one part of the cluster, at most four. Three roots
    # read 41 to 44 ps of slew at SS at the branch inputs once routed (r20).
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    set roots 0
    foreach part [split_pins $root_loads $rx_root_size] {
        set root [rx_buffer $rx_root_cell rx${index}_root_$roots $part $group]
        $root connect $net
        [$root getInst] setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr roots
    }
    puts [format "%s: %d gates and %d clones, %d free flops on %d leaves, %d branches, %d roots" \
        [$bterm getName] [llength $gate_pins] $clones [llength $flop_pins] $free_leaves $branches $roots]
}
detailed_placement -max_displacement $max_displacement
