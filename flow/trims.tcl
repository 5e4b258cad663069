# tree trims on the routed layout, shared by flow/eco_plan.tcl and flow/eco.tcl
# a tree is named by the mux or gate at its root; its trims are the clock_trim buffers between that root and the
# tree's first buffer

set ::trim_nets {}
set roots {}
foreach name {core div2 div4 link hclk} {
    dict set roots u_clocks.u_${name}_mux.u_mux $name
}
foreach name {window transform} {
    dict set roots u_clocks.u_${name}_gate.u_icg $name
}

proc root_of_tree {roots tree} {
    dict for {root_name name} $roots {
        if {$name eq $tree} {
            return $root_name
        }
    }
    error "no tree $tree"
}

proc trims_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc root_net {root_inst} {
    return [[$root_inst findITerm [expr {[string match ICG* [[$root_inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

# a clock net's tree: up through the tree's buffers to its mux or gate; "" for a register at the root itself
proc tree_of_net {net roots} {
    set first 1
    while {1} {
        set driver [trims_driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $roots [$inst getName]]} {
            return [expr {$first ? "" : [dict get $roots [$inst getName]]}]
        }
        if {![regexp {^(clkbuf|clock_)} [$inst getName]]} {
            return ""
        }
        set first 0
        set net [[$inst findITerm A] getNet]
    }
}

# {tree {registers mean_ps latest_ps}} at the one corner loaded
proc tree_means {roots} {
    set values {}
    set cache {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {![dict exists $cache [$net getName]]} {
                dict set cache [$net getName] [tree_of_net $net $roots]
            }
            set tree [dict get $cache [$net getName]]
            if {$tree ne ""} {
                dict lappend values $tree [lindex [dict values $corners] 0]
            }
        }
    }
    return [dict map {tree list} $values {
        list [llength $list] [expr {1e12 * [tcl::mathop::+ {*}$list] / [llength $list]}] [expr {1e12 * [tcl::mathfunc::max {*}$list]}]
    }]
}

# the trims of a tree, from its root
proc trims_of {root_inst} {
    set trims {}
    set net [root_net $root_inst]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clock_trim* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $trims
        }
        lappend trims $next
        set net [[$next findITerm Y] getNet]
    }
}

proc rise_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        return [expr {1e12 * [lindex [dict values $corners] 0]}]
    }
    return ""
}

# one trim's delay in ps, averaged over the trims of all trees
proc trim_step {roots} {
    set delays {}
    dict for {root_name tree} $roots {
        set trims [trims_of [[ord::get_db_block] findInst $root_name]]
        if {[llength $trims]} {
            set first [rise_arrival [[lindex $trims 0] getName]/A]
            set last [rise_arrival [[lindex $trims end] getName]/Y]
            if {$first ne "" && $last ne ""} {
                lappend delays [expr {($last - $first) / [llength $trims]}]
            }
        }
    }
    if {![llength $delays]} {
        error "no trim found to measure"
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# count trims added (positive) or removed (negative) at the root end of a tree; the nets that gain loads from a
# removed trim are listed in ::trim_nets
# a removed trim's loads go to its input net; an added one goes in front of the tree's buffers only, so that the
# dividers, gates and delay cells on the core root stay where they are (by odb: insert_buffer needs estimated
# parasitics for this)
proc adjust_trims {tree root_inst count} {
    set block [ord::get_db_block]
    set trims [trims_of $root_inst]
    if {$count < 0} {
        set count [expr {max($count, -[llength $trims])}]
        foreach trim [lrange $trims 0 [expr {-$count - 1}]] {
            set input [[$trim findITerm A] getNet]
            set output [[$trim findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $output
            lappend ::trim_nets $input
        }
        puts "eco: $tree tree, [expr {-$count}] of [llength $trims] trims removed"
    } elseif {$count > 0} {
        set net [root_net $root_inst]
        lassign [$root_inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set loads [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] && [regexp {^(clock_trim|clock_trunk|clkbuf)} [[$iterm getInst] getName]] ? $iterm : [continue]}
            }]
            set name clock_trim_eco_${tree}_$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach iterm $loads {
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        puts "eco: $tree tree, $count trims added"
    }
}
