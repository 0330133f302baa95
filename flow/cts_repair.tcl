source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set out_dir $build_dir/cts

read_db $out_dir/tree.odb
set block [ord::get_db_block]

# Libraries of both corners
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# Clock nets are estimated on M5, whose resistance is a third of the platform's clock figure.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use
estimate_parasitics -placement

# Worst setup and hold slack and setup TNS per clock and corner
# Path objects die at the next path search, so each slack is read at once.
proc timing_summary {label} {
    global out_dir
    set report [open $out_dir/timing.rpt a]
    foreach corner {SS FF} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set failing [lmap path [find_timing_paths -path_delay max -corner $corner -to $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {get_property $path slack}]
            set tns 0.0
            foreach slack $failing {
                set tns [expr {$tns + $slack}]
            }
            set setup [worst_slack_of [find_timing_paths -path_delay max -corner $corner -to $clock]]
            set hold [worst_slack_of [find_timing_paths -path_delay min -corner $corner -to $clock]]
            set line [format "%-12s %-3s %-9s setup WNS %8s ps, TNS %11.1f ps, failing %5d, hold WNS %8s ps" \
                $label $corner $name $setup $tns [llength $failing] $hold]
            puts $line
            puts $report $line
        }
    }
    close $report
}

proc worst_slack_of {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

file delete $out_dir/timing.rpt
timing_summary tree

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan chains in leaf order
set reorder_in $build_dir/stitch/chains.txt
set reorder_out $out_dir/chains.txt
source flow/scan_reorder.tcl
estimate_parasitics -placement
timing_summary reordered

# Lane input hold chains
# With the builder's rx trees the capture flops saw their clock about 250 ps after the edge at
# SS, later than the 200 ps minimum data delay, so every bit needed hold delay. Repair would size
# a chain for each bit on its own and spread a lane past its 40 ps limit. Instead, every bit of a
# lane gets the same chain of delay cells at its flop, sized by the lane's worst bit, and a lane
# with the margin gets none.
set hold_margin 10
set lane_hold_cell HB4xp67_ASAP7_75t_R
set lane_hold_delay 75
set lane_hold_cells 0
set lane_count [expr {[llength [get_ports rx_data*]] / 16}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set captures {}
    set worst ""
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        # Placement may have buffered the port, so the capture flop is found through buffers.
        set net [[$block findBTerm "rx_data\[$bit\]"] getNet]
        set capture ""
        while {$capture eq ""} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                error "rx_data\[$bit\] reaches [llength $loads] pins, not one register"
            }
            set inst [[lindex $loads 0] getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set net [[$inst getFirstOutput] getNet]
            } else {
                set capture [lindex $loads 0]
            }
        }
        lappend captures $capture
        set slack [get_property [find_timing_paths -path_delay min -to [pin_of $capture]] slack]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    set need [expr {$hold_margin + 5 - $worst}]
    if {$need <= 0} continue
    set chain [expr {int(ceil($need / $lane_hold_delay))}]
    foreach capture $captures {
        lassign [[$capture getInst] getLocation] x y
        for {set index 0} {$index < $chain} {incr index} {
            insert_buffer -buffer_cell $lane_hold_cell -load_pins [pin_of $capture] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name lane_hold_$lane_hold_cells -net_name lane_hold_net_$lane_hold_cells
            incr lane_hold_cells
        }
    }
    puts [format "lane %d: worst hold slack %.1f ps, %d delay cells a bit" $lane $worst $chain]
}
puts "lane hold cells: $lane_hold_cells"
estimate_parasitics -placement

# Repair at both corners
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set after_hold [llength [$block getInsts]]
puts "cells added by setup repair [expr {$after_setup - $before}], by hold repair [expr {$after_hold - $after_setup}]"

adopt_buffers
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
timing_summary repaired
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $out_dir/setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# Root gate latency
# Late arrival at the SS corner with its 5% derate, at the gate's clock pin and over the
# registers and SRAM clock pins that the gate reaches through buffers and finer gates.
proc arrival_of {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc sinks_behind {net stop} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[lsearch -exact $stop $inst] >= 0} continue
            if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

set root_gate_pattern {u_gate_(sram|datapath|writer|page_table|data|select|regs|sync|fifo_read)\.u_icg$}
set report [open $out_dir/latency.rpt w]
puts $report [format "%-44s %-20s %6s %6s %6s %6s %6s" gate cell "gate" sinks min mean max]
set root_gates {}
foreach inst [$block getInsts] {
    if {[regexp $root_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend root_gates $inst
    }
}
set branches {}
foreach inst $root_gates {
    lappend branches [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst findITerm CLK] \
        [sinks_behind [[$inst findITerm GCLK] getNet] {}]
}
lappend branches ungated - "" [sinks_behind [[$block findBTerm core_clk] getNet] $root_gates]
foreach {name master clock_pin sinks} $branches {
    set arrivals [lmap iterm $sinks {arrival_of $iterm}]
    set gate_arrival [expr {$clock_pin eq "" ? "-" : [format %.1f [arrival_of $clock_pin]]}]
    if {![llength $arrivals]} {
        puts $report [format "%-44s %-20s %6s %6d" $name $master $gate_arrival 0]
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-44s %-20s %6s %6d %6.1f %6.1f %6.1f" $name $master $gate_arrival [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $report
puts [exec cat $out_dir/latency.rpt]

write_db $out_dir/$design.odb
