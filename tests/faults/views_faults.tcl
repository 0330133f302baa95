# Bad views for the read-back, each a copy under build/: a pin moved and a pin dropped in the
# LEF, and the block's figures without one port group. Each must fail the check with its own
# FAIL line. The unchanged views must pass first, or the failures would show nothing.
# tclsh tests/faults/views_faults.tcl (after make views-check)

set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set views build/flow/views
set out $views/faults
set corner TT
set lef $views/berounka_tmux.lef
set block $views/check/block_$corner.txt
file mkdir $out

proc run_check {name lef block} {
    global openroad corner out
    set ::env(VIEW_CORNER) $corner
    set ::env(VIEWS_LEF) $lef
    set ::env(VIEWS_BLOCK) $block
    set ::env(VIEWS_OUT) $out/$name
    set status [catch {exec $openroad -exit -no_init scripts/views_check.tcl 2>@1} output]
    return [list $status $output]
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

# Unchanged views
lassign [run_check good $lef $block] status output
if {$status || ![regexp -line "^PASS  views $corner$" $output]} {
    puts "the unchanged views do not pass the read-back:"
    puts [join [regexp -all -inline -line {^FAIL.*$} $output] \n]
    exit 1
}
puts "unchanged views: PASS"

# xing_strobe moved three M5 tracks east
set lines [read_lines $lef]
set start [lsearch -exact $lines "  PIN xing_strobe"]
set index [lsearch -start $start -regexp $lines {^\s+RECT }]
if {$start < 0 || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [lindex $lines $index] -> x1 y1 x2 y2]} {
    puts "no xing_strobe pin shape in $lef"
    exit 1
}
lset lines $index [format "        RECT  %.3f %s %.3f %s ;" [expr {$x1 + 0.144}] $y1 [expr {$x2 + 0.144}] $y2]
write_lines $out/moved_pin.lef $lines
lappend cases [list moved_pin "LEF with xing_strobe moved 0.144 um east" $out/moved_pin.lef $block \
    {^FAIL  pin xing_strobe: .*$}]

# slot0_valid dropped
set lines [read_lines $lef]
set start [lsearch -exact $lines "  PIN slot0_valid"]
set end [lsearch -exact $lines "  END slot0_valid"]
if {$start < 0 || $end < $start} {
    puts "no slot0_valid pin in $lef"
    exit 1
}
write_lines $out/dropped_pin.lef [lreplace $lines $start $end]
lappend cases [list dropped_pin "LEF without slot0_valid" $out/dropped_pin.lef $block \
    {^FAIL  pin slot0_valid of the block is missing from the LEF$}]

# Block figures without the strobe inputs
write_lines $out/block_no_xing.txt [lsearch -all -inline -not -regexp [read_lines $block] {^input xing }]
lappend cases [list missing_group "block figures without the xing group" $lef $out/block_no_xing.txt \
    {^FAIL  \S+ has no figures for xing$}]

set missed 0
foreach case $cases {
    lassign $case name description bad_lef bad_block expected
    lassign [run_check $name $bad_lef $bad_block] status output
    set lines [regexp -all -inline -line $expected $output]
    if {$status && [llength $lines] && [regexp -line "^FAIL  views $corner: " $output]} {
        puts "caught: $description"
        puts "    [lindex $lines 0]"
    } else {
        puts "missed: $description"
        incr missed
    }
}
puts "[expr {[llength $cases] - $missed}] of [llength $cases] bad views caught"
exit [expr {$missed != 0}]
