# one mode at one corner on the database of flow/eco_fix.tcl, extracted and constrained as sign-off does it:
# worst setup and hold and the worst slew at the scan-enable pins, so that the stage's figures compare with sign-off's
set corners [list $::env(REPORT_CORNER)]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sessions.tcl

set ::clock_tree_built 1
set sdc [expr {$::env(REPORT_MODE) eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
load_extracted eco_fix $sdc
set tag "$::env(REPORT_MODE) $::env(REPORT_CORNER)"
foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1]
    set worst [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco_fix %s %s worst %.1f ps, %d endpoints below 0" $tag $kind [expr {$worst * 1e12}] $failing]
}
set worst 0
set where ""
foreach pin [get_pins */SE] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
    }
}
puts [format "eco_fix %s scan-enable slew worst %.1f ps at %s" $tag $worst $where]
