source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set out_dir $build_dir/place
file mkdir $out_dir

read_db $build_dir/global/$design.odb

# Scan enable tree
# Repair buffers a net for slew along its Steiner tree, which for the 17,500 scan enable pins
# spread over the die gave a chain of sixty buffers in one run. The net is therefore rebuilt
# here as a tree, by splitting its pins at the median of their wider spread, with one tree for
# each receive cluster so that no buffer lands in a fence that it does not belong to. This is
# done on the database before the timer and resizer first look at the design, because the
# resizer keeps netlist state that such edits leave stale.
set block [ord::get_db_block]
set db [ord::get_db]
set tree_count 0

proc tree_buffer {master group x y} {
    global block tree_count
    incr tree_count
    set inst [odb::dbInst_create $block $master scan_enable_tree_$tree_count]
    set net [odb::dbNet_create $block scan_enable_tree_$tree_count]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
        $group addInst $inst
    }
    return $inst
}

proc centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set x [expr {$x + [lindex $pin 1]}]
        set y [expr {$y + [lindex $pin 2]}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Pins are {iterm x y}. Returns the buffer that drives them.
proc build_tree {pins group} {
    global db tree_leaf tree_branches
    if {[llength $pins] <= $tree_leaf} {
        set buffer [tree_buffer [$db findMaster BUFx4_ASAP7_75t_R] $group {*}[centre $pins]]
        set net [[$buffer findITerm Y] getNet]
        foreach pin $pins {
            [lindex $pin 0] connect $net
        }
        return $buffer
    }
    set count [expr {min($tree_branches, ($tree_leaf - 1 + [llength $pins]) / $tree_leaf)}]
    set parts [list $pins]
    while {[llength $parts] < $count} {
        set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
        set part [lindex $parts 0]
        set xs [lmap pin $part {lindex $pin 1}]
        set ys [lmap pin $part {lindex $pin 2}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $index $part]
        set half [expr {[llength $sorted] / 2}]
        set parts [lreplace $parts 0 0 [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    set children {}
    foreach part $parts {
        set child [build_tree $part $group]
        lappend children [list $child {*}[$child getLocation]]
    }
    set buffer [tree_buffer [$db findMaster BUFx8_ASAP7_75t_R] $group {*}[centre $children]]
    set net [[$buffer findITerm Y] getNet]
    foreach child $children {
        [[lindex $child 0] findITerm A] connect $net
    }
    return $buffer
}

set scan_enable [$block findNet scan_en]
set nets [list $scan_enable]
set sinks {}
set buffers {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
            lappend buffers $inst
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
set by_group {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    dict lappend by_group [expr {$group eq "NULL" ? "" : $group}] [list $iterm $x $y]
}
dict for {group pins} $by_group {
    [[build_tree $pins $group] findITerm A] connect $scan_enable
}
puts "scan enable tree: [llength $sinks] pins, $tree_count buffers, [llength $buffers] earlier buffers removed"

# Port buffers
# Every data port meets a buffer at its pin, so that the outside driver and load see one
# known cell. The buffer is added on the database, like the scan enable tree, before the
# timer first reads the netlist. Clock ports are left to the tree builder and scan ports to
# the stitch step. A buffer whose loads all lie in one receive cluster joins that cluster.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set clock_ports {core_clk pclk rx_fclk scan_in scan_out}
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[regsub {\[\d+\]$} $name {}] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set safe [regsub -all {\W+} $name _]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$safe]
    set groups [lsort -unique [lmap iterm $iterms {[$iterm getInst] getGroup}]]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $buffer
    }
    set inner [odb::dbNet_create $block port_net_$safe]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr added
}
puts "port buffers added: $added"

# Constraints at the slow corner
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_sdc_strict $func_sdc
source $platform_dir/setRC.tcl
# Clock nets are estimated on M5, whose resistance is a third of the platform's clock figure.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use

# Repair and legalisation
# Legalisation pushes buffers out of the cluster fences and stretches the nets that they
# drive, so the nets are repaired once more on the legal placement.
# The routed design showed slews 30% over the limit on 90-pin select nets in the lane FIFOs
# that placement estimates had passed, so repair keeps a 20% slew margin. A fanout limit was
# tried too, and strung weak buffers in chains on the bank control nets.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 10
    adopt_buffers
    detailed_placement -max_displacement $max_displacement
}
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies {VDD VSS}

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        regsub {\[\d+\]$} $name {} name
        return $name
    }
    if {[regexp {^(g_\w+)\[\d+\]\.(u_\w+)} $name -> generate instance]} {
        return $generate.$instance
    }
    if {[regexp {^(u_\w+)} $name -> instance]} {
        return $instance
    }
    regsub {[\[$/].*} $name {} register
    return top.$register
}

# Critical paths by unit
# Path objects die at the next path search, so their fields are copied out first.
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $report_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend endpoints [list [get_property $path slack] [get_name [get_property $path endpoint_clock]] \
        [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
set classes {}
foreach endpoint $endpoints {
    lassign $endpoint slack clock from to start end
    set key "$from -> $to"
    if {[dict exists $classes $key]} {
        lassign [dict get $classes $key] count worst example
        incr count
        if {$slack < $worst} {
            set worst $slack
            set example "$start -> $end"
        }
        dict set classes $key [list $count $worst $example]
    } else {
        dict set classes $key [list 1 $slack "$start -> $end"]
    }
}

# Cells by Vt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set vt_count {R 0 L 0 SL 0}
set cell_area 0.0
set cell_count 0
set cluster_fast 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        incr vt_count($vt)
        if {$vt ne "R" && [$inst getGroup] ne "NULL"} {
            incr cluster_fast
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $out_dir/place.rpt w]
puts $report [format "instances %d, cell area %.0f um2, macros %.0f um2, utilisation %.1f%%" \
    $cell_count $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "Vt: RVT %d, LVT %d, SLVT %d (%.1f%% of cells), %d LVT or SLVT cells in the receive clusters" \
    $vt_count(R) $vt_count(L) $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cell_count}] $cluster_fast]
# The worst of the paths found, one for each path group
proc worst {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set tns 0.0
    foreach endpoint $endpoints {
        if {[lindex $endpoint 0] < 0 && [lindex $endpoint 1] eq $name} {
            set tns [expr {$tns + [lindex $endpoint 0]}]
        }
    }
    puts $report [format "%-9s setup WNS %8s ps, TNS %10.1f ps, hold WNS %8s ps" $name \
        [worst [find_timing_paths -path_delay max -to $clock]] $tns \
        [worst [find_timing_paths -path_delay min -to $clock]]]
}
set failing 0
foreach endpoint $endpoints {
    if {[lindex $endpoint 0] < 0} {
        incr failing
    }
}
puts $report "failing endpoints $failing, endpoints within $report_slack ps [llength $endpoints]"
puts $report [format "%-60s %6s %9s  %s" "start unit -> end unit" paths "worst ps" "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $classes] {
    lassign $value count worst example
    puts $report [format "%-60s %6d %9.1f  %s" $key $count $worst $example]
}
close $report
puts [exec cat $out_dir/place.rpt]
report_tns
report_wns

write_db $out_dir/$design.odb
