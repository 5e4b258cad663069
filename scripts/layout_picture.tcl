# openroad: write one line per placed instance (unit, box in nm) for scripts/layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILL*" [$master getName]]} {
        continue
    } else {
        set name [$inst getName]
        if {[regexp {^(u_[a-z]+)} $name -> unit] == 0} {
            set unit other
        }
    }
    set box [$inst getBBox]
    puts $handle "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        puts $handle "reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $handle
