# The block's own port timing and pins at one corner, for the views read-back

source flow/settings.tcl
source scripts/views_timing.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views/check
file mkdir $out_dir

read_db $build_dir/final/$design.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# Mission mode, as the views are written. The model holds the block's own arcs, so the port
# budgets, the driving cells and the derates are left out here too, and every port of a
# group gets a zero delay on its own clock instead.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set skipped {set_input_delay set_output_delay set_driving_cell}
foreach command $skipped {
    rename $command sdc_$command
    proc $command {args} {}
}
read_sdc $func_sdc
foreach command $skipped {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $build_dir/final/$design.spef

set lane_groups [llength [get_ports rx_fclk*]]
set groups [view_port_groups $lane_groups]
foreach entry $groups {
    lassign $entry label direction clock patterns
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set_input_delay -clock $clock 0 $ports
    } else {
        set_output_delay -clock $clock 0 $ports
    }
}

set report [open $out_dir/block_$corner.txt w]
puts $report "corner $corner"

# Outline and pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
puts $report "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $report [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
        }
    }
}

# Clock latency, earliest and latest register, and the mean that the port budgets count from
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_latency $clock] early late
    set mean [mean_clock_arrival $clock]
    puts $report [format "latency %s %.2f %.2f %.2f" $clock $early $late $mean]
}

# Port groups
foreach entry $groups {
    lassign $entry label direction clock patterns
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set setup [input_figure $ports $clock max]
        set hold [input_figure $ports $clock min]
        if {$setup eq "" || $hold eq ""} {
            error "$label: no path from its ports to a register on $clock"
        }
        puts $report [format "input %s %s %d %.2f %.2f" $label $clock [llength $ports] $setup $hold]
    } else {
        set late [output_figure $ports $clock max]
        set early [output_figure $ports $clock min]
        if {$late eq "" || $early eq ""} {
            error "$label: no path to its ports from a register on $clock"
        }
        puts $report [format "output %s %s %d %.2f %.2f" $label $clock [llength $ports] $late $early]
    }
}
puts $report "end"
close $report
puts "block figures: $out_dir/block_$corner.txt"
