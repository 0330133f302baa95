# A hold buffer on a path without hold check, which the hold report must refuse to class
# openroad -exit -no_init tests/faults/hold_buffer_fault.tcl (after make cts)
source flow/settings.tcl
read_db $build_dir/cts/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan_en has no hold check, so no hold path runs through a buffer on its net
set net [[$block findBTerm scan_en] getNet]
set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] hold999999]
set new_net [odb::dbNet_create $block hold999999_net]
$load disconnect
$load connect $new_net
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $new_net
$buffer setLocation {*}[[$load getInst] getLocation]
$buffer setPlacementStatus PLACED

file mkdir $build_dir/faults
write_db $build_dir/faults/hold.odb
