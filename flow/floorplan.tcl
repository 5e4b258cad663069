source [file dirname [info script]]/setup.tcl

read_verilog $build/synth.v
link_design sbc

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and vt
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped: $swapped"

# outline from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.52
set aspect 1.6
# rows and the rams' pin tracks share a 2.16 um grid, so rams sit flush on both
set margin 2.16
set grid 2.16
set site 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(2 * $margin * ($aspect + 1) + sqrt(pow(2 * $margin * ($aspect + 1), 2) - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set core_height [expr {round(($die_height - 2 * $margin) / $grid) * $grid}]
set core_width [expr {round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the starting figures, for the floorplan check after placement has resized cells
set handle [open $build/start_area.txt w]
puts $handle "$cell_area $macro_area"
close $handle

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# pins of every ram are on its left edge: R0 faces them west, MY east
set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]
set middle [expr {$bottom + round($core_height / 2 / $grid) * $grid}]
proc place_ram {pattern x y orientation} {
    set inst [lindex [get_cells -quiet $pattern] 0]
    if {$inst eq ""} {
        error "no macro matches $pattern"
    }
    place_macro -macro_name [get_full_name $inst] -location [list $x $y] -orientation $orientation
}
place_ram *u_hist_ram0.u_macro $left $middle MY
place_ram *u_hist_ram1.u_macro $left [expr {$middle - 33.6}] MY
place_ram *u_coef_ram0.u_macro [expr {$left + 0.28 * $core_width}] [expr {$top - 21.6}] R0
place_ram *u_coef_ram1.u_macro [expr {$left + 0.28 * $core_width}] $bottom R0
place_ram *u_band_ram0.u_macro [expr {$left + 0.52 * $core_width}] $bottom R0
place_ram *u_band_ram1.u_macro [expr {$left + 0.52 * $core_width + 8.36}] $bottom MY
# the map ram stands a 21.6 um channel below the north edge: flush with it, its pin corner met the
# ahb pins and the register file's wires, and global routing overflowed on m4 there (run r03)
place_ram *u_map_ram.u_macro [expr {$left + 0.52 * $core_width}] [expr {$top - 42.0 - 21.6}] R0
place_ram *u_obuf_ram0.u_macro [expr {$right - 8.36}] $middle R0
place_ram *u_obuf_ram1.u_macro [expr {$right - 8.36}] [expr {$middle - 33.6}] R0

# keep-out and hold-buffer room
# the halo is cut from the rows; the band in front of the pins stays half empty until the hold buffers arrive
set halo 1.0
set buffer_area 0.0729
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs [llength [$mterm getMPins]]
        }
    }
    set height [expr {[$box getDY] / 1e3}]
    set depth [expr {$halo + 5 * $inputs * $buffer_area / ($height * 0.5)}]
    set y0 [expr {[$box yMin] / 1e3}]
    set y1 [expr {[$box yMax] / 1e3}]
    if {[$inst getOrient] eq "R0"} {
        set x1 [expr {[$box xMin] / 1e3}]
        set x0 [expr {$x1 - $depth}]
    } else {
        set x0 [expr {[$box xMax] / 1e3}]
        set x1 [expr {$x0 + $depth}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 50
}

# pins
# none within 5 um of a ram on the same edge, so that no pin's wires start in a ram's corner
set pin_clearance 5.0
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1e3 - $pin_clearance}]
    set x1 [expr {[$box xMax] / 1e3 + $pin_clearance}]
    set y0 [expr {[$box yMin] / 1e3 - $pin_clearance}]
    set y1 [expr {[$box yMax] / 1e3 + $pin_clearance}]
    if {$x0 <= $left} { lappend excluded -exclude left:$y0-$y1 }
    if {$x1 >= $right} { lappend excluded -exclude right:$y0-$y1 }
    if {$y0 <= $bottom} { lappend excluded -exclude bottom:$x0-$x1 }
    if {$y1 >= $top} { lappend excluded -exclude top:$x0-$x1 }
}
set_io_pin_constraint -region left:* -pin_names {core_clk core_rst_n adc_data* adc_valid}
set_io_pin_constraint -region right:* -pin_names {link_clk link_rst_n m_axis_*}
set_io_pin_constraint -region top:* -pin_names {hclk hresetn ahb_* irq}
set_io_pin_constraint -region bottom:* -pin_names {scan_clk test_mode scan_en scan_in* scan_out*}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$excluded

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# m7 reservation
# a third of the tracks, in 32-track stripes every 96, left to the node's buses above the block
set pitch 0.064
set offset 0.016
set m7 [[$db getTech] findLayer M7]
set dbu 1000
for {set track 32} {$offset + $track * $pitch < $die_width} {incr track 96} {
    set x0 [expr {round(($offset + ($track - 0.5) * $pitch) * $dbu)}]
    set x1 [expr {round(min($offset + ($track + 31.5) * $pitch, $die_width) * $dbu)}]
    odb::dbObstruction_create $block $m7 $x0 0 $x1 [expr {round($die_height * $dbu)}]
}

write_db $build/floorplan.odb
