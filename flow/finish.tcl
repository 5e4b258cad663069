set corners {ss ff}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clock_slack
report_worst_slack -min
report_tree_latency ss
report_tree_latency ff

# the platform gives m8 and m9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
exec klayout -zz -rd design_name=sbc -rd in_def=$build/final.def -rd in_files=[join [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] " "] \
    -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$platform/KLayout/asap7.lyt -rd layer_map= \
    -rm $::env(FLOW_HOME)/util/def2stream.py
