[tasks]
prove
free_entry
bit0

[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
# Bank with the mutation behind the input mutant
read_slang tmux_pkg.sv tmux_clock_gate.sv tmux_sram_256x64.sv tmux_bank.sv cells.sv --top tmux_bank
hierarchy -top tmux_bank
proc
flatten
prove: tcl mutate.tcl 2
free_entry: tcl mutate.tcl 2
bit0: tcl mutate.tcl 0

# fmcombine takes flops but no memory cells, and the two copies must agree on
# every undefined value, as one netlist would.
memory
setundef -zero
opt_clean
expose -evert t:fakeram_256x64

prove: read_verilog -formal -sv bank_miter.sv
free_entry: read_verilog -formal -sv -D FREE_ENTRY bank_miter.sv
bit0: read_verilog -formal -sv bank_miter.sv
hierarchy -top bank_miter
proc
fmcombine -initeq -nop bank_miter original mutated
flatten

# Both copies of a signal keep the original's hdlname, which breaks the mapping
# of a counterexample trace back to the design.
setattr -unset hdlname

[files]
../../rtl/tmux_pkg.sv
../../rtl/tmux_clock_gate.sv
../../rtl/tmux_sram_256x64.sv
../../rtl/tmux_bank.sv
cells.sv
mutate.tcl
bank_miter.sv
