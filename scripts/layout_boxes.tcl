# Instance boxes by unit for the layout picture: BOXES_DB and BOXES_OUT from the environment
read_db $::env(BOXES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $::env(BOXES_OUT)]
set out [open $::env(BOXES_OUT) w]

# Die
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Units by instance name
set units {
    {*u_lane_rx* lane}
    {*u_lane_fifo* lane}
    {*u_ram* sram}
    {*g_bank* bank}
    {*u_sequencer* control}
    {*u_crossbar* crossbar}
    {*slot* slot}
    {*u_regs* control}
    {*u_apb_bridge* control}
}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set unit other
    foreach entry $units {
        if {[string match [lindex $entry 0] $name]} {
            set unit [lindex $entry 1]
            break
        }
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
