source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set out_dir $build_dir/cts
file mkdir $out_dir

set input_db [expr {[info exists ::env(CTS_INPUT_DB)] ? $::env(CTS_INPUT_DB) : "$build_dir/stitch/$design.odb"}]
read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]

# LVT root gates
# Each root gate drives up to 180 um of wire to the first buffer of its branch, so it is
# taken at four times the drive of the mapped gate. Behind the row taps of the 16-lane die the
# gates are SLVT, for 7 ps of the latest branch.
set root_gate_pattern {u_gate_(sram|datapath|writer|page_table|data|select|regs|sync|fifo_read)\.u_icg$}
set clock_pin [$block findBTerm core_clk]
set root_gates {}
foreach iterm [[$clock_pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp $root_gate_pattern [string map {\\ {}} [$inst getName]]]} continue
    $inst swapMaster [$db findMaster [expr {$core_clock_plan eq "row_taps" ? "ICGx4_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_L"}]]
    lappend root_gates $inst
}
puts "root gates resized: [llength $root_gates]"

# Trunk buffers
# The root gates get a trunk buffer of their own, and the ungated sinks another, so that the
# tree builder never sees a root gate as a sink and the gated branches start at the pin.
set clock_net [$clock_pin getNet]
set trunk_buffers {}
set gate_buffer_master [expr {$core_clock_plan eq "row_taps" ? "BUFx16f_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_L"}]
foreach {buffer_name net_name master} [list \
    core_clk_gate_buffer core_clk_gates $gate_buffer_master \
    core_clk_free_buffer core_clk_free BUFx12f_ASAP7_75t_L \
] {
    set buffer [odb::dbInst_create $block [$db findMaster $master] $buffer_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    lappend trunk_buffers $buffer
}
set gate_net [$block findNet core_clk_gates]
set free_net [$block findNet core_clk_free]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_buffers $inst] >= 0} continue
    $iterm disconnect
    $iterm connect [expr {[lsearch -exact $root_gates $inst] >= 0 ? $gate_net : $free_net}]
}

# Trunk up the channel
# With four macro rows the farthest sinks lie up to 280 um from the pin, too far for root gates
# packed at the pin. A tap buffer at the middle of each macro row drives the root gates of that
# row, packed beside it, and every root gate moves to the tap of the row that holds the centre
# of its registers, so that it drives only its own row's branch. Trunk buffers on the channel
# centre line divide the way from the pin to the top tap into equal segments, one fewer than
# the rows, so that no trunk net needs a repeater for slew, and each tap hangs on the segment
# that passes it. In trial r34 a trunk buffer at every row took 27 to 32 ps a stage, root gates
# hung on the trunk itself about 41 ps, and segments of two rows got repeaters from the slew
# mending. Root gates placed at their registers needed a repeater on every tap net and were
# 15 ps later, so only the gates of the east band's registers (the slot staging) go there, at
# their tap's height.
set row_taps {}
set tap_gates {}
set trunk_places {}
set east_gates {}
if {$core_clock_plan eq "row_taps"} {
    set row_centres [lsort -integer -unique [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2 : [continue]}
    }]]
    set east_edge [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : [continue]}
    }]]
    set pin_y [[$block getCoreArea] yMin]
    set segments [expr {[llength $row_centres] - 1}]
    set segment_nets [list $gate_net]
    set segment_ends {}
    for {set segment 1} {$segment < $segments} {incr segment} {
        set y [expr {$pin_y + $segment * ([lindex $row_centres end] - $pin_y) / $segments}]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] core_clk_trunk_$segment]
        set net [odb::dbNet_create $block core_clk_trunk_$segment]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [lindex $segment_nets end]
        [$buffer findITerm Y] connect $net
        lappend segment_nets $net
        lappend segment_ends $y
        lappend trunk_buffers $buffer
        dict set trunk_places $buffer $y
    }
    set row_nets {}
    foreach centre $row_centres {
        set row [llength $row_nets]
        set segment [llength [lmap y $segment_ends {expr {$y < $centre ? $y : [continue]}}]]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] core_clk_tap_$row]
        set net [odb::dbNet_create $block core_clk_row_$row]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [lindex $segment_nets $segment]
        [$buffer findITerm Y] connect $net
        lappend row_nets $net
        lappend trunk_buffers $buffer
        dict set row_taps $row [list $centre $buffer]
    }
    # Places of the registers behind a net, through the fine gates below it
    proc register_places {net} {
        set places {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend places {*}[register_places [[$inst findITerm GCLK] getNet]]
            } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
                lappend places [$inst getLocation]
            }
        }
        return $places
    }
    foreach inst $root_gates {
        set places [register_places [[$inst findITerm GCLK] getNet]]
        if {![llength $places]} {
            error "root gate [$inst getName] clocks no register"
        }
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
        set best 0
        foreach row [dict keys $row_taps] {
            if {abs([lindex [dict get $row_taps $row] 0] - $y) < abs([lindex [dict get $row_taps $best] 0] - $y)} {
                set best $row
            }
        }
        set clock_iterm [$inst findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect [lindex $row_nets $best]
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
        if {$x > $east_edge} {
            dict set east_gates $inst [list $x [lindex [dict get $row_taps $best] 0]]
        } else {
            dict lappend tap_gates $best $inst
        }
    }
    dict for {row gates} $tap_gates {
        puts "trunk tap $row: [llength $gates] root gates"
    }
    puts "root gates in the east band: [dict size $east_gates]"
}

# Root cluster at the pin
# Root gates and trunk buffers are packed in rows on the core's south edge, centred on the
# core_clk pin, and legalised before the tree so that every gated branch starts there. With the
# row taps, only the two trunk buffers stay at the pin, each tap buffer and its gates are packed
# the same way at the tap, and each trunk buffer stands alone on the centre line.
set core [$block getCoreArea]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set cluster_cells [concat $trunk_buffers $root_gates]
set cell_width [tcl::mathfunc::max {*}[lmap inst $cluster_cells {[$inst getMaster] getWidth}]]
set cell_height [[[lindex $trunk_buffers 0] getMaster] getHeight]
set per_row 8
set left [expr {$pin_x - $per_row * $cell_width / 2}]
set site_dbu [expr {round($site_width * [$block getDefUnits])}]
set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_dbu) * $site_dbu}]
set clusters [list [$core yMin] [expr {$core_clock_plan eq "row_taps" ? [lrange $trunk_buffers 0 1] : $cluster_cells}]]
dict for {row tap} $row_taps {
    lassign $tap centre buffer
    set bottom [expr {[$core yMin] + (($centre - [$core yMin]) / $cell_height) * $cell_height}]
    lappend clusters $bottom [concat $buffer [expr {[dict exists $tap_gates $row] ? [dict get $tap_gates $row] : ""}]]
}
dict for {buffer y} $trunk_places {
    lappend clusters [expr {[$core yMin] + (($y - [$core yMin]) / $cell_height) * $cell_height}] [list $buffer]
}
foreach {bottom cells} $clusters {
    set index 0
    foreach inst $cells {
        set x [expr {$left + ($index % $per_row) * $cell_width}]
        set y [expr {$bottom + ($index / $per_row) * $cell_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
    }
}
dict for {inst place} $east_gates {
    lassign $place x y
    $inst setLocation [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}] \
        [expr {[$core yMin] + (($y - [$core yMin]) / $cell_height) * $cell_height}]
    $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $max_displacement
# The tree builder moves each clock gate to the middle of its loads, without a message, so the
# cluster is held FIRM from here on.
foreach inst $cluster_cells {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "cluster %-44s %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Fine clock gates
# Every gate below the root gates is taken at twice the drive of the mapped ICGx1, and LVT like
# the trees, which takes about 20 ps off the latest core_clk branches. The receive clusters'
# gates are LVT too (in r11 they were RVT, and rx_fclk insertion was 261 to 274 ps at SS), and
# are taken to ICGx4 below.
set fine_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0} continue
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
    incr fine_gates
}
puts "fine clock gates resized: $fine_gates"

# With row taps, each fine gate moves to the centre of its loads before the tree is built. The
# placer left some of them tens of microns from their registers, and the tree builder then ran
# the branch out to the gate and back: six levels and 144 ps below bank 7's datapath gate for
# registers 25 um from it (trial r34).
if {$core_clock_plan eq "row_taps"} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set x 0
        set y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
        if {!$count} continue
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        incr moved
    }
    detailed_placement -max_displacement $max_displacement
    puts "fine clock gates moved to their loads: $moved"
}

# Libraries of both corners
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_sdc_strict $func_sdc
source $platform_dir/setRC.tcl
# Clock nets are estimated on M5, whose resistance is a third of the platform's clock figure.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use

# Clock trees
# Trunk and branches are LVT to keep core_clk inside its insertion limit. Clock nets get no
# non-default rule yet, because repair after the tree has stopped on such nets (ODB-0445).
# Dummy loads are left out, since the builder finds no physical master for its INVx4 (CTS-0118).
# Every clock net below the trunk is listed, because a net behind a clock gate that is not
# listed gets no tree at all. The trunk net to the root gates is left out so that it stays as
# placed, and the rx_fclk trees are built by flow/rx_tree.tcl.
set tree_nets [list $free_net [[$block findBTerm pclk] getNet]]
set direct_nets 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 1} continue
    # With row taps, a gate that clocks only a few fine gates drives them directly. The builder
    # put two buffer levels between such a gate and fine gates 30 um away (trial r34), and the
    # slew mending below adds a repeater where the wire needs one.
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {$core_clock_plan eq "row_taps" && [llength $loads] <= 4
            && [llength [lsearch -all -inline -not -glob [lmap load $loads {[$load getMaster] getName}] ICG*]] == 0} {
        incr direct_nets
        continue
    }
    lappend tree_nets $net
}
puts "gated nets driven directly: $direct_nets"

source flow/rx_tree.tcl
puts "clock nets for the tree builder: [llength $tree_nets]"
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root BUFx12f_ASAP7_75t_L
# Leaves of 32 flops behind the row taps take one level off each fine gate's tree.
set leaf_flops [expr {$core_clock_plan eq "row_taps" ? 32 : 16}]
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers -sink_clustering_enable \
    -sink_clustering_size $leaf_flops -apply_ndr none -dont_use_dummy_load \
    -clk_nets [join [lmap net $tree_nets {$net getName}]]
# Each root gate drives up to 150 um of wire to its branch. Clock wires over 100 um get
# repeaters here. A 50 um spacing added 50 ps of insertion delay, so the nets that are still
# slow are mended one at a time once the tree is timed.
repair_clock_nets -max_wire_length 100

detailed_placement -max_displacement $max_displacement

# Timing of the built tree
set_propagated_clock [all_clocks]

source flow/clock_slew.tcl

# Clock slew
# The tree stage mends core_clk nets on placement parasitics. Those read from 0.7 to 1.6 times
# the extracted slew in r12, so the threshold here is 55 ps at SS, and the ECO stage mends
# again on the extracted wires.
estimate_parasitics -placement
set core_nets [concat [nets_below [$block findNet core_clk_gates]] [nets_below [$block findNet core_clk_free]]]
lassign [mend_clock_slew $core_nets 55 clkrep -placement] repeaters resized
puts "clock slew: $repeaters repeaters, $resized drivers resized, $::clock_slew_fixed fixed drivers left as placed"

# core_clk latency target
# The builder balances each listed net on its own, so branches behind the root gates and the
# fine gates differ by up to 180 ps. We time the built tree at SS with placement parasitics,
# make the branches above the target SLVT, and pad every earlier branch after its root gate to
# the target, from the top down, one level a round. The target (clock_target, by level) lies
# just under the latest branch once it is SLVT, which leaves about 30 ps of the insertion limit
# for routing.
set pad_threshold 10

# SRAM clock lead
# The fakeram holds its inputs 50 ps at every corner, since it has only a typical view. Padded
# to the common target, each SRAM clock came 26 to 45 ps after its input registers in the hold
# check at FF, and tree repair put 1,308 of its 2,321 hold buffers on SRAM inputs. An SRAM
# clock pin therefore counts here as later than it arrives, so that its branch is padded to
# come early, as the specification's skew budget plans (Clocking, Insertion and skew). The SRAM
# inputs have over 500 ps of setup slack, and the read path gains the lead. With a 25 ps lead
# (r18) the SRAM clocks were the earliest sinks and core_clk skew read 81.2 ps at SS once
# extracted, against 63.8 ps without a lead (r15), so the lead is 15 ps. The sink ranges
# printed below count the SRAM pins the same way.
set sram_lead 15

# Earliest and latest sink arrival behind every load pin of the tree
proc sink_ranges {net} {
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_clock_through $iterm]} {
            set output [[$iterm getInst] getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set range [sink_ranges [$output getNet]]
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
            set arrival [get_property [pin_of $iterm] arrival_max_rise]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set arrival [expr {$arrival + $::sram_lead}]
            }
            set range [list $arrival $arrival]
        } else {
            continue
        }
        if {$range eq ""} continue
        set ::sink_range($iterm) $range
        lassign $range first last
        set low [expr {$low eq "" ? $first : min($low, $first)}]
        set high [expr {$high eq "" ? $last : max($high, $last)}]
    }
    expr {$low eq "" ? "" : [list $low $high]}
}

proc clock_ranges {} {
    array unset ::sink_range
    estimate_parasitics -placement
    set block [ord::get_db_block]
    lassign [sink_ranges [$block findNet core_clk_gates]] low high
    lassign [sink_ranges [$block findNet core_clk_free]] free_low free_high
    list [expr {min($low, $free_low)}] [expr {max($high, $free_high)}]
}

puts [format "core_clk sinks from %.1f to %.1f ps as built" {*}[clock_ranges]]

# Late branches to SLVT
# Root gates and trunk keep their threshold voltage. Below them, every buffer and fine gate
# whose latest sink is over the target is swapped to its SLVT twin.
set speeded 0
foreach {iterm range} [array get sink_range] {
    set inst [$iterm getInst]
    if {[lindex $range 1] <= $clock_target || ![is_clock_through $iterm]} continue
    if {[lsearch -exact [concat $root_gates $trunk_buffers] $inst] >= 0} continue
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
        $inst swapMaster [$db findMaster ${stem}SL]
        incr speeded
    }
}
puts [format "cells made SLVT: %d, core_clk sinks from %.1f to %.1f ps" $speeded {*}[clock_ranges]]

# Padding after the root gates
# A chain of delay cells goes in front of each load pin whose latest sink is short of the
# target by more than the threshold, and pins of one net that need the same chain share it. The
# next round pads the earlier branches below, with arrivals timed again. Chains are rounded
# down, since a pad that overshoots cannot be taken back.
set pad_cells {HB4xp67_ASAP7_75t_L 75 BUFx2_ASAP7_75t_L 22}
set pad_count 0

proc pad_chain {need} {
    lassign $::pad_cells coarse coarse_delay fine fine_delay
    set coarse_count [expr {int($need / $coarse_delay)}]
    set fine_count [expr {int(($need - $coarse_count * $coarse_delay) / $fine_delay)}]
    concat [lrepeat $coarse_count $coarse] [lrepeat $fine_count $fine]
}

proc pad_below {net} {
    set chains {}
    foreach iterm [$net getITerms] {
        if {![info exists ::sink_range($iterm)]} continue
        set inst [$iterm getInst]
        set need [expr {$::clock_target - [lindex $::sink_range($iterm) 1]}]
        if {$need >= $::pad_threshold && [lsearch -exact [concat $::root_gates $::trunk_buffers] $inst] < 0} {
            set chain [pad_chain $need]
            if {[llength $chain]} {
                dict lappend chains $chain $iterm
                continue
            }
        }
        if {[is_clock_through $iterm]} {
            pad_below [[$inst getFirstOutput] getNet]
        }
    }
    dict for {chain iterms} $chains {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set pins [lmap iterm $iterms {pin_of $iterm}]
        # A delay cell is too weak for an SRAM clock pin or for several loads, so such a chain
        # ends in a buffer. A chain to a cell far from its driver is placed at the driver and
        # ends in a buffer too, which then drives the long wire in place of the gate.
        set block_load [[[[lindex $iterms 0] getInst] getMaster] isBlock]
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        if {!$block_load && abs($x - $driver_x) + abs($y - $driver_y) > 40000} {
            set x $driver_x
            set y $driver_y
            set chain [lreplace $chain end end BUFx12f_ASAP7_75t_L]
        } elseif {[llength $pins] > 1 || $block_load} {
            set chain [lreplace $chain end end BUFx12f_ASAP7_75t_L]
        }
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        foreach master $chain {
            insert_buffer -buffer_cell $master -load_pins $pins -location $location \
                -buffer_name clkpad_$::pad_count -net_name clkpad_net_$::pad_count
            incr ::pad_count
        }
    }
}

for {set round 1} {$round <= 6} {incr round} {
    set before $pad_count
    pad_below [$block findNet core_clk_gates]
    pad_below [$block findNet core_clk_free]
    puts [format "padding round %d: %d cells, core_clk sinks from %.1f to %.1f ps" $round \
        [expr {$pad_count - $before}] {*}[clock_ranges]]
    if {$pad_count == $before} break
}
detailed_placement -max_displacement $max_displacement
puts [format "padding: %d cells, core_clk sinks from %.1f to %.1f ps after legalisation" $pad_count {*}[clock_ranges]]

# Tree for the repair session
write_db $out_dir/tree.odb
