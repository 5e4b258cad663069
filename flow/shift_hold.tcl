# shift's own hold repair at FF, under shift's case analysis, after func's in flow/hold.tcl
# in shift, scan_clk drives every tree, and paths between trees that func treats as crossings have a hold check
set corners {ff}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sessions.tcl

# func's placement estimate, written by flow/hold.tcl, is read ahead of the SDC, which picks the port budgets'
# reference registers as it is read; the estimate itself needs the clocks to know the clock nets
set ::clock_tree_built 1
read_db $build/hold_func.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
open_clock_gates
read_spef $build/hold_func.spef
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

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
