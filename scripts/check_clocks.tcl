set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/sbc/hold.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]

# one corner a session, as sign-off reads them
set corners [list [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]]
set corner [lindex $corners 0]
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $database]
}
source [file dirname [info script]]/../flow/setup.tcl
set_thread_count 1

set ::clock_tree_built 1
read_db $database
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# extracted once the block is routed, estimated before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_layout
} else {
    estimate_parasitics -placement
}
puts "clock check of $database at $corner, [expr {$routed ? "extracted" : "placement"}] parasitics"

set misses 0
proc figure {name value limit} {
    set pass [expr {$value <= $limit}]
    puts [format "%-44s %7.1f ps  limit %4.0f  %s" $name $value $limit [expr {$pass ? "ok" : "MISS"}]]
    if {!$pass} {
        incr ::misses
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# dividers clock the divided roots and are no sinks of a tree
# they are the flops found back from each generated clock's pin through its mux and inverters
set dividers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set pending [lmap pin [get_property $clock sources] {[sta::sta_to_db_pin $pin] getInst}]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[[$inst getMaster] isSequential]} {
            dict set dividers [$inst getName] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal]} {
                    lappend pending [$source getInst]
                }
            }
        }
    }
}
puts "dividers left out: [join [dict keys $dividers] {, }]"

# the flops that resample the bank gates' enables are clocked at the root with their gates, and are no sinks either
# they are left out by name: every other gate's enable comes from ordinary registers, which count in every figure
set enable_flops {}
foreach pattern {*u_clocks.u_window_gate.enable_sample* *u_clocks.u_transform_gate.enable_sample*} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        puts "bank gate enable flop $pattern: [llength $found] cells found, one expected"
        incr misses
        continue
    }
    set name [get_full_name [lindex $found 0]]
    dict set dividers $name 1
    lappend enable_flops $name
}
puts "gate enable flops left out: [join $enable_flops {, }]"

# register arrivals, traced as the sign-off script does
set latency {}
set domain {}
set earliest {}
set latest {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin arrivals} $pins {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        if {[dict exists $dividers $name]} continue
        set value [expr {[dict get $arrivals $corner] * 1e12}]
        dict set latency $name $value
        dict set register_clock $name $clock
        dict set register_pin $name $pin
        dict lappend domain $clock $value
        if {![dict exists $earliest $clock] || $value < [lindex [dict get $earliest $clock] 0]} {
            dict set earliest $clock [list $value $name]
        }
        if {![dict exists $latest $clock] || $value > [lindex [dict get $latest $clock] 0]} {
            dict set latest $clock [list $value $name]
        }
    }
}

# insertion and skew per domain
set ceilings {core_clk 350 div2_clk 420 div4_clk 420}
dict for {clock values} $domain {
    set values [lsort -real $values]
    puts [format "%-9s %6d registers  min %5.1f  mean %5.1f  max %5.1f ps  earliest %s  latest %s" $clock [llength $values] \
        [lindex $values 0] [mean $values] [lindex $values end] [lindex [dict get $earliest $clock] 1] [lindex [dict get $latest $clock] 1]]
    if {[dict exists $ceilings $clock]} {
        figure "$clock insertion mean" [mean $values] [dict get $ceilings $clock]
        figure "$clock insertion max" [lindex $values end] [dict get $ceilings $clock]
    }
    figure "$clock skew" [expr {[lindex $values end] - [lindex $values 0]}] 80
}

# skew at the core to divided crossings
# every pair of launching and capturing registers: each data input is traced back to all the registers that start
# its fan-in, since a capture register can have launchers on several leaves
set pairs {}
dict for {capture pin} $register_pin {
    set to [dict get $register_clock $capture]
    if {$to ni {core_clk div2_clk div4_clk}} continue
    foreach data [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {$data eq $pin} continue
        foreach start [get_fanin -to $data -flat -startpoints_only] {
            if {[$start is_top_level_port]} continue
            set launch [[[sta::sta_to_db_pin $start] getInst] getName]
            if {![dict exists $register_clock $launch]} continue
            set from [dict get $register_clock $launch]
            if {$from ni {core_clk div2_clk div4_clk} || ($from eq "core_clk") == ($to eq "core_clk")} continue
            dict set pairs "$from $to" [list $launch $capture] [expr {abs([dict get $latency $capture] - [dict get $latency $launch])}]
        }
    }
}

foreach divided {div2_clk div4_clk} {
    set worst 0.0
    set sides {}
    foreach {from to} [list core_clk $divided $divided core_clk] {
        if {![dict exists $pairs "$from $to"]} {
            puts "$from to $to: no crossing pairs found"
            continue
        }
        set found [dict get $pairs "$from $to"]
        set side_worst 0.0
        set side_pair ""
        dict for {pair skew} $found {
            lassign $pair launch capture
            dict set sides $from $launch [dict get $latency $launch]
            dict set sides $to $capture [dict get $latency $capture]
            if {$skew >= $side_worst} {
                set side_worst $skew
                set side_pair "$launch to $capture"
            }
        }
        puts [format "%s to %s: %d pairs, worst %5.1f ps, %s" $from $to [dict size $found] $side_worst $side_pair]
        set worst [expr {max($worst, $side_worst)}]
    }
    if {![dict exists $sides $divided]} {
        puts "core_clk and $divided: no crossing registers found"
        incr misses
        continue
    }
    puts [format "core_clk and %s crossings: core side mean %5.1f ps over %d registers, %s side mean %5.1f ps over %d" $divided \
        [mean [dict values [dict get $sides core_clk]]] [dict size [dict get $sides core_clk]] \
        $divided [mean [dict values [dict get $sides $divided]]] [dict size [dict get $sides $divided]]]
    figure "core_clk to $divided crossing skew" $worst 80
}

if {$misses} {
    puts "clock check failed: $misses misses at $corner"
    exit 1
}
puts "clock check passed at $corner"
