# Floorplan and scan targets on the placed design

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

set design_file build/flow$suffix/place/berounka_tmux.odb
if {[info exists ::env(FLOORPLAN_DESIGN)]} {
    set design_file $::env(FLOORPLAN_DESIGN)
}
set settings_file flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings_file $::env(FLOW_SETTINGS)
}

# Specification targets
set target_utilisation 0.54
set target_aspect 0.75
set min_south_strip 15.0
set top_signal_layer M7
set west_ports {rx_*}
set east_ports {slot*}
set south_ports {core_clk core_rst_n xing_* pclk presetn paddr* psel penable pwrite pwdata* prdata* pready
    pslverr scan_* test_mode}

# The die side moves in steps of two rows, which shifts the utilisation by up to about half a point.
set utilisation_tolerance 0.01

set checks 0
set misses 0

proc report {name ok detail} {
    global checks misses
    incr checks
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr misses
    }
}

# A check that stops with an error is a miss.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not be checked: $message"
    }
}

# Settings and design
set loaded [catch {
    source $settings_file
    if {[string match *.def $design_file]} {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_lef $macro_lef
        read_def $design_file
    } else {
        read_db $design_file
    }
} message]
if {$loaded} {
    puts "FAIL  cannot read $settings_file and $design_file: $message"
    exit 1
}
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Scan chain k runs on the clock in position k, as the shift constraints assume: one chain on
# each rx_fclk, one on pclk and the rest on core_clk.
set groups [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {rx_fclk\[*}]]
set chain_clocks [lrepeat [expr {7 - $groups}] core_clk]
for {set group 0} {$group < $groups} {incr group} {
    lappend chain_clocks "rx_fclk\[$group\]"
}
lappend chain_clocks pclk

# Two banks, one SRAM each, per lane group: one row of the two columns each
set macros_per_column $groups
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Settings against the specification
check settings {
    set faults {}
    if {abs($utilisation - $target_utilisation) > 1e-6} {
        lappend faults "utilisation $utilisation"
    }
    if {abs($aspect - $target_aspect) > 1e-6} {
        lappend faults "aspect $aspect"
    }
    if {$south_strip < $min_south_strip} {
        lappend faults "south strip $south_strip um"
    }
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > $top_level} {
        lappend faults "top signal layer $max_signal_layer"
    }
    if {[[$tech findLayer $min_signal_layer] getRoutingLevel] < 1} {
        lappend faults "bottom signal layer $min_signal_layer"
    }
    report settings [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {, }] : \
        "utilisation $utilisation, width to height $aspect, south strip $south_strip um, signals $min_signal_layer to $max_signal_layer"}]
}

# Utilisation
# The cells at placement, grown by the flow's allowance for the tree and repair, must fill the
# core to the target.
check utilisation {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set placed [expr {($cell_area + $macro_area) / $core_area}]
    set projected [expr {($cell_area * (1.0 + $growth) + $macro_area) / $core_area}]
    report utilisation [expr {abs($projected - $target_utilisation) <= $utilisation_tolerance}] \
        [format "%.1f%% placed, %.1f%% with the %.0f%% allowance, target %.0f%%" [expr {100 * $placed}] \
        [expr {100 * $projected}] [expr {100 * $growth}] [expr {100 * $target_utilisation}]]
}

# Outline
check outline {
    set width [um [$die dx]]
    set height [um [$die dy]]
    set ratio [expr {$width / $height}]
    report outline [expr {abs($ratio - $target_aspect) <= 0.005}] \
        [format "die %.2f x %.2f um, width to height %.3f" $width $height $ratio]
}

# Macro columns
# Bank 2g is in the left column and bank 2g+1 in the right, in row g from the south. The left
# column is mirrored so that the pins of both columns face the channel between them.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
check "macro columns" {
    set faults {}
    array unset rows
    set left 0
    set right 0
    foreach inst $macros {
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_sum 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pins
        }
        if {!$pins} {
            lappend faults "[$inst getName] has no signal pins"
            continue
        }
        set pin_x [expr {$pin_sum / $pins}]
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {g_bank\[(\d+)\]} $name -> bank]} {
            lappend faults "$name belongs to no bank"
        } elseif {($bank % 2 == 0) != ($middle < $centre_x)} {
            lappend faults "bank $bank in the wrong column"
        } else {
            lappend rows([expr {$bank % 2}]) [list $bank [$box yMin]]
        }
        if {$middle < $centre_x} {
            incr left
            if {[$inst getOrient] ne "MY" || $pin_x <= $middle} {
                lappend faults "[$inst getName] [$inst getOrient] in the left column"
            }
        } else {
            incr right
            if {[$inst getOrient] ne "R0" || $pin_x >= $middle} {
                lappend faults "[$inst getName] [$inst getOrient] in the right column"
            }
        }
    }
    foreach column [array names rows] {
        set by_height [lmap entry [lsort -integer -index 1 $rows($column)] {lindex $entry 0}]
        if {$by_height ne [lsort -integer $by_height]} {
            lappend faults "banks [join $by_height {, }] from south to north"
        }
    }
    if {$left != $macros_per_column || $right != $macros_per_column} {
        lappend faults "$left macros on the left and $right on the right"
    }
    report "macro columns" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {, }] : \
        "$left MY on the left, $right R0 on the right, banks in order, pins to the channel"}]
}

# Keep-outs
check halos {
    set halo_x [expr {round($macro_halo_x * $dbu)}]
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set intruders 0
    set example ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone name x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                incr intruders
                set example "[$inst getName] in the halo of $name"
                break
            }
        }
    }
    report halos [expr {!$intruders}] [expr {$intruders ? "$intruders cells, such as $example" : \
        "no cell within $macro_halo_x um (x) or $macro_halo_y um (y) of a macro"}]
}

check "macro spacing" {
    set faults {}
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            if {$gap_x < 2 * $macro_halo_x * $dbu && $gap_y < 2 * $macro_halo_y * $dbu} {
                lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
            }
        }
    }
    report "macro spacing" [expr {![llength $faults]}] [expr {[llength $faults] ? "halos overlap: [join $faults {, }]" : \
        "every pair at least two halos apart"}]
}

check "south strip" {
    set lowest [$core yMax]
    foreach inst $macros {
        set lowest [expr {min($lowest, [[$inst getBBox] yMin] - round($macro_halo_y * $dbu))}]
    }
    set strip [um [expr {$lowest - [$core yMin]}]]
    report "south strip" [expr {$strip >= $min_south_strip}] \
        [format "%.2f um below the lowest macro halo, at least %.0f um" $strip $min_south_strip]
}

# Pin sides
check "pin sides" {
    set faults {}
    set counts [dict create west 0 east 0 south 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side ""
        foreach {edge patterns} [list west $west_ports east $east_ports south $south_ports] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set side $edge
                }
            }
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend faults "$name not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        if {$side eq ""} {
            lappend faults "$name has no side"
        } elseif {$nearest ne $side} {
            lappend faults "$name on the $nearest edge"
        } else {
            dict incr counts $side
        }
    }
    report "pin sides" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] {, }] : \
        "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south"}]
}

# Routing layers
# Supply pins come from the top on M8 and M9, so only signal pins and wires are held to M7.
check "routing layers" {
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set faults {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} {
                    lappend faults "pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }
    set block_top [$block getMaxRoutingLayer]
    if {$block_top > $top_level} {
        lappend faults "routing allowed up to level $block_top"
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        incr wired
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != 13} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend faults "net [$net getName] on [$layer getName]"
                break
            }
        }
    }
    report "routing layers" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] {, }] : \
        "signal pins and $wired routed nets on $top_signal_layer or below"}]
}

# Scan flops
set scan_flops {}
check "scan flops" {
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend scan_flops $inst
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC_DFF)} $master]} {
            lappend plain "[$inst getName] ($master)"
        }
    }
    if {![llength $scan_flops] && ![llength $plain]} {
        error "no register found"
    }
    report "scan flops" [expr {![llength $plain]}] [expr {[llength $plain] ? \
        "[llength $plain] without scan, such as [lindex $plain 0]" : "all [llength $scan_flops] registers are scan flops"}]
}

# Scan chains
# A chain runs from scan_in[k] through SI and QN pins, with buffers or inverters between them,
# to scan_out[k]. Before stitching every SI is on its own flop's QN.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The cell that drives a net, through buffers and inverters
proc source_cell {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![is_repeater $cell]} {
            return $cell
        }
        set net [[repeater_input $cell] getNet]
    }
    return ""
}

# The clock port behind a register, through clock gates, buffers and inverters
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[repeater_input $cell] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan inputs and scan_out ports that a net reaches, through buffers and inverters
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} continue
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_repeater $cell]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follow each chain from its scan_in and return what is wrong with it
proc trace_chains {scan_ins} {
    global chain_clocks scan_flops
    set faults {}
    set on_chain 0
    set lengths {}
    foreach {chain bterm} [lsort -stride 2 -integer -index 0 $scan_ins] {
        set expected [lindex $chain_clocks $chain]
        set clocks {}
        set length 0
        set last ""
        set sinks [scan_sinks [$bterm getNet]]
        while {1} {
            if {[llength $sinks] != 1} {
                lappend faults "chain $chain forks or stops after [expr {$last eq "" ? "scan_in" : $last}]"
                break
            }
            set sink [lindex $sinks 0]
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends at [$sink getName]"
                }
                break
            }
            set inst [$sink getInst]
            if {[info exists seen([$inst getName])]} {
                lappend faults "chain $chain loops at [$inst getName]"
                break
            }
            set seen([$inst getName]) $chain
            incr length
            set last [$inst getName]
            set clock [clock_source $inst]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            set sinks [scan_sinks [[$inst findITerm QN] getNet]]
        }
        # The crossing check rejects a synchroniser stage that drives anything but the next stage.
        if {[regexp {u_sync[^.]*\.stage_q\[0\]} [string map {\\ {}} $last]]} {
            lappend faults "chain $chain ends on synchroniser stage $last"
        }
        if {[llength $clocks] != 1} {
            lappend faults "chain $chain mixes clocks [join $clocks {, }]"
        } elseif {[lindex $clocks 0] ne $expected} {
            lappend faults "chain $chain runs on [lindex $clocks 0], not $expected"
        }
        incr on_chain $length
        lappend lengths $length
    }
    if {[llength $scan_ins] / 2 != [llength $chain_clocks]} {
        lappend faults "[expr {[llength $scan_ins] / 2}] chains, not [llength $chain_clocks]"
    }
    if {$on_chain != [llength $scan_flops]} {
        lappend faults "$on_chain of [llength $scan_flops] scan flops on a chain"
    }
    return [list $faults $lengths]
}

check "scan chains" {
    set scan_ins {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
            lappend scan_ins $chain $bterm
        }
    }
    set stitched 0
    foreach {chain bterm} $scan_ins {
        if {[llength [scan_sinks [$bterm getNet]]]} {
            set stitched 1
        }
    }
    set faults {}
    if {!$stitched} {
        foreach inst $scan_flops {
            if {[source_cell [[$inst findITerm SI] getNet]] ne $inst} {
                lappend faults "[$inst getName] SI is neither stitched nor on its QN"
            }
        }
        report "scan chains" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {, }] : \
            "not stitched yet, every SI on its own QN"}]
    } else {
        lassign [trace_chains $scan_ins] faults lengths
        report "scan chains" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {, }] : \
            "[llength $lengths] chains of [join $lengths {, }] flops, each on one clock"}]
    }
}


puts "floorplan: [expr {$checks - $misses}] of $checks checks met"
if {$misses} {
    exit 1
}
