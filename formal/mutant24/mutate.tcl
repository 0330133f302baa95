# Apply mutant 24 of the sign-off draw to tmux_bank, behind the input port mutant.
# The mutated cell is the read of track_written_q that feeds the lane 1 half of track_kept,
# and the argument is the bit of its data that is held at 1 (2 for the drawn mutant).

set bit [lindex $argv 0]

set cells [yosys tee -q -s result.string select -list tmux_bank/w:g_track\[1\].expire %co1:+\[S\] t:\$mux %i %ci1:+\[A,B\] %ci1:+\[DATA\] t:\$memrd_v2 %i {r:MEMID=\track_written_q} %i]
if {[llength $cells] != 1} {
  error "expected one read of track_written_q for lane 1, found [llength $cells]"
}

set cell [lindex [split [lindex $cells 0] /] end]
yosys log "mutant 24: $cell, bit $bit of DATA held at 1"
yosys mutate -mode const1 -module tmux_bank -cell $cell -port \\DATA -portbit $bit -ctrl \\mutant 1 1
