set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/sbc/scan.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc figure {name value target pass} {
    puts [format "%-34s %-22s %-26s %s" $name $value $target [expr {$pass ? "ok" : "MISS"}]]
    if {!$pass} {
        incr ::misses
    }
}

proc microns {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline and utilization
figure "outline aspect" [format "%.3f" [expr {$die_width / $die_height}]] "1.60 +- 0.02" \
    [expr {abs($die_width / $die_height - 1.6) <= 0.02}]

set macros {}
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set placed_area [expr {$placed_area + $area}]
}

# the starting area is the scan-swapped netlist's, written by the floorplan stage,
# because placement repair has resized and removed cells since
set handle [open [file join [file dirname $::env(CHECK_ODB)] start_area.txt]]
lassign [read $handle] start_cells start_macros
close $handle
set start [expr {100 * ($start_cells + $start_macros) / $core_area}]
figure "starting utilization" [format "%.1f%%" $start] "52 +- 1%" [expr {abs($start - 52) <= 1}]
figure "placed utilization" [format "%.1f%%" [expr {100 * ($placed_area + $macro_area) / $core_area}]] "report" 1

# slvt share of the logic cells, taps and fillers aside
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
figure "slvt share" [format "%.1f%% of %d cells" $share $logic] "at most 35%" [expr {$logic > 0 && $share <= 35.0}]

# macros: count, orientation, edge, keep-out and the room in front of the pins
set sides {
    u_hist_ram0 {left MY} u_hist_ram1 {left MY}
    u_coef_ram0 {top R0} u_coef_ram1 {bottom R0}
    u_band_ram0 {bottom *} u_band_ram1 {bottom *}
    u_map_ram {top * 21600}
    u_obuf_ram0 {right R0} u_obuf_ram1 {right R0}
}
figure "macros" [llength $macros] 9 [expr {[llength $macros] == 9}]

set halo 1000
set buffer_area 0.0729
# the band is held for hold buffers: the fillers of the final layout and the buffers that hold repair put there
# (holdN) count as free room
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]
    || [regexp {^hold[0-9]+$} [$inst getName]] ? [continue] : $inst}}]
set cell_boxes [lmap inst $cells {box [$inst getBBox]}]
set row_boxes [lmap row [$block getRows] {box [$row getBBox]}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set short [lindex [regexp -inline {u_[a-z]+_ram[0-9]?} $name] 0]
    if {![dict exists $sides $short]} {
        figure "$name place" unknown "listed ram" 0
        continue
    }
    lassign [dict get $sides $short] edge wanted channel
    # every ram is flush with its edge but the map ram, which stands 21.6 um below the north edge
    if {$channel eq ""} {
        set channel 0
    }
    figure "$short orientation" $orient "$wanted (R0 or MY)" [expr {$orient in {R0 MY} && [string match $wanted $orient]}]

    set gaps [dict create \
        left [expr {[$box xMin] - [$core xMin]}] right [expr {[$core xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$core yMin]}] top [expr {[$core yMax] - [$box yMax]}]]
    set gap [dict get $gaps $edge]
    figure "$short from $edge" [format "%.3f um" [microns $gap]] [format "%.2f to %.2f um" [microns $channel] [microns [expr {$channel + 50}]]] \
        [expr {$gap >= $channel && $gap <= $channel + 50}]

    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set clashes 0
    foreach other $macros {
        if {$other ne $macro && [overlap [box $box] [box [$other getBBox]]] > 0} {
            incr clashes
        }
    }
    figure "$short inside core, no overlap" "$inside, $clashes" "1, 0" [expr {$inside && $clashes == 0}]

    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders 0
    foreach cell $cell_boxes {
        if {[overlap $keepout $cell] > 0} {
            incr intruders
        }
    }
    figure "$short keep-out 1 um" "$intruders cells" "0 cells" [expr {$intruders == 0}]

    # five buffers for every input, in the band the floorplan held at half density
    set inputs 0
    foreach mterm [[$macro getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs [llength [$mterm getMPins]]
        }
    }
    set room [expr {5 * $inputs * $buffer_area}]
    set depth [expr {round(($room / ([microns [$box getDY]] * 0.5) + 1.0) * 1000)}]
    if {$orient eq "R0"} {
        set band [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    }
    set rows 0.0
    foreach row $row_boxes {
        set rows [expr {$rows + [overlap $band $row]}]
    }
    set used 0.0
    foreach cell $cell_boxes {
        set used [expr {$used + [overlap $band $cell]}]
    }
    set free [expr {($rows - $used) / 1e6}]
    figure "$short room at pins" [format "%.0f um2" $free] [format ">= %.0f um2" $room] [expr {$free >= $room}]
}

# pins by side and layer
set port_sides {
    left {core_clk core_rst_n adc_data* adc_valid}
    right {link_clk link_rst_n m_axis_*}
    top {hclk hresetn ahb_* irq}
    bottom {scan_clk test_mode scan_en scan_in* scan_out*}
}
set layers {left M4 right M4 top M5 bottom M5}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $port_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set found ""
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$shape xMin] <= [$die xMin]} { set found left }
            if {[$shape xMax] >= [$die xMax]} { set found right }
            if {[$shape yMin] <= [$die yMin]} { set found bottom }
            if {[$shape yMax] >= [$die yMax]} { set found top }
        }
    }
    if {$expected eq "" || $found ne $expected || $layer ne [dict get $layers $expected]} {
        lappend wrong "$name:$found:$layer"
    }
}
figure "signal pins on their side" "[expr {$signal_pins - [llength $wrong]}] of $signal_pins" "all" [expr {[llength $wrong] == 0}]
foreach pin [lrange $wrong 0 9] {
    puts "  $pin"
}

# routing layers and supply pins
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
figure "signal routing layers" "$min_layer-$max_layer" "M2-M7" [expr {$min_layer eq "M2" && $max_layer eq "M7"}]
set supply_layers {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend supply_layers [[$shape getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
figure "supply pin layers" [join $supply_layers ,] "M9" [expr {$supply_layers eq "M9"}]

# m7 reservation: a third of the tracks, spread evenly, clear of the supply straps
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}
set grid [lindex [lmap g [$block getTrackGrids] {expr {[$g getTechLayer] eq $m7 ? $g : [continue]}}] 0]
set tracks [$grid getGridX]
set blocked 0
foreach x $tracks {
    foreach stripe $stripes {
        if {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]} {
            incr blocked
            break
        }
    }
}
set share [expr {100.0 * $blocked / [llength $tracks]}]
figure "m7 tracks reserved" [format "%.1f%%" $share] "33.3 +- 2%" [expr {abs($share - 100.0 / 3) <= 2}]
set stripes [lsort -integer -index 0 $stripes]
set widths [lsort -unique [lmap stripe $stripes {expr {[lindex $stripe 1] - [lindex $stripe 0]}}]]
set pitches {}
foreach left [lrange $stripes 0 end-1] right [lrange $stripes 1 end] {
    lappend pitches [expr {[lindex $right 0] - [lindex $left 0]}]
}
set pitches [lsort -unique $pitches]
set edge_gap [expr {max([lindex $stripes 0 0] - [$die xMin], [$die xMax] - [lindex $stripes end 1])}]
figure "m7 stripes even" "[llength $stripes] at [join [lmap p $pitches {microns $p}] ,] um" "one pitch, edges within it" \
    [expr {[llength $pitches] == 1 && [llength $widths] <= 2 && $edge_gap < [lindex $pitches 0]}]
set crossings 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
            foreach stripe $stripes {
                if {[$wire xMax] > [lindex $stripe 0] && [$wire xMin] < [lindex $stripe 1]} {
                    incr crossings
                }
            }
        }
    }
}
figure "m7 straps in reserved tracks" $crossings 0 [expr {$crossings == 0}]

# scan chains
proc driver {net} {
    set source [$net getFirstOutput]
    if {$source ne "NULL"} {
        return $source
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock tree of a register: the mux or gate at its root, through any tree buffers
proc tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    if {[info exists ::trees($leaf)]} {
        return $::trees($leaf)
    }
    while {1} {
        set source [driver $net]
        if {$source eq ""} {
            set root [$net getName]
            break
        }
        set cell [$source getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
            set root [$cell getName]
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    set ::trees($leaf) $root
    return $root
}

proc family_of {tree} {
    if {[string match *link_mux* $tree]} { return link }
    if {[string match *hclk_mux* $tree]} { return hclk }
    return core
}

# next element of a chain on a net, through the buffers that hold repair puts on scan paths
proc chain_next {net depth} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
            return $inst
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            return $inst
        } elseif {$pin eq "A" && [string match scan_out_gate* [$inst getName]]} {
            return $inst
        }
    }
    if {$depth >= 16} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [chain_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

# a scan_out port on a net, through the buffers that hold repair puts in front of it
proc reaches_port {net name depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
        return 1
    }
    if {$depth >= 16} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set visited 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    set last ""
    set family ""
    set latch ""
    while {$net ne "NULL"} {
        set next [chain_next $net 0]
        if {$next eq ""} {
            lappend chain_faults "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set master [[$next getMaster] getName]
        if {[string match SDFH* $master]} {
            set tree [tree_of $next]
            if {$previous ne "" && $tree ne $previous} {
                lappend chain_faults "chain $chain changes tree without a lockup at [$next getName]"
            }
            # a chain passes between clock families only through the latches that the func sdc excepts
            if {$family ne "" && [family_of $tree] ne $family && ![string match scan_lockup_family_* $latch]} {
                lappend chain_faults "chain $chain passes from $family to [family_of $tree] without a family lockup at [$next getName]"
            }
            set family [family_of $tree]
            set latch ""
            set previous $tree
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        } elseif {[string match DLL* $master]} {
            set previous ""
            set latch [$next getName]
            set net [[$next findITerm Q] getNet]
        } else {
            set out [[$next findITerm Y] getNet]
            if {![reaches_port $out "scan_out\[$chain\]" 0]} {
                lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
            }
            break
        }
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr visited $length
}
figure "scan chains" "[llength $lengths] ([join $lengths /])" "8" [expr {[llength $lengths] == 8}]
set balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
figure "chain length spread" $balance 1 [expr {$balance <= 1}]
figure "scan flops on a chain" "$visited of [llength $scan_flops]" "all" [expr {$visited == [llength $scan_flops]}]
set plain [lmap inst $cells {expr {[regexp {^DFF} [[$inst getMaster] getName]] ? $inst : [continue]}}]
figure "flops without scan" [llength $plain] 0 [expr {[llength $plain] == 0}]
figure "chain faults" [llength $chain_faults] 0 [expr {[llength $chain_faults] == 0}]
foreach fault [lrange $chain_faults 0 9] {
    puts "  $fault"
}

# scan enable reaches every scan flop from its port
set enable_net [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $enable_net} {
        set source [driver $net]
        if {$source eq ""} break
        set net [[[$source getInst] findITerm A] getNet]
    }
    if {$net ne $enable_net} {
        incr loose
    }
}
figure "scan enables from scan_en" "[expr {[llength $scan_flops] - $loose}] of [llength $scan_flops]" "all" [expr {$loose == 0}]

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: all targets met"
