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

# families of clocks that are timed together in func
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

# one serpentine list over the families, cut into chains of equal length
# a chain crosses between trees and families only through a lockup latch
set scan_enable [[$block findBTerm scan_en] getNet]
set ordered {}
foreach family {link hclk core} {
    set members [lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops $family]]]] {
        list [lindex $entry 0] [lindex $entry 3]
    }]
    # the ungated core tree goes last, so the dividers at its root follow registers of their own tree
    lappend ordered {*}[lsearch -all -inline -not -glob $members *u_core_mux*] {*}[lsearch -all -inline -glob $members *u_core_mux*]
}
lappend ordered {*}$divider_links
set total [llength $ordered]

# chain lengths differ by one at most
for {set chain 0} {$chain < $chains} {incr chain} {
    set links [lrange $ordered [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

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

    # nor feed a lockup latch from one, since the first stage must feed its second stage alone
    for {set index 0} {$index < [llength $links] - 1} {incr index} {
        lassign [lindex $links $index] tree flop
        if {$tree eq [lindex $links $index+1 0] || ![string match *first_stage* [$flop getName]]} continue
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            if {[lindex $links $other 0] eq $tree && ![string match *first_stage* [[lindex $links $other 1] getName]]} break
        }
        if {$other < 0} {
            error "no register of tree $tree to stand before the lockup latch in chain $chain"
        }
        set moved [lindex $links $other]
        lset links $other [lindex $links $index]
        lset links $index $moved
    }

    set previous [port_net "scan_in\[$chain\]"]
    set previous_tree ""
    set lockups 0
    foreach link $links {
        lassign $link tree flop
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            # lockup latch on the launching tree, open while its clock is low
            # one that passes between clock families is named for the func sdc's exception
            set launch [lindex $launch_link 1]
            set kind [expr {[dict get $family_of [$launch getName]] eq [dict get $family_of [$flop getName]] ? "" : "family_"}]
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$kind${chain}_$lockups"]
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
    # behind the port's own buffer from placement, where it has one
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    # synthesis feeds every scan-out port buffer from one tie net, so each buffer gets a net of its own
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $input connect $out_net
        set driver ""
    }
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

    puts [format "chain %d: %d flops, %d lockup latches, ends on %s" $chain [llength $links] $lockups [[lindex $links end 1] getName]]
}

# buffers and tie cells that drove scan_out and drive nothing now
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}

# the scan ports and the enable's new loads, repaired here with their case taken off: later sessions hold them
# constant, and repair skipped them (slew of 0.96 ns at a chain's first scan input and at the scan-out gates, and
# 12 unbuffered ports, in the sign-off run of r06)
unset_case_analysis [get_ports {scan_en scan_in*}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
buffer_ports -inputs
estimate_parasitics -placement
repair_design

detailed_placement
check_placement

global_connect

# the sdc again, for its exceptions on the lockup latches made here
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_slack

write_db $build/scan.odb
