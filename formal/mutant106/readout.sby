[tasks]
prove
beat_data
select_window
banks_cut

[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
# Sequencer with the mutation behind the input mutant, banks, crossbar and slot ports at 12 lanes
read_slang tmux_pkg.sv tmux_clock_gate.sv tmux_sram_256x64.sv tmux_sequencer.sv tmux_bank.sv tmux_crossbar.sv tmux_slot_port.sv cells.sv --top tmux_sequencer --top tmux_bank --top tmux_crossbar --top tmux_slot_port -G LANES=12
# read_slang marks each top, and flatten would then keep only one of them.
setattr -mod -unset top
proc
flatten

# mutate.tcl looks for the multiplexer on the flop's D input, which proc leaves behind an alias.
opt_clean
prove: tcl mutate.tcl select_load_q B
beat_data: tcl mutate.tcl select_load_q B
select_window: tcl mutate.tcl select_load_q A
banks_cut: tcl mutate.tcl select_load_q B

# fmcombine takes flops but no memory cells, and the two sides must agree on every undefined
# value, as one netlist would.
memory
setundef -zero
opt_clean
expose -evert t:fakeram_256x64

prove: read_verilog -formal -sv readout_miter.sv
beat_data: read_verilog -formal -sv -D BEAT_DATA readout_miter.sv
select_window: read_verilog -formal -sv readout_miter.sv
banks_cut: read_verilog -formal -sv -D BANKS_CUT readout_miter.sv
hierarchy -top readout_miter
proc
flatten readout_tail
fmcombine -initeq -nop readout_miter original_sequencer mutated_sequencer
fmcombine -initeq -nop readout_miter original_tail mutated_tail
flatten

# Both copies of a signal keep the original's hdlname, which breaks the mapping of a
# counterexample trace back to the design.
setattr -unset hdlname

[files]
../../rtl/tmux_pkg.sv
../../rtl/tmux_clock_gate.sv
../../rtl/tmux_sram_256x64.sv
../../rtl/tmux_sequencer.sv
../../rtl/tmux_bank.sv
../../rtl/tmux_crossbar.sv
../../rtl/tmux_slot_port.sv
../mutant24/cells.sv
mutate.tcl
readout_miter.sv
