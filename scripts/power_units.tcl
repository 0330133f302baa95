# Idle and full-load power by unit at SS, from the activity of the power ratio run

set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final/berounka_tmux.odb"}]
set spef_folder [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/berounka_tmux/parasitics"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/berounka_tmux.func.sdc"}]
set work build/checks/power
set scope berounka_tmux_tb/dut

# Libraries and design at SS, 0.63 V and 100 C
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set base $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib
        read_liberty [lindex [glob $base $base.gz] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $design_file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_folder/SS.spef

# Units
# Tree, hold and clock-gate cells are counted apart from the logic they serve. Flat synthesis
# names most bank, crossbar and slot logic after the top, which is the "top" unit.
proc unit_of {name reference} {
    if {[regexp {^(clkbuf|clknet|clkload|delaybuf|clkpad|clkrep|core_clk_)} $name]} {
        return "clock tree"
    }
    if {[regexp {^(hold|lane_hold)} $name]} {
        return "hold buffers"
    }
    if {[string match ICG* $reference]} {
        return "clock gates"
    }
    if {[regexp {^g_(\w+)\[\d+\]\.(u_\w+)} $name -> generate instance]} {
        return $instance
    }
    if {[regexp {^(u_\w+)} $name -> instance]} {
        return $instance
    }
    return top
}

set scene [sta::cmd_scene]
set cells [lmap cell [get_cells *] {expr {[string match fakeram* [get_property $cell ref_name]] ? [continue] : $cell}}]
foreach run {idle full} {
    if {![file readable $work/$run.saif]} {
        error "no activity $work/$run.saif: run scripts/power_ratio.tcl first"
    }
    read_saif -scope $scope $work/$run.saif
    foreach cell $cells {
        set unit [unit_of [get_full_name $cell] [get_property $cell ref_name]]
        lassign [sta::instance_power $cell $scene] internal switching leakage
        set before [expr {[info exists power($run)] && [dict exists $power($run) $unit] ? [dict get $power($run) $unit] : 0.0}]
        dict set power($run) $unit [expr {$before + $internal + $switching + $leakage}]
    }
}

set total_full [tcl::mathop::+ {*}[dict values $power(full)]]
puts [format "%-24s %9s %9s %9s %14s" unit "idle mW" "full mW" "idle/full" "idle/all full"]
foreach unit [lsort [dict keys $power(full)]] {
    set idle [dict get $power(idle) $unit]
    set full [dict get $power(full) $unit]
    puts [format "%-24s %9.3f %9.3f %8.1f%% %13.1f%%" $unit [expr {$idle * 1e3}] [expr {$full * 1e3}] \
        [expr {$full > 0 ? 100.0 * $idle / $full : 0}] [expr {100.0 * $idle / $total_full}]]
}
set total_idle [tcl::mathop::+ {*}[dict values $power(idle)]]
puts [format "%-24s %9.3f %9.3f %8.1f%%" total [expr {$total_idle * 1e3}] [expr {$total_full * 1e3}] \
    [expr {100.0 * $total_idle / $total_full}]]
