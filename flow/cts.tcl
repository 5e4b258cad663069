# one corner a session: with two, a divided clock takes the slow latency up to its divider at the fast corner too
set corners {ss}
source [file dirname [info script]]/setup.tcl

load_stage scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc root_net {pattern} {
    set cell [lindex [get_cells -filter "ref_name =~ AO22* || ref_name =~ ICG*" $pattern] 0]
    return [[[sta::sta_to_db_inst $cell] findITerm [expr {[string match ICG* [get_property $cell ref_name]] ? "GCLK" : "Y"}]] getNet]
}

# the rams and the dividers stay off the tree builder's sinks
# rams would get a macro tree of their own, and dividers clocked at a leaf would delay every divided tree
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend held [list ram $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
foreach name {div2 div4} {
    set net [[[sta::sta_to_db_inst [lindex [get_cells -filter "ref_name =~ AO22*" *u_clocks.u_${name}_mux.*] 0]] findITerm B1] getNet]
    set source [[driver_of $net] getInst]
    if {![string match SDFH* [[$source getMaster] getName]]} {
        set source [[driver_of [[$source findITerm A] getNet]] getInst]
    }
    set iterm [$source findITerm CLK]
    lappend held [list divider $iterm [$iterm getNet]]
    $iterm disconnect
}

# the bank clock gates hang at the root too, or their trees would start at a leaf of the core tree
foreach gate [get_cells -filter "ref_name =~ ICG*" *u_clocks.*] {
    set iterm [[sta::sta_to_db_inst $gate] findITerm CLK]
    lappend held [list gate $iterm [$iterm getNet]]
    $iterm disconnect
}

set core_root [root_net *u_clocks.u_core_mux.*]
set div2_root [root_net *u_clocks.u_div2_mux.*]
set div4_root [root_net *u_clocks.u_div4_mux.*]
set gated [list [root_net *u_clocks.u_window_gate.*] [root_net *u_clocks.u_transform_gate.*]]
set others [list [root_net *u_clocks.u_link_mux.*] [root_net *u_clocks.u_hclk_mux.*]]

# one call only: a second clock_tree_synthesis in the same session stops with CTS-0065
clock_tree_synthesis -clk_nets [lmap net [list $core_root $div2_root $div4_root {*}$gated {*}$others] {$net getName}] \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none

# dividers back at the root, rams on the leaf net of their own tree nearest the clock pin
proc leaf_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[$load isInputSignal] && [string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend found $net
        }
    }
    return $found
}

foreach entry $held {
    lassign $entry kind iterm root
    if {$kind in {divider gate}} {
        $iterm connect $root
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set best $root
    set best_distance inf
    foreach net [leaf_nets $root] {
        set source [[driver_of $net] getInst]
        lassign [$source getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_tree_latency ss

# latency plan: trim the earlier of the core and divided roots until their registers meet
proc mean_latency {clock} {
    set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set values [lmap {pin corners} $pins {dict get $corners ss}]
    return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc trim_root {net count} {
    for {set index 0} {$index < $count} {incr index} {
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && ([regexp {^(clkbuf|clock_trim)} [$inst getName]] || [string match ICG* $master])} {
                lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
            -buffer_name clock_trim_[incr ::trims]
    }
}

set trims 0
set roots [dict create core_clk $core_root div2_clk $div2_root div4_clk $div4_root]
for {set round 0} {$round < 10} {incr round} {
    set means [dict map {clock net} $roots {mean_latency $clock}]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "latency plan round $round: [dict map {clock mean} $means {format %.0f $mean}] ps"
    set trimmed 0
    dict for {clock net} $roots {
        set steps [expr {int(($target - [dict get $means $clock]) / 30)}]
        if {$steps > 0} {
            trim_root $net $steps
            incr trimmed
        }
    }
    if {!$trimmed} break
    estimate_parasitics -placement
}
report_tree_latency ss

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_slack
report_worst_slack -min

write_db $build/cts.odb
