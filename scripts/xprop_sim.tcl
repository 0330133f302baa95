#!/usr/bin/env tclsh
# Four-state simulation in Icarus, in which no output may be unknown after reset

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

source [file join [file dirname [info script]] cell_models.tcl]

# The RTL of design.json, or a netlist given on the command line
set netlist [lindex $argv 0]
set work build/checks$suffix/xprop[expr {$netlist eq "" ? "" : "_netlist"}]
set testbench [file join [file dirname [info script]] xprop_tb.sv]
set rtl_list [expr {[info exists ::env(XPROP_DESIGN)] ? $::env(XPROP_DESIGN) : "design$suffix.json"}]
set compile_seconds 900
set run_seconds 1800

proc finish {passed message} {
    puts [format "%s  xprop: %s" [expr {$passed ? "PASS" : "FAIL"}] $message]
    exit [expr {!$passed}]
}

set failed [catch {
    file delete -force $work
    file mkdir $work

    # Lane count from the design description's define, 12 without one
    set channel [open $rtl_list]
    set json [read $channel]
    close $channel
    set lanes 12
    regexp {"TMUX_LANES"\s*:\s*(\d+)} $json -> lanes

    if {$netlist eq ""} {
        # RTL
        # Icarus cannot elaborate the packed structures of the RTL, so Yosys elaborates it with the
        # synthesis front end and writes it out as processes and assignments. An if on an unknown
        # condition then becomes a multiplexer that merges both inputs, which is the stricter
        # reading.
        set channel [open $work/models.v w]
        puts $channel "`timescale 1ns/1ps"
        puts $channel [clock_gate_models]
        puts $channel [sram_model]
        close $channel
        if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> listed]} {
            error "no file list in $rtl_list"
        }
        set files [lmap {match file} [regexp -all -inline {"([^"]+)"} $listed] {set file}]
        if {![regexp {"top"\s*:\s*"(\w+)"} $json -> top]} {
            error "no top in $rtl_list"
        }
        set script [open $work/elaborate.ys w]
        puts $script "read_verilog -sv -lib $work/models.v"
        puts $script "read_slang --keep-hierarchy --ignore-assertions -D TMUX_LANES=$lanes --top $top [join $files]"
        puts $script "hierarchy -check -top $top"
        puts $script "proc"
        puts $script "bwmuxmap"
        puts $script "write_verilog -noattr $work/design.v"
        close $script
        if {[catch {exec timeout $compile_seconds yosys -q -l $work/yosys.log -s $work/elaborate.ys >& $work/yosys.out}]} {
            error "Yosys could not elaborate the RTL, see $work/yosys.log"
        }
        set sources [list $work/design.v $work/models.v]
        set subject "RTL of $rtl_list"
    } else {
        if {![file readable $netlist]} {
            error "cannot read $netlist"
        }
        set sources [list $netlist [cell_models $netlist $work/cells]]
        set subject "netlist $netlist"
    }

    # Build and run
    if {[catch {exec timeout $compile_seconds iverilog -g2012 -DTMUX_LANES=$lanes -o $work/xprop.vvp -s xprop_tb $testbench {*}$sources \
            >& $work/build.log}]} {
        error "Icarus could not build the simulation, see $work/build.log"
    }
    if {[catch {exec timeout $run_seconds vvp -n $work/xprop.vvp >& $work/run.log}]} {
        error "the simulation failed or timed out after $run_seconds s, see $work/run.log"
    }
    set channel [open $work/run.log]
    set log [read $channel]
    close $channel
    if {![regexp {XPROP DONE checks (\d+) unknowns (\d+) valid_cycles (\d+) candidate_beats (\d+) ready_cycles (\d+)} $log \
            -> checks unknowns valid_cycles candidate_beats ready_cycles]} {
        error "the simulation did not finish, see $work/run.log"
    }

    # Results
    puts [format "%-14s %s" output "unknown samples"]
    foreach {line name count} [regexp -all -inline -line {^COUNT (\w+) (\d+)$} $log] {
        puts [format "%-14s %d" $name $count]
    }
    if {[llength [regexp -all -inline -line {^COUNT } $log]] != 15} {
        error "the simulation did not count every output, see $work/run.log"
    }
    puts "$subject, $checks samples, $valid_cycles slot beats ($candidate_beats with candidates), $ready_cycles APB answers"
    foreach line [regexp -all -inline -line {^UNKNOWN .*$} $log] {
        puts $line
    }
} message]

if {$failed} {
    finish 0 $message
}
if {$unknowns} {
    finish 0 "$unknowns unknown output values after reset"
}
if {!$candidate_beats || !$ready_cycles} {
    finish 0 "no candidate reached a slot or no APB access was answered, so the run proves nothing"
}
finish 1 "no output unknown after reset in $checks checks"
