# Power of one activity file at SS, standard cells apart from the SRAMs

# Level: berounka_tmux, or berounka_tmux16 with its own build folders
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "berounka_tmux"}]
set suffix [string range $level [string length berounka_tmux] end]

set design_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow$suffix/final/berounka_tmux.odb"}]
set spef_folder [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/signoff/$level/parasitics"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/berounka_tmux.func.sdc"}]
set activity $::env(POWER_ACTIVITY)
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

if {$spef_folder eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {[string match *.spef $spef_folder]} {
    read_spef $spef_folder
} else {
    read_spef $spef_folder/SS.spef
}

# Activity
read_saif -scope $scope $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set annotated 0
foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    incr pins $count
    if {$origin eq "saif"} {
        set annotated $count
    }
}
if {!$pins} {
    error "cannot read the activity annotation:\n$annotation"
}

# Power
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set sram_internal 0.0
set sram_switching 0.0
set sram_leakage 0.0
set sram_total 0.0
set srams 0
foreach inst [get_cells -filter "ref_name == fakeram_256x64" *] {
    lassign [sta::instance_power $inst $scene] part_internal part_switching part_leakage part_total
    set sram_internal [expr {$sram_internal + $part_internal}]
    set sram_switching [expr {$sram_switching + $part_switching}]
    set sram_leakage [expr {$sram_leakage + $part_leakage}]
    set sram_total [expr {$sram_total + $part_total}]
    incr srams
}
# One SRAM serves two lanes, and each lane has 16 rx_data pins.
set expected_srams [expr {[llength [get_ports rx_data*]] / 32}]
if {$srams != $expected_srams || !$srams} {
    error "$srams SRAMs found, $expected_srams expected"
}
# Standard cells internal, switching, leakage and total, SRAMs total, in W
puts [format "POWER standard %.6e %.6e %.6e %.6e sram %.6e annotated %.2f" [expr {$internal - $sram_internal}] \
    [expr {$switching - $sram_switching}] [expr {$leakage - $sram_leakage}] [expr {$total - $sram_total}] $sram_total \
    [expr {100.0 * $annotated / $pins}]]
