# Berounka-TMUX flow settings

set design berounka_tmux
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Level: the 12-lane block or the 16-lane derivative, each in its own build folder
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
switch -- $level {
    berounka_tmux { set lanes 12 }
    berounka_tmux16 { set lanes 16 }
    default { error "unknown level $level" }
}
set build_dir build/flow[string range $level [string length $design] end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $build_dir/lib

# Libraries
set vt_tags {R L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

# Liberty of each corner, unpacked under build/ by make
proc corner_libs {corner} {
    global lib_dir macro_lib
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
        }
    }
    lappend files $macro_lib
    return $files
}

# Synthesis
# Lane front ends are always clocked, so they map to RVT alone to keep idle leakage down.
set rvt_modules {tmux_lane_rx tmux_lane_fifo}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
# The capture register, the running CRC and the word count of every lane must see every word,
# so they stay on the free-running rx clock. The alignment state changes only at a frame end, but
# its enables cover one or two flops each, below the four that a gate needs here. The received
# CRC loads on word 1 alone, and its 16 flops go behind a gate.
set ungated_registers {
    tmux_lane_rx {data_q crc_q word_q in_sync_q presync_q frame_count_q}
}
set flop_cell DFFHQNx1
set scan_flop_cell SDFHx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Floorplan
set utilisation 0.54
set aspect 0.75
# Allowance for clock tree, repair and hold buffers from the scan netlist to routing
set growth 0.15
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set south_strip 15.12
set macro_halo_x 1.62
set macro_halo_y 0.54
set cluster_gap 4.32
set rx_pin_pitch 0.384
set east_pin_layer M4
set west_pin_layer M4
set south_pin_layer M5
set crossing_layer M6

# Power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.16}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6}
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Placement
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/$design.func.sdc"}]
set tree_leaf 32
set tree_branches 8
set place_density 0.62
set max_displacement {60 30}
set report_slack 100
set min_signal_layer M2
set max_signal_layer M7
set clock_wire_layer M5

# Clock tree
# One latency target for every core_clk sink at SS on placement parasitics. The 16-lane die is
# too tall for root gates at the pin, so there they sit at row taps of a trunk up the channel,
# with every fine gate at its registers (specification, The 16-lane derivative).
set core_clock_plan [expr {$lanes == 16 ? "row_taps" : "pin"}]
set clock_target [expr {$lanes == 16 ? 325 : 310}]
