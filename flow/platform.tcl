set design castine_inj
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LVT comes first, so flops, ties and clock buffers are LVT
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeram7_256x32 fakeregfile_32x46}

# SS is the slow corner (0.63 V, 100 C), FF the fast one
proc std_libs {corner} {
    global lib_dir vt_tags vt_names
    set files {}
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# the macros have a typical view only, used at every corner
proc macro_libs {} {
    global lib_dir macro_masters
    lmap master $macro_masters { string cat $lib_dir/$master.lib }
}

proc macro_lefs {} {
    global lef_dir macro_masters
    lmap master $macro_masters { string cat $lef_dir/$master.lef }
}

proc std_lefs {} {
    global lef_dir vt_tags
    lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin; the rest follows the platform's list
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
