source [file dirname [info script]]/setup.tcl

load_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set chains 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# families of clocks that are timed together
# a chain never crosses between them, so no scan path joins asynchronous clocks in func
set families {core {core_clk div2_clk div4_clk} link {link_clk} hclk {hclk}}
dict for {family clocks} $families {
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -cells] {
            dict set family_of [[sta::sta_to_db_inst $cell] getName] $family
        }
    }
}

# flops by family and by clock tree, each tree in a serpentine over the rows
set strip 5.4
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $family_of $name]} {
        error "scan flop $name has no functional clock"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [driver_of $clock_net]
    set tree [expr {$driver eq "" ? [$clock_net getName] : [[$driver getInst] getName]}]
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($strip * 1000))}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops [dict get $family_of $name] [list $tree $row $key $inst]
}

# chains shared by size, at least one a family
set total 0
dict for {family members} $flops {
    incr total [llength $members]
}
set shares {}
dict for {family members} $flops {
    dict set shares $family [expr {max(1, int(double([llength $members]) * $chains / $total))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chains - [tcl::mathop::+ {*}[dict values $shares]]}]

# the dividers are clocked at the root once the tree is built, so they close a core chain
# and no leaf register takes its scan data from them
set dividers {}
foreach mux [get_cells -filter "ref_name =~ AO22*" {*u_clocks.u_div2_mux.* *u_clocks.u_div4_mux.*}] {
    set source [[driver_of [[[sta::sta_to_db_inst $mux] findITerm B1] getNet]] getInst]
    while {![string match SDFH* [[$source getMaster] getName]]} {
        set source [[driver_of [[$source findITerm A] getNet]] getInst]
    }
    lappend dividers $source
}
# the gate enable flops are clocked at the root beside their gates too
foreach cell [get_cells {*u_clocks.u_window_gate.enable_sample* *u_clocks.u_transform_gate.enable_sample*}] {
    lappend dividers [sta::sta_to_db_inst $cell]
}
set core_flops {}
set divider_links {}
foreach entry [dict get $flops core] {
    if {[lindex $entry 3] in $dividers} {
        lappend divider_links [list [lindex $entry 0] [lindex $entry 3]]
    } else {
        lappend core_flops $entry
    }
}
dict set flops core $core_flops

set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
dict for {family members} $flops {
    set ordered [lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $members]]] {
        list [lindex $entry 0] [lindex $entry 3]
    }]
    # the ungated core tree goes last, so the dividers at its root follow registers of their own tree
    set ordered [concat [lsearch -all -inline -not -glob $ordered *u_core_mux*] [lsearch -all -inline -glob $ordered *u_core_mux*]]
    set count [dict get $shares $family]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
        set links [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        if {$family eq "core" && $part == $count - 1} {
            lappend links {*}$divider_links
        }

        # a chain must not end on a synchronizer's first stage
        set last [expr {[llength $links] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match *first_stage* [[lindex $links $index 1] getName]]} break
        }
        if {$index < $last} {
            set moved [lindex $links $index]
            set links [lreplace $links $index $index]
            lappend links $moved
        }

        set previous [port_net "scan_in\[$chain\]"]
        set previous_tree ""
        set lockups 0
        foreach link $links {
            lassign $link tree flop
            if {$previous_tree ne "" && $tree ne $previous_tree} {
                # lockup latch on the launching tree, open while its clock is low
                set launch [lindex $launch_link 1]
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_${chain}_$lockups"]
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                lassign [$launch getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous [output_net $latch Q]
                incr lockups
            }
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
            set previous_tree $tree
            set launch_link $link
        }

        # scan_out is gated by scan_en, so it stays at its functional zero
        set out_net [port_net "scan_out\[$chain\]"]
        set driver [driver_of $out_net]
        if {$driver ne ""} {
            odb::dbInst_destroy [$driver getInst]
        }
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $out_net
        lassign [[lindex $links end 1] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        puts [format "chain %d %s: %d flops, %d lockup latches, ends on %s" $chain $family [llength $links] $lockups [[lindex $links end 1] getName]]
        incr chain
    }
}

# dangling tie cells that drove scan_out
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}

# scan enable tree
# scan_en reaches every scan flop, clock gate and scan-out gate; the sdc holds it constant in both
# modes, so no repair sees its fanout: loads are split by location into groups of at most 24, level by level
proc split_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]]
}
set fanout_limit 24
set level 0
set scan_enable_buffers 0
while 1 {
    set loads {}
    foreach iterm [$scan_enable getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
    }
    if {[llength $loads] <= $fanout_limit} break
    set buffer [expr {$level ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    foreach group [split_groups $loads $fanout_limit] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1e3}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / 1e3}]
        insert_buffer -buffer_cell $buffer -net [get_nets [$scan_enable getName]] -load_pins [lmap load $group {lindex $load 0}] \
            -location [list $x $y] -buffer_name scan_enable_buffer
        incr scan_enable_buffers
    }
    incr level
}
puts "scan enable tree: $scan_enable_buffers buffers in $level levels, [llength $loads] loads on the port"

detailed_placement
check_placement

global_connect

estimate_parasitics -placement
report_clock_slack

write_db $build/scan.odb
