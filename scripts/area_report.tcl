# Utilisation, outline, SLVT share and cell count of a layout

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow$suffix/final/berounka_tmux.odb"}]
set limits_file signoff/$level.limits.toml

# Specification targets
set target_utilisation 54.0
set target_aspect 0.75
set max_slvt_share 28.0
# The die grows in steps of two rows and the growth allowance is an estimate, so utilisation is
# held to within one point of the target.
set utilisation_tolerance 1.0
set aspect_tolerance 0.005

proc finish {passed message} {
    puts [format "%s  area report: %s" [expr {$passed ? "PASS" : "FAIL"}] $message]
    exit [expr {!$passed}]
}

if {[catch {
    set channel [open $limits_file]
    set limits [read $channel]
    close $channel
} message]} {
    finish 0 "cannot read $limits_file"
}
if {![regexp -line {^cells\s*=\s*(\d+)} $limits -> max_cells]} {
    finish 0 "no cell ceiling in $limits_file"
}
if {![file readable $design_file] || [catch {read_db $design_file}]} {
    finish 0 "cannot read $design_file"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {width height} {
    global dbu
    expr {double($width) * $height / $dbu / $dbu}
}

# Cells
# Fill and decap are left out of every figure, taps only out of the cell count.
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [area [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $size}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {!$cells || !$macros} {
    finish 0 "$design_file holds $cells cells and $macros macros"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / [area [$core dx] [$core dy]]}]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
set slvt_share [expr {100.0 * $slvt / $cells}]

# Report
set misses {}
puts [format "%-14s %-28s %s" figure measured target]
puts [format "%-14s %-28s %s" utilisation [format "%.1f%%" $utilisation] \
    [format "%.0f%% within %.0f point" $target_utilisation $utilisation_tolerance]]
if {abs($utilisation - $target_utilisation) > $utilisation_tolerance} {
    lappend misses [format "utilisation %.1f%%" $utilisation]
}
puts [format "%-14s %-28s %s" outline [format "%.2f x %.2f um, %.3f" $width $height $aspect] \
    "width to height $target_aspect, taller than wide"]
if {abs($aspect - $target_aspect) > $aspect_tolerance || $height <= $width} {
    lappend misses [format "outline %.2f x %.2f um" $width $height]
}
puts [format "%-14s %-28s %s" "SLVT share" [format "%.1f%% (%d cells)" $slvt_share $slvt] \
    [format "at most %.0f%%" $max_slvt_share]]
if {$slvt_share > $max_slvt_share} {
    lappend misses [format "SLVT %.1f%% of cells" $slvt_share]
}
puts [format "%-14s %-28s %s" cells $cells "at most $max_cells"]
if {$cells > $max_cells} {
    lappend misses "$cells cells"
}
puts [format "cell area %.0f um2 with %d taps, %d macros %.0f um2, core %.2f x %.2f um, %s" $cell_area $taps $macros \
    $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $design_file]

if {[llength $misses]} {
    finish 0 [join $misses {, }]
}
finish 1 [format "utilisation %.1f%%, outline %.3f, SLVT %.1f%%, %d cells" $utilisation $aspect $slvt_share $cells]
