set corners {ss}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage hold
set_propagated_clock [all_clocks]
# scan paths' setup belongs to shift at 10 ns and is not repaired here
set_false_path -setup -to [get_pins -quiet {*/SI scan_lockup_*/D}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# global route
# the m7 reservation is an obstruction from the floorplan, which both routers keep; without
# -allow_congestion the global router stops on any overflow that is left
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slack
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_slack
report_worst_slack -min
report_tns
report_design_area
write_db $build/global_route.odb

# detailed routing only on a block whose setup is nearly met
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route slack setup %.1f ps  hold %.1f ps" $setup $hold]
if {$setup < -50 || $hold < -20} {
    puts "detailed routing not started: slack below -50 ps setup or -20 ps hold"
    exit 1
}

detailed_route -output_drc $build/route_drc.rpt -verbose 1
report_design_area
write_db $build/route.odb
