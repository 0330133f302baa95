# Views read-back at one corner: the abstract, the timing model and the netlist, placed twice
# in a small top and timed there, against the block's own pins and timing

source flow/settings.tcl
source scripts/views_timing.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
set check_dir $views_dir/check
set lef [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views_dir/$design.lef"}]
set model $views_dir/${design}_$corner.lib
set netlist $views_dir/$design.v
set block_figures [expr {[info exists ::env(VIEWS_BLOCK)] ? $::env(VIEWS_BLOCK) : "$check_dir/block_$corner.txt"}]
set out_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : $check_dir}]
set top tmux_pair
set top_dir $out_dir/top_$corner
file mkdir $top_dir

# The model and the block are timed by the same engine on the same layout and libraries, so
# only the model's rounding and its load tables can set them apart. A difference beyond this
# fails the check.
set tolerance 1.0

set report [open $out_dir/views_$corner.rpt w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

set failures 0
proc fail {message} {
    global failures
    say "FAIL  $message"
    incr failures
}

proc finish {} {
    global failures corner report
    if {$failures} {
        say "FAIL  views $corner: $failures problems"
        close $report
        exit 1
    }
    say "PASS  views $corner"
    close $report
    exit 0
}

foreach file [list $lef $model $netlist $block_figures] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}
if {$failures} {
    finish
}

# Block figures
set block_pins {}
set block_die {}
set sections {}
set file [open $block_figures]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        corner {
            if {[lindex $fields 1] ne $corner} {
                fail "block figures are for corner [lindex $fields 1]"
            }
        }
        die {
            set block_die [lrange $fields 1 end]
        }
        pin {
            lassign $fields - name direction layer x1 y1 x2 y2
            dict lappend block_pins $name [list $direction $layer $x1 $y1 $x2 $y2]
        }
        latency {
            lassign $fields - clock early late mean
            dict set block latency $clock [list $early $late]
            set mean_latency($clock) $mean
        }
        input -
        output {
            lassign $fields kind label clock count first second
            dict set block $kind $label [list $clock $count $first $second]
        }
        end {
            dict set sections end 1
        }
        default {
            fail "unparsed line in $block_figures: $line"
        }
    }
}
close $file
if {![dict exists $sections end]} {
    fail "$block_figures ends early"
}
foreach section {latency input output} {
    if {![info exists block] || ![dict exists $block $section]} {
        fail "$block_figures has no $section figures"
    }
}
if {$block_die eq "" || ![dict size $block_pins]} {
    fail "$block_figures has no outline or pins"
}
if {$failures} {
    finish
}

# Netlist ports, from the module header of the hand-off netlist
set netlist_ports {}
set file [open $netlist]
set state header
while {[gets $file line] >= 0} {
    if {$state eq "header"} {
        if {[regexp "^module $design \\(" $line]} {
            set state list
        }
        continue
    }
    if {$state eq "list"} {
        if {[regexp {\);$} $line]} {
            set state declarations
        }
        continue
    }
    if {[string trim $line] eq ""} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction msb lsb name]} {
        fail "unparsed line in the netlist header: $line"
        continue
    }
    if {$msb eq ""} {
        dict set netlist_ports $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set netlist_ports "$name\[$bit\]" $direction
        }
    }
    dict set netlist_buses $name [list $direction $msb $lsb]
}
close $file
if {![dict size $netlist_ports]} {
    fail "no ports of $design in $netlist"
    finish
}

# Abstract and model
read_lef $tech_lef
foreach cell_lef $cell_lefs {
    read_lef $cell_lef
}
read_lef $macro_lef
read_lef $lef
read_liberty $model

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "no macro $design in $lef"
    finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}
set size "[um [$master getWidth]] [um [$master getHeight]]"
lassign $block_die x1 y1 x2 y2
set die_size [format "%.3f %.3f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
if {$size ne $die_size} {
    fail "macro size $size in the LEF, die $die_size in the block"
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [$mterm getIoType] [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    dict set lef_pins [$mterm getName] $shapes
}

set model_ports {}
foreach port [get_lib_pins ${design}_$corner/$design/*] {
    if {[$port is_bus]} continue
    dict set model_ports [get_name $port] [get_property $port direction]
}
if {![dict size $model_ports]} {
    fail "no cell $design in $model"
    finish
}

# Pins: the LEF against the block's layout, the netlist and the model
set supplies {VDD VSS}
set moved 0
dict for {name shapes} $block_pins {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name of the block is missing from the LEF"
    } elseif {[lsort [dict get $lef_pins $name]] ne [lsort $shapes]} {
        fail "pin $name: LEF [lsort [dict get $lef_pins $name]], block [lsort $shapes]"
        incr moved
    }
}
dict for {name shapes} $lef_pins {
    if {![dict exists $block_pins $name]} {
        fail "LEF pin $name is not a pin of the block"
    }
}
dict for {name direction} $netlist_ports {
    if {![dict exists $lef_pins $name]} {
        fail "netlist port $name has no LEF pin"
    } elseif {[string tolower [lindex [dict get $lef_pins $name] 0 0]] ne $direction} {
        fail "port $name: $direction in the netlist, [string tolower [lindex [dict get $lef_pins $name] 0 0]] in the LEF"
    }
    if {![dict exists $model_ports $name]} {
        fail "netlist port $name is missing from the model"
    } elseif {[dict get $model_ports $name] ne $direction} {
        fail "port $name: $direction in the netlist, [dict get $model_ports $name] in the model"
    }
}
dict for {name direction} $model_ports {
    if {$name in $supplies} continue
    if {![dict exists $netlist_ports $name]} {
        fail "model port $name is not in the netlist"
    }
}
dict for {name shapes} $lef_pins {
    if {![dict exists $netlist_ports $name] && $name ni $supplies} {
        fail "LEF pin $name is not in the netlist"
    }
}
foreach name $supplies {
    if {![dict exists $lef_pins $name]} {
        fail "no supply pin $name in the LEF"
    } elseif {[lsearch -all -inline -not -index 1 [dict get $lef_pins $name] M9] ne ""} {
        fail "supply pin $name has shapes off M9"
    }
}
say [format "pins: %d in the LEF, %d netlist ports, %d model ports, %d block pins, %d moved" \
    [dict size $lef_pins] [dict size $netlist_ports] [dict size $model_ports] [dict size $block_pins] $moved]

# Top netlist: two copies, every port on a top port of its own
set halves {0 1}
set file [open $top_dir/$top.v w]
set top_ports {}
set declarations {}
foreach half $halves {
    dict for {name entry} $netlist_buses {
        lassign $entry direction msb lsb
        lappend top_ports h${half}_$name
        if {$msb eq ""} {
            lappend declarations "  $direction h${half}_$name;"
        } else {
            lappend declarations "  $direction \[$msb:$lsb\] h${half}_$name;"
        }
        lappend connections($half) "    .$name\(h${half}_$name\)"
    }
}
puts $file "module $top ([join $top_ports {, }]);"
puts $file [join $declarations \n]
foreach half $halves {
    puts $file "  $design u_half$half ("
    puts $file [join $connections($half) ",\n"]
    puts $file "  );"
}
puts $file "endmodule"
close $file

read_verilog $top_dir/$top.v
if {[catch {link_design $top} message]} {
    fail "the top does not link: $message"
    finish
}

# Top constraints: the block's clocks on top ports of both copies, ideal drive, and the port
# budgets of the block counted from the clock at the block's registers, that is the top port
# plus the block's mean insertion delay
set lane_groups [llength [dict keys $netlist_ports rx_fclk*]]
set sdc [open $top_dir/$top.sdc w]
puts $sdc "create_clock -name core_clk -period 891 \[get_ports {h0_core_clk h1_core_clk}\]"
puts $sdc "create_clock -name pclk -period 10000 \[get_ports {h0_pclk h1_pclk}\]"
for {set group 0} {$group < $lane_groups} {incr group} {
    puts $sdc "create_clock -name rx_fclk$group -period 1782 \[get_ports {h0_rx_fclk\[$group\] h1_rx_fclk\[$group\]}\]"
}
set clock_groups "-group core_clk -group pclk"
for {set group 0} {$group < $lane_groups} {incr group} {
    append clock_groups " -group rx_fclk$group"
}
puts $sdc "set_clock_groups -asynchronous $clock_groups"
puts $sdc "set_propagated_clock \[all_clocks\]"
puts $sdc "set_clock_uncertainty -setup 27 \[get_clocks core_clk\]"
puts $sdc "set_clock_uncertainty -setup 53 \[get_clocks rx_fclk*\]"
puts $sdc "set_clock_uncertainty -setup 300 \[get_clocks pclk\]"
puts $sdc "set_clock_uncertainty -hold 8 \[all_clocks\]"
puts $sdc "set_load 5 \[all_outputs\]"
foreach half $halves {
    for {set group 0} {$group < $lane_groups} {incr group} {
        set bits [lmap bit [lindex [view_port_groups $lane_groups] $group 3] {string cat h${half}_ $bit}]
        puts $sdc "set_input_delay -clock rx_fclk$group -min 200 \[get_ports {$bits}\]"
        puts $sdc "set_input_delay -clock rx_fclk$group -max 700 \[get_ports {$bits}\]"
    }
    set core $mean_latency(core_clk)
    set apb $mean_latency(pclk)
    puts $sdc "set_input_delay -clock core_clk -min $core \[get_ports {h${half}_xing_strobe h${half}_xing_number*}\]"
    puts $sdc "set_input_delay -clock core_clk -max [expr {450 + $core}] \[get_ports {h${half}_xing_strobe h${half}_xing_number*}\]"
    puts $sdc "set_output_delay -clock core_clk -min [expr {-$core}] \[get_ports h${half}_slot*\]"
    puts $sdc "set_output_delay -clock core_clk -max [expr {400 - $core}] \[get_ports h${half}_slot*\]"
    set apb_inputs "h${half}_paddr* h${half}_psel h${half}_penable h${half}_pwrite h${half}_pwdata*"
    set apb_outputs "h${half}_prdata* h${half}_pready h${half}_pslverr"
    puts $sdc "set_input_delay -clock pclk -min $apb \[get_ports {$apb_inputs}\]"
    puts $sdc "set_input_delay -clock pclk -max [expr {4500 + $apb}] \[get_ports {$apb_inputs}\]"
    puts $sdc "set_output_delay -clock pclk -min [expr {-$apb}] \[get_ports {$apb_outputs}\]"
    puts $sdc "set_output_delay -clock pclk -max [expr {4500 - $apb}] \[get_ports {$apb_outputs}\]"
}
close $sdc
read_sdc $top_dir/$top.sdc

# Model figures at the top, worst of the two copies, against the block's
proc worst {values side} {
    set values [lsearch -all -inline -not $values {}]
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::$side {*}$values
}

set rows {}
proc compare {figure label clock model block {judged 1}} {
    global rows tolerance
    if {$model eq "" || $block eq ""} {
        fail "$figure $label ($clock): model '$model', block '$block'"
        return
    }
    set difference [expr {$model - $block}]
    if {!$judged} {
        set verdict "not judged"
    } elseif {abs($difference) <= $tolerance} {
        set verdict ok
    } else {
        set verdict over
        fail [format "%s %s (%s): model %.2f ps, block %.2f ps" $figure $label $clock $model $block]
    }
    lappend rows [list $figure $label $clock $model $block $difference $verdict]
}

foreach entry [view_port_groups $lane_groups] {
    lassign $entry label direction clock patterns
    if {![dict exists $block $direction $label]} {
        fail "$block_figures has no figures for $label"
        continue
    }
    lassign [dict get $block $direction $label] block_clock count first second
    if {$direction eq "input"} {
        set setup {}
        set hold {}
        foreach half $halves {
            set pins [get_pins [lmap pattern $patterns {string cat u_half$half/ $pattern}]]
            if {[llength $pins] != $count} {
                fail "$label: [llength $pins] pins on u_half$half, $count ports on the block"
            }
            set ports [get_ports [lmap pattern $patterns {string cat h${half}_ $pattern}]]
            lappend setup [input_figure $ports $clock max]
            lappend hold [input_figure $ports $clock min]
        }
        compare setup $label $clock [worst $setup max] $first
        compare hold $label $clock [worst $hold max] $second
    } else {
        set late {}
        set early {}
        foreach half $halves {
            set pins [get_pins [lmap pattern $patterns {string cat u_half$half/ $pattern}]]
            if {[llength $pins] != $count} {
                fail "$label: [llength $pins] pins on u_half$half, $count ports on the block"
            }
            set ports [get_ports [lmap pattern $patterns {string cat h${half}_ $pattern}]]
            lappend late [output_figure $ports $clock max]
            lappend early [output_figure $ports $clock min]
        }
        compare "clock-to-output max" $label $clock [worst $late max] $first
        # A Liberty arc has one delay table, and write_timing_model fills it with the late
        # clock-to-output, so the model cannot carry the early one. It is shown, not judged.
        compare "clock-to-output min" $label $clock [worst $early min] $second 0
    }
}

# The top's clock latency report counts only clock pins with a clock-to-output arc, which
# leaves out rx_fclk, so the insertion delay is read from the model's clock tree path arcs.
proc model_latency {model clock_pin} {
    set file [open $model]
    set inside 0
    set side ""
    set rise 0
    set found {}
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^pin\("(.*)"\) \{$} $line -> name]} {
            set inside [expr {$name eq $clock_pin}]
            continue
        }
        if {!$inside} continue
        if {[regexp {^timing_type : (min|max)_clock_tree_path;$} $line -> side]} continue
        if {$line eq "cell_rise(scalar) \{"} {
            set rise 1
        } elseif {$line eq "cell_fall(scalar) \{"} {
            set rise 0
        } elseif {$side ne "" && $rise && [regexp {^values\("(-?[0-9.]+)"\);$} $line -> value]} {
            dict set found $side $value
            set side ""
            set rise 0
        }
    }
    close $file
    if {![dict exists $found min] || ![dict exists $found max]} {
        return {}
    }
    return [list [dict get $found min] [dict get $found max]]
}

if {![regexp {time_unit\s*:\s*"1ps"} [exec head -50 $model]]} {
    fail "$model is not in ps"
}
dict for {clock range} [dict get $block latency] {
    lassign $range early late
    set clock_pin [regsub {^rx_fclk(\d+)$} $clock {rx_fclk[\1]}]
    lassign [model_latency $model $clock_pin] model_early model_late
    compare "latency min" $clock $clock $model_early $early
    compare "latency max" $clock $clock $model_late $late
}

say ""
say "Views against the block at $corner, ps, tolerance $tolerance ps"
say [format "%-20s %-9s %-9s %9s %9s %8s  %s" figure group clock model block diff verdict]
foreach row $rows {
    lassign $row figure label clock model block difference verdict
    say [format "%-20s %-9s %-9s %9.2f %9.2f %+8.2f  %s" $figure $label $clock $model $block $difference $verdict]
}

# Top timing with the port budgets and no derate, for information
foreach side {max min} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 1
    set text [sta::redirect_string_end]
    if {![regexp "worst slack $side (\\S+)" $text -> slack($side)]} {
        fail "no worst $side slack at the top: $text"
        set slack($side) ?
    }
}
say "top with the port budgets: setup WNS $slack(max) ps, hold WNS $slack(min) ps"

finish
