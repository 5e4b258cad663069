# openroad: the sign-off command's workload power split by group, unit and clock tree
# POWER_DIR is a power folder of a sign-off run (its power, activity, layout and parasitics folders are read as they
# are); POWER_OUT is the tab-separated table written
set folder $::env(POWER_DIR)
set script [open $folder/power/power.tcl]
set text [read $script]
close $script
set preamble [string range $text 0 [expr {[string first "if \{\[catch \{" $text] - 1}]]
if {![regexp {set ::so::libs} $preamble] || ![regexp {set ::so::annotate} $preamble]} {
    error "power_breakdown: $folder/power/power.tcl has no library or activity list"
}
namespace eval ::so {}
eval $preamble
cd $folder/power

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source ports.sdc
source $::so::annotate
set block [ord::get_db_block]

# classes
proc class_of {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {^(TAPCELL|FILL|DECAP)} $cell]} { return physical }
    if {[string match ICG* $cell] || [regexp {^(clkbuf|clock_)} $name]} { return clock }
    if {[$master isSequential]} { return register }
    if {[regexp {^u_clocks\.u_(core|div2|div4|link|hclk)_(mux|delay)} $name]} { return clock }
    return combinational
}

# units by name, then by the neighbours on signal nets, as the layout picture assigns them
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z]+)} [$inst getName] -> unit]} {
        dict set unit_of $inst $unit
    } else {
        dict set unit_of $inst ""
        lappend unnamed $inst
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    set left {}
    foreach inst $unnamed {
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set unit [dict get $unit_of $neighbour]
                if {$unit ne ""} { dict incr votes $unit }
            }
        }
        if {[dict size $votes]} {
            dict set unit_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
        } else {
            lappend left $inst
        }
    }
    set unnamed $left
}

# the tree that clocks a pin: up through the clock cells to the first gate or test mux
proc tree_of {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return port }
        set name [$driver getName]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [regsub {\.u_icg$} $name {}]
        }
        if {[regexp {^u_clocks\.u_(core|div2|div4|link|hclk)_mux\.} $name -> root]} { return $root }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { return "?[$driver getName]" }
    }
    return deep
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK wclk rclk clk}} {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
        }
    }
    return [expr {[info exists found] ? $found : {}}]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc density {iterm} {
    return [lindex [get_property [sta_pin $iterm] activity] 0]
}

# power as the sign-off command computes it
set scene [sta::cmd_scene]
set rows {}
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    dict set rows $inst [list [class_of $inst] [dict get $unit_of $inst] $internal $switching $leakage]
}

# clock pins alone: the other pins of registers and rams held still, so that their internal power is what the clock
# edges cost
foreach inst [dict keys $rows] {
    if {[lindex [dict get $rows $inst] 0] ni {register macro}} continue
    set clocks [clock_pin $inst]
    foreach iterm [$inst getITerms] {
        if {$iterm in $clocks || [$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        sta::set_power_pin_activity [sta_pin $iterm] 0 0
    }
}
set handle [open $::env(POWER_OUT) w]
puts $handle "instance\tcell\tclass\tunit\ttree\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_density"
foreach inst [dict keys $rows] {
    lassign [dict get $rows $inst] class unit internal switching leakage
    set clock_internal 0
    set tree ""
    set pin_density 0
    set tree_density 0
    if {$class in {register macro clock}} {
        set clocks [clock_pin $inst]
        if {$class eq "clock"} { set clocks [lrange $clocks 0 0] }
        foreach iterm $clocks {
            set tree [tree_of $iterm]
            set pin_density [expr {$pin_density + [density $iterm]}]
        }
        if {$class ne "clock"} {
            lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] clock_internal
        }
    }
    puts $handle [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $class \
        [expr {$unit eq "" ? "other" : $unit}] $tree $internal $switching $leakage $clock_internal $pin_density] \t]
}
close $handle
puts "power_breakdown: [dict size $rows] instances written to $::env(POWER_OUT)"
