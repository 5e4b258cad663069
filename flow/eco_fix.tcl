# the last repairs, on the routed database of flow/eco_route.tcl, with its own extraction and an incremental route
# of the nets that change: the sign-off run of r07 found two classes left after the ECO's new route
# - slew at SS on 26 scan-enable pins (0.379 ns against 0.32): the tree stage moves the dividers and the bank gates'
#   enable samplers into the clock cluster at the west edge after stitching has hung them on the scan-enable leaves
#   of their first places, so two leaves run 198 and 229 um from their buffers (net9773, net9695 in r07), and no
#   later stage repairs a net that each mode's case analysis holds constant
# - clock slew at TT on 22 register clock pins (64.3 ps against 60): the tree stage puts the core registers that
#   meet a divided clock early behind a BUFx2 of their own, and one such buffer drives 22 registers (u_window)
# - hold in shift, -7.8 to -8.4 ps at SS, TT and FF on AHB inputs into hclk registers: the ECO's shift repair read
#   a layout whose touched nets had no wires, and its new route then changed every wire
# Both corners in one session: shift has no generated clock, so neither of the multi-corner traps of the divided
# clocks applies, and each corner's SPEF is read for that corner.
set corners {ss ff}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sessions.tcl

set ::clock_tree_built 1
read_db $build/eco.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
open_clock_gates
# the layout's parasitics, extracted by flow/eco_fix_extract.tcl, for each corner
foreach corner $corners {
    read_spef -corner $corner $build/eco_fix_input.spef
}
# the SDC after the parasitics, so that the port budgets' reference register is picked on the extracted layout
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]
foreach corner $corners {
    puts "eco_fix before: shift hold at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set touched {}

# crossing leaves
# the crossing registers' own buffers keep their size for the delay that they add, up to 20 registers: above that,
# a BUFx3, whose slew at TT falls under the limit while it takes about 5 ps off the delay at FF
foreach inst [$block getInsts] {
    if {![string match clock_crossing_* [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} continue
    set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
    if {$loads <= 20} continue
    $inst setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
    puts "eco_fix: [$inst getName] upsized to BUFx3 for $loads registers"
}

# scan-enable leaves
# the buffer tree from the scan_en port, with each net's polarity; a leaf's load more than 60 um from its buffer moves to
# the nearest leaf of the same polarity whose buffer lies within 40 um of it and which has room under the fanout limit
proc buffer_output {inst} {
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
        return [[$inst findITerm Y] getNet]
    }
    return ""
}
set leaves {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set output [buffer_output [$iterm getInst]]
        if {$output ne "" && $output ne "NULL"} {
            set flip [string match INV* [[[$iterm getInst] getMaster] getName]]
            lappend queue [list $output [expr {$inverted ^ $flip}]]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver ne "" && [llength $loads]} {
        lassign [$driver getAvgXY] found x y
        dict set leaves [$net getName] [list $net $inverted $x $y [llength [$net getITerms]]]
    }
}
set moved 0
dict for {name leaf} $leaves {
    lassign $leaf net inverted x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [buffer_output [$iterm getInst]] ne ""} continue
        lassign [$iterm getAvgXY] found px py
        if {abs($px - $x) + abs($py - $y) <= 60000} continue
        set best ""
        set best_distance 40001
        dict for {other candidate} $leaves {
            lassign $candidate other_net other_inverted ox oy count
            if {$other eq $name || $other_inverted != $inverted || $count >= 31} continue
            set distance [expr {abs($px - $ox) + abs($py - $oy)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$best eq ""} {
            puts "eco_fix: no scan-enable leaf within 40 um of $pin"
            exit 1
        }
        lassign [dict get $leaves $best] other_net other_inverted ox oy count
        $iterm disconnect
        $iterm connect $other_net
        dict set leaves $best [list $other_net $other_inverted $ox $oy [incr count]]
        dict set touched $name $net
        dict set touched $best $other_net
        incr moved
        puts [format "eco_fix: %s moved from %s (%.0f um) to %s (%.0f um)" $pin $name \
            [expr {(abs($px - $x) + abs($py - $y)) / 1e3}] $best [expr {$best_distance / 1e3}]]
    }
}
puts "eco_fix: $moved scan-enable loads moved"

# shift hold on the extracted layout, at both corners, with the ECO's margin for the nets that are routed anew
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
foreach corner $corners {
    puts "eco_fix after repair: shift hold at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    if {![dict exists $masters $name]} {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_fix: $added cells added, [dict size $touched] nets routed again"

# the incremental grid counts the routed layout's guides: it reported congestion with 118 nets to route (GRT-0116),
# which the detailed router then resolves
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_fix_congestion.rpt
write_db $build/eco_fix_placed.odb
