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

proc db_cell {pattern {filter ""}} {
    set cells [expr {$filter eq "" ? [get_cells $pattern] : [get_cells -filter $filter $pattern]}]
    return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc output_net {inst} {
    return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

# each divided mux back to its divider flop, with the cells between them
proc divider_path {name} {
    set mux [db_cell *u_clocks.u_${name}_mux.* "ref_name =~ AO22*"]
    set cells {}
    set source [[driver_of [[$mux findITerm B1] getNet]] getInst]
    while {![string match SDFH* [[$source getMaster] getName]]} {
        lappend cells $source
        set source [[driver_of [[$source findITerm A] getNet]] getInst]
    }
    return [linsert $cells 0 $source]
}

set core_mux [db_cell *u_clocks.u_core_mux.* "ref_name =~ AO22*"]
set div2_mux [db_cell *u_clocks.u_div2_mux.* "ref_name =~ AO22*"]
set div4_mux [db_cell *u_clocks.u_div4_mux.* "ref_name =~ AO22*"]
set window_gate [db_cell *u_clocks.u_window_gate.* "ref_name =~ ICG*"]
set transform_gate [db_cell *u_clocks.u_transform_gate.* "ref_name =~ ICG*"]
set div2_path [divider_path div2]
set div4_path [divider_path div4]

# clock generation beside the core_clk pin
# the muxes, dividers, delay cells and gates were spread over the block by the placer, and the
# wires between them cost more than the trees; moved after placement and legalized, since a fence breaks timing-driven placement
set cluster [list $core_mux $div2_mux $div4_mux $window_gate $transform_gate {*}$div2_path {*}$div4_path]
# synthesis merged the core-side phase replicas into the divider flops
# only the select inverters of the core and divided muxes: those of the link and hclk muxes stand east and north
# with their muxes, and pulled here they drove their muxes over 200 um with a slew of 1.18 ns (sign-off run of r04)
foreach pattern {*u_clocks.u_core_mux.u_select_inverter *u_clocks.u_div2_mux.u_select_inverter
        *u_clocks.u_div4_mux.u_select_inverter *u_clocks.u_div*_delay.* *u_clocks.u_window_gate.enable_sample*
        *u_clocks.u_transform_gate.enable_sample*} {
    foreach cell [get_cells $pattern] {
        lappend cluster [sta::sta_to_db_inst $cell]
    }
}
# by name: the handles sort by heap address, which changes from run to run, and so did the cluster's placement
set cluster [lmap name [lsort -unique [lmap inst $cluster {$inst getName}]] {$block findInst $name}]

# the clock path in slvt: every cell from the pin to the tree tops is on the insertion delay that
# the latency plan caps, and the delay cells stay matched to the divider flops they stand for in shift
set db [ord::get_db]
foreach inst $cluster {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} {
        $inst swapMaster [$db findMaster $fast]
    }
}

# the divider flops start the divided trees, whose insertion delay bounds core_clk's from below through the
# crossing limit, so they take the strongest scan flop
foreach path [list $div2_path $div4_path] {
    [lindex $path 0] swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
}

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {max([$pin_box xMin], [$core xMin]) + 1000}]
set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 3000)}]
# off any macro and its halo, to the nearest side
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 1500}]
    set x1 [expr {[$box xMax] + 1500}]
    set y0 [expr {[$box yMin] - 1500}]
    set y1 [expr {[$box yMax] + 1500}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y1 - $y}] $x $y1] [list [expr {$y - $y0}] $x $y0]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
}
set offset 0
foreach inst $cluster {
    $inst setLocation [expr {$x + $offset % 6000}] [expr {$y + 270 * ($offset / 6000)}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
}
set cluster_x $x
set cluster_y $y
puts [format "clock cells %d placed at %.1f %.1f um" [llength $cluster] [expr {$x / 1e3}] [expr {$y / 1e3}]]

detailed_placement
check_placement

# the ram gates and the dividers stay off the tree builder's sinks
# a ram gate would get a macro tree of its own, and dividers clocked at a leaf would delay every divided tree
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set gate [[driver_of [$iterm getNet]] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "ram clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        lappend held [list ram $gate_clock [$gate_clock getNet] $iterm]
        $gate_clock disconnect
    }
}
foreach inst [list [lindex $div2_path 0] [lindex $div4_path 0]] {
    set iterm [$inst findITerm CLK]
    lappend held [list divider $iterm [$iterm getNet]]
    $iterm disconnect
}
# the delay cells that stand for the dividers' clock-to-output in shift hang where the dividers hang: as sinks,
# the tree builder put them on a core tree buffer behind the trims, and the divided trees ran 250 ps late in
# shift (sign-off run of r04)
foreach cell [get_cells *u_clocks.u_div*_delay.u_delay] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm A]
    lappend held [list divider $iterm [$iterm getNet]]
    $iterm disconnect
}

# the bank clock gates hang at the root too, or their trees would start at a leaf of the core tree,
# and so do the flops that resample their enables: on a leaf, the enable came 400 ps late to the gate (run r03)
set enable_flops [lmap cell [get_cells {*u_clocks.u_window_gate.enable_sample* *u_clocks.u_transform_gate.enable_sample*}] {
    sta::sta_to_db_inst $cell
}]
foreach gate [list $window_gate $transform_gate {*}$enable_flops] {
    set iterm [$gate findITerm CLK]
    lappend held [list gate $iterm [$iterm getNet]]
    $iterm disconnect
}

set trees [dict create core $core_mux div2 $div2_mux div4 $div4_mux window $window_gate transform $transform_gate]
set others [lmap pattern {*u_clocks.u_link_mux.* *u_clocks.u_hclk_mux.*} {[output_net [db_cell $pattern "ref_name =~ AO22*"]] getName}]

# one call only: a second clock_tree_synthesis in the same session stops with CTS-0065
# clusters of 30 take a level off the divided trees, while the larger core trees keep their depth; the tree
# builder's dummy loads took leaves of 32 to 33 and 34 against the fanout limit of 32 (sign-off run of r04)
clock_tree_synthesis -clk_nets [concat [lmap driver [dict values $trees] {[output_net $driver] getName}] $others] \
    -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -apply_ndr none

# wide leaves
# some leaf clusters spread over 50 to 96 um, and their far registers saw 185 ps of clock slew at TT against 60 in
# the sign-off run of r04, and still 124 ps once their buffers were upsized (r04e): a leaf that spreads over more
# than 40 um (width and height) is split in two along its longer side, the second half on a copy of its buffer
# driven from the same net, each buffer at the centre of its half
set split_leaves 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= 40000} continue
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set leaf [$driver getInst]
    set name [$leaf getName]_split
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] inst [list $leaf $copy] {
        set sx 0
        set sy 0
        foreach sink $group {
            lassign $sink iterm x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            if {$inst eq $copy} {
                $iterm connect $copy_net
            }
        }
        $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $inst setPlacementStatus PLACED
    }
    incr split_leaves
}
puts "wide leaves split: $split_leaves"

# wide branches
# on run r14's first tree one branch of the core tree spread over 62 by 88 um, and its far leaf buffers took 80 to
# 165 ps of input slew at SS, which put their 30 registers 50 ps behind the core mean and the core skew at 75 ps: a
# branch that spreads over more than 100 um (width and height) is split in two like a wide leaf
set split_branches 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^clkbuf_[0-9]} [[$driver getInst] getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= 100000} continue
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 2} continue
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set branch [$driver getInst]
    set name [$branch getName]_split
    set copy [odb::dbInst_create $block [$branch getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$branch findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] inst [list $branch $copy] {
        set sx 0
        set sy 0
        foreach sink $group {
            lassign $sink iterm x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            if {$inst eq $copy} {
                $iterm connect $copy_net
            }
        }
        $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $inst setPlacementStatus PLACED
    }
    puts [format "wide branch %s: %.1f by %.1f um, %d sinks" [$branch getName] [expr {[$box dx] / 1e3}] [expr {[$box dy] / 1e3}] [llength $sinks]]
    incr split_branches
}
puts "wide branches split: $split_branches"

# nets of a tree, down through the tree's own buffers
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend found $net
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [regexp {^(clkbuf|clock_)} [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

proc leaf_nets {root} {
    lmap net [tree_nets $root] {
        set registers 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                incr registers
            }
        }
        expr {$registers ? $net : [continue]}
    }
}

# dividers and bank gates back at the root, ram gates on the leaf net of their own tree nearest the ram's clock pin
set ram_gates {}
foreach entry $held {
    lassign $entry kind iterm root ram_pin
    if {$kind in {divider gate}} {
        $iterm connect $root
        continue
    }
    lassign [$ram_pin getAvgXY] found x y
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
    # the gate stands in a leaf buffer's place beside the ram, driven from the net above that leaf: on the leaf
    # itself a ram took it over the fanout limit and clocked the ram after the registers that drive its inputs (hold
    # at FF -7.3 ps on 27 ram inputs in the sign-off run of r04)
    set parent [[[[driver_of $best] getInst] findITerm A] getNet]
    set gate [$iterm getInst]
    $iterm connect $parent
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend ram_gates [list $gate $ram_pin]
}

# the tree builder moves each root driver to its tree's top buffer: muxes and gates go back beside the pin
set offset 0
foreach inst [dict values $trees] {
    $inst setLocation [expr {$cluster_x + $offset}] [expr {$cluster_y + 540}]
    incr offset [[$inst getMaster] getWidth]
}

# insert_buffer takes a single load only once parasitics are estimated
estimate_parasitics -placement

# divider outputs
# each divider flop also drives its core-side phase logic across the block, so buffers take the data loads
# off the flop and off the inverter that feeds the mux
proc split_data_loads {net keep} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $keep} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} return
    lassign [[[driver_of $net] getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name divider_data
}
foreach path [list $div2_path $div4_path] name {div2 div4} {
    set mux_input [[dict get $trees $name] findITerm B1]
    split_data_loads [$mux_input getNet] $mux_input
    set flop [lindex $path 0]
    set first [lindex $path end]
    split_data_loads [[$flop findITerm QN] getNet] [$first findITerm A]
}

# the enable flops beside the gates feed bank logic too, which is split off the same way
foreach name {window transform} {
    set enable [[dict get $trees $name] findITerm ENA]
    split_data_loads [$enable getNet] $enable
    set driver [[driver_of [$enable getNet]] getInst]
    if {![string match SDFH* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        split_data_loads [$input getNet] $input
    }
}

# test-mode select
# test_mode is constant in both modes, so no repair buffers it: one buffer beside each group of muxes that it
# selects, and one at the pin for the rest (its slew was 1.18 ns against 0.32 in the sign-off run of r04)
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# the link and hclk select inverters go beside their muxes, which the placer left 35 and 70 um apart
foreach name {link hclk} {
    lassign [[$block findInst u_clocks.u_${name}_mux.u_mux] getLocation] x y
    [$block findInst u_clocks.u_${name}_mux.u_select_inverter] setLocation $x $y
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
# repeaters every 80 um on the legs from the pin to each group's buffer: from a buffer at the pin alone, the legs
# east and north reached the group buffers with 0.46 ns of slew (sign-off run of r04e)
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xCenter] / 1e3}]
set pin_y [expr {[$core yMin] / 1e3 + 1.0}]
foreach iterm [$test_net getITerms] {
    if {![string match test_mode_buffer* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x1 y1
    set x1 [expr {$x1 / 1e3}]
    set y1 [expr {$y1 / 1e3}]
    set count [expr {int(ceil((abs($x1 - $pin_x) + abs($y1 - $pin_y)) / 80.0))}]
    set head [pin_of $iterm]
    for {set index [expr {$count - 1}]} {$index >= 1} {incr index -1} {
        set net [[sta::sta_to_db_pin $head] getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $head \
            -location [list [expr {$pin_x + ($x1 - $pin_x) * $index / double($count)}] \
            [expr {$pin_y + ($y1 - $pin_y) * $index / double($count)}]] -buffer_name test_mode_repeater
        set head [get_pins [[[driver_of [[sta::sta_to_db_pin $head] getNet]] getInst] getName]/A]
    }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$test_net getName]] \
    -load_pins [lmap iterm [$test_net getITerms] {pin_of $iterm}] \
    -location [list $pin_x $pin_y] -buffer_name test_mode_buffer

# trunks from the cluster to each tree's top buffer, a strong buffer at the driver and one every 100 um
set trunk_step 100000
dict for {name driver} $trees {
    set tops {}
    foreach iterm [[output_net $driver] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            lappend tops $iterm
        }
    }
    lassign [$driver getLocation] x0 y0
    lassign [[[lindex $tops 0] getInst] getLocation] x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($trunk_step))))}]
    set head_pins [lmap iterm $tops {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set x [expr {($x0 + ($x1 - $x0) * $index / double($count)) / 1e3}]
        set y [expr {($y0 + ($y1 - $y0) * $index / double($count)) / 1e3}]
        set net [[sta::sta_to_db_pin [lindex $head_pins 0]] getNet]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $head_pins \
            -location [list $x $y] -buffer_name clock_trunk_$name
        set buffer [[driver_of [[sta::sta_to_db_pin [lindex $head_pins 0]] getNet]] getInst]
        set head_pins [list [get_pins [$buffer getName]/A]]
    }
    dict set trees $name [sta::sta_to_db_pin [lindex $head_pins 0]]
}

# the link and hclk trees stay beside their pins, but scan_clk drives them with the core trees in shift: the
# latency plan trims them to the same target through a head buffer at their mux, or the hclk registers that write
# the map ram and the stream outputs led the core trees by 170 ps in shift (sign-off run of r04); in func their
# ports' budgets follow their trees' mean arrival
foreach name {link hclk} {
    set mux [db_cell *u_clocks.u_${name}_mux.* "ref_name =~ AO22*"]
    set net [output_net $mux]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_of $iterm] : [continue]}}]
    lassign [$mux getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name clock_trunk_$name
    set buffer [[driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getInst]
    dict set trees $name [$buffer findITerm A]
}
detailed_placement
global_connect

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_tree_latency ss

# ram gates matched to a leaf buffer
# each gate takes the drive whose clock-to-output delay at SS, at its own load, is nearest a BUFx4 slvt leaf buffer's
# there, so that the ram keeps the clock arrival that its input hold repair was built around
proc rise_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
set db [ord::get_db]
foreach entry $ram_gates {
    lassign $entry gate ram_pin
    set clock_pin [$gate findITerm CLK]
    set gated_net [$ram_pin getNet]
    set reference [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clock_gate_reference]
    set reference_net [odb::dbNet_create $block clock_gate_reference_net]
    $reference_net setSigType CLOCK
    lassign [$gate getLocation] x y
    $reference setLocation $x $y
    $reference setPlacementStatus PLACED
    [$reference findITerm A] connect [$clock_pin getNet]
    [$reference findITerm Y] connect $reference_net
    $ram_pin connect $reference_net
    estimate_parasitics -placement
    set target [expr {[rise_arrival $ram_pin] - [rise_arrival [$reference findITerm A]]}]
    $ram_pin connect $gated_net
    odb::dbInst_destroy $reference
    odb::dbNet_destroy $reference_net
    set best ""
    foreach drive {1 2 3 4 5} {
        $gate swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_SL]
        estimate_parasitics -placement
        set delay [expr {[rise_arrival $ram_pin] - [rise_arrival $clock_pin]}]
        if {$best eq "" || abs($delay - $target) < abs([lindex $best 1] - $target)} {
            set best [list $drive $delay]
        }
    }
    lassign $best drive delay
    $gate swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_SL]
    puts [format "ram gate %s: ICGx%d slvt %.1f ps, leaf buffer %.1f ps" [$gate getName] $drive $delay $target]
}
detailed_placement
estimate_parasitics -placement

# latency plan
# the div2 tree, behind its divider, is the latest and has no trim. core_clk's trees and div4 go to 55 ps under its
# mean, inside the crossing limit of 80 ps with room for the ECO's trims either way, and as far under the ceiling
# of 350 ps as that allows. link and hclk, asynchronous in func, go to the mean of the others, since in shift
# scan_clk drives them all. Trims go in front of a tree's root buffer, in the cluster, so they delay that tree alone.
proc tree_means {trees} {
    set tree_of {}
    dict for {name head} $trees {
        set root [[[$head getInst] findITerm Y] getNet]
        foreach net [tree_nets $root] {
            foreach load [$net getITerms] {
                dict set tree_of [[$load getInst] getName] $name
            }
        }
    }
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {![dict exists $tree_of [$inst getName]]} continue
            dict lappend sums [dict get $tree_of [$inst getName]] [dict get $corners ss]
        }
    }
    return [dict map {name values} $sums {list [llength $values] [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]}]
}

set trims 0
set step 26.0
for {set round 0} {$round < 3} {incr round} {
    set means [tree_means $trees]
    set target [expr {[lindex [dict get $means div2] 1] - 55.0}]
    set registers 0
    set sum 0.0
    dict for {name entry} $means {
        lassign $entry count mean
        if {$name in {link hclk}} continue
        set planned [expr {$name eq "div2" ? $mean : $mean + $step * round(max(0.0, $target - $mean) / $step)}]
        incr registers $count
        set sum [expr {$sum + $count * $planned}]
    }
    set shift_target [expr {$sum / $registers}]
    puts "latency plan round $round: [dict map {name entry} $means {format %.0f [lindex $entry 1]}] ps, target [format %.0f $target] ps, link and hclk [format %.0f $shift_target] ps"
    set trimmed 0
    dict for {name head} $trees {
        if {$name eq "div2"} continue
        set goal [expr {$name in {link hclk} ? $shift_target : $target}]
        set count [expr {int(round(($goal - [lindex [dict get $means $name] 1]) / $step))}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [$head getInst]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [[$head getNet] getName]] \
                -load_pins [get_pins [$inst getName]/[[$head getMTerm] getName]] \
                -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name clock_trim_[incr trims]
            set head [[[driver_of [$head getNet]] getInst] findITerm A]
            incr trimmed
        }
        dict set trees $name $head
    }
    if {!$trimmed} break
    detailed_placement
    estimate_parasitics -placement
}
report_tree_latency ss

# crossing registers
# with the means 60 ps apart, core registers on the core tree's early leaves stood up to 89.7 ps from the div2
# registers that they exchange data with (run r06's final layout at SS, against 80). A core register that stands more
# than 5 ps further from its partners than the clocks' means do moves behind a buffer on its leaf, one buffer for
# each leaf and round; the ECO's trims move whole trees, so the offsets kept here hold after it.
proc register_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [list $clock [expr {1e12 * [dict get $corners ss]}] $pin]
        }
    }
    return $found
}

# partners of each core register in either direction, from every register that starts the fan-in of a data input:
# a register can take data from several leaves of the other side
proc crossing_partners {latency} {
    set partners {}
    dict for {name entry} $latency {
        lassign $entry clock value pin
        if {$clock ni {core_clk div2_clk div4_clk}} continue
        foreach data [get_pins -of_objects [$pin instance] -filter "direction == input"] {
            if {$data eq $pin} continue
            foreach start [get_fanin -to $data -flat -startpoints_only] {
                if {[$start is_top_level_port]} continue
                set launch [[[sta::sta_to_db_pin $start] getInst] getName]
                if {![dict exists $latency $launch]} continue
                set from [lindex [dict get $latency $launch] 0]
                if {$from ni {core_clk div2_clk div4_clk} || ($from eq "core_clk") == ($clock eq "core_clk")} continue
                if {$clock eq "core_clk"} {
                    dict set partners $name $launch 1
                } else {
                    dict set partners $launch $name 1
                }
            }
        }
    }
    return $partners
}

# for each core register: its largest and smallest offset from its partners beyond the means' offset, and how much
# later it may be clocked before the pair with its earliest partner passes the limit
proc crossing_needs {latency partners limit} {
    set sums {}
    dict for {name entry} $latency {
        lassign $entry clock value
        dict lappend sums $clock $value
    }
    set means [dict map {clock values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set needs {}
    dict for {name others} $partners {
        set core [lindex [dict get $latency $name] 1]
        set excesses {}
        set earliest inf
        foreach other [dict keys $others] {
            lassign [dict get $latency $other] clock value
            lappend excesses [expr {$value - $core - ([dict get $means $clock] - [dict get $means core_clk])}]
            set earliest [expr {min($earliest, $value)}]
        }
        set room [expr {$limit - ($core - $earliest)}]
        set worst [tcl::mathfunc::max {*}[lmap other [dict keys $others] {expr {abs([lindex [dict get $latency $other] 1] - $core)}}]]
        dict set needs $name [list [tcl::mathfunc::max {*}$excesses] [tcl::mathfunc::min {*}$excesses] $room \
            [sta::sta_to_db_pin [lindex [dict get $latency $name] 2]] $worst $core]
    }
    return $needs
}

set latency [register_latencies]
set partners [crossing_partners $latency]
puts "crossing pairs: [tcl::mathop::+ {*}[lmap others [dict values $partners] {dict size $others}]] over [dict size $partners] core registers"
# a core register goes behind a buffer only if a pair of it stands more than 72 ps apart, 8 ps inside the limit for
# the routing and the ECO, and only if it can take the buffer's delay against its earliest partner and stay under
# 335 ps, 15 ps inside the core insertion ceiling: on run r14's first tree, buffering every register 5 ps beyond the
# means put 93 behind buffers and the latest core register at 348.1 ps. these BUFx2 slvt buffers took 20 to 40 ps
# at SS on run r13's tree, the larger is taken
set crossing_buffer_delay 40.0
set crossing_target 72.0
set crossing_ceiling 335.0
set crossing_buffers 0
for {set round 0} {$round < 2} {incr round} {
    set needs [crossing_needs $latency $partners 80.0]
    set leaves {}
    set conflicts 0
    foreach name [lsort [dict keys $needs]] {
        lassign [dict get $needs $name] excess least room clock_pin worst core
        if {$excess <= 5.0 || $worst <= $crossing_target} continue
        if {$least < -5.0} {
            puts [format "crossing register %s: partners on early and late leaves, %.1f to %.1f ps off the means" $name $least $excess]
        }
        if {$room < $crossing_buffer_delay} {
            puts [format "crossing register %s: %.1f ps early but not buffered, its earliest partner would stand %.1f ps past the limit" \
                $name $excess [expr {$crossing_buffer_delay - $room}]]
            incr conflicts
            continue
        }
        if {$core + $crossing_buffer_delay > $crossing_ceiling} {
            puts [format "crossing register %s: pair %.1f ps apart but not buffered, at %.1f ps it would pass %.0f ps" \
                $name $worst $core $crossing_ceiling]
            incr conflicts
            continue
        }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            error "crossing register $name has no clock pin CLK on a net"
        }
        dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
    }
    puts "crossing registers round $round: [dict size $needs] core registers, [llength [concat {*}[dict values $leaves]]] more than 72 ps from a partner on [dict size $leaves] leaves, $conflicts held back"
    if {![dict size $leaves]} break
    dict for {net pins} $leaves {
        set sx 0
        set sy 0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets $net] \
            -load_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/CLK}] \
            -location [list [expr {$sx / [llength $pins] / 1e3}] [expr {$sy / [llength $pins] / 1e3}]] \
            -buffer_name clock_crossing_[incr crossing_buffers]
    }
    detailed_placement
    estimate_parasitics -placement
    set latency [register_latencies]
}
report_tree_latency ss
write_db $build/cts_tree.odb

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_slack
report_worst_slack -min
report_design_area

write_db $build/cts.odb
