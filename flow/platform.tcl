# views of the run-time platform copy, shared by yosys and openroad

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# the first threshold voltage named gives the flops and clock buffers
set threshold_tags {L R SL}

set cell_lefs {}
foreach tag $threshold_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_names {fakeram_256x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $platform_dir/lef/$name.lef
    lappend macro_libs $platform_dir/lib/NLDM/$name.lib
}

proc cell_libs {process} {
    set libs {}
    foreach tag $::threshold_tags {
        set dir $::platform_dir/lib/NLDM
        lappend libs \
            $dir/asap7sc7p5t_AO_${tag}VT_${process}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${tag}VT_${process}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${tag}VT_${process}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
    }
    return $libs
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set site asap7sc7p5t
