# Scan chains reordered on the built clock tree, sourced by the tree repair stage
#
# The chains are stitched by location before the tree exists. A shift path from a flop on one
# leaf of the tree to a flop on another sees the two leaves' skew: in r11, 750 scan inputs
# missed hold at FF before repair, and the tree stage added 5,661 hold buffers. On the same tree,
# this reordering cut them to 2,410, for 13 mm more chain wire (17.3 to 30.3 mm), since a chain
# now changes leaf 2,274 times in place of 9,654. Here every chain keeps its flops, its clock,
# its ends and its port buffers, and
# only the order changes: the flops of one leaf net stay together, nearest first, and the next
# leaf is the nearest one, where the hold skew of the step costs distance in proportion. A
# synchroniser's first stage may not end a chain, as at stitching.
#
# The hold skew of a step is taken as the hold check at FF sees it. The early and late derates
# count only below the point where the two leaves' clock paths part, so a step between leaves
# that part near the root loses hold slack even when both leaves arrive together. In r24 the
# leaf changes that took hold buffers had a median nominal skew of 0.3 ps and 20.8 ps of derate
# pessimism, and the reorder, which then weighed arrival at SS alone, saw none of it.
#
# Inputs: chain list of the stitch stage (reorder_in), timing loaded with propagated clocks.
# Output: the reordered netlist in memory and the new chain list (reorder_out).

namespace eval scan_reorder {
    # Distance in database units that one picosecond of hold skew costs
    variable skew_cost 2000
    # Pessimism of the hold check at FF per ps of early clock delay below the parting point.
    # It is fitted on the r24 tree (2,071 leaf changes, 1.1 ps rms) and comes out above the
    # 10% that the derates alone would give.
    variable derate_share 0.18
    variable first_stage {u_sync[^.]*\.stage_q\[0\]}
}

proc scan_reorder::plain {name} {
    string map {\\ {}} $name
}

proc scan_reorder::centre {inst} {
    variable centres
    if {![info exists centres($inst)]} {
        set box [$inst getBBox]
        set centres($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centres($inst)
}

proc scan_reorder::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Earliest arrival of both corners, which is the early arrival at FF
proc scan_reorder::clock_arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise
}

# Clock nets from a leaf up to the clock port, each with the early arrival at its driver
proc scan_reorder::clock_path {net} {
    variable paths
    if {[info exists paths($net)]} {
        return $paths($net)
    }
    set path {}
    set node $net
    while {$node ne "NULL"} {
        set driver ""
        foreach iterm [$node getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            dict set path $node 0.0
            break
        }
        set inst [$driver getInst]
        dict set path $node [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_min_rise]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [dict size $path] > 64} {
            error "clock path of [$net getName] stops at [$inst getName]"
        }
        set node [$input getNet]
    }
    set paths($net) $path
    return $path
}

# Hold skew of a step from a flop on one leaf to a flop on another
proc scan_reorder::hold_skew {from to arrivals} {
    variable derate_share
    set launch [dict get $arrivals $from]
    set capture [dict get $arrivals $to]
    if {$from eq $to} {
        return [expr {$capture - $launch}]
    }
    set launch_path [clock_path $from]
    set parting 0.0
    dict for {node arrival} [clock_path $to] {
        if {[dict exists $launch_path $node]} {
            set parting $arrival
            break
        }
    }
    expr {$capture - $launch + $derate_share * ($capture - $parting)}
}

# Transitions between leaves, transitions with over 2 ps of hold skew, and wire length in um
proc scan_reorder::measure {order arrivals start end dbu} {
    set changes 0
    set later 0
    set length 0
    set previous ""
    set point $start
    foreach inst $order {
        set here [centre $inst]
        incr length [distance $point $here]
        set point $here
        if {$previous ne ""} {
            set net_a [[$previous findITerm CLK] getNet]
            set net_b [[$inst findITerm CLK] getNet]
            if {$net_a ne $net_b} {
                incr changes
                if {[hold_skew $net_a $net_b $arrivals] > 2.0} {
                    incr later
                }
            }
        }
        set previous $inst
    }
    incr length [distance $point $end]
    list $changes $later [expr {$length / $dbu}]
}

proc scan_reorder::pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_reorder::run {reorder_in reorder_out} {
    variable skew_cost
    variable first_stage
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set by_name {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set by_name [plain [$inst getName]] $inst
        }
    }

    # Chain list of the stitch stage: chain, position, flop, clock, inversion
    set chains {}
    set clocks {}
    set channel [open $reorder_in]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 5} {
            error "$reorder_in:$line_number cannot be read: $line"
        }
        lassign $line chain position name clock inverted
        if {![dict exists $by_name $name]} {
            error "$reorder_in:$line_number names no scan flop: $name"
        }
        if {$position != [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]} {
            error "$reorder_in:$line_number is out of order"
        }
        dict lappend chains $chain [dict get $by_name $name]
        dict set clocks $chain $clock
    }
    close $channel
    if {![dict size $chains]} {
        error "$reorder_in holds no chain"
    }

    puts [format "%-6s %-11s %6s  %-28s  %-28s" chain clock flops "before: leaf changes/skewed/um" "after: leaf changes/skewed/um"]
    set total_before {0 0 0}
    set total_after {0 0 0}
    dict for {chain order} $chains {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set start [pin_centre $scan_in]
        set end [pin_centre $scan_out]

        # Leaves, each with its flops and its clock arrival
        set leaves {}
        set arrivals {}
        foreach inst $order {
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} {
                error "[plain [$inst getName]] has no clock net"
            }
            dict lappend leaves $net $inst
            if {![dict exists $arrivals $net]} {
                dict set arrivals $net [clock_arrival $inst]
            }
        }
        set before [measure $order $arrivals $start $end $dbu]

        # Nearest leaf next, with hold skew costing distance; nearest flop within it
        set point $start
        set current ""
        set new_order {}
        while {[dict size $leaves]} {
            set best_net ""
            set best_cost 0
            dict for {net members} $leaves {
                set near [tcl::mathfunc::min {*}[lmap inst $members {distance $point [centre $inst]}]]
                set cost $near
                if {$current ne ""} {
                    set cost [expr {$cost + $skew_cost * max(0.0, [hold_skew $current $net $arrivals])}]
                }
                if {$best_net eq "" || $cost < $best_cost} {
                    set best_net $net
                    set best_cost $cost
                }
            }
            set members [dict get $leaves $best_net]
            dict unset leaves $best_net
            while {[llength $members]} {
                set best_index 0
                set best_distance -1
                set index 0
                foreach inst $members {
                    set gap [distance $point [centre $inst]]
                    if {$best_distance < 0 || $gap < $best_distance} {
                        set best_index $index
                        set best_distance $gap
                    }
                    incr index
                }
                set inst [lindex $members $best_index]
                set members [lreplace $members $best_index $best_index]
                lappend new_order $inst
                set point [centre $inst]
            }
            set current $best_net
        }

        # Chain end: a synchroniser's first stage swaps places with the nearest earlier flop
        # that is not one.
        set position [expr {[llength $new_order] - 1}]
        while {$position >= 0 && [regexp $first_stage [plain [[lindex $new_order $position] getName]]]} {
            incr position -1
        }
        if {$position < 0} {
            error "chain $chain holds only synchroniser first stages"
        }
        set last [lindex $new_order end]
        lset new_order end [lindex $new_order $position]
        lset new_order $position $last

        if {[llength $new_order] != [llength $order] || [lsort $new_order] ne [lsort $order]} {
            error "chain $chain: reordering lost or doubled a flop"
        }

        # Stitching in the new order, from the net of the old first scan input to the scan_out
        # buffer's input
        set input_net [[[lindex $order 0] findITerm SI] getNet]
        set output_net [$scan_out getNet]
        set out_buffer ""
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set out_buffer [$iterm getInst]
            }
        }
        if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
            error "scan_out\[$chain\] has no port buffer"
        }
        set buffer_input [$out_buffer findITerm A]
        if {[$buffer_input getNet] ne [[[lindex $order end] findITerm QN] getNet]} {
            error "scan_out\[$chain\] buffer is not driven by the chain's last flop"
        }
        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        $buffer_input disconnect
        set previous $input_net
        foreach inst $new_order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                error "[plain [$inst getName]] has no QN net"
            }
        }
        $buffer_input connect $previous

        set after [measure $new_order $arrivals $start $end $dbu]
        puts [format "%-6d %-11s %6d  %6d %6d %12.0f  %6d %6d %12.0f" $chain [dict get $clocks $chain] \
            [llength $order] {*}$before {*}$after]
        set total_before [lmap a $total_before b $before {expr {$a + $b}}]
        set total_after [lmap a $total_after b $after {expr {$a + $b}}]
        dict set chains $chain $new_order
    }
    puts [format "%-6s %-11s %6s  %6d %6d %12.0f  %6d %6d %12.0f" all "" "" {*}$total_before {*}$total_after]

    file mkdir [file dirname $reorder_out]
    set list [open $reorder_out w]
    puts $list "# chain order flop clock inverted"
    puts $list "# Generated by flow/scan_reorder.tcl from the stitch stage's list, on the built clock tree."
    puts $list "# Each QN drives the next SI, so the flop at order i holds the scan_in bit inverted i times."
    dict for {chain order} $chains {
        set position 0
        foreach inst $order {
            puts $list "$chain $position [plain [$inst getName]] [dict get $clocks $chain] [expr {$position % 2}]"
            incr position
        }
    }
    close $list
}

scan_reorder::run $reorder_in $reorder_out
