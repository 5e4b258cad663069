# openroad: write one line per placed instance (unit, box in nm) for scripts/layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# units by name; fillers and taps are left out
set unit_of {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set unit_of $inst macro
    } elseif {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
        continue
    } elseif {[regexp {^(u_[a-z]+)} [$inst getName] -> unit]} {
        dict set unit_of $inst $unit
    } else {
        dict set unit_of $inst ""
        lappend unnamed $inst
    }
}

# flat synthesis names most gates by number, and repair names its buffers by kind: such a cell takes the unit that
# most of its neighbours on signal nets have, over a few passes, so that the units show as areas
for {set pass 0} {$pass < 4} {incr pass} {
    set left {}
    foreach inst $unnamed {
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $unit_of $neighbour]} continue
                set unit [dict get $unit_of $neighbour]
                if {$unit ni {"" macro}} {
                    dict incr votes $unit
                }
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

dict for {inst unit} $unit_of {
    set box [$inst getBBox]
    puts $handle "[expr {$unit eq "" ? "other" : $unit}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        puts $handle "reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $handle
