#!/usr/bin/env tclsh
# Scan shift through every chain of a netlist

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

source [file join [file dirname [info script]] cell_models.tcl]

# Netlist and chain list, by default the final layout's
set netlist [lindex [concat $argv build/flow$suffix/final/berounka_tmux.v] 0]
set chain_list [lindex [concat [lrange $argv 1 end] build/flow$suffix/cts/chains.txt] 0]
set work build/checks$suffix/scan_shift
set compile_seconds 3600
set run_seconds 600

proc finish {passed message} {
    puts [format "%s  scan shift: %s" [expr {$passed ? "PASS" : "FAIL"}] $message]
    exit [expr {!$passed}]
}

set failed [catch {
    foreach file [list $netlist $chain_list] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    file delete -force $work
    file mkdir $work

    # Chain list
    set chains [dict create]
    set channel [open $chain_list]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\d+) (\d+) (\S+) (\S+) ([01])$} $line -> chain order flop clock inverted]} {
            error "$chain_list:$line_number cannot be read: $line"
        }
        set members [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
        if {$order != [llength $members] || $inverted != $order % 2} {
            error "$chain_list:$line_number is out of order"
        }
        dict lappend chains $chain $flop
        dict set clocks $chain $clock
    }
    close $channel
    if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
        error "chains [dict keys $chains] in $chain_list, expected 0 to 7"
    }

    # Scan flops of the netlist against the list
    set channel [open $netlist]
    set design [read $channel]
    close $channel
    set in_netlist {}
    foreach {line name} [regexp -all -inline -line {^\s*SDFH\w+\s+\\?(\S+)\s*\(} $design] {
        dict set in_netlist $name 1
    }
    set listed [dict create]
    dict for {chain flops} $chains {
        foreach flop $flops {
            if {[dict exists $listed $flop]} {
                error "$flop is listed twice"
            }
            dict set listed $flop $chain
            if {![dict exists $in_netlist $flop]} {
                error "$flop of chain $chain is not a scan flop of the netlist"
            }
        }
    }
    set missing {}
    foreach flop [dict keys $in_netlist] {
        if {![dict exists $listed $flop]} {
            lappend missing $flop
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] scan flops of the netlist are on no listed chain, such as [lindex $missing 0]"
    }

    # Testbench include
    set include [open $work/chains.svh w]
    set lengths [lmap chain {0 1 2 3 4 5 6 7} {llength [dict get $chains $chain]}]
    set offsets {}
    set total 0
    foreach length $lengths {
        lappend offsets $total
        incr total $length
    }
    puts $include "localparam int CHAINS = 8;"
    puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
    puts $include "localparam int OFFSET \[CHAINS\] = '{[join $offsets {, }]};"
    puts $include "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
    puts $include "localparam int FLOPS = $total;"
    puts $include "wire \[FLOPS-1:0\] chain_state;"
    foreach chain {0 1 2 3 4 5 6 7} offset $offsets {
        set position 0
        foreach flop [dict get $chains $chain] {
            puts $include "assign chain_state\[[expr {$offset + $position}]\] = dut.\\$flop .QN;"
            incr position
        }
    }
    close $include

    # Build and run
    set models [cell_models $netlist $work/models]
    set started [clock seconds]
    if {[catch {exec timeout $compile_seconds verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module scan_shift_tb -Mdir $work/obj -o shift_sim -I$work \
            -CFLAGS -O1 $models $netlist [file join [file dirname [info script]] scan_shift_tb.sv] \
            >& $work/build.log} message]} {
        error "build failed or timed out after $compile_seconds s, see $work/build.log"
    }
    set built [expr {[clock seconds] - $started}]
    if {[catch {exec timeout $run_seconds $work/obj/shift_sim +verilator+seed+1 >& $work/run.log} message]} {
        error "simulation failed or timed out after $run_seconds s, see $work/run.log"
    }
    set channel [open $work/run.log]
    set log [read $channel]
    close $channel
    if {![regexp {SHIFT DONE cycles (\d+)} $log -> cycles]} {
        error "the simulation did not finish, see $work/run.log"
    }

    # Results
    puts [format "%-6s %-11s %7s %9s %11s %12s" chain clock length compared mismatches "wrong flops"]
    set faults {}
    foreach chain {0 1 2 3 4 5 6 7} {
        if {![regexp "CHAIN $chain length (\\d+) compared (\\d+) mismatches (\\d+) first_mismatch (-?\\d+) wrong_flops (\\d+) first_wrong (-?\\d+)" \
                $log -> length compared mismatches first_mismatch wrong first_wrong]} {
            error "no result for chain $chain in $work/run.log"
        }
        puts [format "%-6d %-11s %7d %9d %11d %12d" $chain [dict get $clocks $chain] $length $compared $mismatches $wrong]
        if {$compared == 0 || $mismatches} {
            lappend faults "chain $chain scan_out wrong from shift $first_mismatch"
        }
        if {$wrong} {
            lappend faults "chain $chain holds $wrong flops out of place, first at order $first_wrong\
                ([lindex [dict get $chains $chain] $first_wrong])"
        }
    }
    puts "netlist $netlist, chain list $chain_list, $total scan flops, $cycles shift cycles, built in $built s"
} message]

if {$failed} {
    finish 0 $message
}
if {[llength $faults]} {
    finish 0 [join $faults {; }]
}
finish 1 "8 chains, $total flops, each bit out after exactly its chain length"
