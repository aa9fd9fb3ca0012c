# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Technology and cells, RVT first so that registers and clock buffers stay RVT
set kit_vts {R L SL}
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [lmap vt $kit_vts { set _ $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_site asap7sc7p5t
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl
set kit_rc_rules $kit_dir/rcx_patterns.rules
set kit_layer_tech $kit_dir/KLayout/asap7.lyt

# Liberty of one corner (SS, TT or FF), every Vt, in the order above
proc kit_libs {corner} {
    set release {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
    set files {}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $release {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
            lappend files [lindex [glob $::kit_lib_dir/$name $::kit_lib_dir/$name.gz] 0]
        }
    }
    return $files
}

# Cell layouts, one file for each Vt
set kit_cell_gds [lmap vt $kit_vts { set _ $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# SRAM macros, typical view only
set kit_macros {fakeram_256x128 fakeram7_256x256 fakeram7_64x256}
proc kit_macro_lef {name} { return $::kit_dir/lef/$name.lef }
proc kit_macro_lib {name} { return $::kit_lib_dir/$name.lib }

# Cells kept out of the logic: fractional drives, the Q-output flops that have
# no scan twin, the clock-gate and scan cells, which are placed on purpose,
# and registers in any Vt but RVT
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF*}
foreach vt {L SL} {
    foreach register {DFF DHL DLL} { lappend kit_dont_use ${register}*_ASAP7_75t_$vt }
}

# Scan twin of a plain flop: DFFHQNx* to SDFHx*, DFFLQNx* to SDFLx*, RVT;
# empty for any other cell
proc kit_scan_twin {name} {
    if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_R
    }
    return ""
}
