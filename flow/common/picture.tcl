set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set um [expr {double([$block getDbUnitsPerMicron])}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set resolution [expr {[$die dx] / $um / double($width)}]
# The supply grid would hide the cells, so its wires are dropped from the loaded copy.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
# SPARES
# With PICTURE_KEEP, only the matching cells and the macros stay, with no signal wires, so that the
# spares and the keep-outs stand out.
if {[info exists ::env(PICTURE_KEEP)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match $::env(PICTURE_KEEP) [$inst getName]]} continue
        odb::dbInst_destroy $inst
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
save_image -resolution $resolution $::env(PICTURE_PNG)
