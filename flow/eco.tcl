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

# Route attempts after the first
# A second detailed_route in one session starts from the router's state of the first, so in r21
# and r23 every later attempt, the full route included, ended with the violations of the one
# before (37 and 574). A failed route therefore writes the design with the failing nets taken
# up, and make runs the round again in a new session (ECO_ATTEMPT 2 and on), which only routes.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set resume_db $out_dir/resume$round.odb
set resume_log $out_dir/resume$round.txt
if {$attempt > 1} {
    set input_db $resume_db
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
if {$attempt == 1} {
    read_parasitics $input_spef
    timing_summary $label $out_dir/timing.rpt
}

proc timing_violations {hold_margin} {
    set count 0
    foreach corner {SS FF} {
        incr count [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000]]
        incr count [llength [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 100000]]
    }
    return $count
}

# Cells, pins and nets that repair changes
proc place_of {inst} {
    list {*}[$inst getLocation] [$inst getOrient]
}

proc pins_of {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort $pins
}

proc signal_nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Standard cells whose box lies within the margin (um) of one of the given cells, found
# through 10 um bins
proc cells_near {cells margin} {
    set block [ord::get_db_block]
    set bin 10000
    set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                lappend bins($x,$y) $inst
            }
        }
    }
    set found {}
    foreach cell $cells {
        set box [$cell getBBox]
        set x1 [expr {[$box xMin] - $reach}]
        set y1 [expr {[$box yMin] - $reach}]
        set x2 [expr {[$box xMax] + $reach}]
        set y2 [expr {[$box yMax] + $reach}]
        for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
            for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
                if {![info exists bins($x,$y)]} continue
                foreach inst $bins($x,$y) {
                    if {$inst eq $cell || [dict exists $found $inst]} continue
                    set other [$inst getBBox]
                    if {[$other xMin] <= $x2 && [$other xMax] >= $x1 && [$other yMin] <= $y2 && [$other yMax] >= $y1} {
                        dict set found $inst 1
                    }
                }
            }
        }
    }
    dict keys $found
}

# Gap in um between a cell and the nearest of the given cells
proc gap_to {inst cells} {
    set box [$inst getBBox]
    set best ""
    foreach cell $cells {
        set other [$cell getBBox]
        set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
        set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
        set gap [expr {max($dx, $dy)}]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    expr {$best eq "" ? -1 : $best / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Nets and cells named by the router's violation report
proc drc_nets {file} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $file]} {
        error "no router violation report $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {![string match *srcs:* $line]} continue
        foreach {all kind name} [regexp -all -inline {(net|inst):(\S+)} $line] {
            if {$kind eq "net"} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            } else {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    lappend nets {*}[signal_nets_of $inst]
                }
            }
        }
    }
    lsort -unique $nets
}

proc detailed_route_once {} {
    global out_dir
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -or_seed 1 -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    list $failed $message $text
}

# Every signal wire taken up, and the whole design routed again from a new global route
# It routes globally from scratch, as the global route stage does, and runs only as the first
# route of a session.
proc route_full {} {
    set block [ord::get_db_block]
    set destroyed [destroy_wires [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]]
    puts "ECO: wires of $destroyed nets taken up"
    set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer 0.25
    global_route -congestion_iterations 50 -congestion_report_file $::out_dir/congestion_full.rpt
    lassign [detailed_route_once] failed message
    if {$failed} {
        error "ECO detailed route: $message"
    }
}

# One route attempt in this session
# When the router stops on a pin without access point (DRT-1231), the nets of that pin's cell
# are taken up. When it ends with violations, the nets in them are taken up. Either way the
# design is written for the next attempt, and the stage exits with status 3. The last attempt,
# or one whose violation count did not fall, routes the whole design again from a new global
# route. In r11 a route of the touched nets alone stopped on such pins and, once their cells'
# nets were taken up, ended with 52 shorts.
proc route_attempt {moved} {
    global attempt route_attempts out_dir resume_db resume_log
    set full [expr {$::env(ECO_ROUTE) eq "full" || $attempt >= $route_attempts}]
    set previous ""
    if {$attempt > 1 && [file exists $resume_log]} {
        set channel [open $resume_log]
        lassign [read $channel] previous previous_full
        close $channel
        set full [expr {$full || $previous_full}]
    }
    if {$full} {
        route_full
        return "full reroute at attempt $attempt"
    }
    set block [ord::get_db_block]
    set start [clock seconds]
    lassign [detailed_route_once] failed message text
    set elapsed [expr {[clock seconds] - $start}]
    if {$failed} {
        if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
            error "ECO detailed route: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "ECO detailed route: no instance $inst_name"
        }
        set count [destroy_wires [signal_nets_of $inst]]
        puts [format "ECO route %d: stopped after %d s, pin %s/%s without access point, %.2f um from a new or moved cell; %d nets of its cell taken up" \
            $attempt $elapsed $inst_name $pin_name [gap_to $inst $moved] $count]
        set violations ""
    } else {
        set violations [detailed_route_num_drvs]
        puts "ECO route $attempt: $violations violations after $elapsed s"
        if {!$violations} {
            return "incremental route at attempt $attempt"
        }
        set nets [drc_nets $out_dir/drc.rpt]
        puts "ECO route $attempt: [destroy_wires $nets] nets in violations taken up"
    }
    # A count that does not fall is not worth another incremental attempt.
    set next_full [expr {$violations ne "" && $previous ne "" && $violations >= $previous}]
    set channel [open $resume_log w]
    puts $channel [list [expr {$violations eq "" ? 1000000 : $violations}] $next_full]
    close $channel
    write_db $resume_db
    puts "ECO route $attempt: design written for attempt [expr {$attempt + 1}] in a new session"
    exit 3
}

# The routed round written, extracted and timed
proc finish_round {} {
    global output_db output_spef rc_rules round out_dir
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
    timing_reports $out_dir
    if {$router_violations} {
        error "ECO left $router_violations router violations"
    }
}

# Repair round
# Only cells that repair adds or resizes may move: every other cell is locked around
# legalisation. The nets whose pins changed are routed again from the incremental global route.
# Hold is repaired to a 3 ps margin here: since extraction runs in a session of its own, this
# stage's hold slack came within 0.4 ps of sign-off's (r11: +1.8 ps here, +1.4 ps at sign-off),
# and the incremental route moved it by 0.1 ps in the second round (r16: +3.1 to +3.2 ps).
# Global route keeps a 12 ps margin, so few endpoints reach this round.
# In r11 one select net of 101 pins in a lane FIFO read 218 ps of slew on global-route
# parasitics and 324 ps (SS) to 334 ps (FF) once extracted, against the 320 ps limit, so slew
# is repaired here on the extracted wires, with a 5% margin for sign-off's own extraction.
set hold_margin 3
set slew_margin 5
set neighbour_margin 0.3
set route_attempts 4
# ECO_ROUTE=full takes up every signal wire in each round and routes the whole design again,
# as the stage did up to r14. Hold then moved by a few ps after repair (r16).
if {![info exists ::env(ECO_ROUTE)]} {
    set ::env(ECO_ROUTE) incremental
}
set router_violations 0
if {$attempt > 1} {
    puts "ECO round $round, attempt $attempt: routing only, from [file tail $input_db]"
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    set route_path [route_attempt {}]
    puts "ECO route: $route_path"
    finish_round
    exit
}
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
    set places {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [place_of $inst]
    }
    set net_pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set net_pins [$net getName] [pins_of $net]
    }
    set round_start [clock seconds]
    # The global route stage's capacity reduction holds here too. Without it the incremental
    # guides of r21 used the full capacity of each layer, and the router could not end clean.
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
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
    timing_summary "repair $round" $out_dir/timing.rpt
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
    global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

    # Nets to route again
    # A net is routed again when its pins changed or one of its cells was added, resized or
    # moved. New nets have no wire and are routed anyway.
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [dict get $before $name] ne [[$inst getMaster] getName] \
            || [dict get $places $name] ne [place_of $inst]} {
            lappend moved $inst
        }
    }
    set reroute {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins_of $net]} {
            dict set reroute $name $net
        }
    }
    foreach inst $moved {
        foreach net [signal_nets_of $inst] {
            dict set reroute [$net getName] $net
        }
    }
    set touched [dict size $reroute]

    # Neighbours of the new and moved cells
    # A cell beside a new or moved one can lose the access point that its old wires use, and
    # the router then stops on that pin (DRT-1231), as in r11 beside new hold buffers. Every
    # net of a cell within 0.3 um of a new or moved cell, which takes the abutting cells in
    # its row and the cells above and below, is routed again. In r16 no round met DRT-1231,
    # with or without these nets, which cost about 3 minutes a round.
    set neighbours [cells_near $moved $neighbour_margin]
    foreach inst $neighbours {
        foreach net [signal_nets_of $inst] {
            dict set reroute [$net getName] $net
        }
    }
    puts [format "ECO: %d cells added, resized or moved, %d nets changed, %d neighbour cells, %d nets routed again" \
        [llength $moved] $touched [llength $neighbours] [dict size $reroute]]
    destroy_wires [dict values $reroute]
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    set route_path [route_attempt $moved]
    puts "ECO route: $route_path, [expr {[clock seconds] - $round_start}] s since repair began"
    finish_round
} else {
    file copy -force $input_db $output_db
    file copy -force $input_spef $output_spef
    timing_reports $out_dir
}
