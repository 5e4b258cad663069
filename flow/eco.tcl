# the fast corner alone: with both loaded, the divided clocks take the slow latency up to their dividers at FF too,
# and repair chased a thousand hold misses that one corner a session does not have
set corners {ff}
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]

# extracted parasitics
# the estimates that the tree and hold stages used make clock wires slower than extraction does, which
# moved the trees apart and left the rams' inputs short of hold at FF (run r04)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_clock_slack
report_worst_slack -min
report_tns -min

# hold repair, only new cells move
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set edited {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# test-mode select
# the tree stage pulled every mux's select inverter into the clock cluster at the west edge, also those of the
# link and hclk muxes, which stand east and north; test_mode is constant in both modes, so no repair buffered it
foreach name {link hclk} {
    set mux [$block findInst u_clocks.u_${name}_mux.u_mux]
    set inverter [$block findInst u_clocks.u_${name}_mux.u_select_inverter]
    lassign [$mux getLocation] x y
    $inverter setPlacementStatus PLACED
    $inverter setLocation $x $y
    foreach iterm [$inverter getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set edited [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
set test_net [[$block findBTerm test_mode] getNet]
foreach name {link hclk core} {
    set loads {}
    foreach iterm [$test_net getITerms] {
        set owner [[$iterm getInst] getName]
        if {[string match u_clocks.u_${name}_mux.* $owner] || ($name eq "core" && [string match u_clocks.u_div* $owner])} {
            lappend loads [pin_of $iterm]
        }
    }
    lassign [[$block findInst u_clocks.u_${name}_mux.u_mux] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$test_net getName]] -load_pins $loads \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name test_mode_buffer
}
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set core [$block getCoreArea]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$test_net getName]] \
    -load_pins [lmap iterm [$test_net getITerms] {pin_of $iterm}] \
    -location [list [expr {[$pin_box xCenter] / 1e3}] [expr {[$core yMin] / 1e3 + 1.0}]] -buffer_name test_mode_buffer

# clock leaf fanout
# leaves were clustered at 32 registers, and the tree's dummy loads and the rams hung on them took some to 34
# against the fanout limit of 32: dummies go, and a ram moves to a buffer of its own on the net above its leaf
set leaf_limit 32
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $leaf_limit} continue
    dict set edited [$net getName] $net
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] && ([set output [[$inst findITerm Y] getNet]] eq "NULL" || [llength [$output getITerms]] == 1)} {
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
        } elseif {[$master isBlock]} {
            set parent [[[$driver getInst] findITerm A] getNet]
            lassign [$iterm getAvgXY] found x y
            $iterm connect $parent
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$parent getName]] -load_pins [pin_of $iterm] \
                -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name clock_ram
            dict set edited [$parent getName] $parent
        }
    }
    set count [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$count > $leaf_limit} {
        puts "eco: [$net getName] still drives $count loads"
    }
}

# wide leaves
# a few leaf clusters spread over 50 to 70 um, and their far registers saw 185 ps of clock slew at TT against 60:
# their buffers are upsized
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= 50000} continue
    set buffer [$driver getInst]
    $buffer setPlacementStatus PLACED
    $buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    dict set edited [$net getName] $net
    dict set edited [[[$buffer findITerm A] getNet] getName] [[$buffer findITerm A] getNet]
    puts "eco: [$buffer getName] upsized for a leaf of [format %.0f [expr {([$box dx] + [$box dy]) / 1e3}]] um"
}

# shift offsets
# the divided muxes take scan_clk through delay cells from the core root, but the tree stage hung those cells on a
# buffer of the core tree, behind its trims and trunk, so the divided trees ran 250 ps late in shift (run r04)
set core_root [[[$block findInst u_clocks.u_core_mux.u_mux] findITerm Y] getNet]
foreach name {div2 div4} {
    set input [[$block findInst u_clocks.u_${name}_delay.u_delay] findITerm A]
    set old [$input getNet]
    $input connect $core_root

    # the tree buffers that fed only the delay cells go, or the router stops on their unloaded outputs
    while {[llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
        set driver [driver_of $old]
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        set above [[$buffer findITerm A] getNet]
        puts "eco: [$buffer getName] removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $above
    }
}

# hclk and link trees trimmed up to the core trees, which scan_clk drives with them in shift, so that the
# hclk registers that write the map ram and the stream outputs keep the core's arrival (run r04)
foreach name {hclk link} {
    set mux [$block findInst u_clocks.u_${name}_mux.u_mux]
    set root [[$mux findITerm Y] getNet]
    lassign [$mux getLocation] x y
    for {set index 0} {$index < 8} {incr index} {
        set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? [pin_of $iterm] : [continue]}}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$root getName]] -load_pins $loads \
            -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name clock_trim_$name
    }
}

repair_timing -hold -hold_margin 5 -max_buffer_percent 5

set touched $edited
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_connect

write_db $build/eco_placed.odb

# the whole layout is routed again from a fresh global route: an incremental round on the touched nets
# alone stopped global routing with GRT-0116, and its detailed routing stood at 3.2 million markers
# after half an hour (run r04e)
puts "eco: $added cells added, $resized resized, [dict size $touched] nets touched"
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/eco_congestion.rpt

detailed_route -output_drc $build/eco_drc.rpt -verbose 1
report_design_area
write_db $build/eco.odb
