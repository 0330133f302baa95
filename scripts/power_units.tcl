# Idle and full-load power at SS by unit, kind, threshold voltage, root gate and buffer role

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow$suffix/final/berounka_tmux.odb"}]
set spef_folder [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/$level/parasitics"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/berounka_tmux.func.sdc"}]
set table_file [expr {[info exists ::env(POWER_TABLE)] ? $::env(POWER_TABLE) : ""}]
set breakdown_file [expr {[info exists ::env(POWER_BREAKDOWN)] ? $::env(POWER_BREAKDOWN) : ""}]
set work [expr {[info exists ::env(POWER_WORK)] ? $::env(POWER_WORK) : "build/checks$suffix/power"}]
set scope berounka_tmux_tb/dut
set crossing_ns [expr {28 * 0.891}]
set annotated_minimum 95.0
set runs {idle full}
set run_names {idle idle full sustained}

# Windows and activity of the ratio run
# Each run's window comes from its FIGURE lines, and the SAIF file must span exactly that window.
proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

foreach run $runs {
    set log $work/$run.log
    set activity $work/$run.saif
    foreach file [list $log $activity] {
        if {![file readable $file]} {
            error "cannot read $file: run scripts/power_ratio.tcl first"
        }
    }
    set bench_name [dict get $run_names $run]
    set text [read_text $log]
    if {![regexp -line "^FIGURE ${bench_name}_start_ns (\\d+)\$" $text -> start] || \
            ![regexp -line "^FIGURE ${bench_name}_end_ns (\\d+)\$" $text -> end]} {
        error "no FIGURE ${bench_name}_start_ns and _end_ns in $log"
    }
    set channel [open $activity]
    set header [read $channel 4000]
    close $channel
    if {![regexp {\(TIMESCALE 1ps\)} $header] || ![regexp {\(DURATION (\d+)\)} $header -> duration]} {
        error "no TIMESCALE 1ps and DURATION in $activity"
    }
    if {$duration != 1000 * ($end - $start)} {
        error "$activity lasts $duration ps, but its window $start to $end ns lasts [expr {1000 * ($end - $start)}] ps"
    }
    set window($run) [list $start $end]
}

# Libraries and design at SS, 0.63 V and 100 C
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set base $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib
        read_liberty [lindex [glob $base $base.gz] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $design_file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef_folder eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set spef_file "wires estimated from placement"
} else {
    set spef_file [expr {[string match *.spef $spef_folder] ? $spef_folder : "$spef_folder/SS.spef"}]
    if {![file readable $spef_file]} {
        error "cannot read $spef_file"
    }
    read_spef $spef_file
}
set block [ord::get_db_block]

# Cell kinds
proc plain {name} {
    string map {\\ {}} $name
}

proc kind_of {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        return physical
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
        return flop
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return buffer
    }
    return logic
}

set cells {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set kind [kind_of [$inst getMaster]]
    if {$kind in {macro physical}} continue
    set sta_cell($inst) $cell
    set cell_kind($inst) $kind
    lappend cells $inst
}

# Pins of a cell by their Liberty names
proc pins_of {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $::sta_cell($inst)] {
        dict set pins [get_property $pin lib_pin_name] $pin
    }
    return $pins
}

# Clock network
# Each clock is followed from its port through buffers, delay cells and clock gates down to the
# register clock pins. Every cell on the way is a clock cell, and every register remembers the
# gates above it, the first of them a root gate on core_clk.
set root_gate_pattern {u_gate_(sram|datapath|writer|page_table|data|select|regs|sync|fifo_read)\.u_icg$}
set clock_cells {}
set sinks {}
proc follow_clock {net domain gates} {
    set driver [$net getFirstOutput]
    set parent [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [kind_of [$inst getMaster]]
        if {$kind eq "buffer" || ($kind eq "gate" && $pin eq "CLK")} {
            if {[info exists ::clock_domain($inst)]} continue
            set ::clock_domain($inst) $domain
            set ::gates_above($inst) $gates
            set ::clock_parent($inst) $parent
            lappend ::clock_cells $inst
            set below $gates
            if {$kind eq "gate"} {
                lappend below $inst
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    follow_clock [$output getNet] $domain $below
                }
            }
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
            set ::clock_domain($inst) $domain
            set ::gates_above($inst) $gates
            set ::clock_parent($inst) $parent
            lappend ::sinks $inst
        }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(core_clk|rx_fclk|pclk)} $name -> clock]} continue
    follow_clock [$bterm getNet] [expr {$clock eq "rx_fclk" ? "rx_fclk[string range [plain $name] 8 end-1]" : $clock}] {}
}
set root_gates [lmap pair [lsort -dictionary -index 0 [lmap inst $clock_cells {
    expr {[regexp $root_gate_pattern [plain [$inst getName]]] ? [list [plain [$inst getName]] $inst] : [continue]}
}]] {lindex $pair 1}]
set lanes [expr {[llength [get_ports rx_data*]] / 16}]
set expected_root_gates [expr {5 * $lanes / 2 + 1 + 4 + 2}]
if {[llength $root_gates] != $expected_root_gates} {
    error "[llength $root_gates] core_clk root gates found, $expected_root_gates expected"
}
foreach inst $cells {
    if {$cell_kind($inst) eq "flop" && ![info exists clock_domain($inst)]} {
        error "register [plain [$inst getName]] is reached by no clock"
    }
}

# Units of the registers
# A register behind a root gate belongs to the gate's unit. Flat synthesis names the rest after
# their own hierarchy or after the top-level net that they drive, which the table maps. The
# half-rate synchroniser gate serves the FIFOs and the register file alike, so its registers
# (unit "-") are mapped by name too.
set unit_names {
    rx       "lane front end (rx)"
    fifo     "lane FIFO"
    writer   "bank writers, page tables"
    datapath "SRAM input, lane registers"
    sequencer "sequencer"
    crossbar "crossbar"
    slot     "slot ports"
    regs     "register file, APB"
    other    "resets, scan, ports"
    clock    "clock tree"
}
set gate_units {sram datapath datapath datapath writer writer page_table writer select crossbar data slot regs regs sync - fifo_read fifo}
set register_units {
    {^g_lane\[\d+\]\.u_lane_rx\.} rx
    {^g_group\[\d+\]\.u_rx_reset_sync\.} other
    {^g_lane\[\d+\]\.u_lane_fifo\.} fifo
    {^sync_phase_q} fifo
    {^g_bank\[\d+\]\.u_bank\.} writer
    {^(crc_error|corrupt|late|early|incomplete)_event\[} writer
    {^u_sequencer\.} sequencer
    {^(order|bank_control|select_beat|select_load|beat_load|first_beat|running|apply_pending|order_not_permutation|resync_event|strobe_ignored_event)(\[|\$|$)} sequencer
    {^u_crossbar\.} crossbar
    {^g_slot\[\d+\]\.} slot
    {^slot\d_} slot
    {^(u_regs|u_apb_bridge)\.} regs
    {^(staged_order|staged_orbit|staged_depth|expected_sector|apply_request|response_(rdata|toggle|error)|request_(wdata|address|write|toggle)|prdata|pready|pslverr)(\[|\$|$)} regs
    {^(u_core_reset_sync|u_pclk_reset_sync|u_core_reset_pclk_sync|u_pclk_reset_core_sync|g_group\[\d+\]\.u_sync_rx_reset)\.} other
}
foreach inst $sinks {
    set name [plain [$inst getName]]
    set gates $gates_above($inst)
    if {[llength $gates] && [regexp $root_gate_pattern [plain [[lindex $gates 0] getName]] -> gate]
            && [dict get $gate_units $gate] ne "-"} {
        set unit($inst) [dict get $gate_units $gate]
        continue
    }
    foreach {pattern owner} $register_units {
        if {[regexp $pattern $name]} {
            set unit($inst) $owner
            break
        }
    }
    if {![info exists unit($inst)]} {
        error "no unit for register $name"
    }
}

# Units of the logic
# Logic belongs to the unit of the register, SRAM or clock gate whose input it feeds, found by
# walking back from those inputs. The scan enable tree is walked last, so that it keeps only
# what serves it alone. Logic left over (port buffers and ties) takes the unit of its driver.
proc claim_cone {iterm owner} {
    set pending [list $iterm]
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[info exists ::unit($inst)] || ![info exists ::cell_kind($inst)]} continue
        if {$::cell_kind($inst) ni {logic buffer} || [info exists ::clock_domain($inst)]} continue
        set ::unit($inst) $owner
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
}

foreach inst $clock_cells {
    if {$cell_kind($inst) eq "gate"} {
        set clock_below($inst) {}
    }
}
foreach inst $sinks {
    foreach gate $gates_above($inst) {
        dict incr clock_below($gate) $unit($inst)
    }
}
foreach inst $clock_cells {
    set unit($inst) clock
}
# Logic that keeps a lane's hierarchy in its name stays with that unit, so that the FIFO read
# multiplexers in the receive clusters are not counted with the bank writers that they feed.
set named_logic {}
foreach inst $cells {
    if {$cell_kind($inst) ni {logic buffer} || [info exists clock_domain($inst)]} continue
    set name [plain [$inst getName]]
    if {[regexp {^g_lane\[\d+\]\.u_lane_(rx|fifo)\.} $name -> part]} {
        set unit($inst) [expr {$part eq "rx" ? "rx" : "fifo"}]
        lappend named_logic $inst
    }
}
foreach inst $named_logic {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            claim_cone $iterm $unit($inst)
        }
    }
}

# The crossbar has no register of its own at its output. Its select multiplexers are the logic
# in front of the slot staging data registers.
foreach inst $sinks {
    set owner [expr {[regexp {^slot\d_data\[} [plain [$inst getName]]] ? "crossbar" : $unit($inst)}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
            claim_cone $iterm $owner
        }
    }
}
foreach inst [$block getInsts] {
    if {[kind_of [$inst getMaster]] ne "macro"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            claim_cone $iterm datapath
        }
    }
}
foreach inst $clock_cells {
    if {$cell_kind($inst) ne "gate"} continue
    set by_count [lsort -stride 2 -index 1 -integer -decreasing $clock_below($inst)]
    set owner [expr {[llength $by_count] ? [lindex $by_count 0] : "other"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "ENA"} {
            claim_cone $iterm $owner
        }
    }
}
foreach inst $sinks {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL"} {
        claim_cone $iterm other
    }
}

proc driver_unit {inst depth} {
    if {[info exists ::unit($inst)]} {
        return $::unit($inst)
    }
    if {$depth > 20} {
        return other
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [info exists ::cell_kind([$driver getInst])]} {
            return [driver_unit [$driver getInst] [expr {$depth + 1}]]
        }
    }
    return other
}
foreach inst $cells {
    if {![info exists unit($inst)]} {
        set unit($inst) [driver_unit $inst 0]
    }
}

# Roles
# Hold buffers are named by repair (hold) and by the lane hold chains (lane_hold), and padding
# cells by the tree stage (clkpad). A hold chain is counted against the pin that it ends on.
foreach inst $cells {
    set name [$inst getName]
    if {[regexp {^(lane_)?hold_?\d+$} $name]} {
        set role($inst) hold
    } elseif {[regexp {^clkpad_\d+$} $name]} {
        set role($inst) pad
    }
}

proc hold_end {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return open
        }
        set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return "several loads"
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[info exists ::role($next)] && $::role($next) eq "hold"} {
            set inst $next
            continue
        }
        set kind [kind_of [$next getMaster]]
        if {$kind eq "flop"} {
            return "register [[$load getMTerm] getName]"
        }
        if {$kind eq "macro"} {
            return "SRAM input"
        }
        return "logic input"
    }
    return "long chain"
}

# Power of every cell in each run
# The clock pin's share of a register's internal power is its power with every other pin held
# still at its recorded duty, since the Liberty tables of the clock pin depend on those states.
set scene [sta::cmd_scene]
set flops [lmap inst $sinks {expr {$cell_kind($inst) eq "flop" ? $inst : [continue]}}]
set still_pins {}
foreach inst $flops {
    dict for {pin_name pin} [pins_of $inst] {
        if {$pin_name ne "CLK"} {
            lappend still_pins $pin
        }
    }
}
foreach gate $root_gates {
    set gate_pins($gate) [pins_of $gate]
}

foreach run $runs {
    read_saif -scope $scope $work/$run.saif
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set pins 0
    set annotated 0
    foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
        incr pins $count
        if {$origin eq "saif"} {
            set annotated $count
        }
    }
    if {!$pins} {
        error "cannot read the activity annotation of the $run run:\n$annotation"
    }
    set annotation_share($run) [expr {100.0 * $annotated / $pins}]
    if {$annotation_share($run) < $annotated_minimum} {
        error [format "activity covers %.1f%% of pins in the %s run, under %.0f%%" $annotation_share($run) $run $annotated_minimum]
    }

    lassign [sta::design_power $scene] design_internal design_switching design_leakage design_total
    set macro_total 0.0
    foreach inst [get_cells -filter "ref_name == fakeram_256x64" *] {
        set macro_total [expr {$macro_total + [lindex [sta::instance_power $inst $scene] 3]}]
    }
    set standard($run) [expr {$design_total - $macro_total}]

    foreach inst $cells {
        set power($run,$inst) [lrange [sta::instance_power $sta_cell($inst) $scene] 0 2]
    }

    # Gate enables and clocks
    foreach gate $root_gates {
        set enable($run,$gate) [lindex [get_property [dict get $gate_pins($gate) ENA] activity] 1]
        set clock_in [lindex [get_property [dict get $gate_pins($gate) CLK] activity] 0]
        set clock_out [lindex [get_property [dict get $gate_pins($gate) GCLK] activity] 0]
        set passed($run,$gate) [expr {$clock_in > 0 ? $clock_out / $clock_in : 0.0}]
    }
    foreach gate $clock_cells {
        if {$cell_kind($gate) ne "gate"} continue
        set pins [pins_of $gate]
        set clock_in [lindex [get_property [dict get $pins CLK] activity] 0]
        set clock_out [lindex [get_property [dict get $pins GCLK] activity] 0]
        set gate_passed($run,$gate) [expr {$clock_in > 0 ? $clock_out / $clock_in : 0.0}]
    }
    foreach inst $flops {
        set clock_density($run,$inst) [lindex [get_property [dict get [pins_of $inst] CLK] activity] 0]
    }

    # Clock pin share
    # Reading an activity after a change propagates them all again, so every pin is read first.
    # A pin that the activity file left out gets its propagated activity back afterwards.
    set saved [concat {*}[lmap pin $still_pins {concat $pin [get_property $pin activity]}]]
    foreach {pin density duty origin} $saved {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
    foreach inst $flops {
        set clock_pin($run,$inst) [lindex [sta::instance_power $sta_cell($inst) $scene] 0]
    }
    foreach {pin density duty origin} $saved {
        if {$origin eq "saif"} {
            sta::set_power_pin_activity $pin $density $duty
        } else {
            sta::unset_power_pin_activity $pin
        }
    }
}

# Sums
# Every figure below is in mW. A clock cell's power is all clock, a register's clock pin share
# is clock and the rest of its internal and switching power is data.
proc mw {watts} {
    format %.3f [expr {1e3 * $watts}]
}

proc pj {watts} {
    format %.1f [expr {1e3 * $watts * $::crossing_ns}]
}

proc share {part whole} {
    expr {$whole > 0 ? [format %.1f%% [expr {100.0 * $part / $whole}]] : "-"}
}

proc row {widths values} {
    set line ""
    foreach width $widths value $values {
        append line [format "%*s" $width $value]
    }
    say [string trimright $line]
}

# Lines go to the log, and the first sections to the table as well
set table_text ""
set breakdown_text ""
set in_table 1
set in_breakdown 0
proc say {line} {
    puts $line
    if {$::in_table} {
        append ::table_text "$line\n"
    }
    if {$::in_breakdown} {
        append ::breakdown_text "$line\n"
    }
}

proc add {name key value} {
    upvar 1 $name sums
    set sums($key) [expr {([info exists sums($key)] ? $sums($key) : 0.0) + $value}]
}

proc sum_of {name key} {
    upvar 1 $name sums
    expr {[info exists sums($key)] ? $sums($key) : 0.0}
}

foreach run $runs {
    set total 0.0
    foreach inst $cells {
        lassign $power($run,$inst) internal switching leakage
        set dynamic [expr {$internal + $switching}]
        set clock_part [expr {[info exists clock_domain($inst)] && $cell_kind($inst) ne "flop" ? $dynamic : 0.0}]
        if {[info exists clock_pin($run,$inst)]} {
            set clock_part $clock_pin($run,$inst)
        }
        add unit_sum $run,$unit($inst),clock $clock_part
        add unit_sum $run,$unit($inst),data [expr {$dynamic - $clock_part}]
        add unit_sum $run,$unit($inst),leakage $leakage
        add unit_sum $run,$unit($inst),count 1
        set total [expr {$total + $dynamic + $leakage}]
        set clock_share($run,$inst) $clock_part
    }
    # The cells must add up to the design's standard-cell power, or some were left out.
    if {abs($total - $standard($run)) > 1e-4 * $standard($run)} {
        error [format "the cells of the %s run add up to %s mW, the design to %s mW" $run [mw $total] [mw $standard($run)]]
    }
}

# Totals and windows
say "== Standard-cell power at SS, SRAMs left out"
row {-8 16 10 12 12 12} {run window crossings "power mW" "pJ/crossing" "annotated"}
foreach run $runs {
    lassign $window($run) start end
    row {-8 16 10 12 12 12} [list $run "$start-$end ns" [format %.0f [expr {($end - $start) / $crossing_ns}]] \
        [mw $standard($run)] [pj $standard($run)] [format %.1f%% $annotation_share($run)]]
}
say [format "idle over full load: %.1f%%" [expr {100.0 * $standard(idle) / $standard(full)}]]
say ""

# Units and kinds
set unit_order {rx fifo writer datapath sequencer crossbar slot regs other clock}
foreach run $runs {
    say "== Power by unit and kind, $run (mW)"
    row {-28 7 9 9 9 9 9} {unit cells clock data leakage total pJ}
    foreach kind {clock data leakage} {
        set kind_total($kind) 0.0
    }
    foreach key $unit_order {
        set values {}
        set unit_total 0.0
        foreach kind {clock data leakage} {
            set value [sum_of unit_sum $run,$key,$kind]
            lappend values [mw $value]
            set unit_total [expr {$unit_total + $value}]
            set kind_total($kind) [expr {$kind_total($kind) + $value}]
        }
        row {-28 7 9 9 9 9 9} [concat [list [dict get $unit_names $key] [format %.0f [sum_of unit_sum $run,$key,count]]] \
            $values [mw $unit_total] [pj $unit_total]]
    }
    set all [expr {$kind_total(clock) + $kind_total(data) + $kind_total(leakage)}]
    row {-28 7 9 9 9 9 9} [list total [llength $cells] [mw $kind_total(clock)] [mw $kind_total(data)] \
        [mw $kind_total(leakage)] [mw $all] [pj $all]]
    row {-28 7 9 9 9} [list "share" "" [share $kind_total(clock) $all] [share $kind_total(data) $all] [share $kind_total(leakage) $all]]
    say ""
}
set in_table 0

# Clock network by unit served
# A clock cell whose sinks all belong to one unit is that unit's tree, any other is shared.
foreach inst $sinks {
    set parent $clock_parent($inst)
    while {$parent ne ""} {
        dict set served($parent) $unit($inst) 1
        set parent $clock_parent($parent)
    }
}
foreach inst $clock_cells {
    set units [expr {[info exists served($inst)] ? [dict keys $served($inst)] : {}}]
    set served_by($inst) [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
}
say "== Clock power by unit served: tree cells serving that unit alone, and its registers' clock pins (mW)"
row {-28 7 9 9 9 9 9 9 9 9} {unit "tree" "tree" "" "pins" "" "clock" "" "clock pJ" ""}
row {-28 7 9 9 9 9 9 9 9 9} {"" cells idle full idle full idle full idle full}
foreach inst $clock_cells {
    foreach run $runs {
        add tree_sum $run,$served_by($inst) $clock_share($run,$inst)
    }
    add tree_sum count,$served_by($inst) 1
}
foreach inst $flops {
    foreach run $runs {
        add pin_sum $run,$unit($inst) $clock_share($run,$inst)
    }
}
foreach key [concat [lrange $unit_order 0 end-1] shared] {
    set values [list [format %.0f [sum_of tree_sum count,$key]]]
    foreach part {tree_sum pin_sum} {
        foreach run $runs {
            lappend values [mw [sum_of $part $run,$key]]
        }
    }
    foreach scale {mw pj} {
        foreach run $runs {
            lappend values [$scale [expr {[sum_of tree_sum $run,$key] + [sum_of pin_sum $run,$key]}]]
        }
    }
    row {-28 7 9 9 9 9 9 9 9 9} [concat [list [expr {$key eq "shared" ? "shared (trunks, mixed branches)" : [dict get $unit_names $key]}]] $values]
}
say ""

# Clock network by place
# Cells above every gate, the gates themselves, and cells below a gate, by clock.
foreach inst $clock_cells {
    set domain [regsub {\d+$} $clock_domain($inst) {}]
    if {[regexp {^clkpad_} [$inst getName]]} {
        set place padding
    } elseif {$cell_kind($inst) eq "gate"} {
        set place [expr {[lsearch -exact $root_gates $inst] >= 0 ? "root gates" : "fine gates"}]
    } elseif {[llength $gates_above($inst)]} {
        set place "buffers below gates"
    } else {
        set place "buffers above gates"
    }
    add place_sum count,$domain,$place 1
    foreach run $runs {
        add place_sum $run,$domain,$place $clock_share($run,$inst)
        add place_sum leakage,$run,$domain,$place [lindex $power($run,$inst) 2]
    }
}
foreach inst $flops {
    set domain [regsub {\d+$} $clock_domain($inst) {}]
    set place [expr {[llength $gates_above($inst)] ? "register pins, gated" : "register pins, always clocked"}]
    add place_sum count,$domain,$place 1
    foreach run $runs {
        add place_sum $run,$domain,$place $clock_share($run,$inst)
    }
}
say "== Clock network by place, dynamic power (mW); clock cells' leakage is under leakage"
row {-38 7 9 9 9 9} {place cells idle full "idle pJ" "full pJ"}
foreach domain {core_clk rx_fclk pclk} {
    foreach place {"buffers above gates" "root gates" "fine gates" "buffers below gates" padding "register pins, always clocked" "register pins, gated"} {
        if {![sum_of place_sum count,$domain,$place]} continue
        row {-38 7 9 9 9 9} [list "$domain $place" [format %.0f [sum_of place_sum count,$domain,$place]] \
            [mw [sum_of place_sum idle,$domain,$place]] [mw [sum_of place_sum full,$domain,$place]] \
            [pj [sum_of place_sum idle,$domain,$place]] [pj [sum_of place_sum full,$domain,$place]]]
    }
}
say ""

# Leakage by threshold voltage
foreach inst $cells {
    regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> tag
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    if {[info exists role($inst)]} {
        set group [dict get {hold "hold buffers" pad "clock padding"} $role($inst)]
    } elseif {[info exists clock_domain($inst)] && $cell_kind($inst) ne "flop"} {
        set group "clock cells"
    } elseif {$cell_kind($inst) eq "flop"} {
        set group registers
    } else {
        set group logic
    }
    add vt_sum count,$vt 1
    add vt_sum count,$vt,$group 1
    foreach run $runs {
        add vt_sum $run,$vt [lindex $power($run,$inst) 2]
        add vt_sum $run,$vt,$group [lindex $power($run,$inst) 2]
    }
}
say "== Leakage by threshold voltage (mW)"
row {-26 7 9 9 9 9} {"" cells share idle full "idle pJ"}
set leakage_idle [tcl::mathop::+ {*}[lmap vt {RVT LVT SLVT} {sum_of vt_sum idle,$vt}]]
foreach vt {RVT LVT SLVT} {
    row {-26 7 9 9 9 9} [list $vt [format %.0f [sum_of vt_sum count,$vt]] \
        [share [sum_of vt_sum count,$vt] [llength $cells]] \
        [mw [sum_of vt_sum idle,$vt]] [mw [sum_of vt_sum full,$vt]] [pj [sum_of vt_sum idle,$vt]]]
    foreach group {registers logic "clock cells" "clock padding" "hold buffers"} {
        if {![sum_of vt_sum count,$vt,$group]} continue
        row {-26 7 9 9 9 9} [list "  $group" [format %.0f [sum_of vt_sum count,$vt,$group]] "" \
            [mw [sum_of vt_sum idle,$vt,$group]] [mw [sum_of vt_sum full,$vt,$group]] \
            [pj [sum_of vt_sum idle,$vt,$group]]]
    }
}
say ""

# Root gates
# The duty is the share of time that the enable is high, and passed the share of the incoming
# clock edges that reach the gated clock. The branch is the gate, every clock cell below it and
# its registers' clock pins.
foreach inst [concat $clock_cells $flops] {
    set gates $gates_above($inst)
    if {![llength $gates] || [lsearch -exact $root_gates [lindex $gates 0]] < 0} continue
    set gate [lindex $gates 0]
    foreach run $runs {
        add branch_sum $run,$gate $clock_share($run,$inst)
        if {[regexp {^clkpad_} [$inst getName]]} {
            add branch_sum pad,$run,$gate $clock_share($run,$inst)
        }
    }
    if {$cell_kind($inst) eq "flop"} {
        add branch_sum flops,$gate 1
    } elseif {[regexp {^clkpad_} [$inst getName]]} {
        add branch_sum pads,$gate 1
    }
}
say "== core_clk root gates: enable duty, clock passed, and branch clock power (mW)"
row {-44 6 5 8 8 8 8 8 8 8 8} {gate flops pads "duty" "" "passed" "" "branch" "" "padding" ""}
row {-44 6 5 8 8 8 8 8 8 8 8} {"" "" "" idle full idle full idle full idle full}
foreach gate $root_gates {
    set values [list [format %.0f [sum_of branch_sum flops,$gate]] [format %.0f [sum_of branch_sum pads,$gate]]]
    foreach run $runs {
        lappend values [format %.3f $enable($run,$gate)]
    }
    foreach run $runs {
        lappend values [format %.3f $passed($run,$gate)]
    }
    foreach run $runs {
        lappend values [mw [expr {[sum_of branch_sum $run,$gate] + $clock_share($run,$gate)}]]
    }
    foreach run $runs {
        lappend values [mw [sum_of branch_sum pad,$run,$gate]]
    }
    row {-44 6 5 8 8 8 8 8 8 8 8} [concat [list [regsub {\.u_icg$} [plain [$gate getName]] {}]] $values]
}
say ""

# Always-clocked registers
# A register with no clock gate between it and its clock port. Its clock power is its clock
# pin's share, and the buffers above every gate of its clock feed it as well.
foreach inst $flops {
    set domain $clock_domain($inst)
    set state [expr {[llength $gates_above($inst)] ? "gated" : "free"}]
    add free_sum count,$domain,$state 1
    if {$state eq "free"} {
        add free_sum count,$domain,$unit($inst) 1
        foreach run $runs {
            add free_sum $run,$domain $clock_share($run,$inst)
        }
    }
}
foreach inst $clock_cells {
    if {[llength $gates_above($inst)] || $cell_kind($inst) eq "gate"} continue
    foreach run $runs {
        add free_sum tree,$run,$clock_domain($inst) $clock_share($run,$inst)
    }
}
say "== Always-clocked registers by clock (mW for their clock pins and for the buffers above every gate)"
row {-10 8 8 9 9 9 9  -3 -40} {clock free gated "pins" "" "buffers" "" "" "free registers by unit"}
row {-10 8 8 9 9 9 9} {"" "" "" idle full idle full}
foreach domain [lsort -dictionary [lsort -unique [lmap inst $flops {set clock_domain($inst)}]]] {
    set by_unit {}
    foreach key $unit_order {
        set count [sum_of free_sum count,$domain,$key]
        if {$count} {
            lappend by_unit "[dict get $unit_names $key] [format %.0f $count]"
        }
    }
    if {![sum_of free_sum count,$domain,free]} {
        set by_unit none
    }
    row {-10 8 8 9 9 9 9 -3 -40} [list $domain [format %.0f [sum_of free_sum count,$domain,free]] \
        [format %.0f [sum_of free_sum count,$domain,gated]] [mw [sum_of free_sum idle,$domain]] [mw [sum_of free_sum full,$domain]] \
        [mw [sum_of free_sum tree,idle,$domain]] [mw [sum_of free_sum tree,full,$domain]] "" [join $by_unit {, }]]
}
say ""

# Hold buffers and clock padding
foreach inst $cells {
    if {![info exists role($inst)]} continue
    set key $role($inst)
    if {$key eq "hold"} {
        set where "[dict get $unit_names $unit($inst)], [hold_end $inst]"
    } else {
        set gate [lindex $gates_above($inst) 0]
        if {$gate eq ""} {
            set where "ungated branch"
        } elseif {[lsearch -exact $root_gates $gate] < 0} {
            set where "ungated branch, below a fine gate"
        } else {
            set where [regsub {\.u_icg$} [plain [$gate getName]] {}]
        }
        regsub {^g_bank\[\d+\]} $where {g_bank[*]} where
        regsub {^g_slot\[\d+\]} $where {g_slot[*]} where
    }
    add role_sum count,$key 1
    add role_sum count,$key,$where 1
    lappend role_places($key) $where
    foreach run $runs {
        lassign $power($run,$inst) internal switching leakage
        add role_sum $run,$key [expr {$internal + $switching + $leakage}]
        add role_sum $run,$key,$where [expr {$internal + $switching + $leakage}]
        add role_sum leakage,$run,$key [expr {$leakage}]
    }
}
foreach {key title} {hold "Hold buffers by unit and by the pin that the chain ends on" pad "Clock padding cells by root gate"} {
    if {![sum_of role_sum count,$key]} {
        error "no [dict get {hold "hold buffers" pad "clock padding cells"} $key] found in $design_file"
    }
    say "== $title (mW, leakage included)"
    row {-56 7 9 9 9 9} {"" cells idle full "idle pJ" "full pJ"}
    row {-56 7 9 9 9 9} [list total [format %.0f [sum_of role_sum count,$key]] [mw [sum_of role_sum idle,$key]] \
        [mw [sum_of role_sum full,$key]] [pj [sum_of role_sum idle,$key]] [pj [sum_of role_sum full,$key]]]
    row {-56 7 9 9} [list "  of which leakage" "" [mw [sum_of role_sum leakage,idle,$key]] [mw [sum_of role_sum leakage,full,$key]]]
    foreach where [lsort -unique $role_places($key)] {
        row {-56 7 9 9 9 9} [list "  $where" [format %.0f [sum_of role_sum count,$key,$where]] \
            [mw [sum_of role_sum idle,$key,$where]] [mw [sum_of role_sum full,$key,$where]] \
            [pj [sum_of role_sum idle,$key,$where]] [pj [sum_of role_sum full,$key,$where]]]
    }
    say ""
}

# Breakdown beside the idle budget
# The sections from here on also go to the breakdown file when one is named. Each register
# takes the budget row of its unit, clock and gate, its logic the row of its unit, and a clock
# cell the row of the registers below it, or the trunk row where it serves several rows.
set in_breakdown 1
proc budget_row {inst} {
    set domain [regsub {\d+$} $::clock_domain($inst) {}]
    set gated [llength $::gates_above($inst)]
    set unit $::unit($inst)
    if {$domain eq "pclk"} {
        return apb
    }
    if {$domain eq "rx_fclk"} {
        if {$unit eq "rx"} {
            return [expr {$gated ? "frame" : "capture"}]
        }
        if {$unit eq "fifo"} {
            return [expr {$gated ? "storage" : "write"}]
        }
        return write
    }
    if {$unit eq "writer"} {
        set root [lindex $::gates_above($inst) 0]
        return [expr {$root ne "" && [string match *u_gate_page_table* [$root getName]] ? "page" : "writer"}]
    }
    return [dict get {fifo read datapath datapath sequencer sequencer crossbar crossbar slot crossbar regs regs other other rx capture} $unit]
}
set row_order {capture frame storage write read writer page datapath sequencer crossbar regs apb trunk other}
set row_names {
    capture   "Lane capture, CRC, alignment (rx)"
    frame     "Lane frame registers (rx)"
    storage   "FIFO storage, read bus (rx)"
    write     "FIFO write control, synchronisers (rx)"
    read      "FIFO read sides, synchronisers (core)"
    writer    "Bank writers"
    page      "Page tables"
    datapath  "Bank datapath, SRAM clock branches"
    sequencer "Sequencer"
    crossbar  "Crossbar select, slot staging"
    regs      "Register file, counters"
    apb       "APB bridge (pclk)"
    trunk     "Trunks, root gates, rx tree tops"
    other     "Resets, scan, ports (no budget row)"
}
foreach inst $flops {
    set row($inst) [budget_row $inst]
    set parent $clock_parent($inst)
    while {$parent ne ""} {
        dict set rows_below($parent) $row($inst) 1
        set parent $clock_parent($parent)
    }
}
foreach inst $clock_cells {
    set below [expr {[info exists rows_below($inst)] ? [dict keys $rows_below($inst)] : {}}]
    set row($inst) [expr {[llength $below] == 1 ? [lindex $below 0] : "trunk"}]
    if {[regexp {^rx\d+_(root|branch)_\d+$} [plain [$inst getName]]]} {
        set row($inst) trunk
    }
}
foreach inst $cells {
    if {[info exists row($inst)]} continue
    set row($inst) [dict get {rx capture fifo storage writer writer datapath datapath sequencer sequencer crossbar crossbar slot crossbar regs regs other other clock trunk} $unit($inst)]
}

# Reference clock rate of each clock: its fastest register clock pin
foreach run $runs {
    foreach inst $flops {
        set domain $clock_domain($inst)
        if {![info exists top_density($run,$domain)] || $clock_density($run,$inst) > $top_density($run,$domain)} {
            set top_density($run,$domain) $clock_density($run,$inst)
        }
    }
}
proc every_edge {run inst} {
    set top $::top_density($run,$::clock_domain($inst))
    expr {$top > 0 && $::clock_density($run,$inst) >= 0.99 * $top}
}

foreach inst $cells {
    set key $row($inst)
    add row_sum count,$key 1
    if {$cell_kind($inst) eq "flop"} {
        add row_sum flops,$key 1
        if {[every_edge idle $inst]} {
            add row_sum free,$key 1
        }
    }
    foreach run $runs {
        lassign $power($run,$inst) internal switching leakage
        add row_sum clock,$run,$key $clock_share($run,$inst)
        add row_sum data,$run,$key [expr {$internal + $switching - $clock_share($run,$inst)}]
        add row_sum leakage,$run,$key $leakage
    }
}
say "== Energy per crossing by row of the idle budget (pJ; clock is clock cells and register clock pins)"
row {-40 7 7 8 8 8 8 8 8 8} {row cells flops "every" clock "" data "" leakage ""}
row {-40 7 7 8 8 8 8 8 8 8} {"" "" "" "edge" idle full idle full idle full}
foreach key $row_order {
    set values [list [format %.0f [sum_of row_sum count,$key]] [format %.0f [sum_of row_sum flops,$key]] [format %.0f [sum_of row_sum free,$key]]]
    foreach part {clock data leakage} {
        foreach run $runs {
            lappend values [pj [sum_of row_sum $part,$run,$key]]
        }
    }
    row {-40 7 7 8 8 8 8 8 8 8} [concat [list [dict get $row_names $key]] $values]
}
set values [list [llength $cells] [llength $flops] [format %.0f [tcl::mathop::+ 0 {*}[lmap key $row_order {sum_of row_sum free,$key}]]]]
foreach part {clock data leakage} {
    foreach run $runs {
        lappend values [pj [tcl::mathop::+ 0.0 {*}[lmap key $row_order {sum_of row_sum $part,$run,$key}]]]
    }
}
row {-40 7 7 8 8 8 8 8 8 8} [concat total $values]
say ""

# rx_fclk networks
# Tree cells are named by flow/rx_tree.tcl. A gate counts as open in a run when it passes more
# than nine edges in ten, and closed when it passes fewer than one in a hundred.
foreach inst [concat $clock_cells $flops] {
    set domain $clock_domain($inst)
    if {![string match rx_fclk* $domain]} continue
    set name [plain [$inst getName]]
    if {$cell_kind($inst) eq "flop"} {
        set place [expr {[llength $gates_above($inst)] ? "register pins, gated" : "register pins, always clocked"}]
    } elseif {[regexp {^rx\d+_(root|branch|leaf|gate_leaf)_\d+$} $name -> tree_role]} {
        set place [dict get {root roots branch branches leaf "leaves of free registers" gate_leaf "leaves below gates"} $tree_role]
    } elseif {$cell_kind($inst) eq "gate"} {
        set place gates
        if {$gate_passed(idle,$inst) > 0.9} {
            add rx_sum open,idle,$domain 1
        } elseif {$gate_passed(idle,$inst) < 0.01} {
            add rx_sum closed,idle,$domain 1
        }
        if {$gate_passed(full,$inst) > 0.9} {
            add rx_sum open,full,$domain 1
        } elseif {$gate_passed(full,$inst) < 0.01} {
            add rx_sum closed,full,$domain 1
        }
        foreach run $runs {
            add rx_sum passed,$run,$domain $gate_passed($run,$inst)
        }
    } else {
        set place "other clock cells"
    }
    add rx_sum count,$domain,$place 1
    if {$cell_kind($inst) eq "flop" && [every_edge idle $inst]} {
        add rx_sum every,$domain 1
    }
    foreach run $runs {
        add rx_sum $run,$domain,$place $clock_share($run,$inst)
        add rx_sum leakage,$run,$domain,$place [lindex $power($run,$inst) 2]
    }
}
set rx_domains [lsort -dictionary [lsort -unique [lmap inst $flops {expr {[string match rx_fclk* $clock_domain($inst)] ? $clock_domain($inst) : [continue]}}]]]
say "== rx_fclk networks by place (mW; dynamic power, and leakage in idle)"
row {-40 7 9 9 9 9} {place cells idle full "idle pJ" leakage}
foreach domain $rx_domains {
    foreach place {roots branches "leaves of free registers" gates "leaves below gates" "other clock cells" "register pins, always clocked" "register pins, gated"} {
        if {![sum_of rx_sum count,$domain,$place]} continue
        row {-40 7 9 9 9 9} [list "$domain $place" [format %.0f [sum_of rx_sum count,$domain,$place]] \
            [mw [sum_of rx_sum idle,$domain,$place]] [mw [sum_of rx_sum full,$domain,$place]] \
            [pj [sum_of rx_sum idle,$domain,$place]] [mw [sum_of rx_sum leakage,idle,$domain,$place]]]
    }
    set gates [sum_of rx_sum count,$domain,gates]
    say [format "%s: %.0f registers clocked on every edge in idle; %.0f gates, open %.0f and closed %.0f in idle, open %.0f and closed %.0f at full load; mean share of edges passed %.3f idle, %.3f full" \
        $domain [sum_of rx_sum every,$domain] $gates [sum_of rx_sum open,idle,$domain] [sum_of rx_sum closed,idle,$domain] \
        [sum_of rx_sum open,full,$domain] [sum_of rx_sum closed,full,$domain] \
        [expr {$gates ? [sum_of rx_sum passed,idle,$domain] / $gates : 0}] [expr {$gates ? [sum_of rx_sum passed,full,$domain] / $gates : 0}]]
}
say ""

# Lane front-end data power by register group
# Logic is walked back from each register's inputs and belongs to the first group that reaches
# it, in the order of the list. Port buffers and hold chains on the rx data inputs are a group
# of their own.
set rx_groups {
    capture    {u_lane_rx\.push_entry\[([0-9]|1[0-5])\]}
    crc        {u_lane_rx\.crc_q}
    received   {u_lane_rx\.received_crc_q}
    alignment  {u_lane_rx\.(word_q|position|in_sync|presync_q|frame_count_q|present_q)}
    alive      {u_lane_rx\.(divider_q|alive_toggle)}
    frame      {u_lane_rx\.}
    fifo_write {u_lane_fifo\.}
}
set rx_group_names {
    capture "capture (16 a lane)" crc "CRC" received "received CRC" alignment "alignment, presence"
    alive "alive divider" frame "frame registers" fifo_write "FIFO write side" ports "input buffers, hold chains"
}
proc rx_group_of {name} {
    foreach {group pattern} $::rx_groups {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return ""
}
foreach inst $flops {
    if {![string match rx_fclk* $clock_domain($inst)]} continue
    set group [rx_group_of [plain [$inst getName]]]
    if {$group eq ""} continue
    set rx_group($inst) $group
}
foreach {group pattern} $rx_groups {
    foreach inst $flops {
        if {![info exists rx_group($inst)] || $rx_group($inst) ne $group} continue
        set pending [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" ? $iterm : [continue]}}]
        while {[llength $pending]} {
            set pending [lassign $pending iterm]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[info exists rx_group($cell)] || ![info exists cell_kind($cell)]} continue
            if {$cell_kind($cell) ni {logic buffer} || [info exists clock_domain($cell)]} continue
            if {$unit($cell) ni {rx fifo}} continue
            set rx_group($cell) [expr {[regexp {^g_lane} [plain [$cell getName]]] ? $group : "ports"}]
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
}
foreach inst $cells {
    if {![info exists rx_group($inst)]} continue
    set group $rx_group($inst)
    set part [expr {$cell_kind($inst) eq "flop" ? "flop" : "logic"}]
    add group_sum count,$group,$part 1
    if {$part eq "flop" && [every_edge idle $inst]} {
        add group_sum every,$group 1
    }
    foreach run $runs {
        lassign $power($run,$inst) internal switching leakage
        if {$part eq "flop"} {
            add group_sum edge,$run,$group $clock_share($run,$inst)
            add group_sum internal,$run,$group [expr {$internal - $clock_share($run,$inst)}]
            add group_sum switching,$run,$group $switching
        } else {
            add group_sum logic_internal,$run,$group $internal
            add group_sum logic_switching,$run,$group $switching
        }
    }
}
say "== Lane front ends and FIFO write sides by register group (mW): registers' internal power at clock edges with data still, their other internal power, their output nets, and their input logic"
row {-30 6 6 6 8 8 8 8 8 8} {group flops every logic "clock" "register" "output" "logic" "logic" "total"}
row {-30 6 6 6 8 8 8 8 8 8} {"" "" edge cells edges internal nets internal nets ""}
foreach run $runs {
    say "$run"
    foreach group {capture crc received alignment alive frame fifo_write ports} {
        set values [list [format %.0f [sum_of group_sum count,$group,flop]] [format %.0f [sum_of group_sum every,$group]] \
            [format %.0f [sum_of group_sum count,$group,logic]]]
        set total 0.0
        foreach part {edge internal switching logic_internal logic_switching} {
            set value [sum_of group_sum $part,$run,$group]
            lappend values [mw $value]
            set total [expr {$total + $value}]
        }
        lappend values [mw $total]
        row {-30 6 6 6 8 8 8 8 8 8} [concat [list "  [dict get $rx_group_names $group]"] $values]
    }
}
say ""

# core_clk by branch
# The trunk is every buffer above a root gate. The ungated branch is everything that no root
# gate drives: its tree, its padding, the fine gates on it and their cells and registers.
foreach gate $root_gates {
    set parent $clock_parent($gate)
    while {$parent ne ""} {
        set trunk_cell($parent) 1
        set parent $clock_parent($parent)
    }
}
foreach inst [concat $clock_cells $flops] {
    if {$clock_domain($inst) ne "core_clk"} continue
    set gates $gates_above($inst)
    set pad [regexp {^clkpad_} [$inst getName]]
    if {[lsearch -exact $root_gates $inst] >= 0} {
        set place "root gates"
    } elseif {[info exists trunk_cell($inst)]} {
        set place "trunk to the root gates"
    } elseif {[llength $gates] && [lsearch -exact $root_gates [lindex $gates 0]] >= 0} {
        set state [expr {$passed(idle,[lindex $gates 0]) >= 0.01 ? "open" : "closed"}]
        set place "branches of root gates $state in idle"
    } elseif {$cell_kind($inst) eq "flop"} {
        set place [expr {[llength $gates] ? "ungated branch, registers below fine gates" : "ungated branch, registers"}]
    } elseif {$cell_kind($inst) eq "gate"} {
        set place "ungated branch, fine gates"
    } elseif {[llength $gates]} {
        set place "ungated branch, cells below fine gates"
    } else {
        set place [expr {$pad ? "ungated branch, padding" : "ungated branch, tree"}]
    }
    add core_sum count,$place 1
    if {$pad} {
        add core_sum pads,$place 1
    }
    foreach run $runs {
        add core_sum $run,$place $clock_share($run,$inst)
        add core_sum leakage,$run,$place [lindex $power($run,$inst) 2]
    }
}
say "== core_clk by branch (mW; dynamic power, and leakage in idle)"
row {-48 7 6 9 9 9 9} {place cells pads idle full "idle pJ" leakage}
foreach place {"trunk to the root gates" "root gates" "ungated branch, tree" "ungated branch, padding" "ungated branch, registers" \
        "ungated branch, fine gates" "ungated branch, cells below fine gates" "ungated branch, registers below fine gates" \
        "branches of root gates open in idle" "branches of root gates closed in idle"} {
    row {-48 7 6 9 9 9 9} [list $place [format %.0f [sum_of core_sum count,$place]] [format %.0f [sum_of core_sum pads,$place]] \
        [mw [sum_of core_sum idle,$place]] [mw [sum_of core_sum full,$place]] [pj [sum_of core_sum idle,$place]] \
        [mw [sum_of core_sum leakage,idle,$place]]]
}
say ""

# Leakage of the clock cells by type and threshold voltage
foreach inst $clock_cells {
    set domain [regsub {\d+$} $clock_domain($inst) {}]
    set key "$domain [[$inst getMaster] getName]"
    add leak_sum count,$key 1
    add leak_sum idle,$key [lindex $power(idle,$inst) 2]
    add leak_sum total,$domain [lindex $power(idle,$inst) 2]
    add leak_sum cells,$domain 1
}
say "== Leakage of the clock cells in idle by clock, type and threshold voltage (uW)"
row {-40 7 9} {"" cells idle}
foreach domain {core_clk rx_fclk pclk} {
    row {-40 7 9} [list "$domain, all" [format %.0f [sum_of leak_sum cells,$domain]] [format %.1f [expr {1e6 * [sum_of leak_sum total,$domain]}]]]
    set keys [lmap key [array names leak_sum "count,$domain *"] {string range $key 6 end}]
    foreach key [lsort -decreasing -command {apply {{a b} {
            set x [sum_of ::leak_sum idle,$a]
            set y [sum_of ::leak_sum idle,$b]
            expr {$x < $y ? -1 : ($x > $y ? 1 : [string compare $b $a])}}}} $keys] {
        row {-40 7 9} [list "  [lindex $key 1]" [format %.0f [sum_of leak_sum count,$key]] [format %.1f [expr {1e6 * [sum_of leak_sum idle,$key]}]]]
    }
}
say ""
set in_breakdown 0

# Every cell with its unit and power, for a closer look
set channel [open $work/cells.tsv w]
puts $channel [join {cell master unit role clock served gate idle_internal idle_switching idle_leakage idle_clock full_internal full_switching full_leakage full_clock} \t]
foreach inst $cells {
    set root [lindex [expr {[info exists gates_above($inst)] ? $gates_above($inst) : ""}] 0]
    set values [list [plain [$inst getName]] [[$inst getMaster] getName] $unit($inst) \
        [expr {[info exists role($inst)] ? $role($inst) : "-"}] [expr {[info exists clock_domain($inst)] ? $clock_domain($inst) : "-"}] \
        [expr {[info exists served_by($inst)] ? $served_by($inst) : "-"}] [expr {$root eq "" ? "-" : [plain [$root getName]]}]]
    foreach run $runs {
        foreach value [concat $power($run,$inst) $clock_share($run,$inst)] {
            lappend values [format %.4g $value]
        }
    }
    puts $channel [join $values \t]
}
close $channel

# Tables for the run record
# The checkout is looked at once, before the first table is written, so that the first table
# does not count as a local change in the header of the second.
set commit [exec git rev-parse --short=12 HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with local changes"
}
proc write_generated {file text} {
    set commit $::commit
    set digest [string range [lindex [exec sha256sum $::design_file] 0] 0 15]
    set channel [open $file w]
    puts $channel "Generated by scripts/power_units.tcl (make power-table) at commit $commit from\
        $::design_file (sha256 $digest) and $::spef_file, with the activity of scripts/power_ratio.tcl."
    puts $channel ""
    puts -nonewline $channel $text
    close $channel
    puts "written: $file"
}
foreach {file text} [list $table_file $table_text $breakdown_file $breakdown_text] {
    if {$file eq ""} continue
    if {$spef_folder eq "placement"} {
        error "the power tables are written only from extracted parasitics"
    }
    write_generated $file $text
}
puts "power breakdown: every section printed"
