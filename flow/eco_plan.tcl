# the trims plan for the ECO, measured on the routed layout in a session of its own for each mode
# PLAN_MODE=func, at SS: the trees of core_clk and the divided clocks. The tree stage balanced them on estimated
# wires; here they are measured on the layout, and trims come off or go on where a tree stands a trim or more from
# the others.
# PLAN_MODE=shift, at FF: in shift, scan_clk drives every tree through the test muxes, and its wire to each mux
# differs. In run r04e the hclk registers that write the map ram were clocked 134 ps before the ram at FF, and the
# stream outputs led the scan_clk registers' mean arrival that their budgets count from. The link and hclk trees,
# asynchronous in func, are brought to the core and divided trees' mean in shift.
set mode $::env(PLAN_MODE)
set corners [expr {$mode eq "func" ? "ss" : "ff"}]
source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
read_db $build/route.odb
set block [ord::get_db_block]
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_layout
source [file dirname [info script]]/trims.tcl

set means [tree_means $roots]
set step [trim_step $roots]
puts [format "eco_plan $mode: trees %s ps (mean / latest / registers), trim %.1f ps" [join [lmap {tree entry} $means {
    lassign $entry count mean latest
    format "%s %.1f / %.1f / %d" $tree $mean $latest $count
}] ", "] $step]

set plan {}
if {$mode eq "func"} {
    # core_clk paths into the divided domains are timed with the full latency difference between the trees, so the
    # trees stay together: the target is the lowest mean that every tree can reach by losing the trims it has
    set target 0.0
    set bound ""
    foreach tree {core window transform div2 div4} {
        if {![dict exists $means $tree]} continue
        set reach [expr {[lindex [dict get $means $tree] 1] - [llength [trims_of [$block findInst [root_of_tree $roots $tree]]]] * $step}]
        if {$reach > $target} {
            set target $reach
            set bound $tree
        }
    }
    puts [format "eco_plan func: target %.1f ps (the %s tree's mean less its trims)" $target $bound]
    foreach tree {core window transform div2 div4} {
        if {[dict exists $means $tree]} {
            lappend plan $tree [expr {int(($target - [lindex [dict get $means $tree] 1]) / $step)}]
        }
    }
} else {
    # the target is the core and divided trees' mean: the trees behind the bank gates are left out, since the clock
    # gates' Liberty passes no rising edge with the scan enable held at 1 (sign-off mends that in a copy of its own),
    # and the func plan keeps them with the core tree
    set registers 0
    set sum 0
    dict for {tree entry} $means {
        if {$tree ni {core div2 div4}} continue
        lassign $entry count mean
        incr registers $count
        set sum [expr {$sum + $count * $mean}]
    }
    set target [expr {$sum / $registers}]
    puts [format "eco_plan shift: target %.1f ps (mean of the core and divided trees' registers)" $target]
    foreach tree {link hclk} {
        lappend plan $tree [expr {int(($target - [lindex [dict get $means $tree] 1]) / $step)}]
    }
}
foreach {tree count} $plan {
    puts "eco_plan $mode: $tree [expr {$count < 0 ? "loses [expr {-$count}]" : "gains $count"}] trims"
}
set handle [open $build/eco_plan_$mode.txt w]
puts $handle $plan
close $handle
