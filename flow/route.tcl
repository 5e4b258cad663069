set corners {ss}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage hold
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slack
report_worst_slack -min

repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_slack
report_worst_slack -min
write_db $build/global_route.odb

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/route.odb
