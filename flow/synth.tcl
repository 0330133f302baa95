yosys -import
source flow/settings.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set slow_libs [corner_libs SS]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Cell and macro views
foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}

# RTL
read_slang --keep-hierarchy --ignore-assertions -D TMUX_LANES=$lanes --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the lane front ends apart until they are mapped to RVT
foreach module $rvt_modules {
    setattr -mod -set keep_hierarchy 1 $module*
}
synth -top $design -flatten -noabc

# Clock gates
# Yosys gates only flops without a synchronous reset, and a reset that overrides the enable
# would be lost behind a gate. Reset priority is therefore moved under the enable
# (enable | reset) first, and the reset is then unmapped into the data path.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_PP0_} x -cell {$_SDFF_PP1_} x \
    -cell {$_SDFFCE_PP0P_} x -cell {$_SDFFCE_PP1P_} x
opt_merge
dffunmap -srst-only
opt_merge
opt_clean
foreach {module registers} $ungated_registers {
    set wires {}
    foreach register $registers {
        lappend wires $module*/w:$register
    }
    select -set ungated {*}$wires %% %ci1:+\[Q\] t:*DFF* %i
    dffunmap -ce-only @ungated
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Register names
opt -purge
splitnets
yosys rename -wire

set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}

# Flops
set seq_rvt $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set seq_lvt $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach module $rvt_modules {
    dfflibmap -liberty $seq_rvt {*}$dont_use_args $module*
}
dfflibmap -liberty $seq_lvt {*}$dont_use_args $design
opt
setundef -zero

# Logic
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script

set rvt_libs {}
foreach lib $slow_libs {
    if {[regexp {_RVT_} $lib] && ![regexp {_SEQ_} $lib]} {
        lappend rvt_libs -liberty $lib
    }
}
set all_libs {}
foreach lib $slow_libs {
    if {![regexp {_SEQ_|fakeram} $lib]} {
        lappend all_libs -liberty $lib
    }
}
foreach module $rvt_modules {
    abc -script $abc_script {*}$rvt_libs {*}$dont_use_args -constr $constraints $module*
}
abc -script $abc_script {*}$all_libs {*}$dont_use_args -constr $constraints $design

set front_end [lmap module $rvt_modules {string cat $module *}]
tee -q -o $out_dir/front_end.txt stat {*}$lib_args {*}$front_end

# Public cell names in the front ends, so that they keep their instance path when flattened
yosys rename -enumerate -pattern cell_% {*}[lmap module $front_end {string cat $module /c:*}]

# Flat netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
splitnets
opt_clean -purge

# Reports
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
