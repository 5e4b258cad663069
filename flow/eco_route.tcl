# the ECO's shift-mode hold repair and the new route, on the database of flow/eco.tcl
# in shift, scan_clk drives every tree, and paths between trees that func treats as crossings (no hold check there)
# have a hold check: in run r04e, 131 of them missed at SS, by up to 126 ps. The fast corner alone, as in func.
set corners {ff}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sessions.tcl

# the nets that flow/eco.tcl changed have no wires, and no parasitics here
set ::clock_tree_built 1
load_extracted eco_func $::env(SHIFT_SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]
report_worst_slack -min
report_tns -min

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# the same margin as func, for the new route
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
report_worst_slack -min
report_tns -min

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_connect
puts "eco_route: $added cells added in shift"
write_db $build/eco_placed.odb

# the whole layout is routed again from a fresh global route: an incremental round on the touched nets
# alone stopped global routing with GRT-0116, and its detailed routing stood at 3.2 million markers
# after half an hour (run r04e)
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/eco_congestion.rpt

detailed_route -output_drc $build/eco_drc.rpt -verbose 1
report_design_area
write_db $build/eco.odb
