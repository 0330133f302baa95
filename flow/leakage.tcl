source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/clock_slew.tcl
set_thread_count $threads

set input_db [expr {[info exists ::env(LEAKAGE_DB)] ? $::env(LEAKAGE_DB) : "$build_dir/eco/$design.odb"}]
set input_spef [expr {[info exists ::env(LEAKAGE_SPEF)] ? $::env(LEAKAGE_SPEF) : "$build_dir/eco/repaired.spef"}]
set out_dir [expr {[info exists ::env(LEAKAGE_OUT)] ? $::env(LEAKAGE_OUT) : "$build_dir/leakage"}]
file mkdir $out_dir
set report_file $out_dir/leakage.rpt
file delete $report_file

read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]
load_timing
foreach corner {SS FF} {
    read_spef -corner $corner $input_spef
}
set stage_start [clock seconds]

proc say {line} {
    puts $line
    set report [open $::report_file a]
    puts $report $line
    close $report
}

# Margins
# A swapped cell keeps 20 ps of setup slack on every path through it. That covers the
# difference between this session's timing and sign-off's on the same extraction (within
# 0.4 ps in r11) and leaves the final stage's fill and extraction room to move the wires. A
# pin that was under the margin already may not lose any slack. Hold keeps the ECO stage's
# 3 ps, or the design's hold WNS where that is higher, so the stage never lowers hold WNS.
# The clock checks keep 10 ps from the specification's core_clk limits, because this session
# reads SS arrivals only and the limits hold at TT and FF as well.
set setup_margin 20.0
set hold_margin 3.0
set skew_limit [expr {80.0 - 10.0}]
set insertion_limit [expr {350.0 - 10.0}]
set wns_tolerance 1.0
# A higher threshold voltage also slows the output edge. The first trial of the stage
# checked no slew and left seven pins up to 323 ps against the kit's 320 ps, so every load
# of a swapped cell is held to the ECO stage's limits: 95% of the Liberty limit on signal
# nets and 57 ps at SS on clock nets. A pin over them before may not get slower.
set signal_slew [expr {0.95 * [sta::max_slew_check_limit]}]
set clock_slew_limit 57.0
# A clock cell is tried only if at most this many register and gate pins lie below it, since
# each of them is timed before and after its swap.
set clock_pin_limit 400

# Timing before the stage
proc worst_of {delay corner} {
    worst_slack_of [find_timing_paths -path_delay $delay -corner $corner]
}
set setup_before [worst_of max SS]
set hold_before [worst_of min FF]
timing_summary before $report_file
set hold_floor [expr {max($hold_margin, $hold_before)}]
set slew_ratio_before [sta::max_slew_check_slack_limit]
set tree_nets [concat [nets_below [[$block findBTerm core_clk] getNet]] [nets_below [[$block findBTerm pclk] getNet]]]
set tree_slew_before [lindex [clock_slew_summary $tree_nets] 0]

# Cells by threshold voltage
# Fill and tap cells are left out, since the final stage places the fill after this stage.
# Every flavour of a cell has the same footprint in the kit's LEF, so a swap keeps its pins
# on the routed wires. That is checked here for every pair of masters that is swapped: size,
# site, every pin's shapes and every obstruction must match, or the pair is not used. The
# threshold voltage implant (RVTN, LVTN, SLVTN and the P layers) is an obstruction in the LEF,
# so its layer name is taken without the flavour and its shapes must match as well.
proc vt_of {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem tag]} {
        return [list $stem $tag]
    }
    return ""
}

proc shapes_of {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via" : [regsub {^(R|L|SL)VT} [$layer getName] VT]}]
        lappend obstructions [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort $shapes] [lsort $obstructions]
}

set footprint_misses {}
proc same_footprint {from to} {
    set key "[$from getName] [$to getName]"
    if {![info exists ::footprint($key)]} {
        set ::footprint($key) [expr {[shapes_of $from] eq [shapes_of $to]}]
        if {!$::footprint($key)} {
            lappend ::footprint_misses $key
        }
    }
    return $::footprint($key)
}

foreach cell [get_cells *] {
    set sta_cell([sta::sta_to_db_inst $cell]) $cell
}

proc slack_value {pin property} {
    set value [get_property $pin $property]
    expr {[string is double -strict $value] ? $value : 1e9}
}

# Setup and hold slack of a list of pins, keyed by pin
proc slacks_of {pins} {
    set values {}
    foreach pin $pins {
        dict set values $pin [list [slack_value $pin slack_max] [slack_value $pin slack_min]]
    }
    return $values
}

# A swap is kept when no pin ends under the setup margin or the hold floor that was above it
# before, and no pin that was under them loses slack.
proc slacks_kept {before after} {
    dict for {pin values} $before {
        lassign $values setup hold
        lassign [dict get $after $pin] new_setup new_hold
        if {$new_setup < min($setup, $::setup_margin) || $new_hold < min($hold, $::hold_floor)} {
            return 0
        }
    }
    return 1
}

proc signal_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $::sta_cell($inst)] {
        set name [get_property $pin lib_pin_name]
        if {$name ni {VDD VSS}} {
            lappend pins $pin
        }
    }
    return $pins
}

# Output pins of a cell and the pins that they drive
proc load_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend pins [pin_of $iterm]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend pins [pin_of $load]
            }
        }
    }
    return $pins
}

proc slews_of {pins} {
    lmap pin $pins {slack_value $pin slew_max}
}

proc slews_kept {before after limit} {
    foreach old $before new $after {
        if {$new > max($old, $limit)} {
            return 0
        }
    }
    return 1
}

# The drivers of a cell's inputs see its new input capacitance, so their outputs are checked too.
proc driver_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [info exists ::sta_cell([$driver getInst])]} {
            lappend pins [pin_of $driver]
        }
    }
    return $pins
}

# Setup by threshold voltage
# The ECO stage's repair times the nets that it changes without wire, and in r28 its +3.4 ps
# read -11.7 ps once routed, on clock gate enables. A faster flavour of a cell keeps its
# footprint and the routed wires, so a swap here is timed exactly on the extracted wires. Cells
# of the worst setup path are taken from its start to the next faster flavour, one at a time,
# and a swap is kept when the path's endpoint gains and no pin of the cell or of its drivers
# loses hold under the floor or slew over the limits above. The endpoint's own clock gate or
# register, and every clock cell, are left as they are.
set setup_target 5.0
set speed_swaps {}
proc faster_of {master_name} {
    lassign [vt_of $master_name] stem tag
    set names [dict get {R {L SL} L {SL} SL {}} $tag]
    set found {}
    foreach name $names {
        set master [$::db findMaster $stem$name]
        if {$master ne "NULL" && [llength [get_lib_cells -quiet */$stem$name]]} {
            lappend found $master
        }
    }
    return $found
}

proc path_cells {path} {
    set cells {}
    set points [get_property $path points]
    foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

for {set step 1} {$step <= 100} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -corner SS -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_target} break
    set endpoint [get_property $path endpoint]
    set gained 0
    foreach inst [path_cells $path] {
        if {[vt_of [[$inst getMaster] getName]] eq "" || [drives_clock $inst]} continue
        set original [$inst getMaster]
        set pins [concat [signal_pins $inst] [driver_pins $inst]]
        set before [slacks_of $pins]
        set slew_pins [load_pins $inst]
        set slews [slews_of $slew_pins]
        set endpoint_before [slack_value $endpoint slack_max]
        foreach target [faster_of [$original getName]] {
            if {![same_footprint $original $target]} continue
            $inst swapMaster $target
            set after [slacks_of $pins]
            set hold_kept 1
            dict for {pin values} $before {
                if {[lindex [dict get $after $pin] 1] < min([lindex $values 1], $hold_floor)} {
                    set hold_kept 0
                }
            }
            if {[slack_value $endpoint slack_max] > $endpoint_before + 0.2 && $hold_kept \
                    && [slews_kept $slews [slews_of $slew_pins] $signal_slew]} {
                lappend speed_swaps [list [$inst getName] [$original getName] [$target getName]]
                set gained 1
                break
            }
            $inst swapMaster $original
        }
        if {$gained} break
    }
    if {!$gained} break
}
set setup_now [worst_of max SS]
say [format "setup by threshold voltage: %d cells made faster, worst setup %.1f ps at SS (%.1f ps before)" \
    [llength $speed_swaps] $setup_now $setup_before]
foreach swap $speed_swaps {
    say [format "  %s %s -> %s" {*}$swap]
}
set setup_before $setup_now
set hold_before [worst_of min FF]
set hold_floor [expr {max($hold_margin, $hold_before)}]
timing_summary "setup fixed" $report_file

# Clock network
# Cells that pass core_clk or pclk on, each with the register, SRAM and gate instances below
# it. The rx_fclk trees keep the threshold voltages that flow/rx_tree.tcl gives them, but for
# their gates, which have a step of their own after the clock cells.
proc below_clock {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_through $iterm]} {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend found $inst
            }
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[below_clock [$output getNet]]
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

foreach name {core_clk pclk} {
    foreach net [nets_below [[$block findBTerm $name] getNet]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set is_clock($inst) 1
        set swappable_clock($inst) 1
    }
}
foreach bterm [$block getBTerms] {
    if {![string match {rx_fclk*} [$bterm getName]]} continue
    foreach net [nets_below [$bterm getNet]] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set is_clock([$driver getInst]) 1
        }
    }
}

# core_clk sink arrivals at SS, kept up to date as clock cells change
foreach pin [all_registers -clock core_clk -clock_pins] {
    set sink_arrival($pin) [slack_value $pin arrival_max_rise]
    set core_sink([get_full_name $pin]) $pin
}
proc clock_spread {} {
    set values [lmap pin [array names ::sink_arrival] {set ::sink_arrival($pin)}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
lassign [clock_spread] earliest latest
set skew_before [expr {$latest - $earliest}]
set insertion_before $latest

# Candidates
# Every LVT and SLVT cell goes to RVT, and an SLVT cell that cannot goes to LVT. Cells are
# tried from the largest leakage down, then by name, so the run is repeatable and the cells
# that save most get the slack first. Leakage is read at SS.
set scene [sta::cmd_scene]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    set vt [vt_of [$master getName]]
    if {$vt eq "" || [lindex $vt 1] eq "R" || ![info exists sta_cell($inst)]} continue
    if {[info exists is_clock($inst)] && ![info exists swappable_clock($inst)]} continue
    set leakage [lindex [sta::instance_power $sta_cell($inst) $scene] 2]
    lappend candidates [list $leakage [$inst getName] $inst]
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
say [format "candidates: %d LVT and SLVT cells, %d of them on the core_clk and pclk trees" \
    [llength $candidates] [llength [lmap entry $candidates {expr {[info exists is_clock([lindex $entry 2])] ? 1 : [continue]}}]]]

proc targets_of {master_name} {
    lassign [vt_of $master_name] stem tag
    set targets [list ${stem}R]
    if {$tag eq "SL"} {
        lappend targets ${stem}L
    }
    set found {}
    foreach name $targets {
        set master [$::db findMaster $name]
        if {$master ne "NULL" && [llength [get_lib_cells -quiet */$name]]} {
            lappend found $master
        }
    }
    return $found
}

# Data cells
# One cell at a time: swap, time the paths through the cell and its drivers, and swap back
# if a check fails. Timing is incremental, so each trial retimes only the cones around the cell.
set swapped {}
set rejected 0
set tried 0
foreach entry $candidates {
    set inst [lindex $entry 2]
    if {[info exists is_clock($inst)]} continue
    set original [$inst getMaster]
    set pins [concat [signal_pins $inst] [driver_pins $inst]]
    set before [slacks_of $pins]
    set slew_pins [load_pins $inst]
    set slews [slews_of $slew_pins]
    set own_setup [tcl::mathfunc::min {*}[lmap pin [signal_pins $inst] {lindex [dict get $before $pin] 0}]]
    incr tried
    if {$own_setup < $setup_margin} {
        incr rejected
        continue
    }
    set kept 0
    foreach target [targets_of [$original getName]] {
        if {![same_footprint $original $target]} continue
        $inst swapMaster $target
        if {[slacks_kept $before [slacks_of $pins]] && [slews_kept $slews [slews_of $slew_pins] $signal_slew]} {
            set kept 1
            break
        }
        $inst swapMaster $original
    }
    if {$kept} {
        dict set swapped $inst [list [$original getName] data]
    } else {
        incr rejected
    }
    if {$tried % 2000 == 0} {
        puts [format "data cells: %d tried, %d swapped, %d s" $tried [dict size $swapped] [expr {[clock seconds] - $stage_start}]]
    }
}
set data_swapped [dict size $swapped]
say [format "data cells: %d tried, %d swapped, %d left as they were, %d s" $tried $data_swapped $rejected [expr {[clock seconds] - $stage_start}]]

# Clock cells
# A slower clock cell moves every sink below it later. The sinks' register, SRAM and gate pins
# are held to the same slack rules as data cells, and the core_clk sinks below to the skew
# and insertion limits above, at SS. Cells are tried from the leaves up, so the trunk, which
# moves every sink, comes last and is mostly turned away by the pin limit.
set clock_order {}
foreach entry $candidates {
    set inst [lindex $entry 2]
    if {![info exists is_clock($inst)]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [lsort -unique [below_clock [$output getNet]]]
    lappend clock_order [list [llength $below] [$inst getName] $inst $below]
}
set clock_order [lsort -integer -index 0 [lsort -index 1 $clock_order]]
set clock_tried 0
set clock_rejected 0
foreach entry $clock_order {
    lassign $entry count name inst below
    incr clock_tried
    set pins {}
    set sinks {}
    foreach cell $below {
        foreach pin [signal_pins $cell] {
            lappend pins $pin
            set full_name [get_full_name $pin]
            if {[info exists core_sink($full_name)]} {
                lappend sinks $core_sink($full_name)
            }
        }
    }
    if {[llength $pins] > $clock_pin_limit} {
        incr clock_rejected
        continue
    }
    set pins [concat $pins [driver_pins $inst]]
    set original [$inst getMaster]
    set before [slacks_of $pins]
    set slew_pins [load_pins $inst]
    set slews [slews_of $slew_pins]
    set kept 0
    foreach target [targets_of [$original getName]] {
        if {![same_footprint $original $target]} continue
        $inst swapMaster $target
        foreach pin $sinks {
            set saved($pin) $sink_arrival($pin)
            set sink_arrival($pin) [slack_value $pin arrival_max_rise]
        }
        lassign [clock_spread] earliest latest
        if {$latest - $earliest <= max($skew_limit, $skew_before) && $latest <= max($insertion_limit, $insertion_before) \
                && [slacks_kept $before [slacks_of $pins]] && [slews_kept $slews [slews_of $slew_pins] $clock_slew_limit]} {
            set kept 1
            break
        }
        $inst swapMaster $original
        foreach pin $sinks {
            set sink_arrival($pin) $saved($pin)
        }
    }
    if {$kept} {
        dict set swapped $inst [list [$original getName] clock]
    } else {
        incr clock_rejected
    }
}
say [format "clock cells: %d tried, %d swapped, %d left as they were, %d s" $clock_tried [expr {[dict size $swapped] - $data_swapped}] \
    $clock_rejected [expr {[clock seconds] - $stage_start}]]

# rx_fclk gates
# flow/rx_tree.tcl builds the FIFO gates in SLVT, so that the trees meet the insertion limit
# with room on placement parasitics. On the routed wires each gate is tried at LVT, which leaks
# about a sixth as much, and kept when its group's latest sink stays 10 ps inside the
# specification's 150 ps at SS and its pins and driver keep the slack and slew rules above.
# A swap only makes the gate's own sinks later, so the group's latest sink is updated from them.
set rx_insertion_limit [expr {150.0 - 10.0}]
set rx_gates {}
foreach bterm [$block getBTerms] {
    if {![regexp {^rx_fclk\[([0-9]+)\]$} [$bterm getName] -> group]} continue
    set rx_latest($group) 0.0
    foreach pin [all_registers -clock rx_fclk$group -clock_pins] {
        set rx_arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $rx_arrival]} {
            error "no arrival at [get_full_name $pin] on rx_fclk$group"
        }
        set rx_sink([get_full_name $pin]) 1
        set rx_latest($group) [expr {max($rx_latest($group), $rx_arrival)}]
    }
    foreach net [nets_below [$bterm getNet]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name] && [lindex [vt_of $master_name] 1] eq "SL"} {
            lappend rx_gates [list $group [$inst getName] $inst]
        }
    }
}
set rx_groups [lsort -integer [array names rx_latest]]
set rx_latest_before [lmap group $rx_groups {format %.1f $rx_latest($group)}]
set rx_kept 0
foreach entry [lsort -index 1 $rx_gates] {
    lassign $entry group name inst
    set original [$inst getMaster]
    set target [$db findMaster "[lindex [vt_of [$original getName]] 0]L"]
    if {$target eq "NULL" || ![same_footprint $original $target]} continue
    set pins {}
    set sinks {}
    foreach cell [lsort -unique [below_clock [[$inst getFirstOutput] getNet]]] {
        foreach pin [signal_pins $cell] {
            lappend pins $pin
            if {[info exists rx_sink([get_full_name $pin])]} {
                lappend sinks $pin
            }
        }
    }
    set pins [concat $pins [driver_pins $inst]]
    set before [slacks_of $pins]
    set slew_pins [load_pins $inst]
    set slews [slews_of $slew_pins]
    $inst swapMaster $target
    set latest [tcl::mathfunc::max $rx_latest($group) {*}[lmap pin $sinks {slack_value $pin arrival_max_rise}]]
    if {$latest <= $rx_insertion_limit && [slacks_kept $before [slacks_of $pins]] \
            && [slews_kept $slews [slews_of $slew_pins] $clock_slew_limit]} {
        set rx_latest($group) $latest
        dict set swapped $inst [list [$original getName] rx_gate]
        incr rx_kept
    } else {
        $inst swapMaster $original
    }
}
say [format "rx_fclk gates: %d tried, %d to LVT; latest sink at SS %s ps before, %s ps after, limit %.0f ps; %d s" \
    [llength $rx_gates] $rx_kept [join $rx_latest_before /] [join [lmap group $rx_groups {format %.1f $rx_latest($group)}] /] \
    $rx_insertion_limit [expr {[clock seconds] - $stage_start}]]

# Design check
# Each trial timed only the pins around its cell. A path that no trial looked at can still
# have moved, so the design's worst setup and hold paths are searched, and every swapped cell
# on a net of a path under the line is swapped back, until none is left.
proc swapped_on {paths} {
    set found {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net eq ""} continue
            foreach iterm [[sta::sta_to_db_net $net] getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $::swapped $inst]} {
                    dict set found $inst 1
                }
            }
        }
    }
    dict keys $found
}

set undone 0
for {set pass 1} {$pass <= 10} {incr pass} {
    set setup_now [worst_of max SS]
    set hold_now [worst_of min FF]
    if {$setup_now >= $setup_before - $wns_tolerance && $hold_now >= $hold_before} break
    set late [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {min($setup_before - $wns_tolerance, $setup_margin)}]]
    set early [find_timing_paths -path_delay min -corner FF -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_before - 0.05}]]
    set offenders [swapped_on [concat $late $early]]
    if {![llength $offenders]} {
        error "setup WNS $setup_now ps and hold WNS $hold_now ps, against $setup_before and $hold_before before, with no swapped cell on the worst paths"
    }
    foreach inst $offenders {
        $inst swapMaster [$db findMaster [lindex [dict get $swapped $inst] 0]]
        dict unset swapped $inst
        incr undone
    }
    puts "design check $pass: $setup_now ps setup, $hold_now ps hold, [llength $offenders] cells swapped back"
}
set setup_after [worst_of max SS]
set hold_after [worst_of min FF]
if {$setup_after < $setup_before - $wns_tolerance || $hold_after < $hold_before} {
    error "setup WNS $setup_after ps and hold WNS $hold_after ps after 10 passes, against $setup_before and $hold_before before"
}

# Slew
# Each trial looked at the loads of its own cell only, and a slower edge there also slows the
# next cell's output a little, so the whole design is checked once more.
set slew_ratio_after [sta::max_slew_check_slack_limit]
set tree_slew_after [lindex [clock_slew_summary $tree_nets] 0]
if {$slew_ratio_after < min($slew_ratio_before, 0.05) || $tree_slew_after > max($tree_slew_before, $clock_slew_limit)} {
    error [format "worst signal slew slack %.1f%% of the limit (%.1f%% before), worst core_clk and pclk slew %.1f ps (%.1f ps before)" \
        [expr {100 * $slew_ratio_after}] [expr {100 * $slew_ratio_before}] $tree_slew_after $tree_slew_before]
}

# Results
foreach pin [array names sink_arrival] {
    set sink_arrival($pin) [slack_value $pin arrival_max_rise]
}
lassign [clock_spread] earliest latest
set by_kind {}
dict for {inst values} $swapped {
    lassign $values from role
    set key "$role [lindex [vt_of $from] 1] [lindex [vt_of [[$inst getMaster] getName]] 1]"
    dict incr by_kind $key
}
say "cells swapped by role and threshold voltage, from and to:"
foreach key [lsort [dict keys $by_kind]] {
    say [format "  %-8s %-4s -> %-4s %6d" {*}$key [dict get $by_kind $key]]
}
say [format "  swapped back by the design check: %d" $undone]
foreach key $footprint_misses {
    say "  not swapped, footprints differ: $key"
}
say [format "setup WNS at SS: %.1f ps before, %.1f ps after" $setup_before $setup_after]
say [format "hold WNS at FF: %.1f ps before, %.1f ps after" $hold_before $hold_after]
say [format "worst signal slew slack: %.1f%% of the limit before, %.1f%% after" [expr {100 * $slew_ratio_before}] [expr {100 * $slew_ratio_after}]]
say [format "worst core_clk and pclk slew at SS: %.1f ps before, %.1f ps after" $tree_slew_before $tree_slew_after]
say [format "core_clk at SS: skew %.1f ps before, %.1f ps after; insertion %.1f ps before, %.1f ps after" \
    $skew_before [expr {$latest - $earliest}] $insertion_before $latest]
timing_summary after $report_file
say "leakage stage: [expr {[clock seconds] - $stage_start}] s"

# The wires are untouched, so the input's extraction still describes the design.
write_db $out_dir/$design.odb
