# Checks that stop a stage, and small repeated steps

# A pattern in the SDC that matches nothing is an error, not a warning.
proc read_sdc_strict {file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        error "reading $file: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found\.?$} $text]
    if {$unmatched} {
        error "$file: $unmatched patterns match nothing"
    }
}

# Every macro inside the core, on the placement grid, legally oriented and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set legal {R0 MX MY R180}
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {($x1 - [$core xMin]) % $site_width || ($y1 - [$core yMin]) % $row_height} {
            puts "macro $name is off the placement grid at ($x1 $y1)"
            incr faults
        }
        if {[$inst getOrient] ni $legal} {
            puts "macro $name has orientation [$inst getOrient]"
            incr faults
        }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $x1 $y1 $x2 $y2
    }
    if {![llength $boxes]} {
        error "no macro found"
    }
    if {$faults} {
        error "$faults macro placement faults"
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Every supply pin of every instance on a supply net, and each grid whole
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins unconnected"
    }
    foreach net $nets {
        if {![check_power_grid -net $net]} {
            error "power grid of $net is not connected"
        }
    }
}

# A clock gate, or a cell that drives a clock net
proc is_clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Buffers that repair adds join no cluster. One whose pins all meet a single cluster is put in
# it, so that legalisation keeps it beside the cells that it serves. Every cell in a cluster,
# new or resized by repair, is then made RVT like the rest of the front end, except the clock
# gates and tree cells, which stay LVT to keep rx_fclk insertion down.
proc adopt_buffers {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    if {![llength [$block getGroups]]} return
    set adopted 0
    set swapped 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            if {[is_clock_cell $inst]} continue
            if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} {
                $inst swapMaster [$db findMaster ${stem}R]
                incr swapped
            }
            continue
        }
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set group [$neighbour getGroup]
                if {$group eq "NULL"} {
                    set groups [list none]
                    break
                }
                if {$group ni $groups} {
                    lappend groups $group
                }
            }
            if {[llength $groups] > 1 || [$net getBTerms] ne ""} {
                set groups [list none]
                break
            }
        }
        if {[llength $groups] == 1 && $groups ne "none"} {
            [lindex $groups 0] addInst $inst
            incr adopted
            if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} {
                $inst swapMaster [$db findMaster ${stem}R]
                incr swapped
            }
        }
    }
    puts "buffers put in their cluster: $adopted, cells made RVT there: $swapped"
}
