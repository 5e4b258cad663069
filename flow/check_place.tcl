source [file dirname [info script]]/setup.tcl

# a constraint that names nothing is an error here, not a warning
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::${command}_unchecked
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [COMMAND_unchecked {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

read_db $build/scan.odb
set block [ord::get_db_block]
set failures {}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# placement and macros
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# every endpoint constrained, in the mode that CHECK_SDC names
set sdc $::env(CHECK_SDC)
if {[catch {read_sdc $sdc} message]} {
    lappend failures "$sdc: $message"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set ends [find_timing_paths -path_delay max -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
    set open [lmap end $ends {expr {[$end is_unconstrained] ? [get_full_name [[$end path] pin]] : [continue]}}]
    puts "$sdc: [llength $open] unconstrained endpoints"
    foreach pin [lrange $open 0 19] {
        puts "  $pin"
    }
    if {[llength $open]} {
        lappend failures "$sdc: [llength $open] unconstrained endpoints"
    }
}

# every path between asynchronous clocks is bounded by a crossing exception
if {[llength [get_clocks -quiet link_clk]]} {
    foreach {sources destinations} {
        {core_clk div2_clk div4_clk} {link_clk hclk}
        {link_clk hclk} {core_clk div2_clk div4_clk}
        link_clk hclk
        hclk link_clk
    } {
        set ends [find_timing_paths -path_delay max -from [get_clocks $sources] -to [get_clocks $destinations] \
            -group_path_count 1000000 -endpoint_path_count 1]
        set unbounded [lmap end $ends {expr {[$end is_path_delay] ? [continue] : [get_full_name [[$end path] pin]]}}]
        puts "$sources to $destinations: [llength $ends] crossing endpoints, [llength $unbounded] unbounded"
        foreach pin [lrange $unbounded 0 19] {
            puts "  $pin"
        }
        if {[llength $unbounded]} {
            lappend failures "[llength $unbounded] unbounded crossings from $sources to $destinations"
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "placement checks passed"
