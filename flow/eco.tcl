set corners {ss ff}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]

# parasitics from sign-off, one file a corner
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
report_clock_slack

remove_fillers
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
set before [llength [$block getInsts]]
global_route -start_incremental

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# only new and resized cells move
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
puts "eco added [expr {[llength [$block getInsts]] - $before}] cells"

write_db $build/eco.odb
