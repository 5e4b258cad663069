# every clock gate's test enable held at 0 in shift sessions: held at 1, as shift holds it, the gate's timing model
# passes no rising edge in this timer, and the gated registers and rams were left untimed and out of scan_clk's mean
# arrival that the port budgets count from
proc open_clock_gates {} {
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

# a routed stage under one mode, extracted before the SDC is read: the SDC picks each port budget's reference register
# as it is read, and read before the parasitics it picked one that sat 30 to 40 ps off the extracted mean
# (shift hold on the AHB inputs, sign-off run of r06)
proc load_extracted {stage sdc} {
    read_db $::build/$stage.odb
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$sdc eq $::env(SHIFT_SDC_FILE)} {
        open_clock_gates
    }
    extract_layout
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
