# Writes a broken copy of a placed partition (BREAK_DEF in, BREAK_OUT out) for the checks to fail on:
# one macro on top of its neighbour, one 20 nm off its track, one turned, one past the core's edge,
# one macro's VDD pin off its net, and VDD's M5 straps gone, which leaves its rails apart from its pins.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(BREAK_DEF)
set block [ord::get_db_block]
proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "break: no macro $name" }
    $inst setPlacementStatus PLACED
    return $inst
}

lassign [[macro {g_buffer[1].u_buffer.u_macro}] getLocation] x y
[macro {g_buffer[0].u_buffer.u_macro}] setLocation [expr {$x + 2000}] $y
lassign [[macro {g_buffer[2].u_buffer.u_macro}] getLocation] x y
[macro {g_buffer[2].u_buffer.u_macro}] setLocation $x [expr {$y + 20}]
[macro {g_buffer[3].u_buffer.u_macro}] setOrient R180
set outside [macro {g_array[1].u_array.g_surv[1].u_surv_ram.u_macro}]
lassign [$outside getLocation] x y
$outside setLocation [expr {[[$block getCoreArea] xMax] - [[$outside getMaster] getWidth] / 2}] $y
[[macro {g_buffer[1].u_buffer.u_macro}] findITerm VDD] disconnect
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { odb::dbSBox_destroy $box }
    }
}
write_def $::env(BREAK_OUT)
