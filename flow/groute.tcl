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
global_route -start_incremental
adopt_buffers
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out_dir/congestion_timing.rpt
puts "cells added by design repair [expr {$after_design - $before}], by timing repair [expr {$after_timing - $after_design}]"

optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -global_routing
timing_summary repaired $out_dir/timing.rpt
timing_reports $out_dir
report_tns
report_wns

write_db $out_dir/$design.odb
