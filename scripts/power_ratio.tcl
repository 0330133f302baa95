#!/usr/bin/env tclsh
# Idle-to-full power ratio of the standard cells at SS

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

source [file join [file dirname [info script]] cell_models.tcl]

set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow$suffix/final/berounka_tmux.odb"}]
set spef_folder [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/$level/parasitics"}]
set scripts [file dirname [info script]]
set work build/checks$suffix/power
set compile_seconds 3600
set run_seconds 1800
set report_seconds 1800

# Specification limit, idle over full load
set ratio_limit 15.0
# Below this share of annotated pins the power figures are not trusted.
set annotated_minimum 95.0

# The bench's runs and the FIGURE lines that bound their windows
set runs {
    idle {+test=idle idle_start_ns idle_end_ns}
    full {+test=sustained sustained_start_ns sustained_end_ns}
}

proc finish {passed message} {
    puts [format "%s  power ratio: %s" [expr {$passed ? "PASS" : "FAIL"}] $message]
    exit [expr {!$passed}]
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc figure {text name} {
    if {![regexp -line "^FIGURE $name (\\d+)\$" $text -> value]} {
        error "no FIGURE $name"
    }
    return $value
}

set failed [catch {
    if {![file readable $design_file]} {
        error "cannot read $design_file"
    }
    # The kit's extraction rules hold a single RC corner, so the final stage's SPEF is the same
    # extraction that sign-off writes as SS.spef and can be named here as a file.
    set spef_file [expr {[string match *.spef $spef_folder] ? $spef_folder : "$spef_folder/SS.spef"}]
    if {$spef_folder ne "placement" && ![file readable $spef_file]} {
        error "cannot read $spef_file"
    }
    file delete -force $work
    file mkdir $work

    # Netlist of the database
    # The bench runs on a netlist written from the database, so that its names are the ones that
    # the parasitics and the power session use.
    set script [open $work/netlist.tcl w]
    puts $script "read_db $design_file"
    puts $script "write_verilog $work/netlist.v"
    close $script
    if {[catch {exec timeout 600 openroad -exit -no_init $work/netlist.tcl >& $work/netlist.log}]} {
        error "cannot write the netlist of $design_file, see $work/netlist.log"
    }

    # Bench on the netlist
    # Names that begin with an underscore are traced too, because many cells of the netlist have
    # them. The trace code is large, so it is compiled without optimisation.
    set json [read_text design$suffix.json]
    if {![regexp {"bench"\s*:\s*\{[^\}]*"files"\s*:\s*\[([^\]]*)\]} $json -> listed]} {
        error "no bench files in design$suffix.json"
    }
    set lanes 12
    regexp {"TMUX_LANES"\s*:\s*(\d+)} $json -> lanes
    set bench_files [lmap {match file} [regexp -all -inline {"([^"]+)"} $listed] {set file}]
    set models [cell_models $work/netlist.v $work/models]

    # A package is traced as a second top scope, which read_saif cannot parse.
    set config [open $work/trace.vlt w]
    puts $config "`verilator_config"
    foreach file $bench_files {
        if {[regexp -line {^\s*package\s} [read_text $file]]} {
            puts $config "tracing_off -file \"*$file\""
        }
    }
    close $config
    if {[catch {exec timeout $compile_seconds verilator --cc --exe --build --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps -DTMUX_LANES=$lanes --trace-saif --trace-underscore --top-module berounka_tmux_tb -Mdir $work/obj \
            -o power_sim -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" $work/trace.vlt $models $work/netlist.v {*}$bench_files \
            $scripts/power_activity.cpp >& $work/build.log}]} {
        error "the bench did not build on the netlist, see $work/build.log"
    }

    # Runs
    # The first run finds the window, the second records the activity inside it and must see
    # the same window.
    set results [dict create]
    foreach {run setting} $runs {
        lassign $setting plusarg start_figure end_figure
        set log $work/$run.log
        if {[catch {exec timeout $run_seconds $work/obj/power_sim $plusarg +period_ns=0.891 >& $log}]} {
            error "the $run run failed or timed out, see $log"
        }
        set text [read_text $log]
        if {![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL} $text]} {
            error "the bench does not pass the $run run on the netlist, see $log"
        }
        set start [figure $text $start_figure]
        set end [figure $text $end_figure]
        set activity $work/$run.saif
        set log $work/${run}_activity.log
        if {[catch {exec timeout $run_seconds $work/obj/power_sim $plusarg +period_ns=0.891 +activity_from_ns=$start \
                +activity_to_ns=$end +activity_file=$activity >& $log}]} {
            error "the $run activity run failed or timed out, see $log"
        }
        set text [read_text $log]
        if {![regexp -line {^BENCH PASS$} $text] || ![regexp {ACTIVITY RECORDED} $text] || \
                [figure $text $start_figure] != $start || [figure $text $end_figure] != $end} {
            error "the $run activity run differs from the first, see $log"
        }

        # Power
        set log $work/${run}_power.log
        set ::env(POWER_ACTIVITY) $activity
        set ::env(CHECK_DB) $design_file
        set ::env(CHECK_SPEF) $spef_folder
        if {[catch {exec timeout $report_seconds openroad -exit -no_init -threads 4 $scripts/power_report.tcl >& $log}]} {
            error "no power for the $run run, see $log"
        }
        set pattern {POWER standard (\S+) (\S+) (\S+) (\S+) sram (\S+) annotated (\S+)}
        if {![regexp $pattern [read_text $log] -> internal switching leakage total sram annotated]} {
            error "no power for the $run run, see $log"
        }
        dict set results $run [list $start $end $internal $switching $leakage $total $sram $annotated]
    }
} message]
if {$failed} {
    finish 0 $message
}

# Report
puts [format "%-6s %-14s %9s %9s %9s %9s %9s %9s" run "window ns" internal switching leakage "cells mW" "SRAM mW" annotated]
set low_annotation {}
dict for {run values} $results {
    lassign $values start end internal switching leakage total sram annotated
    puts [format "%-6s %-14s %9.3f %9.3f %9.3f %9.3f %9.3f %8.1f%%" $run "$start-$end" [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] [expr {1e3 * $sram}] $annotated]
    if {$annotated < $annotated_minimum} {
        lappend low_annotation $run
    }
}
set idle [lindex [dict get $results idle] 5]
set full [lindex [dict get $results full] 5]
set ratio [expr {100.0 * $idle / $full}]
puts [format "standard cells at SS with %s, SRAMs left out: idle %.3f mW, full load %.3f mW, ratio %.1f%%, limit %.0f%%" \
    [expr {$spef_folder eq "placement" ? "wires estimated from placement" : $spef_file}] \
    [expr {1e3 * $idle}] [expr {1e3 * $full}] $ratio $ratio_limit]

if {[llength $low_annotation]} {
    finish 0 [format "ratio %.1f%%, but activity covers under %.0f%% of pins in the %s run" $ratio $annotated_minimum \
        [join $low_annotation { and }]]
}
if {$ratio > $ratio_limit} {
    finish 0 [format "idle is %.1f%% of full load, limit %.0f%%" $ratio $ratio_limit]
}
finish 1 [format "idle is %.1f%% of full load, limit %.0f%%" $ratio $ratio_limit]
