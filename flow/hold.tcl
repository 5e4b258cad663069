set corners {ff}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

estimate_parasitics -placement
report_tree_latency ff
report_worst_slack -min

# the rams want about 50 ps of hold on every input
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement
global_connect

estimate_parasitics -placement -spef_file $build/hold_func.spef
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/hold_func.odb
