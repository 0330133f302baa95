# Timing set-up and summaries for the stages after the clock tree

# Clock nets are routed from M4 up, where the wire resistance is low enough for the tree's
# latency, signal nets on M2 to M7.
set min_clock_layer M4

# Libraries of both corners, the functional constraints read with the tree built, propagated
# clocks and the wire models. The flow's constraints leave scan_en and test_mode free, so that
# shift paths are repaired together with functional ones.
proc load_timing {} {
    global platform_dir func_sdc clock_wire_layer min_signal_layer max_signal_layer min_clock_layer dont_use
    source $platform_dir/liberty_suppressions.tcl
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set ::clock_tree_built 1
    read_sdc_strict $func_sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    # Clock nets are estimated on M5, whose resistance is a third of the platform's clock figure.
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    set_dont_use $dont_use
}

proc worst_slack_of {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# Worst setup and hold slack and setup TNS per clock and corner, appended to a report.
# Path objects die at the next path search, so each slack is read at once.
proc timing_summary {label file} {
    set report [open $file a]
    foreach corner {SS FF} {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set failing [lmap path [find_timing_paths -path_delay max -corner $corner -to $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {get_property $path slack}]
            set tns 0.0
            foreach slack $failing {
                set tns [expr {$tns + $slack}]
            }
            set hold_failing [llength [find_timing_paths -path_delay min -corner $corner -to $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
            set setup [worst_slack_of [find_timing_paths -path_delay max -corner $corner -to $clock]]
            set hold [worst_slack_of [find_timing_paths -path_delay min -corner $corner -to $clock]]
            set line [format "%-10s %-3s %-11s setup WNS %8s ps, TNS %10.1f ps, failing %5d; hold WNS %8s ps, failing %5d" \
                $label $corner $name $setup $tns [llength $failing] $hold $hold_failing]
            puts $line
            puts $report $line
        }
    }
    close $report
}

# Setup and hold paths, and electrical misses, for a stage's reports
proc timing_reports {dir} {
    report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
        > $dir/setup.rpt
    report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $dir/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
}
