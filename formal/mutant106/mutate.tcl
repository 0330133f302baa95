# Apply a mutation to the reset multiplexer of one tmux_sequencer flop, behind the input port
# mutant. The arguments are the flop and the multiplexer input whose bit 0 is inverted: B is the
# reset value (select_load_q B is mutant 106 of the sign-off draw), A the value out of reset.

set flop [lindex $argv 0]
set port [lindex $argv 1]

set cells [yosys tee -q -s result.string select -list tmux_sequencer/w:$flop %ci1:+\[Q\] %ci1:+\[D\] %ci1:+\[Y\] t:\$mux %i r:WIDTH=1 %i]
if {[llength $cells] != 1} {
  error "expected one reset multiplexer for $flop, found [llength $cells]"
}

set cell [lindex [split [lindex $cells 0] /] end]
set select [yosys tee -q -s result.string select -list tmux_sequencer/$cell %ci1:+\[S\] w:reset %i]
if {[llength $select] != 1} {
  error "$cell of $flop is not selected by reset"
}

yosys log "mutation: $flop, $cell, bit 0 of $port inverted"
yosys mutate -mode inv -module tmux_sequencer -cell $cell -port \\$port -portbit 0 -ctrl \\mutant 1 1
