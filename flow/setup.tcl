set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set macros {fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32 fakeram7_256x34}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# slow corner first, so that the sdc is read in ps and fF
if {![info exists corners]} {
    set corners {ss}
}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {L R SL} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # the macros have a typical view only
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

proc load_stage {stage} {
    read_db $::build/$stage.odb
    read_sdc [expr {[info exists ::mode_sdc] ? $::mode_sdc : $::env(SDC_FILE)}]
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc report_clock_slack {} {
    foreach end [find_timing_paths -path_delay max -group_path_count 1] {
        set clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
        set path [$end path]
        set start [get_full_name [[$path start_path] pin]]
        dict set worst $clock [list [$end slack] $start [get_full_name [$path pin]]]
        dict set total $clock 0.0
        dict set failing $clock 0
    }
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
        dict set total $clock [expr {[dict get $total $clock] + [$end slack]}]
        dict incr failing $clock
    }
    dict for {clock entry} $worst {
        lassign $entry slack start finish
        puts [format "clock %-9s wns %8.1f ps  tns %10.1f ps  failing %6d  from %s to %s" $clock \
            [expr {$slack * 1e12}] [expr {[dict get $total $clock] * 1e12}] [dict get $failing $clock] $start $finish]
    }
}

# register clock arrivals per clock at one corner, traced as the sign-off script does
proc report_tree_latency {corner} {
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set values [lsort -real [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12}}]]
        puts [format "latency %-9s %s registers %6d  min %4.0f  mean %4.0f  max %4.0f ps" $clock $corner [llength $values] \
            [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
}

# extraction of the routed layout as sign-off makes it: the technology LEF gives the cuts no resistance, and
# sign-off gives them the platform's setRC.tcl values (ohms a cut) for its extraction, as here; the database keeps
# its own values, which are put back once the parasitics are read. The timer takes the parasitics only through a
# SPEF: extract_parasitics alone left every wire without resistance and capacitance in the timer, where the scan
# clock's wire to the hclk mux read 13 ps against sign-off's 84 ps at FF (run r04e), and the flow's figures called
# extracted before run r05 were read so.
proc extract_layout {} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        set cut [$tech findLayer $layer]
        lappend saved $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    foreach {cut ohms} $saved {
        $cut setResistance $ohms
    }
    set spef [file join $::env(TMPDIR) sbc_extract_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
}
