yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# slow corner, lvt first
set libraries {}
foreach vt {L R SL} {
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_library $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macros {fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32 fakeram7_256x34}

# DFFHQx4 has no scan twin, and the platform's own exclusions stand
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

foreach library $libraries {
    read_liberty -lib -overwrite $library
}
foreach macro $macros {
    read_liberty -lib -overwrite $platform/lib/NLDM/$macro.lib
}

set sources [lsort [regexp -all -inline {\S+} $::env(RTL_FILES)]]
read_slang --top sbc {*}$sources
hierarchy -check -top sbc

synth -flatten -top sbc -booth -run :fine -extra-map $platform/../common/lcu_kogge_stone.v
synth -top sbc -run fine:check -extra-map $platform/../common/lcu_kogge_stone.v -noabc
opt -purge

# register names survive for equivalence
splitnets
yosys rename -wire t:\$*ff* t:\$*dff* t:\$*DFF*

dfflibmap -liberty $flop_library {*}$dont_use
opt

setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_arguments {}
foreach library $libraries {
    lappend liberty_arguments -liberty $library
}
# the platform's area script is the delay mapper (dch, map); -D is the core period
abc -D $::env(ABC_PERIOD) -script $::env(FLOW_HOME)/scripts/abc_area.script -constr $constraints {*}$liberty_arguments {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$liberty_arguments
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
