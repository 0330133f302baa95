source flow/settings.tcl
source flow/checks.tcl
source flow/timing.tcl
set_thread_count $threads
set out_dir $build_dir/groute
file mkdir $out_dir
file delete $out_dir/timing.rpt

read_db $build_dir/cts/$design.odb
set block [ord::get_db_block]
load_timing

# Global route
# The platform's 25% reduction of every layer's capacity leaves room for the detailed router.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary routed $out_dir/timing.rpt

# Repair with global-route parasitics
# Repair design for slew and capacitance first, then setup and hold at both corners; each is
# legalised and its moved nets routed again.
set hold_margin 12
set before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
adopt_buffers
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out_dir/congestion_design.rpt
estimate_parasitics -global_routing
set after_design [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set after_timing [llength [$block getInsts]]
# Mirroring moves pins, so it goes inside the last incremental route, and the summary and the
# last setup repair below read the wires that it leaves. After the route outside it (r24 to
# r26), the stage read setup on wires from before the mirroring.
global_route -start_incremental
adopt_buffers
detailed_placement -max_displacement $max_displacement
optimize_mirroring
global_route -end_incremental -congestion_report_file $out_dir/congestion_timing.rpt
puts "cells added by design repair [expr {$after_design - $before}], by timing repair [expr {$after_timing - $after_design}]"

# Setup after hold repair
# Hold repair, legalisation, mirroring and the incremental route move setup on the enables of
# the root gates at the pin, so setup is repaired once more on the final wires. Hold is left to
# the ECO stage, which repairs it on extracted wires. The trials of r27 that repaired hold again
# here ended the stage at -41 and -50 ps, and those that did not at -11 and -14 ps, though
# they differed in other changes too.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
set after_setup [llength [$block getInsts]]
global_route -start_incremental
adopt_buffers
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out_dir/congestion_setup.rpt
puts "cells added by the last setup repair [expr {$after_setup - $after_timing}]"

check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -global_routing
timing_summary repaired $out_dir/timing.rpt
timing_reports $out_dir
report_tns
report_wns

write_db $out_dir/$design.odb
