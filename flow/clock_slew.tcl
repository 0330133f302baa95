# Clock-tree walks and the clock-slew mend, shared by the tree stage and the ECO stage

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer, an inverter or a clock gate's clock pin passes the clock on
proc is_clock_through {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}
}

# A net and every clock net below it
proc nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_through $iterm]} {
            lappend nets {*}[nets_below [[[$iterm getInst] getFirstOutput] getNet]]
        }
    }
    return $nets
}

# Every clock net from the clock ports down
proc all_clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name {core_clk pclk rx_fclk[0] rx_fclk[1] rx_fclk[2] rx_fclk[3]} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            lappend nets {*}[nets_below [$bterm getNet]]
        }
    }
    return $nets
}

# Worst slew over the load pins of the given clock nets, and the number of load pins
proc clock_slew_summary {nets} {
    set worst 0.0
    set where ""
    set pins 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr pins
            set slew [get_property [pin_of $iterm] slew_max_rise]
            if {$slew > $worst} {
                set worst $slew
                set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    list $worst $pins $where
}

# Clock slew mend
# Sign-off holds clock pins to 60 ps at TT. On the extracted r12 tree the slowest clock nets
# were wire-bound: a 16-flop leaf net read 69.7 ps at SS and 67.3 ps at TT, so the slow corner
# is within a few per cent of the typical one there and serves as the measure. A net with a
# load over the threshold is mended so:
# - a single slow load gets a BUFx12f repeater halfway to it, or at the pin of an SRAM;
#   slow loads in a receive cluster get one repeater for each cluster, at their centre and in
#   the cluster's group;
# - where several loads are slow and the driver's own output slew is over 80% of the worst
#   load's, the driver is bound by its load, and a buffer driver is taken one size up (to
#   BUFx12f, BUFx16f, BUFx24);
# - otherwise the slow loads get a BUFx12f repeater at their centre, so that the driver's wire
#   no longer runs through them. This also serves a clock gate or a BUFx24 that is bound by
#   its load.
# A fixed driver that is bound by several loads is left alone and counted in
# ::clock_slew_fixed. That is the trunk buffer of the root gates, packed with them at the pin:
# a BUFx24 there put 34 ps on every gated branch through the port's driving cell, and a
# repeater would put a stage on all of them. Its loads are clock gates, not registers (r12:
# 68 ps at SS, 55 ps at TT on the extracted wires).
# A resized driver keeps its threshold voltage, and repeaters are LVT like the rest of the tree.
# Where the parasitics are estimated, a resize made through the database leaves them in a state
# that insert_buffer and repair refuse (EST-0104), so they are estimated again after it. Returns
# the repeaters added and the drivers resized.
proc mend_clock_slew {nets threshold prefix {estimate ""}} {
    set db [ord::get_db]
    set repeaters 0
    set resized 0
    set sizes {BUFx12f BUFx16f BUFx24}
    set ::clock_slew_fixed 0
    foreach net $nets {
        set driver_iterm [$net getFirstOutput]
        if {$driver_iterm eq "NULL"} continue
        set slow {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [pin_of $iterm] slew_max_rise]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $threshold} {
                lappend slow $iterm
            }
        }
        if {![llength $slow]} continue
        set driver [$driver_iterm getInst]
        set master [[$driver getMaster] getName]
        set driver_slew [get_property [pin_of $driver_iterm] slew_max_rise]
        set driver_bound [expr {[llength $slow] > 1 && $driver_slew > 0.8 * $worst}]
        if {$driver_bound && [$driver isFixed]} {
            incr ::clock_slew_fixed
            continue
        }
        set next ""
        if {$driver_bound && [regexp {^BUFx(\d+)f?_(ASAP7_75t_.*)$} $master -> drive flavour]} {
            foreach candidate $sizes {
                regexp {^BUFx(\d+)} $candidate -> candidate_drive
                if {$candidate_drive > $drive} {
                    set next ${candidate}_$flavour
                    break
                }
            }
        }
        if {$next ne ""} {
            $driver swapMaster [$db findMaster $next]
            if {$estimate ne ""} {
                estimate_parasitics $estimate
            }
            incr resized
            continue
        }
        # Slow loads inside a receive cluster's fence get a repeater of their own, in that
        # cluster, since the fence keeps out cells of no group: in r12 one leaf driver outside
        # the fences served flops in two clusters, and a repeater for all of them was
        # legalised back beside it.
        set parts {}
        foreach load $slow {
            set group [[$load getInst] getGroup]
            dict lappend parts [expr {$group eq "NULL" ? "none" : [$group getName]}] $load
        }
        lassign [$driver_iterm getAvgXY] found driver_x driver_y
        dict for {group_name part} $parts {
            if {[llength $part] == 1 && $group_name eq "none"} {
                set load [lindex $part 0]
                lassign [$load getAvgXY] found x y
                if {![[[$load getInst] getMaster] isBlock]} {
                    set x [expr {($driver_x + $x) / 2}]
                    set y [expr {($driver_y + $y) / 2}]
                }
            } else {
                set x 0
                set y 0
                foreach load $part {
                    lassign [$load getAvgXY] found load_x load_y
                    incr x $load_x
                    incr y $load_y
                }
                set x [expr {$x / [llength $part]}]
                set y [expr {$y / [llength $part]}]
            }
            # insert_buffer appends a number to both names, so the new net and buffer are
            # found from a load.
            set name ${prefix}_$repeaters
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $part {pin_of $load}] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $name -net_name ${name}_net
            set new_net [[lindex $part 0] getNet]
            $new_net setSigType CLOCK
            if {$group_name ne "none"} {
                [[ord::get_db_block] findGroup $group_name] addInst [[$new_net getFirstOutput] getInst]
            }
            incr repeaters
        }
    }
    list $repeaters $resized
}
