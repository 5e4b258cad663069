source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells up to m6, as the platform's grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# m7 straps between the reserved stripes, m8 and m9 mesh
# the offset centres each m7 strap in the free two thirds of a 96-track period
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.6 -pitch 12.288 -offset 3.968
# the first free stripe at the west edge holds only a vss strap, so the west rams and rows drew vdd over m6 from
# the strap 8 um east and dropped 3.6% (sign-off run of r04); with one more vdd strap there, the sign-off command's
# drop script, rerun on that final layout with its grid rebuilt so, read 12.5 mV (1.98%)
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 12.288 -offset 2.5 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the v6 and v8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# rams: m4 pins to the m5 straps
define_pdn_grid -name ram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid ram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/pdn.odb
