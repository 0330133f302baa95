# Clock insertion, skew, lane spread and clock-path slew at every corner

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow$suffix/final/berounka_tmux.odb"}]
set spef_folder [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/$level/parasitics"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/berounka_tmux.func.sdc"}]
set work build/checks$suffix/clock
set corners {SS FF TT}
set corner_seconds 1800

# Specification targets, ps
set core_skew_limit 80
set core_insertion_limit 350
set lane_spread_limit 40
set rx_insertion_limit 150

# Corners
# Each corner is measured in an openroad session of its own, as sign-off times them.
if {![info exists ::env(CLOCK_CORNER)]} {
    file mkdir $work
    set misses {}
    foreach corner $corners {
        set ::env(CLOCK_CORNER) $corner
        file delete $work/$corner.rpt
        catch {exec timeout $corner_seconds openroad -exit -no_init -threads 4 [info script] >& $work/$corner.log}
        set text ""
        if {[file readable $work/$corner.rpt]} {
            set channel [open $work/$corner.rpt]
            set text [read $channel]
            close $channel
        }
        foreach line [split [string trimright $text] \n] {
            if {![regexp {^(MISS|CORNER) } $line]} {
                puts $line
            }
        }
        foreach {line miss} [regexp -all -inline -line {^MISS (.*)$} $text] {
            lappend misses "$corner: $miss"
        }
        if {![regexp -line "^CORNER $corner DONE$" $text]} {
            lappend misses "$corner did not finish, see $work/$corner.log"
        }
    }
    if {[llength $misses]} {
        puts "FAIL  clock report: [llength $misses] misses: [join [lrange $misses 0 9] {; }]"
        exit 1
    }
    puts "PASS  clock report: core_clk, lanes and rx_fclk within their limits at [join $corners {, }]"
    exit 0
}

set corner $::env(CLOCK_CORNER)
file mkdir $work
set report [open $work/$corner.rpt w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}
proc miss {text} {
    say "MISS $text"
}

# Libraries and design
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set base $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
        set file [lindex [glob -nocomplain $base $base.gz] 0]
        if {$file eq ""} {
            miss "no Liberty file $base"
            exit 1
        }
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {![file readable $design_file]} {
    miss "cannot read $design_file"
    exit 1
}
read_db $design_file

# Constraints as sign-off reads them, after the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics
# The folder holds SS.spef, FF.spef and TT.spef. "placement" estimates the wires instead, for a
# database that is not routed yet.
if {$spef_folder eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set spef $spef_folder/$corner.spef
    if {![file readable $spef]} {
        miss "cannot read $spef"
        exit 1
    }
    read_spef $spef
    set parasitics $spef
}
say "corner $corner: $design_file, parasitics $parasitics"

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

set block [ord::get_db_block]

# core_clk
# Skew is the spread of the late arrivals over all sinks at this corner. The derates act on both
# ends of every path in the timing checks, so they are not counted twice here.
set sinks [all_registers -clock core_clk -clock_pins]
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        incr sram_count
    }
}
set sram_sinks 0
set earliest ""
set latest ""
foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
        incr sram_sinks
    }
    set sink_arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $sink_arrival < [lindex $earliest 0]} {
        set earliest [list $sink_arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $sink_arrival > [lindex $latest 0]} {
        set latest [list $sink_arrival [get_full_name $pin]]
    }
}
if {![llength $sinks] || $sram_sinks != $sram_count || !$sram_count} {
    miss "core_clk reaches [llength $sinks] sinks, $sram_sinks of $sram_count SRAM clock pins"
    exit 1
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
say [format "clock     %6s %9s %9s %9s %11s" sinks earliest latest skew insertion]
say [format "clock     %6d %9.1f %9.1f %9.1f %11.1f   core_clk, limits %d and %d ps" [llength $sinks] \
    [lindex $earliest 0] [lindex $latest 0] $skew [lindex $latest 0] $core_skew_limit $core_insertion_limit]
say "  earliest [lindex $earliest 1]"
say "  latest   [lindex $latest 1]"
if {$skew > $core_skew_limit} {
    miss [format "core_clk skew %.1f ps over %d" $skew $core_skew_limit]
}
if {[lindex $latest 0] > $core_insertion_limit} {
    miss [format "core_clk insertion %.1f ps over %d" [lindex $latest 0] $core_insertion_limit]
}

# rx_fclk insertion per group
# Insertion is the latest sink arrival with the port's driving cell included, as for core_clk.
# The driving cell's own delay is listed beside it. The timer gives no arrival property on a
# port, so that delay is read from a reported path.
say [format "group     %6s %9s %9s %11s" sinks port earliest insertion]
foreach group [lsort -integer [lmap clock [get_clocks rx_fclk*] {string range [get_name $clock] 7 end}]] {
    set sinks [all_registers -clock rx_fclk$group -clock_pins]
    if {![llength $sinks]} {
        miss "rx_fclk$group reaches no register"
        continue
    }
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    # The launch side of a path from a register holds the late clock path through the port.
    set port_arrival ""
    foreach data_pin [lrange [all_registers -clock rx_fclk$group -data_pins] 0 49] {
        sta::redirect_string_begin
        report_checks -to $data_pin -path_delay max -format full_clock_expanded -digits 3
        set path_text [sta::redirect_string_end]
        set launch [string range $path_text 0 [string first "data arrival time" $path_text]]
        foreach line [split $launch \n] {
            if {[string match "* ^ rx_fclk\\\[$group\\\] (in)" $line]} {
                scan $line "%f %f" port_delay port_arrival
                break
            }
        }
        if {$port_arrival ne ""} break
    }
    if {$port_arrival eq ""} {
        miss "rx_fclk$group: no register path shows the clock port's arrival"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    say [format "group %-3d %6d %9.1f %9.1f %11.1f   rx_fclk%d, limit %d ps" $group [llength $arrivals] \
        $port_arrival $earliest $latest $group $rx_insertion_limit]
    if {$latest > $rx_insertion_limit} {
        miss [format "rx_fclk%d insertion %.1f ps over %d" $group $latest $rx_insertion_limit]
    }
}
say "group     port is the driving cell's delay, which the insertion includes"

# Lanes
# Each rx_data bit is followed through buffers to the one register that captures it. The spread
# of data minus clock arrival is taken with late and with early arrivals, and the larger counts.
say [format "lane      %6s %9s %9s %9s %9s" flops "clock min" "clock max" "late" "early"]
set lanes [expr {[llength [get_ports rx_data*]] / 16}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set late {}
    set early {}
    set clocks {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        set captures {}
        set pending [list [[$block findBTerm "rx_data\[$bit\]"] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [$output getNet]
                        }
                    }
                } else {
                    lappend captures $iterm
                }
            }
        }
        set capture [lindex $captures 0]
        if {[llength $captures] != 1 || [[$capture getMTerm] getName] ne "D" || [[$capture getInst] findITerm CLK] eq "NULL"} {
            miss "rx_data\[$bit\] reaches [llength $captures] pins, not the D pin of one register"
            continue
        }
        set data_pin [pin_of $capture]
        set clock_pin [pin_of [[$capture getInst] findITerm CLK]]
        set clock_late [get_property $clock_pin arrival_max_rise]
        set clock_early [get_property $clock_pin arrival_min_rise]
        lappend clocks $clock_late
        lappend late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall]) \
            - $clock_late}]
        lappend early [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall]) \
            - $clock_early}]
    }
    if {[llength $late] != 16} {
        continue
    }
    set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    say [format "lane %-4d %6d %9.1f %9.1f %9.1f %9.1f" $lane 16 [tcl::mathfunc::min {*}$clocks] \
        [tcl::mathfunc::max {*}$clocks] $late_spread $early_spread]
    set spread [expr {max($late_spread, $early_spread)}]
    if {$spread > $lane_spread_limit} {
        miss [format "lane %d spread %.1f ps over %d" $lane $spread $lane_spread_limit]
    }
}
say "lane      spread of data minus clock arrival over the 16 capture flops, limit $lane_spread_limit ps"

# Clock-path slew
write_sdc $work/$corner.sdc
set channel [open $work/$corner.sdc]
set limits [regexp -all -inline -line {^set_max_transition -clock_path (-rise |-fall )?([\d.]+) \[get_clocks \{(\S+)\}\]$} \
    [read $channel]]
close $channel
if {![llength $limits]} {
    say "clock path slew: not required, the SDC sets no set_max_transition -clock_path"
} else {
    say [format "clock path %-10s %6s %9s %9s" clock pins worst limit]
    foreach {line edge limit clock} $limits {
        set edges [expr {$edge eq "" ? {rise fall} : [string trim [string range $edge 1 end]]}]
        # Every pin from the clock port through buffers, inverters and clock gates to the sinks
        set pins {}
        set pending {}
        foreach source [get_property [get_clocks $clock] sources] {
            lappend pending [[$block findBTerm [get_full_name $source]] getNet]
        }
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                lappend pins [pin_of $iterm]
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                set through [expr {[is_repeater $inst] || ([string match ICG* [[$inst getMaster] getName]] \
                    && [[$iterm getMTerm] getName] eq "CLK")}]
                if {!$through} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        set worst 0.0
        set over 0
        foreach pin $pins {
            foreach direction $edges {
                set slew [get_property $pin slew_max_$direction]
                set worst [expr {max($worst, $slew)}]
                if {$slew > $limit} {
                    incr over
                    set example [get_full_name $pin]
                }
            }
        }
        say [format "clock path %-10s %6d %9.1f %9.1f" $clock [llength $pins] $worst $limit]
        if {$over} {
            miss [format "%s clock path slew %.1f ps over %.1f at %d pins, such as %s" $clock $worst $limit $over $example]
        }
    }
}

say "CORNER $corner DONE"
