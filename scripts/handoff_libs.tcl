# LEF of the platform, the register files and, under the top, the partition's hand-off abstract
proc handoff_lefs {platform folder level} {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    lappend lefs $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef
    if {$level ne "pdcch_part"} { lappend lefs $folder/pdcch_part/pdcch_part.lef }
    return $lefs
}

# The platform's Liberty files of one corner (SS, FF or TT): every cell family of all three Vts, then
# the register files
proc platform_liberty {platform code} {
    set lib_dir $platform/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $lib_dir/asap7sc7p5t_${family}_${vt}_${code}_nldm_$date.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
    return $libs
}

# Liberty of every corner; with own set, the level's hand-off view of each corner too
proc read_handoff_liberty {platform folder level {own 0}} {
    define_corners slow fast typical
    foreach {corner code} {slow SS fast FF typical TT} {
        foreach lib [platform_liberty $platform $code] { read_liberty -corner $corner $lib }
        if {$level ne "pdcch_part"} { read_liberty -corner $corner $folder/pdcch_part/pdcch_part_$corner.lib }
        if {$own} { read_liberty -corner $corner $folder/$level/${level}_$corner.lib }
    }
}
