# shift's own hold repair at FF, under shift's case analysis, after func's in flow/hold.tcl
# in shift, scan_clk drives every tree, and paths between trees that func treats as crossings have a hold check
set corners {ff}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
set ::mode_sdc $::env(SHIFT_SDC_FILE)
load_stage hold_func
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# the bank gates' test enable is held at 0 here: with it at 1 the gate's timing model passes no rising
# edge in this timer, which left the gated registers out of repair
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *u_clocks.u_*_gate.*] -filter "name == SE"]

estimate_parasitics -placement
report_clock_slack
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/hold.odb
