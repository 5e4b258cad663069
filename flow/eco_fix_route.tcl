# detailed routing after flow/eco_fix.tcl: every wire again, from the guides in the database, which are the ECO's
# global route with the changed nets' incremental round
# Partial routes on r07's layout failed four ways. With every net's guides in place and the wires kept, the router
# routed the whole block again over its own wires (3.2 million markers at 80% of the first pass). With guides on the
# 131 changed nets alone, its markers went from 291 to 5 and then grew to 87 by the 35th pass, between the new cells
# and wires that it could not move. With the nets near the changed cells routed again too (9,673 nets whose pins' box
# came within 1 um of such a cell, then 25,051 within 2 um of a box widened by 2 um), it stopped in its third pass with
# DRT-1231 both times, on the SE pin of a register with no changed cell within 3 um, on a long scan-enable leaf that
# was routed again among kept wires. Every net is routed here from the same guides as before, so that the routes stay
# near the ones that the repair session read; flow/eco_fix_report.tcl reads the result.
source [file dirname [info script]]/setup.tcl

read_db $build/eco_fix_placed.odb
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
    }
}
puts "eco_fix_route: $count nets routed again from their guides"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/eco_fix_drc.rpt -verbose 1
report_design_area
write_db $build/eco_fix.odb
