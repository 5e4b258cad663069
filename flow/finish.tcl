set corners {ss ff}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage eco_fix
set_propagated_clock [all_clocks]

# fillers of each vt, since the placer keeps implants apart; no decap, whose metal can break spacing to the routed wires
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
report_design_area

# written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# gds
# the kit's layer properties name the technology lef relative to the def, so a copy with full paths is written beside it;
# the rams have no layout in the kit and stay empty cells
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
set handle [open $platform/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
regsub {<lef-files>[^<]*</lef-files>} $technology [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""] technology
set handle [open $build/asap7.lyt w]
puts $handle $technology
close $handle

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=sbc -rd in_def=$build/final.def \
    -rd in_files=[join [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}] " "] \
    -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/asap7.lyt -rd layer_map= \
    -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing and drop on the extracted layout
extract_layout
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
