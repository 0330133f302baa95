source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
source flow/clock_slew.tcl
set_thread_count $threads
set out_dir $build_dir/eco
file mkdir $out_dir

# Rounds
# A clock repeater added here has no extracted wire until the design is routed and extracted
# again, so repair in its round times those clocks without wires. On the r12 layout one round
# with 9 clock repeaters ended at -8.4 ps of setup and 32 hold misses down to -8.0 ps. The
# stage therefore runs twice (ECO_ROUND 1 and 2, each in a session of its own), and the second
# round repairs timing only.
set round $::env(ECO_ROUND)
if {$round == 1} {
    file delete $out_dir/timing.rpt
    set input_db $out_dir/named.odb
    set input_spef $out_dir/routed.spef
    set output_db $out_dir/round1.odb
    set output_spef $out_dir/round1.spef
    set label routed
} else {
    set input_db $out_dir/round1.odb
    set input_spef $out_dir/round1.spef
    set output_db $out_dir/$design.odb
    set output_spef $out_dir/repaired.spef
    set label round1
}

read_db $input_db
set block [ord::get_db_block]
load_timing

# Timing on the routed wires
# The extracted parasitics are read for each corner, since an extraction in the session
# annotates only one of the two. Extraction drops the router's patches from the database in
# memory, so the routed design is extracted in a session of its own, and the repaired one only
# after it has been written.
set rc_rules $platform_dir/rcx_patterns.rules
proc read_parasitics {file} {
    foreach corner {SS FF} {
        read_spef -corner $corner $file
    }
}
read_parasitics $input_spef
timing_summary $label $out_dir/timing.rpt

proc timing_violations {hold_margin} {
    set count 0
    foreach corner {SS FF} {
        incr count [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000]]
        incr count [llength [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 100000]]
    }
    return $count
}

# Repair round
# Only cells that repair adds or resizes may move: every other cell is locked around
# legalisation. The nets whose pins changed are routed again from the incremental global route.
# Hold is repaired to a 3 ps margin here: since extraction runs in a session of its own, this
# stage's hold slack came within 0.4 ps of sign-off's (r11: +1.8 ps here, +1.4 ps at sign-off).
# Global route keeps a 12 ps margin, so few endpoints reach this round.
# In r11 one select net of 101 pins in a lane FIFO read 218 ps of slew on global-route
# parasitics and 324 ps (SS) to 334 ps (FF) once extracted, against the 320 ps limit, so slew
# is repaired here on the extracted wires, with a 5% margin for sign-off's own extraction.
set hold_margin 3
set slew_margin 5
set router_violations 0
set slew_ratio [sta::max_slew_check_slack_limit]
set timing_count [timing_violations $hold_margin]
puts [format "%s: worst slew slack %.1f%% of the limit, %d setup and hold endpoints to repair" \
    $label [expr {100.0 * $slew_ratio}] $timing_count]
# Clock pins are held to 60 ps at TT by sign-off. In r12 one leaf net that the tree stage had
# read at 74 ps on placement parasitics read 69.7 ps at SS and 67.3 ps at TT once extracted, so
# clock nets over 57 ps at SS on the extracted wires are mended here (flow/clock_slew.tcl).
set clock_threshold 57
set clock_nets [all_clock_nets]
lassign [clock_slew_summary $clock_nets] clock_slew clock_pins clock_where
set line [format "%s: worst clock slew %.1f ps at SS over %d clock-tree pins, at %s" $label $clock_slew $clock_pins $clock_where]
puts $line
set report [open $out_dir/timing.rpt a]
puts $report $line
close $report
set mend_clocks [expr {$round == 1 && $clock_slew > $clock_threshold}]
set eco_repair [expr {$slew_ratio < $slew_margin / 100.0 || $timing_count > 0 || $mend_clocks}]
if {$eco_repair} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$mend_clocks} {
        lassign [mend_clock_slew $clock_nets $clock_threshold clkslew] repeaters resized
        puts "ECO clock slew: $repeaters repeaters, $resized drivers resized, $::clock_slew_fixed fixed drivers left as placed"
    }
    repair_design -slew_margin $slew_margin -cap_margin 5
    if {$timing_count} {
        repair_timing -setup -repair_tns 100
        repair_timing -hold -hold_margin $hold_margin
    }
    # No stage before this one locks a cell, so every locked cell is one of ours. A locked cell
    # counts as fixed in the database, and in a trial the cells of the first round were still
    # locked in the second, where a resized buffer could not move off a flop.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            if {$status eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        } elseif {$status in {PLACED LOCKED}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    adopt_buffers
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt
    puts "ECO: [llength $changed] cells added or resized, [llength $nets] nets with new guides"
    # Every signal wire is taken up and the whole design routed again on the guides. Routing
    # only the touched nets stopped in r11 and in a trial of the reordered design on pins with
    # no access point (DRT-1231), on scan-enable pins of untouched flops, and after destroying
    # those cells' nets and routing again it ended with 52 and 11 shorts.
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "ECO: wires of $destroyed nets taken up"
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    detailed_route -output_drc $out_dir/drc.rpt -or_seed 1 -verbose 1
    set router_violations [detailed_route_num_drvs]
    global_connect
    check_placement -verbose
    write_db $output_db
    extract_parasitics -ext_model_file $rc_rules
    write_spef $output_spef
    read_parasitics $output_spef
    timing_summary "repaired $round" $out_dir/timing.rpt
    lassign [clock_slew_summary [all_clock_nets]] clock_slew clock_pins clock_where
    set line [format "repaired $round: worst clock slew %.1f ps at SS over %d clock-tree pins, at %s" $clock_slew $clock_pins $clock_where]
    puts $line
    set report [open $out_dir/timing.rpt a]
    puts $report $line
    close $report
} else {
    file copy -force $input_db $output_db
    file copy -force $input_spef $output_spef
}
timing_reports $out_dir
if {$router_violations} {
    error "ECO left $router_violations router violations"
}
