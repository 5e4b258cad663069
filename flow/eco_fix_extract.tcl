# extraction of the ECO's routed layout for flow/eco_fix.tcl, in a session of its own: extraction drops the router's
# patches from the wires in the database, and a database written after it gave the detailed router 1.5 million
# patch-sized markers on the wires that it kept (r07's layout), so the repair session reads this SPEF onto an untouched database
source [file dirname [info script]]/setup.tcl

read_db $build/eco.odb
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_fix_input.spef
