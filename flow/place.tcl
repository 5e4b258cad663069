source [file dirname [info script]]/setup.tcl

load_stage pdn
# the scan enable comes off its case here alone, so that repair_design buffers its fanout to every scan
# flip-flop like that of any other input
unset_case_analysis [get_ports {scan_en scan_in*}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# a buffer at each port: 69 ports met logic directly in the sign-off run of r04e; test_mode, which is under case
# analysis here, is buffered by the tree stage
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# the half-density bands in front of the ram pins have done their work once the cells are spread;
# the detailed placer takes them as hard and the repairs later need the room
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement

global_connect

report_design_area
report_worst_slack -max
report_tns

write_db $build/place.odb
