[tasks]
prove
core_clock_free

[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
read_slang tmux_pkg.sv tmux_sync.sv tmux_lane_rx.sv tmux_lane_fifo.sv --top tmux_lane_rx --top tmux_lane_fifo
prove: read_verilog -formal -sv frontend_check.sv
core_clock_free: read_verilog -formal -sv -D CORE_CLOCK_FREE frontend_check.sv
hierarchy -top frontend_check
proc
flatten
memory
setundef -zero
opt_clean

[files]
../../rtl/tmux_pkg.sv
../../rtl/tmux_sync.sv
../../rtl/tmux_lane_rx.sv
../../rtl/tmux_lane_fifo.sv
frontend_check.sv
