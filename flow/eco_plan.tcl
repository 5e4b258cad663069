# the trims plan for the ECO, measured on the routed layout in a session of its own for each mode
# PLAN_MODE=func, at SS: the trees of core_clk and the divided clocks. The tree stage balanced them on estimated
# wires to the latest tree's mean, which put core_clk at 357.1 ps mean and 400.4 ps at its latest register in run
# r04e, against the specification's 350 ps; the div2 tree, which has no trim, bounds them from below.
# PLAN_MODE=shift, at FF: in shift, scan_clk drives every tree through the test muxes, and its wire to each mux
# differs. In run r04e the hclk registers that write the map ram were clocked 134 ps before the ram at FF, and the
# stream outputs led the scan_clk registers' mean arrival that their budgets count from. The link and hclk trees,
# asynchronous in func, are brought to the core and divided trees' mean in shift.
set mode $::env(PLAN_MODE)
set corners [expr {$mode eq "func" ? "ss" : "ff"}]
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/sessions.tcl

set ::clock_tree_built 1
load_extracted route [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
set block [ord::get_db_block]
source [file dirname [info script]]/trims.tcl

set means [tree_means $roots]
set step [trim_step $roots]
puts [format "eco_plan $mode: trees %s ps (mean / latest / registers), trim %.1f ps" [join [lmap {tree entry} $means {
    lassign $entry count mean latest
    format "%s %.1f / %.1f / %d" $tree $mean $latest $count
}] ", "] $step]

set plan {}
if {$mode eq "func"} {
    # one target for every tree: 50 ps under the latest mean that the divided trees can reach, so that core_clk and the
    # divided clocks stay well inside 80 ps of each other at the crossing registers, or the largest tree's mean if that
    # is later; but never so late that the latest core_clk register comes within 10 ps of the ceiling of 350 ps. With
    # the target 70 ps under div2, r06's core registers on early leaves stood 89.7 ps from their div2 partners. A tree
    # can lose only the trims it has. core_clk's paths into the divided domains see the difference, and the ECO's hold
    # repairs take it up (in shift too).
    set spread 0.0
    set largest ""
    dict for {tree entry} $means {
        lassign $entry count mean latest
        if {$tree in {core window transform}} {
            set spread [expr {max($spread, $latest - $mean)}]
        }
        if {$tree ni {link hclk} && ($largest eq "" || $count > [lindex [dict get $means $largest] 0])} {
            set largest $tree
        }
    }
    set divided 0.0
    foreach tree {div2 div4} {
        if {[dict exists $means $tree]} {
            set reach [expr {[lindex [dict get $means $tree] 1] - [llength [trims_of [$block findInst [root_of_tree $roots $tree]]]] * $step}]
            set divided [expr {max($divided, $reach)}]
        }
    }
    set target [expr {min(max([lindex [dict get $means $largest] 1], $divided - 50.0), 350.0 - 10.0 - $spread)}]
    puts [format "eco_plan func: target %.1f ps (%s tree's mean %.1f; divided trees' reach less 50 ps: %.1f; ceiling less 10 ps and the core trees' spread of %.1f ps: %.1f)" \
        $target $largest [lindex [dict get $means $largest] 1] [expr {$divided - 50.0}] $spread [expr {340.0 - $spread}]]
    # whole trims, to the nearest; a core_clk tree takes none that would bring its own latest register within 10 ps of
    # the ceiling
    foreach tree {core window transform div2 div4} {
        if {![dict exists $means $tree]} continue
        lassign [dict get $means $tree] count mean latest
        set trims [expr {int(round(($target - $mean) / $step))}]
        while {$tree in {core window transform} && $trims > 0 && $latest + $trims * $step > 340.0} {
            incr trims -1
        }
        lappend plan $tree $trims
    }
} else {
    # the target is the mean of every register outside link and hclk, as the port budgets count from it; the trees
    # behind the bank gates count too, with their gates' test enable held at 0 in this session
    # the func plan, measured first, moves those trees by its trims
    set handle [open $build/eco_plan_func.txt]
    set func_plan [read $handle]
    close $handle
    set registers 0
    set sum 0
    dict for {tree entry} $means {
        if {$tree in {link hclk}} continue
        lassign $entry count mean
        if {[dict exists $func_plan $tree]} {
            set moved [expr {max([dict get $func_plan $tree], -[llength [trims_of [$block findInst [root_of_tree $roots $tree]]]])}]
            set mean [expr {$mean + $moved * $step}]
        }
        incr registers $count
        set sum [expr {$sum + $count * $mean}]
    }
    set target [expr {$sum / $registers}]
    puts [format "eco_plan shift: target %.1f ps (mean of the registers outside link and hclk, after the func plan)" $target]
    foreach tree {link hclk} {
        lappend plan $tree [expr {int(round(($target - [lindex [dict get $means $tree] 1]) / $step))}]
    }
}
foreach {tree count} $plan {
    puts "eco_plan $mode: $tree [expr {$count < 0 ? "loses [expr {-$count}]" : "gains $count"}] trims"
}
if {$mode eq "func"} {
    # setup at SS with the plan made here, for the record: the ECO's own session loads FF alone (the changed nets
    # keep their old parasitics here)
    foreach {tree count} $plan {
        adjust_trims $tree [$block findInst [root_of_tree $roots $tree]] $count
    }
    report_clock_slack
}
set handle [open $build/eco_plan_$mode.txt w]
puts $handle $plan
close $handle
