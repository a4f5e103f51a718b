# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Cell libraries of one corner (SS, TT or FF) for the given Vt tags (L, R, SL)
proc cell_libs {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                        OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                        SEQ_%sVT_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $family $vt $corner]
        }
    }
    return $files
}

proc cell_lefs {vts} {
    global lef_dir
    set files {}
    foreach vt $vts {
        lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}

# SRAM macros, typical-only views used at every corner
set sram_masters {fakeregfile_128x64 fakeram_256x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $lef_dir/$master.lef
    lappend sram_libs $lib_dir/$master.lib
}

# Cells kept out of mapping and repair
# Weak xp cells crowd the pins, DFFHQx4 has no scan twin and scan flops and clock gates
# come only from the scan stage and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}

# Scan twins of the mapped flops
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
