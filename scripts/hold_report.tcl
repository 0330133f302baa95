# Hold buffers by path class and endpoint clock
# openroad -exit -no_init scripts/hold_report.tcl (HOLD_STAGE cts, groute or eco)
source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set_thread_count $threads

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "eco"}]
set stages {cts groute eco}
if {$stage ni $stages} {
    error "HOLD_STAGE must be one of $stages, not $stage"
}
set input_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/$stage/$design.odb"}]
if {![file exists $input_db]} {
    error "no database $input_db"
}

# Stage of each buffer
# A buffer belongs to the first stage whose database holds its name. The earlier databases
# are read into databases of their own, so that the session keeps the one being timed.
set added_in {}
foreach earlier [lrange $stages 0 [expr {[lsearch $stages $stage] - 1}]] {
    set file $build_dir/$earlier/$design.odb
    if {![file exists $file]} {
        error "no database $file for the stage of each buffer"
    }
    set other [odb::dbDatabase_create]
    odb::read_db $other $file
    foreach inst [[[$other getChip] getBlock] getInsts] {
        set name [$inst getName]
        if {[regexp {^(hold|lane_hold_)\d+$} $name] && ![dict exists $added_in $name]} {
            dict set added_in $name $earlier
        }
    }
    odb::dbDatabase_destroy $other
}

read_db $input_db
set block [ord::get_db_block]
load_timing

# The ECO stage's extracted wires, else the placement estimate
if {$stage eq "eco"} {
    set spef $build_dir/eco/repaired.spef
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# Hold buffers: repair_timing -hold names its cells holdN, the lane chains are lane_hold_N
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(hold|lane_hold_)\d+$} [$inst getName]]} {
        lappend buffers $inst
        set is_hold($inst) 1
        if {![dict exists $added_in [$inst getName]]} {
            dict set added_in [$inst getName] $stage
        }
    }
}
if {![llength $buffers]} {
    error "$input_db holds no hold buffer"
}

# Strings
# Repair strings hold buffers one behind the other, and every buffer of a string serves the
# same paths, so each string is timed once, through its last buffer.
proc chain_end {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [[$inst getFirstOutput] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return $inst
        }
        set next [[lindex $loads 0] getInst]
        if {![info exists ::is_hold($next)]} {
            return $inst
        }
        set inst $next
    }
    error "hold buffer string through [$inst getName] does not end"
}

# Class of the worst hold path through a pin
# scan shift: into a scan input or a scan_out port, or from a scan_in port
# lane input: from an rx_data port
# other input: from any other input port
# output: to an output port
# crossing: launched and captured on different clocks
# core to core: within one clock, to a register or to an SRAM input
proc path_class {pin} {
    set paths [find_timing_paths -path_delay min -through $pin]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set slack [get_property $path slack]
    set start_port [expr {[string first / $start_name] < 0 ? $start_name : ""}]
    set end_port ""
    set end_pin ""
    set end_macro 0
    if {![regexp {^(.*)/([^/]+)$} $end_name -> end_cell end_pin]} {
        set end_port $end_name
    } else {
        set end_macro [expr {[[[$end instance] cell] name] eq $::macro_master}]
    }
    if {$end_clock eq ""} {
        set class ""
    } elseif {$end_pin eq "SI" || [string match scan_out* $end_port] || [string match scan_in* $start_port]} {
        set class "scan shift"
    } elseif {[string match rx_data* $start_port]} {
        set class "lane input"
    } elseif {$start_port ne ""} {
        set class "other input"
    } elseif {$end_port ne ""} {
        set class "output"
    } elseif {$start_clock eq ""} {
        set class ""
    } elseif {$start_clock ne $end_clock} {
        set class "crossing"
    } elseif {$end_macro} {
        set class "core to core, SRAM"
    } else {
        set class "core to core, register"
    }
    list $class $end_clock $start_name $end_name $slack
}

set classes {"scan shift" "lane input" "other input" "crossing" "output" "core to core, register" "core to core, SRAM"}
set counts {}
set unclassed 0
set strings 0
foreach inst $buffers {
    set end [chain_end $inst]
    if {![info exists class_of($end)]} {
        incr strings
        set class_of($end) [path_class [get_pins "[$end getName]/Y"]]
        lassign $class_of($end) class clock start_name end_name slack
        if {$class ne "" && [llength [lappend examples($class)]] < 5} {
            set line [format "%-56s -> %-56s %6.1f ps" $start_name $end_name $slack]
            if {$line ni $examples($class)} {
                lappend examples($class) $line
            }
        }
    }
    lassign $class_of($end) class clock
    if {$class eq ""} {
        if {$unclassed < 20} {
            puts "unclassed: [$inst getName], worst hold path through [$end getName]: {$class_of($end)}"
        }
        incr unclassed
        continue
    }
    dict incr counts [list $class $clock [dict get $added_in [$inst getName]]]
}

# Table, printed and written beside the database
set report [open [file rootname $input_db].hold.rpt w]
proc say {line} {
    puts $line
    puts $::report $line
}
set shown [lrange $stages 0 [lsearch $stages $stage]]
say ""
say "hold buffers in $input_db by path class, endpoint clock and the stage that added them"
say [format "%-24s %-10s %s %7s" class clock [join [lmap name $shown {format %7s $name}] " "] total]
set column_totals [lrepeat [llength $shown] 0]
foreach class $classes {
    set clocks [lsort -unique [lmap key [dict keys $counts] {expr {[lindex $key 0] eq $class ? [lindex $key 1] : [continue]}}]]
    foreach clock $clocks {
        set row {}
        set index 0
        foreach name $shown {
            set count [expr {[dict exists $counts [list $class $clock $name]] ? [dict get $counts [list $class $clock $name]] : 0}]
            lappend row $count
            lset column_totals $index [expr {[lindex $column_totals $index] + $count}]
            incr index
        }
        say [format "%-24s %-10s %s %7d" $class $clock [join [lmap count $row {format %7d $count}] " "] \
            [tcl::mathop::+ {*}$row]]
    }
}
say [format "%-24s %-10s %s %7d" all "" [join [lmap count $column_totals {format %7d $count}] " "] \
    [tcl::mathop::+ {*}$column_totals]]
say "[llength $buffers] hold buffers in $strings strings, $unclassed not classed"

# Examples, the worst hold path through each of the first strings of a class
foreach class $classes {
    if {![info exists examples($class)]} continue
    say ""
    say "$class:"
    foreach line $examples($class) {
        say "  $line"
    }
}

close $report
if {$unclassed} {
    error "hold buffers without a hold path that can be classed: $unclassed"
}
