# the fast corner alone: with both loaded, the divided clocks take the slow latency up to their dividers at FF too,
# and repair chased a thousand hold misses that one corner a session does not have
set corners {ff}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sessions.tcl

# extracted parasitics, as sign-off extracts them
# the tree and hold stages judged the layout on placement estimates, which left the rams' inputs short of hold at
# FF (run r04)
set ::clock_tree_built 1
load_extracted route $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set block [ord::get_db_block]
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
# their buffers are upsized, and so are those of full leaves over 30 um, since a leaf of 30 registers over 38 um
# on a BUFx8 saw 63.4 ps (sign-off run of r06)
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    if {$span <= 30000 || ($span <= 50000 && [llength [$net getITerms]] <= 25)} continue
    set buffer [$driver getInst]
    $buffer setPlacementStatus PLACED
    $buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    dict set edited [$net getName] $net
    dict set edited [[[$buffer findITerm A] getNet] getName] [[$buffer findITerm A] getNet]
    puts "eco: [$buffer getName] upsized for a leaf of [format %.0f [expr {([$box dx] + [$box dy]) / 1e3}]] um"
}

# latency plan on the routed layout
# the trims that flow/eco_plan.tcl measured, func at SS for the core and divided trees and shift at FF for the link
# and hclk trees, each in a session of its own
source [file dirname [info script]]/trims.tcl
foreach mode {func shift} {
    set handle [open $build/eco_plan_$mode.txt]
    foreach {tree count} [read $handle] {
        dict for {root_name name} $roots {
            if {$name eq $tree} {
                adjust_trims $tree [$block findInst $root_name] $count
            }
        }
    }
    close $handle
}
foreach net $::trim_nets {
    dict set edited [$net getName] $net
}
report_clock_slack
report_worst_slack -min

# a margin of 15 ps for the new route, which changes every wire: this session's parasitics are sign-off's (hold
# -3.22 ps here on r04e's layout, -3.219 ps in sign-off), but after the ECO's new route an endpoint repaired to 10 ps
# here read -0.3 ps in sign-off (r06)
repair_timing -hold -hold_margin 15 -max_buffer_percent 5

# the nets whose pins changed lose their wires, so that the shift session's extraction leaves them out
set touched $edited
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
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
puts "eco: [dict size $touched] nets touched in func"
write_db $build/eco_func.odb
